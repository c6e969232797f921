==========================================================
ECO 1 on the mended admission, eco1-10
==========================================================

Run ``eco1-10`` builds ECO 1 (constant alpha) on the base revision of run ``closure-6``
(``runs/closure-6.rst``): the RTL of commit 7e85e19 with ``eco/eco1.patch``, the flow of commit
a6144f8 and the ECO stages of commit ca53337, whose route repair may size the base cells on setup
paths through the ECO that stay under the margin. It ran on 28 December 2026 in a clone of the
project at 8 threads, on a replaced machine whose build folder was empty.

The base revision again
=======================

``make gds THREADS=8`` took the base from synthesis to GDS again (15:26 to 18:16 UTC), since the
build folder was empty. Every figure read equals ``closure-6``'s:

.. code-block:: text

   1_synth_stat.txt: 81953 cells
   5_3_extracted_wns_setup.txt: worst slack max 26.9
   5_3_extracted_wns_hold.txt: worst slack min 4.4
   second route: DRT-0199 Number of violations = 0 (26,661 after iteration 0)
   gds: 193 cells, 1 top cell (fbd), 536845 cell instances, 23 vias

``make signoff-base THREADS=8`` in the clone then gave:

.. code-block:: text

   PASS record 19 of 19 items passed
   SIGNOFF PASS fbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   XCHECK PASS (RTL), XCHECK PASS (final netlist)
   SCAN FLUSH PASS: 9 chains, 1665 shift cycles
   check_floorplan.py: 24 passed, 0 failed
   slvt_pct 1.1 (907 of 82529 cells, at most 32)
   power sources VDD: 528, VSS: 528

The lock item is not applicable in a clone outside the project's folder; ``signoff run
signoff/fbd.toml --only lock`` from the project's tree passed (3 of 3).

Patch, apply and shift stages
=============================

``make eco1 THREADS=8`` started at 18:19, once the base sign-off had written its parasitics.

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 4378 rebuilt by synthesis and proved
     equal, 3 of those not proved; 14 registers renamed, 40 added, 0 removed; 89 base gate inputs
     driven anew ... 916 gates copied, 838 after area mapping (0 outputs of it not proved),
     750 base nets reused by proof of 755 candidates, 163 pins reconnected
   gates added 838, flops added 40, registers removed 0, pins reconnected 163, gates swept 0,
     tie cells 8 for 13 loads, isolation buffers 38, repair cells 95, base cells resized 16,
     nets rerouted 1984
   6_1_eco_wns_setup.txt: worst slack max -0.0
   6_1_eco_wns_hold.txt: worst slack min 5.0
   hold buffers 0 on 268 scan inputs and 150 data inputs, nets rerouted 0      (shift stage)

``make eco1-patch-check`` ran beside the first route:

.. code-block:: text

   check patch: 13994 sinks, 13994 proved equal, 0 not proved

First route
===========

The first route (full, ``eco/route.tcl``) ran from 18:41 to 19:45 and reached 0 violations at its
sixth optimization iteration (26919, 4174, 3109, 86, 5, 5, 0), with a peak of 28.4 GB. Its
extraction read setup -12.9 ps and hold +4.4 ps. The worst path:

.. code-block:: text

   header_parser.group[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)            345.4
   load_slew9304, load_slew9302, wire9300, load_slew9299, load_slew9298
     (BUFx24_ASAP7_75t_L, 35.7 to 41.9 fF each)                             660.8
   header_parser.cell_5781 (OA211x2), cell_5782 (OR3x1), cell_5783 (OA211x2) 816.0
   eco1_cell_210 ... eco1_cell_568 (eight cells of the patch)              1124.6
   header_parser.offset[1]$_SDFFE_PP0P_/D                                  1132.9
   slack -12.9 ps

Route repair
============

.. code-block:: text

   route repair: 817 base nets with new loads are free for slew repair
   route repair: 12 buffers of the slew repair moved to the middle of their loads
   route repair: header_parser.cell_5190/A1 (slack 7.6 ps) moves from net9295 to net9302, 123.2 ps earlier
   route repair: header_parser.cell_5192/A1 (slack 8.4 ps) moves from net9295 to net9302, 123.2 ps earlier
   route repair: header_parser.cell_5191/A (slack 10.0 ps) moves from net9295 to net9302, 123.2 ps earlier
   route repair: 3 inputs moved to earlier nets of their buffer chains
   worst slack max -14.1          (after the taps and the setup repair)
   route repair: 19 base cells on paths through the ECO under 20 ps free for sizing
   RSZ-0051 Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   route repair: header_parser.cell_5781 sized from OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL
   route repair: header_parser.cell_5782 sized from OR3x1_ASAP7_75t_L to OR3x1_ASAP7_75t_SL
   route repair: load_slew9299 sized from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   route repair: load_slew9302 sized from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   route repair: load_slew9304 sized from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   route repair: wire9300 sized from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   worst slack max 20.6
   6_4_repair_wns_setup.txt: worst slack max 20.6
   6_4_repair_wns_hold.txt: worst slack min 4.4
   tie cells 0 for 0 loads, cells added 14, base cells resized since the revision before 28, nets rerouted 24

