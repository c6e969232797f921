========================
ECO 1 signed off, eco1-7
========================

Run ``eco1-7`` is the seventh attempt at ECO 1 (constant alpha), on the base revision that run
``eco1-6`` rebuilt (its stage figures are those of ``closure-3``). It took ECO 1 from the apply stage
of commit 20b83d4 through both routes at 8 threads, with the tie-net names of commit 5ada000, on 24
December 2026 from 21:50 UTC::

    make build/eco1/fbd/6_final.gds build/eco1/fbd/6_final.v THREADS=8

Apply and shift stages
======================

These ran at 20:56 to 21:10 in the session before, from the same commits and inputs; their stamps
matched and the run went on from the first route.

.. code-block:: text

   gates added 1099, flops added 40, registers removed 0, pins reconnected 209, gates swept 0,
   tie cells 6 for 18 loads, isolation buffers 96, repair cells 77, base cells resized 4,
   nets rerouted 2527
   6_1_eco_wns_setup.txt: worst slack max 18.2
   6_1_eco_wns_hold.txt: worst slack min 0.9
   chain lengths 1541 1540 1541 1541 1541 1541 1541 1541 51   (145 single-flop moves for balance)
   hold buffers 0 on 310 scan inputs, nets rerouted 0        (shift stage)

The 40 new flops sit on 10 clock leaves of their own clock and unit, at most 8 a leaf
(``ECO_LEAF_NEW``), each within 7.4 um of a base sink of its leaf:

.. code-block:: text

   8 clknet_leaf_187_clk_regs   7 clknet_leaf_164_clk_regs   7 clknet_leaf_155_clk_regs
   5 clknet_leaf_168_clk_regs   3 clknet_leaf_188_clk_regs   3 clknet_leaf_186_clk_regs
   3 clknet_leaf_169_clk_regs   2 clknet_leaf_167_clk_regs   1 clknet_leaf_162_clk_regs
   1 clknet_leaf_156_clk_regs

Routes and repair
=================

The first route (full, ``eco/route.tcl``) ran 53 min 35 s (21:55 to 22:49) and reached 0 violations
at its fifth optimization iteration (27042, 4408, 3510, 132, 1, 0). Its extraction read setup
-10.7 ps (TNS -35.2 ps) and hold +1.3 ps. The route repair (22:49 to 22:53):

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 20.2
   6_4_repair_wns_hold.txt: worst slack min 1.3
   6_4_repair_tns_setup.txt: tns max 0.0
   6_4_repair_area.txt: Design area 14283 um^2 51% utilization.
   tie cells 0 for 0 loads, cells added 17, base cells resized since the revision before 15, nets rerouted 25

The second route (keeps wires, ``eco/route_keep.sh``, with the four pins of
``eco/eco1_route2_pins.txt`` cleared from the start) stopped in its first run with DRT-1231 on a
base scan pin not in that list, and its second run, with that pin's cell cleared too, ended clean
(23:55):

.. code-block:: text

   route keep: the router stopped with DRT-1231 on burst_buffer.read_register\[136\]$_SDFF_PP0_/SI
   route keep: run 2 ends with 0 violations
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 15.3
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 1.4

``eco/eco1_route2_pins.txt`` was not given the fifth pin in this session, since the pin list is an
input of the second route's stamp and a change would route ECO 1 again; a later rebuild of ECO 1
pays one more run of the second route (about 30 minutes) until it is added.

The refill and the GDS were written at 23:58.

Instances and scan
==================

``eco/count.py build/fbd/6_final.odb build/eco1/fbd/6_final.odb 1500`` (the command of
``make eco1-check``):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter         266         0         4         0
   fill                        19         0         2      6298
   flop                        40         0         0         0
   logic                     1023         5        11         0
   tie                          6         0         0         0
   all                       1354         5        17      6298
   instances added, moved or resized: 1376 of at most 1500 (fill included)

``bash scripts/scan_flush.sh build/eco1/fbd/6_final.v build/eco1/fbd/3_2_scan_chains.json
build/eco1/fbd/scan_flush``: ``SCAN FLUSH PASS: 9 chains, 1669 shift cycles``.

The patch stage ran again in this session because ``eco/patch.py`` and ``eco/base_timing.tcl``
changed for ECO 2 (commit 53b9597); its ``6_0_patch.json`` was byte-equal to the one the run used,
so no later stage of ECO 1 ran again.

Sign-off
========

``signoff run signoff/fbd_eco1.toml -j 8 --out build/signoff/fbd-eco1 --record`` (00:11 to 00:38
UTC on 25 December, signoff 1.6d):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 298 s
           note: clock_tree: frozen.except allows 40 changes
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  slack        36 of 36 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 878 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  clocks       13 of 13 items passed, 1350 s
   PASS  routing      5 of 5 items passed, 1572 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82469
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12411 wire_length_um=4.8775e+05
     power_mw=153.58 period_ns=0.8888 setup_slack_ns=0.015314 hold_slack_ns=0.001371
     timed_endpoints=63710 exceptions=13 excepted_endpoints=43 max_delays_ns=2.6664
     tile_cycles_over_target=1 eco_instances=1355
   SIGNOFF PASS fbd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The tool's ``eco_instances`` (cells added, moved and resized, 1,355) leaves out the fill that
``eco/count.py`` counts (1,376). The mutants check passed and noted three survivors, 18, 108 and
109, which carry the numbers of the base revision's survivors of ``runs/mutant-equiv-*.log``; that
they are the same mutants on ECO 1's sources was not checked in this run.

Layout
======

.. image:: ../doc/images/eco1_final.png

``doc/images/eco1_final.png`` is drawn by ``flow/picture.py`` from ``build/eco1/fbd/6_final.odb``.

Release run and the project's own checks
========================================

``signoff run signoff/fbd_eco1.toml --release -j 4 --out build/signoff/fbd-eco1-release`` on the same
database, at commit cf16eaa, 00:40 to 01:16 UTC:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 442 s
   PASS  slack        36 of 36 items passed, 672 s
   PASS  equiv        6 of 6 items passed, 834 s
   PASS  routing      5 of 5 items passed, 1593 s
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  mutants      2 of 2 items passed, 2013 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fbd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures line is the same text as the recorded run's above.

The own scripts of ``make signoff-eco1``, run one by one on the same files:

.. code-block:: text

   bash scripts/xcheck.sh build/xcheck_eco1 build/eco1/fbd/6_final.v: XCHECK PASS
   scripts/slvt_share.py build/eco1/fbd/6_final.odb: slvt_pct 1.1 (989 of 87638 cells, at most 32)
   scan flush and eco/count.py: above

``make views BUILD_DIR=build/eco1/fbd THREADS=4`` built every view of ECO 1 in
``build/eco1/fbd/views``, and its check passed for both corners:

.. code-block:: text

   views: 485 signal pins of the abstract in fbd_SS.lib, supplies VSS VDD on M7
   views: 485 signal pins of the abstract in fbd_FF.lib, supplies VSS VDD on M7
   views: eco1 in build/eco1/fbd/views
