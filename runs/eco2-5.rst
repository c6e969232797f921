=============================================================
Final revision on the current sources, eco2-5 (signed off)
=============================================================

Run ``eco2-5`` builds ECO 2 (tile abort) again on ECO 1's database of run ``eco1-8``
(``runs/eco1-8.rst``), so the final revision now rests on the current constraints and RTL: the
macros' setup and hold checks derated by 10%, the CTRL and flag clear crossings bound to 800 ps,
and the stream term S held at 8. It ran on 26 December 2026 in a clone of commit 004d909, at 8
threads, from 21:04 UTC, as soon as ECO 1's sign-off had written the parasitics that the patch
stage reads::

    make eco2 THREADS=8

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 320 next-state and output functions changed, 8829 rebuilt by synthesis and proved
     equal, 0 of those not proved; 38 registers renamed, 11 added, 0 removed; 598 base gate inputs
     driven anew ... 269 gates copied, 190 after area mapping (0 outputs of it not proved)
   gates added 190, flops added 11, registers removed 0, pins reconnected 598, gates swept 0,
   tie cells 0 for 0 loads, isolation buffers 5, repair cells 60, base cells resized 0,
   nets rerouted 511
   6_1_eco_wns_setup.txt: worst slack max 17.3
   6_1_eco_wns_hold.txt: worst slack min 5.2
   hold buffers 9 on 49 scan inputs and 11 data inputs, nets rerouted 10      (shift stage)
   6_2_shift_wns_hold.txt: worst slack min 5.2

