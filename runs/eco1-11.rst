==========================================================
ECO 1 on the mended dispatch, eco1-11
==========================================================

Run ``eco1-11`` builds ECO 1 (constant alpha) on the base revision of run ``closure-7``
(``runs/closure-7.rst``): the RTL of commit c2d59cf with ``eco/eco1.patch``, and the ECO stages of
commit d4b06de. The stages first ran on 29 December 2026, 05:13 to 07:12 UTC, with the ECO stages
of commit 0b4bd50, whose ECO scripts differ from commit ca53337's only in their comments. That
database failed its first sign-off on slew, and its route repair and second route ran again with
the route repair of commit d4b06de (below).

Later the same day the build folder was empty on a replaced machine. After the base revision had
been built again (``runs/closure-7.rst``, last section), ``make eco1 THREADS=8`` at commit d4b06de
built every stage of ECO 1 again, 16:02 to 18:09 UTC, started once the base sign-off had written its
parasitics. The figures below are those of that build. The patch, apply, shift and first route
stages gave the same figures in both builds, and so did the route repair of commit d4b06de; the
first build's second route after that repair and its sign-off were not recorded before the machine
was replaced.

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 4672 rebuilt by synthesis and proved
     equal, 3 of those not proved; 254 registers renamed, 40 added, 0 removed; 100 base gate
     inputs driven anew ... 931 gates copied, 855 after area mapping (0 outputs of it not
     proved), 748 base nets reused by proof of 753 candidates, 175 pins reconnected
   gates added 855, flops added 40, registers removed 0, pins reconnected 175, gates swept 0,
     tie cells 8 for 22 loads, isolation buffers 35, repair cells 85, base cells resized 22,
     nets rerouted 2104
   6_1_eco_wns_setup.txt: worst slack max -21.5
   6_1_eco_wns_hold.txt: worst slack min 2.4
   hold buffers 0 on 336 scan inputs and 150 data inputs, nets rerouted 0      (shift stage)

The apply stage's estimate, with lumped wire loads on the changed nets, left the paths from
``burst_buffer.read_register[97]`` to ``header_parser.entry_rows[*]`` at -21.5 ps.

First route
===========

.. code-block:: text

   first route (full): DRT-0199 violations 27066, 3940, 3094, 68, 1, 1, 0; 56 minutes,
     ended 17:31, peak 28.5 GB
   6_3_route_wns_setup.txt: worst slack max -45.6
     (burst_buffer.read_register[97] to header_parser.entry_rows[753])
   6_3_route_wns_hold.txt: worst slack min 0.9

The first build's first route gave the same counts and slacks (ended 06:32).

The first build: route repair of commit 0b4bd50 and its sign-off
================================================================

