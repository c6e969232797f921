=====================================
Final revision signed off, eco2-4
=====================================

Run ``eco2-4`` built ECO 2 (tile abort) from its shift stage on the apply stage of run ``eco2-3``
(``runs/eco2-3.rst``), with the hold buffer's net named apart from the buffer
(``ecoN_shift_hold_K_net``, commit 4197612), at 8 threads::

    make build/eco2/fbd/6_final.gds build/eco2/fbd/6_final.v THREADS=8

The shift stage ran on 25 December 2026 at 10:12 to 10:14 UTC. The first route started after it
was stopped by the end of that session. The same command, started again at 10:33 at commit
cc64287, found the stamps of the patch, apply and shift stages current (ECO 1's stages too) and
went on from the first route.

Shift stage
===========

.. code-block:: text

   hold buffers 8 on 43 scan inputs and 11 data inputs, nets rerouted 9
   reg_port.abort_ack_sync.first_stage$_DFF_P_/D 13.962082 ps
   6_2_shift_wns_hold.txt: worst slack min 1.4

The figures are those of runs ``eco2-2`` and ``eco2-3``. The eight buffers are
``eco2_shift_hold_0…7`` with their nets ``eco2_shift_hold_0…7_net``; ``insert_buffer`` appends the
database's counter to both (``eco2_shift_hold_017804`` and ``eco2_shift_hold_0_net17804`` in
``6_final.v``), so the netlist declares no name twice.

Routes and repair
=================

The first route (keeps wires, ``eco/route_keep.sh``, pins of ``eco/eco2_route1_pins.txt`` cleared
from the start) ran from 10:33 to 11:08 and ended clean in its first run at the fifth optimization
iteration (9465, 896, 606, 10, 0 violations):

.. code-block:: text

   route keep: 275 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
   6 named by the router before, ...; 6481 nets to route in all
   6_3_route_wns_setup.txt: worst slack max 17.2
   6_3_route_wns_hold.txt: worst slack min 1.4

The route repair (11:09 to 11:12, setup margin 10 ps) had nothing to do:

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 17.2
   6_4_repair_wns_hold.txt: worst slack min 1.4
   6_4_repair_area.txt: Design area 14334 um^2 51% utilization.
   tie cells 0 for 0 loads, cells added 0, base cells resized since the revision before 0, nets rerouted 0

The second route (pins of ``eco/eco2_route2_pins.txt``) routed 494 nets again, from 11:12, and
ended clean in its first run (1366, 124, 103, 4, 0 violations):

.. code-block:: text

   6_5/reports/6_3_route_wns_setup.txt: worst slack max 17.1
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 1.3

The refill, the netlist and the GDS were written at 11:49.

Instances, scan and the project's own checks
============================================

``make eco2-check THREADS=4`` (``eco/count.py build/eco1/fbd/6_final.odb build/eco2/fbd/6_final.odb
1500`` and the scan flush):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter          81         0         0         0
   fill                         2         0         4      1841
   flop                        11         0         0         0
   logic                      183         0         0         0
   all                        277         0         4      1841
   instances added, moved or resized: 281 of at most 1500 (fill included)
   SCAN FLUSH PASS: 9 chains, 1670 shift cycles

.. code-block:: text

   bash scripts/xcheck.sh build/xcheck_eco2 build/eco2/fbd/6_final.v: XCHECK PASS
   scripts/slvt_share.py build/eco2/fbd/6_final.odb: slvt_pct 1.2 (1016 of 87913 cells, at most 32)

Sign-off
========

``signoff run signoff/fbd_eco2.toml -j 8 --record --out build/signoff/fbd-eco2`` (11:56 to 12:24
UTC, signoff 1.6d):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 612 s
   PASS  slack        36 of 36 items passed, 616 s
   PASS  equiv        6 of 6 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  clocks       13 of 13 items passed, 1193 s
   PASS  routing      5 of 5 items passed, 1622 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=81739
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12462 wire_length_um=4.9324e+05
     power_mw=153.73 period_ns=0.8888 setup_slack_ns=0.017068 hold_slack_ns=0.001315
     timed_endpoints=63765 exceptions=13 excepted_endpoints=47 max_delays_ns=2.6664
     tile_cycles_over_target=1 eco_instances=275
   SIGNOFF PASS fbd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of its report (``build/signoff/fbd-eco2/report.json``):