``make eco2-patch-check`` (the proof of ECO 1's layout netlist with ECO 2's patch against the final
revision's synthesized netlist) ran beside the first route:

.. code-block:: text

   check patch: 13997 sinks, 13997 proved equal, 0 not proved

Routes and repair
=================

The first route (keeps wires, ``eco/route_keep.sh``, the pins of ``eco/eco2_route1_pins.txt``
cleared from the start) ran from 21:17 to 21:58 and ended clean in its first run at the seventh
optimization iteration (7434, 845, 506, 31, 10, 8, 8, 0 violations); it shared the machine with a
CI run and the views of two revisions for most of that time:

.. code-block:: text

   route keep: 275 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
   6 named by the router before, ...; 6435 nets to route in all
   6_3_route_wns_setup.txt: worst slack max 15.2
   6_3_route_wns_hold.txt: worst slack min 5.2

The route repair (21:58 to 22:02, setup margin 10 ps):

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 15.2
   6_4_repair_wns_hold.txt: worst slack min 5.2
   6_4_repair_area.txt: Design area 14168 um^2 50% utilization.
   tie cells 0 for 0 loads, cells added 3, base cells resized since the revision before 1, nets rerouted 5

The second route (the pins of ``eco/eco2_route2_pins.txt``) routed 622 nets again from 22:02 and
ended clean in its first run (1413, 153, 104, 2, 0 violations) at 22:32:

.. code-block:: text

   6_5/reports/6_3_route_wns_setup.txt: worst slack max 12.6
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 5.2

The refill, the netlist and the GDS were written at 22:35.

.. image:: ../doc/images/eco2_5_final.png

``doc/images/eco2_5_final.png`` is drawn by ``flow/picture.py`` from ``build/eco2/fbd/6_final.odb``
of this run.

Instances and scan
==================

``make signoff-eco2`` first ran ``make eco2-check`` (``eco/count.py build/eco1/fbd/6_final.odb
build/eco2/fbd/6_final.odb 1500`` and the scan flush):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter          84         0         1         0
   fill                         4         0         3      1833
   flop                        11         0         0         0
   logic                      183         0         0         0
   all                        282         0         4      1833
   instances added, moved or resized: 286 of at most 1500 (fill included)
   SCAN FLUSH PASS: 9 chains, 1670 shift cycles

Sign-off
========

``make signoff-eco2 THREADS=8 SIGNOFF_FLAGS=--record`` in the project's tree (commit 017836b, which
committed run ``eco1-8``'s records; the build folder of the run above), 22:35 to 23:15 UTC, signoff 1.6d, beside
the speed grade's detailed route:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  slack        36 of 36 items passed, 657 s
   PASS  equiv        6 of 6 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 951 s
   PASS  clocks       13 of 13 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  routing      5 of 5 items passed, 1669 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=81639
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12296 wire_length_um=4.8522e+05
     power_mw=153.08 period_ns=0.8888 setup_slack_ns=0.012564 hold_slack_ns=0.005191
     timed_endpoints=63765 exceptions=16 excepted_endpoints=56 max_delays_ns=3.4664
     tile_cycles_over_target=1 eco_instances=279
   SIGNOFF PASS fbd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   XCHECK PASS
   slvt_pct 1.1 (942 of 84115 cells, at most 32)

.. code-block:: text

   slack setup/func/SS   0.012564 ns, pixel_out.awaited_row[1]$_SDFF_PP0_/QN to pixel_out.kill_active$_SDFFE_PP0P_/D
   slack setup/func/TT   0.1073 ns, pixel_ready to pixel_out.pixel_data[120]$_DFFE_PP_/D
   slack setup/func/FF   0.14478 ns, pixel_ready to pixel_out.pixel_data[120]$_DFFE_PP_/D
   slack hold/func/SS    0.008261 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/func/TT    0.013022 ns, bank_write.queue_read[1]$_SDFF_PP0_/QN to bank_write.queue_entry[2][48]$_DFFE_PP_/SI
   slack hold/func/FF    0.005191 ns, burst_buffer.input_data[60]$_DFF_P_/QN to burst_buffer.memory[0].macro.memory/wdata_in[60]
   slack hold/shift/SS   0.008771 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/shift/FF   0.005191 ns (the same path as func FF)
   clocks slew/func/TT   45.305 ps (at most 60)
   electrical slew/func/SS  worst bank_write.cell_4086/A1 0.3073 ns (at most 0.32)
   ir drop/VDD           1.4921 % (at most 2), 10.4 mV
   power total           153.1 mW on the run test=workload, mode func, corner TT
   mutants all           96.667 %, 29 of 30 caught (2 others proved equivalent)
   mutants control       95 %, 19 of 20 caught (1 others proved equivalent)
   coverage lines        99.697 %;  branches 99.266 %

The worst setup path at SS ends in ECO 2's own logic (``pixel_out.kill_active``), 12.6 ps inside
the period; ECO 2's route repair works to a setup margin of 10 ps (``eco/eco.mk``). The worst hold
path at FF is the base revision's, on a burst buffer macro's write data pin, whose derated check is
55 ps.

The 800 ps crossing bounds, read on the final database with the sign-off's SS parasitics, as in
run ``eco1-8``:

.. code-block:: text

   Endpoint                                              Required  Actual   Slack
   reg_port.ctrl_sync.first_stage[2]$_DFF_P_/D             763.59    91.04  672.55 (MET)
   reg_port.ctrl_sync.first_stage[1]$_DFF_P_/D             763.65    87.78  675.86 (MET)
   reg_port.ctrl_sync.first_stage[3]$_DFF_P_/D             764.47    86.81  677.66 (MET)
   reg_port.ctrl_sync.first_stage[0]$_DFF_P_/D             768.81    86.43  682.39 (MET)
   reg_port.clear_request_sync.first_stage$_DFF_P_/D       769.08   109.52  659.56 (MET)
   reg_port.flags[2]$_SDFF_PP0_/D                          771.15   123.74  647.42 (MET)
   reg_port.flags[0]$_SDFF_PP0_/D                          771.17   121.22  649.96 (MET)
   reg_port.flags[1]$_SDFF_PP0_/D                          771.17   121.17  649.99 (MET)
   reg_port.flags[3]$_SDFF_PP0_/D                          771.19   119.34  651.85 (MET)

Views
=====

``make views BUILD_DIR=build/eco2/fbd THREADS=4`` (from 22:40, beside the sign-off) built the final
revision's views from this run's database, and their check passed for both corners. The same command
built the base revision's on ``closure-4``'s database and ECO 1's on ``eco1-8``'s (between 21:30 and 21:45). The
figures that ``scripts/view_figures.py`` prints from them are in the integration notes.

Against run ``eco2-4`` (release 1.0's constraints and RTL)
===========================================================

.. list-table::
   :header-rows: 1

   * - Item
     - eco2-4
     - eco2-5
   * - Setup, func, SS / TT / FF
     - +17.1 / +111.7 / +144.5 ps
     - +12.6 / +107.3 / +144.8 ps
   * - Hold, func, SS / TT / FF
     - +10.1 / +8.0 / +1.3 ps (macro checks at 50 ps)
     - +8.3 / +13.0 / +5.2 ps (macro checks at 55 ps)
   * - Hold, shift, SS / FF
     - +12.3 / +1.3 ps
     - +8.8 / +5.2 ps
   * - Instances added, moved or resized
     - 275 (sign-off), 281 (``eco/count.py``)
     - 279 (sign-off), 286 (``eco/count.py``)
   * - Synthesized cells
     - 81,739
     - 81,639
   * - Power, workload
     - 153.7 mW
     - 153.1 mW
   * - IR drop, worst rail
     - 1.63% (11.4 mV)
     - 1.49% (10.4 mV)
