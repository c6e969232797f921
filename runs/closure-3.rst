Run closure-3: the locked outline and the larger setup margins
==============================================================

Run ``closure-3`` took the RTL of the second freeze (commit 684f42c) from
synthesis to GDS with the flow of commit 157183e at 8 threads, on the locked
outline of 240.84 x 120.42 um, and then ran the whole sign-off
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``) and the project's own
scripts. It was begun on one machine, stopped at the detailed route when that
machine was replaced, and run again from synthesis on the new one. The second
start repeated the first one's figures up to global route exactly (clock tree
+28.8 ps setup, +7.7 ps hold, 6,856 hold buffers; global route +25.7 ps and
+9.8 ps, 192 hold buffers). The figures below are from the second start.

Setup margins
-------------

In ``closure-2`` global route read 25 ps more slack than the extracted route,
and routing every net again after the route repair moved the worst slack by
16 ps. The pre-route repairs now keep 30 ps (``SETUP_MARGIN``, from 10) and the
route repair 20 ps (``ROUTE_SETUP_MARGIN``, from 5).

The first try with the new margin showed the hold repairs taking it back. Setup
at global route was repaired to +30.2 ps, and three hold buffers at the launch of
``burst_buffer.input_data[36]`` then brought the path to ``length_half1[8]`` to
+9.8 ps. That try was stopped at global route. Every hold repair of the flow
(clock tree, global route, route repair) now passes the stage's setup margin to
``repair_timing -hold -setup_margin``, so hold buffers are placed only where they
leave that margin.

.. code-block:: text

   5_1_grt: worst slack max -55.8 (before repair)
   5_1_grt_wns_setup.txt: worst slack max 25.7
   5_1_grt_wns_hold.txt: worst slack min 9.8
   5_3_extracted_wns_setup.txt: worst slack max 15.2
   5_3_extracted_wns_hold.txt: worst slack min -3.3
   5_3_repair_wns_setup.txt: worst slack max 18.2
   5_3_repair_wns_hold.txt: worst slack min 0.9

Global route ended with no overflow on any layer (M2 at 45.3% of its
resource). The detailed route ended with no violation after its 0th iteration
had 25,525. On the extracted route the setup figure dropped by 10.5 ps from
global route, inside the new margin. The one hold miss was a macro write-data
pin at FF (``burst_buffer.input_data[255]`` into ``burst_buffer.memory[3]``),
which the route repair fixed with six hold buffers before routing every net
again.

Results
-------

The whole sign-off then passed every check but two, and each of those failed
only on a row of ``signoff/pending`` with no miss left under it:

.. code-block:: text

   fail pending/setup/func/SS: nothing fails under the pending row fbd:slack:setup/func/SS: remove the row
   fail pending/die_area_um2/max: nothing fails under the pending row fbd:goals:die_area_um2/max: remove the row
   slack setup/func/SS pass 0.018238 ns (at least 0), segment_aligner.queue[8]$_DFFE_PP_/QN to segment_aligner.stage_data[56]$_DFFE_PN_/D
   goals die_area_um2/max pass 29002 (at most 29003)

Both rows were removed, and a second sign-off of the same database
(``signoff run signoff/fbd.toml --out build/signoff/fbd-pass --record``) gave
the verdict recorded in ``runs/runs.rst``. The project's own scripts passed on
this database: scan flush through nine chains in 1,664 shift cycles, the
four-state check on the RTL and the final netlist, the floorplan check, SLVT
0.8% of cells (725 of 86,303), and IR sources equal to the floorplan's.

The worst hold figure is +0.9 ps at FF, on a burst buffer macro's write-data
pin, in both modes. It meets the limit, but with little room, so an ECO that
touches the burst buffer's input register must read it again.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - fullpass-1
     - closure-2
     - closure-3
   * - RTL
     - 2d4d93a
     - 684f42c
     - 684f42c
   * - Setup, func, SS / TT / FF
     - -2.0 ps, 11 endpoints
     - -10.7 ps, 17 endpoints
     - +18.2 ps / +112.2 ps / +146.0 ps
   * - Hold, func SS / TT / FF
     - missing / missing / +4.3 ps
     - +6.0 ps / +8.4 ps / +4.2 ps
     - +9.9 ps / +7.7 ps / +0.9 ps
   * - Hold, shift SS / FF
     - -105.2 ps / missing
     - +6.9 ps / +4.2 ps
     - +10.6 ps / +0.9 ps
   * - Clock-pin slew at TT
     - 97.1 ps
     - 34.4 ps
     - 37.1 ps
   * - Signal slew, worst at SS
     - 0.356 ns, 29 pins over
     - no pin over
     - 0.302 ns, no pin over
   * - IR drop, worst rail
     - 3.88%
     - 1.49% (10.4 mV)
     - 1.63% (11.4 mV)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Die
     - 29,001.95 um²
     - 29,132 um²
     - 29,001.95 um²
   * - Cell area
     - 12,219 um²
     - 12,256 um²
     - 12,235 um²
   * - Power, workload
     - 152.5 mW
     - 153.3 mW
     - 153.1 mW

Not checked in this run: the views of the base revision (``make views``) were
not built from this database, and antenna rules do not exist in the kit.