.. code-block:: text

   setup/func/SS   0.017068 ns, burst_buffer.read_register[162]$_SDFF_PP0_/QN to header_parser.entry_rows[138]$_DFFE_PP_/D
   setup/func/TT   0.11169 ns    setup/func/FF   0.14454 ns
   hold/func/SS    0.010106 ns   hold/func/TT    0.00802 ns
   hold/func/FF    0.001315 ns, burst_buffer.input_data[25]$_DFF_P_/QN to burst_buffer.memory[0].macro.memory/wdata_in[25]
   hold/shift/SS   0.01225 ns    hold/shift/FF   0.001315 ns
   slew/func/TT    45.094 ps (at most 60), bank_write.constant_queue[0][3]$_DFFE_PP_/CLK; 0 of 12389 pins over
   slew/func/SS    0 pins over; worst bank_write.cell_1629/C1 0.306 ns (at most 0.32)
   drop/VDD        1.6273 % (at most 2), 11.4 mV
   total           153.7 mW on the run test=workload, mode func, corner TT
   lines           99.697 % (at least 90), 1317 of 1321 covered
   branches        99.266 % (at least 90), 541 of 545 covered
   mutants all     96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   cells           73410 cells (at most 1.5e+05), buffers and ties aside

The worst setup path ends in the header parser and the worst hold path at FF in a burst buffer
macro; both name base registers only. The tool's ``eco_instances``
(275) leaves out the fill that ``eco/count.py`` counts (281).

Stages run again after the release run
======================================

Two commits after the release run changed inputs of ECO stages: 5c6ec14 the route repair's names for
scan-input hold buffers (``eco/route_repair.py``), and 158a9c8 the stamps, which now read a SPEF
without its ``*DATE`` line and so gave every ECO stage that reads sign-off parasitics a new stamp.
Before 5c6ec14 landed, the route repair of each ECO ran with the changed script into a folder of its
own and wrote a database byte-equal to the one of its run. Then ``make build/eco2/fbd/6_final.gds
build/eco2/fbd/6_final.v THREADS=8`` (12:49 to 13:24 UTC) ran the patch, apply, shift and repair
stages of ECO 1 and of ECO 2 again; each wrote a file byte-equal (``cmp``) to a copy of its output
taken before the run (``6_0_patch.json``, ``6_1_eco.odb``, ``6_2_shift.odb``, ``6_4_repair.odb``),
so neither route ran again and the databases signed off above are unchanged.

Layout
======

.. image:: ../doc/images/eco2_final.png

``doc/images/eco2_final.png``, drawn by ``flow/picture.py`` from ``build/eco2/fbd/6_final.odb`` of
this run, is byte-equal to the picture committed with run ``eco2-3``.

Release run and views
=====================

``signoff run signoff/fbd_eco2.toml --release -j 8 --out build/signoff/fbd-eco2-release`` on the same
database at commit b571f21 (which committed the recorded figures), 12:24 to 12:48 UTC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 450 s
   PASS  slack        36 of 36 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 790 s
   PASS  drc          3 of 3 items passed, 1041 s
   PASS  routing      5 of 5 items passed, 1450 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fbd-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line is the same text as the recorded run's above.

``make views BUILD_DIR=build/eco2/fbd`` (12:24 to 12:31, beside the release run) built every view of
the final revision in ``build/eco2/fbd/views``, and its check passed for both corners:

.. code-block:: text

   views: 485 signal pins of the abstract in fbd_SS.lib, supplies VSS VDD on M7
   views: 485 signal pins of the abstract in fbd_FF.lib, supplies VSS VDD on M7
   views: eco2 in build/eco2/fbd/views

The clock insertion and clock-to-output of these models are in the integration notes, section Final
revision.
