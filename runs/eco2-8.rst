=====================================================
Final revision on ECO 1 of eco1-11, eco2-8
=====================================================

Run ``eco2-8`` builds ECO 2 (tile abort) on ECO 1's database of run ``eco1-11``
(``runs/eco1-11.rst``), with the RTL of commit c2d59cf with ``eco/eco1.patch`` and
``eco/eco2.patch``, and the ECO stages of commit d4b06de. ``make eco2 THREADS=8`` ran from the
project's tree on 29 December 2026, 18:27 to 19:55 UTC, in the build folder that had been empty at
the start of the day on a replaced machine, started once ECO 1's sign-off had written its
parasitics. ECO 2's synthesis ran beside the base revision's flow.

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 320 next-state and output functions changed, 8444 rebuilt by synthesis and proved
     equal, 0 of those not proved; 71 registers renamed, 11 added, 0 removed; 520 base gate
     inputs driven anew, keeping 322 sinks by proof (320 changed); 274 gates copied, 188 after
     area mapping (0 outputs of it not proved), 15 base nets reused by proof of 15 candidates,
     520 pins reconnected
   gates added 188, flops added 11, registers removed 0, pins reconnected 520, gates swept 0,
     tie cells 0 for 0 loads, isolation buffers 4, repair cells 50, base cells resized 0,
     nets rerouted 474
   6_1_eco_wns_setup.txt: worst slack max 12.4
   6_1_eco_wns_hold.txt: worst slack min 0.9
   hold buffers 12 on 38 scan inputs and 12 data inputs, nets rerouted 13      (shift stage)

``make eco2-patch-check`` ran beside the routes:

.. code-block:: text

   check patch: 14005 sinks, 14005 proved equal, 0 not proved

Routes and repair
=================

.. code-block:: text

   route keep: 265 cells new, moved, turned or of another footprint since eco1's 6_final.odb,
     6 named by the router before; wires of 5029 nets on 3941 cells within 1 um are routed
     again; 5518 nets to route in all
   route keep: run 1 ends with 0 violations                                  (first route)
   6_3_route_wns_setup.txt: worst slack max 7.6
   6_3_route_wns_hold.txt: worst slack min 0.9
   route repair: 214 base nets with new loads are free for slew repair
   route repair: 0 more base nets over a slew or capacitance limit are free for slew repair
   route repair: 0 inputs moved to earlier nets of their buffer chains
   route repair: 0 base cells on paths through the ECO under 10 ps free for sizing
   RSZ-0051 Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   tie cells 0 for 0 loads, cells added 0, base cells resized since the revision before 0,
     nets rerouted 0
   6_4_repair_wns_setup.txt: worst slack max 11.2
   6_4_repair_wns_hold.txt: worst slack min 0.9
   6_4_repair_electrical.txt: empty (report_check_types -violators lists no pin)
   route keep: 1 cells new, moved, turned or of another footprint since 6_3_route.odb, 6 named
     by the router before; wires of 519 nets on 256 cells within 1 um are routed again;
     523 nets to route in all
   route keep: run 1 ends with 0 violations                                  (second route)
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 11.1
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 0.9
   gds: 192 cells, 1 top cell (fbd), 531969 cell instances, 23 vias

Neither route stopped on DRT-1231 (no such message in either log); each route's first run, with
the pins of ``eco/eco2_route1_pins.txt`` or ``eco/eco2_route2_pins.txt`` cleared, ended clean.

.. image:: ../doc/images/eco2_8_final.png

Sign-off
========

``make signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--record`` ran on that database from the project's tree
at commit d4b06de, 19:56 to 20:21 UTC: the ECO's count and scan flush, ``signoff run
signoff/fbd_eco2.toml -j 8 --out build/signoff/fbd-eco2 --record``, the four-state check of the
final netlist and the SLVT share.

.. code-block:: text

   instances added, moved or resized: 272 of at most 1500 (fill included)      (eco/count.py)
   SCAN FLUSH PASS: 9 chains, 1671 shift cycles
   SIGNOFF PASS fbd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack setup/func SS / TT / FF +11.1 / +129.9 / +173.3 ps; SS path segment_aligner.queue[8]
     to segment_aligner.stage_data[118]
   slack hold/func SS / TT / FF +18.0 / +9.7 / +0.9 ps; FF path burst_buffer.input_data[248]
     to burst_buffer.memory[3] wdata_in[56]
   slack hold/shift SS / TT / FF +17.7 / +9.7 / +0.9 ps
   clock slew 39.3 ps at TT; slew/func/SS worst wire13830/A 0.318 ns (at most 0.32), 0 pins over
   ir drop VDD 1.10 % (7.67 mV), VSS 1.11 % (7.75 mV)
   mutants 90.0 % over all modules and 95.0 % in control logic (survivors 4, 17, 18, 110);
     coverage 99.70 % of lines and 98.92 % of branches
   figures: synth_cells=82098 cell_area_um2=12248 wire_length_um=4.774e+05 power_mw=152.8
     setup_slack_ns=0.011128 hold_slack_ns=0.00092 eco_instances=265
   XCHECK PASS (final netlist)
   slvt_pct 1.0 (843 of 83922 cells, at most 32)

The final revision of the current sources is signed off. The figures went to ``runs/signoff.csv``
in place of ``eco2-7``'s. The worst setup and hold paths are those of ECO 1 (``eco1-11``); the
worst slew, on the same pin as in ECO 1, rose from 0.3046 to 0.318 ns, 2 ps under the limit.