Up to the taps the stage gave the figures that ``runs/closure-6.rst`` records for ECO 1's start on the
same base with the stage as it was before commit ca53337: -12.9 ps after the first route, the same
three inputs moved, -14.1 ps after the setup repair. The new last step of the setup repair (document
*ECO stage*, section on the route repair) took the path to +20.6 ps. The two cells sized up are not
among the freed base cells. The hold repair left one endpoint at +4.4 ps, under the route hold margin
of 5 ps (RSZ-0064); the first route's extraction read the same.

Second route and GDS
====================

The second route (keeps wires, ``eco/route_keep.sh``, the four pins of ``eco/eco1_route2_pins.txt``
cleared from the start) ran from 19:50 to 20:42 in two runs. The router stopped the first after two
iterations (4723 and 445 violations) with DRT-1231 on ``header_parser.offset[9]$_SDFFE_PP0P_/SE``,
a pin that no earlier run had named; the second run cleared it and ended clean at its seventh
optimization iteration:

.. code-block:: text

   route keep: 32 cells new, moved, turned or of another footprint since build/eco1/fbd/6_3_route.odb,
     4 named by the router before ... 2230 nets to route in all
   violations by iteration, run 2: 4771, 452, 273, 6, 1, 1, 0
   route keep: run 2 ends with 0 violations
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 15.2
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 4.4
   6_5/reports/6_3_route_tns_setup.txt: tns max 0.0
   refill: 445369 fill cells of the revision before restored in place, 4859 covered by the ECO's cells
   gds: 196 cells, 1 top cell (fbd), 533041 cell instances, 23 vias,
     empty cells fakeregfile_32x46 fakeregfile_64x64

The list ``eco/eco1_route2_pins.txt`` is unchanged, since it is an input of the second route's stamp.

Instances
=========

``eco/count.py build/fbd/6_final.odb build/eco1/fbd/6_final.odb 1500`` (the first command of ``make
eco1-check``):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter         181         2         8         0
   fill                        20         0         2      4857
   flop                        40         0         3         0
   logic                      804         1        17         0
   tie                          8         0         0         0
   all                       1053         3        30      4857
   instances added, moved or resized: 1086 of at most 1500 (fill included)

Sign-off
========

``signoff run signoff/fbd_eco1.toml -j 10 --out build/signoff/fbd-eco1 --record`` ran on the final
database from the project's tree at commit ca53337 (20:44 to 21:05 UTC), and the rest of ``make
signoff-eco1``'s commands beside it:

.. code-block:: text

   PASS lock, size, structure, bench (16 of 16), design, equiv, placement, coverage, frozen,
        crossings, mutants, lvs, grid, parasitics, electrical, slack, corners, gatesim (24 of 24),
        power, macros, drc, rtl, ir, exceptions, constrained, clocks, sdc, routing, goals
   SIGNOFF PASS fbd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func SS +15.2 ps, header_parser.group[1] to header_parser.offset[1]; TT +121.7 ps;
     FF +161.6 ps
   slack hold/func SS +25.4 ps; TT +14.2 ps; FF +4.4 ps, burst_buffer.input_data[210] to
     burst_buffer.memory[3] wdata_in[18]; hold/shift SS +25.6 ps, FF +4.4 ps
   clock slew 40.4 ps at TT; slew/func/SS worst 0.304 ns (at most 0.32); ir drop 1.25 % (8.7 mV) VSS
   mutants 90 % (27 of 30) and 90 % in control logic (18 of 20); coverage 99.695 % and 99.265 %
   figures: synth_cells=82757 cell_area_um2=12209 power_mw=152.76 setup_slack_ns=0.01521
     hold_slack_ns=0.004375 eco_instances=1064
   SCAN FLUSH PASS: 9 chains, 1670 shift cycles
   XCHECK PASS (final netlist)
   slvt_pct 1.4 (1132 of 83562 cells, at most 32)

The figures went to ``runs/signoff.csv`` in place of ``eco1-9``'s. ECO 1 on the current sources is
signed off. The final revision (ECO 2) has not been built on this database.

.. image:: ../doc/images/eco1_10_final.png

``doc/images/eco1_10_final.png`` is drawn by ``flow/picture.py`` from ``build/eco1/fbd/6_final.odb``
of this run.