.. code-block:: text

   route repair: 909 base nets with new loads are free for slew repair
   route repair: 6 buffers of the slew repair moved to the middle of their loads
   route repair: 0 inputs moved to earlier nets of their buffer chains
   route repair: 12 base cells on paths through the ECO under 20 ps free for sizing
     (header_parser.cell_5167, cell_5171 and cell_5324 made SLVT)
   tie cells 0 for 0 loads, cells added 12, base cells resized since the revision before 33,
     nets rerouted 19
   6_4_repair_wns_setup.txt: worst slack max 12.4
     (segment_aligner.queue[8] to segment_aligner.stage_data[118])
   6_4_repair_wns_hold.txt: worst slack min 0.9
   route keep: 29 cells new, moved, turned or of another footprint since 6_3_route.odb, 4 named
     by the router before; wires of 1873 nets on 1081 cells within 1 um are routed again
   route keep: run 1 ends with 0 violations
   second route extraction: worst slack max 12.6, min 0.9
   gds: 192 cells, 1 top cell (fbd), 533475 cell instances, 23 vias

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` on that database (07:12 to 07:36 UTC) was
stopped after 22 of its checks had run, since one had failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst bank_write.cell_2484/A1 0.3232 ns (at most 0.32),
           bank_write.cell_1815/B1 0.3232 ns (at most 0.32)
         fail slew/shift/SS: the same 4 pins
   PASS  lock, size, structure, design, bench, placement, grid, frozen, coverage, crossings,
         parasitics, slack, corners, lvs, macros, power, routing, exceptions, constrained,
         clocks, sdc

The four pins are the loads of the base net ``_05532_``, driven by the AO21x1
``bank_write.cell_1805`` over 105 um of wire. In ``closure-7`` its loads read 0.32 ns, the base
revision's worst slew, at the limit. ECO 1 adds no load to it, but the full first route laid its
wire anew (104.76 um against 104.93), and the repair, which held the net, left its loads at
323.2 ps in its own report (``6_4_repair_electrical.txt``). From commit d4b06de the route repair
also frees the base nets that the first route's extraction reads over a slew or capacitance limit.
In the first build the repair and the second route then ran again from the same first route
(07:36 to 08:11 UTC); the rebuild below ran them once, with that repair.

Route repair of commit d4b06de and second route
===============================================

.. code-block:: text

   route repair: 0 new loads of tie nets on 0 tie cells of their own
   route repair: 0 clock leaves with a new flop over 60 ps of slew
   route repair: 909 base nets with new loads are free for slew repair
   route repair: 1 more base nets over a slew or capacitance limit are free for slew repair
   route repair: 8 buffers of the slew repair moved to the middle of their loads
   route repair: 0 inputs moved to earlier nets of their buffer chains
   route repair: 12 base cells on paths through the ECO under 20 ps free for sizing
     (header_parser.cell_5167, cell_5171 and cell_5324 made SLVT)
   route repair: 3 wider cells without room at their place move
   tie cells 0 for 0 loads, cells added 14, base cells resized since the revision before 33,
     nets rerouted 22
   6_4_repair_wns_setup.txt: worst slack max 12.4
   6_4_repair_wns_hold.txt: worst slack min 0.9
   6_4_repair_electrical.txt: empty (report_check_types -max_slew -max_capacitance -max_fanout
     -violators lists no pin)
   route keep: 31 cells new, moved, turned or of another footprint since 6_3_route.odb, 4 named
     by the router before; wires of 1974 nets on 1128 cells within 1 um are routed again;
     2049 nets to route in all
   route keep: run 1 ends with 0 violations (second route, 17:35 to 18:07)
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 12.4
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 0.9
   gds: 192 cells, 1 top cell (fbd), 533471 cell instances, 23 vias

Neither route stopped on DRT-1231: the first route is full, and the second route's first run, with
the pins of ``eco/eco1_route2_pins.txt`` cleared, ended clean. ``make eco1-patch-check`` on this
build:

.. code-block:: text

   check patch: 13994 sinks, 13994 proved equal, 0 not proved

.. image:: ../doc/images/eco1_11_final.png

Sign-off
========

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` ran on the rebuilt database from the
project's tree at commit d4b06de, 18:18 to 18:54 UTC: the ECO's count and scan flush, ``signoff run
signoff/fbd_eco1.toml -j 8 --out build/signoff/fbd-eco1 --record``, the four-state check of the
final netlist and the SLVT share.

.. code-block:: text

   instances added, moved or resized: 1091 of at most 1500 (fill included)     (eco/count.py)
   SCAN FLUSH PASS: 9 chains, 1670 shift cycles
   PASS lock, placement, size, structure, design, bench, coverage, frozen, grid, crossings,
        electrical, parasitics, slack, corners, lvs, macros, exceptions, constrained, clocks,
        sdc, routing, equiv, gatesim, power, drc, rtl, mutants, ir, goals
   SIGNOFF PASS fbd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func SS / TT / FF +12.4 / +129.1 / +173.6 ps; SS path segment_aligner.queue[8]
     to segment_aligner.stage_data[118]
   slack hold/func SS / TT / FF +15.3 / +9.7 / +0.9 ps; FF path burst_buffer.input_data[248]
     to burst_buffer.memory[3] wdata_in[56]
   slack hold/shift SS / TT / FF +16.5 / +9.7 / +0.9 ps
   clock slew 39.3 ps at TT; slew/func/SS worst wire13830/A 0.3046 ns (at most 0.32), 0 pins over
   ir drop VDD 1.10 % (7.67 mV), VSS 1.11 % (7.75 mV)
   mutants 90.0 % over all modules and 90.0 % in control logic (survivors 4, 17, 18, 108, 109);
     coverage 99.69 % of lines and 98.90 % of branches
   figures: synth_cells=82847 cell_area_um2=12199 wire_length_um=4.7235e+05 power_mw=152.67
     setup_slack_ns=0.012392 hold_slack_ns=0.00092 eco_instances=1072
   XCHECK PASS (final netlist)
   slvt_pct 1.0 (815 of 83657 cells, at most 32)

ECO 1 on the current sources is signed off. The figures went to ``runs/signoff.csv`` in place of
``eco1-10``'s. Hold at FF is met by +0.9 ps, on a burst buffer input register to a burst
buffer macro's write data pin, the same class of path as the base revision's worst (+2.4 ps).
