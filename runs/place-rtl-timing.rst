===========================================
Placed timing after the RTL path shortening
===========================================

The trial placement at 12 lanes missed setup at SS by 924.9 ps, on paths from ``scan_en`` to the
SE pins of the scan flops. ``scan_en`` is low in functional operation, so the functional
constraints now hold it there by case analysis, and the shift mode keeps it free. The functional
paths then showed what the RTL costs, before any timing repair:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS before repair
     - TNS before repair
     - WNS after repair
   * - place-scan-en-case
     - commit 0cc7440
     - -785.1 ps
     - -673.3 ns
     - not run
   * - place-rtl-1
     - commit 8961d7b, without the record_base reset
     - -406.2 ps
     - -143.6 ns
     - not run
   * - place-rtl-2
     - commit 2d4d93a
     - -288.2 ps
     - -110.4 ns
     - +0.9 ps, TNS 0

The worst paths of the first run were logic, not wire. The burst buffer's prediction ran about 30
levels from ``work`` to ``prediction_held`` (a subtraction, a reciprocal multiply, two maxima and
saturation in one cycle), the port's ``burst_valid`` reached the ``work`` sum through 20 levels, and
controls such as the output pipeline's ready chain, the awaited row and the aligner's advance each
enabled several hundred flops across the die::

    Startpoint: burst_buffer.work[0]$_SDFF_PP0_
    Endpoint: burst_buffer.prediction_held[2]$_SDFF_PP0_
                                1622.7   data arrival time
                                -785.1   slack (VIOLATED)

Two rounds of RTL changes, each keeping the ports' behaviour cycle for cycle (bench figures
unchanged at 22.67 cycles a tile and 30 cycles latency), registered the prediction's W - N from the
next-state values, let ``burst_valid`` only select between precomputed sums, registered the output
pipeline's control from its next state, sent the read-register capture one cycle early to a flop
beside each macro, and split the wide enables into kept copies of under 50 loads.

Placement of commit 2d4d93a (``make place``, with scan chains stitched by location and setup repair
at ideal clocks) then met the 5% target at SS::

    worst slack max 0.9
    tns max 0.0
    Design area 13094 um^2 46% utilization.
    cells 77516 slvt 270 slvt_pct 0.3

The worst path after repair runs inside the segment aligner, from ``second_high`` to
``queue[107]`` (838.1 ps against 839.0 ps required). Repair added 2,800 buffers and grew the area
by 4.8%. Hold, the clock tree and routing are the next run's.

.. image:: ../doc/images/fbd_place.png
