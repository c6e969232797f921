=====================================================
ECO 1 on the current sources, eco1-8 (signed off)
=====================================================

Run ``eco1-8`` builds ECO 1 (constant alpha) again on the base revision of run ``closure-4``
(``runs/closure-4.rst``): the macros' setup and hold checks derated by 10%, the CTRL and flag clear
crossings bound to 800 ps, and the stream term S held at 8. Its patch, apply and shift stages ran
in the session of ``closure-4`` (that record gives their figures); this run took it from the first
route to GDS on 26 December 2026, in a clone of commit 004d909, at 8 threads::

    make eco1 THREADS=8

The stamps of the patch, apply and shift stages were current, so the command went on from the
first route (18:24 UTC). ECO 1's sources were copied again because the bench of commit 58ed0f8 is
among their files; their synthesis stamp did not change.

Patch, apply and shift stages (from the session before)
=======================================================

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 5023 rebuilt by synthesis and proved
     equal, 3 of those not proved; ... 1171 gates copied, 1088 after area mapping
   gates added 1088, flops added 40, registers removed 0, pins reconnected 199, gates swept 0,
   tie cells 5 for 17 loads, isolation buffers 55, repair cells 79, base cells resized 6,
   nets rerouted 2470
   6_1_eco_wns_setup.txt: worst slack max 13.8
   6_1_eco_wns_hold.txt: worst slack min 5.9
   hold buffers 0 on 313 scan inputs and 206 data inputs, nets rerouted 0      (shift stage)

``make eco1-patch-check`` ran in this session on that patch (the proof of the base layout's
netlist with the patch against ECO 1's synthesized netlist) and proved every sink, so the three
functions that the patch stage left unproved are equal where they reach a sink:

.. code-block:: text

   check patch: 13986 sinks, 13986 proved equal, 0 not proved

Routes and repair
=================

The first route (full, ``eco/route.tcl``) ran 62 minutes (18:24 to 19:33) and reached 0 violations
at its sixth optimization iteration (18427, 3811, 2960, 78, 2, 2, 0), with a peak of 28.9 GB. Its
extraction read setup -11.5 ps and hold +4.7 ps. The route repair (19:33 to 19:39):

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 16.7
   6_4_repair_wns_hold.txt: worst slack min 5.2
   6_4_repair_area.txt: Design area 14117 um^2 50% utilization.
   tie cells 0 for 0 loads, cells added 25, base cells resized since the revision before 26, nets rerouted 38

The second route (keeps wires, ``eco/route_keep.sh``, the four pins of ``eco/eco1_route2_pins.txt``
cleared from the start) stopped in its first run with DRT-1231 on a pin that no earlier run had
named, and its second run, with that pin's cell cleared too, ended clean at its fourth optimization
iteration (6980, 684, 407, 12, 0) at 20:49:

.. code-block:: text

   route keep: the router stopped with DRT-1231 on lane_dispatch.queue_data\[1\]\[35\]$_DFFE_PP_/D
   route keep: run 2 ends with 0 violations
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 17.3
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 5.2

The four pins of ``eco/eco1_route2_pins.txt`` were named by routes on release 1.0's base layout; on
this layout the router named another, as the README's weak points foresaw, and the restart cost
about 30 minutes. The list is unchanged, since it is an input of the second route's stamp.

The refill and the GDS were written at 20:52.

.. image:: ../doc/images/eco1_8_final.png

``doc/images/eco1_8_final.png`` is drawn by ``flow/picture.py`` from ``build/eco1/fbd/6_final.odb``
of this run (the same program and settings give the committed ``closure4_final.png`` byte for byte
from the base's database).

Instances and scan
==================

``make signoff-eco1`` first ran ``make eco1-check`` (``eco/count.py build/fbd/6_final.odb
build/eco1/fbd/6_final.odb 1500`` and the scan flush):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter         232         2         8         0
   fill                        29         0         2      6156
   flop                        40         0         1         0
   logic                     1015         6        17         0
   tie                          5         0         0         0
   all                       1321         8        28      6156
   instances added, moved or resized: 1357 of at most 1500 (fill included)
   SCAN FLUSH PASS: 9 chains, 1669 shift cycles

Sign-off
========

``make signoff-eco1 THREADS=8 SIGNOFF_FLAGS=--record`` in the project's tree (commit 004d909, the
build folder of the run above), 20:53 to 21:29 UTC, signoff 1.6d:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  slack        36 of 36 items passed, 554 s
   PASS  gatesim      24 of 24 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1165 s
   PASS  clocks       13 of 13 items passed, 1252 s
   PASS  routing      5 of 5 items passed, 1638 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82246
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12245 wire_length_um=4.798e+05
     power_mw=152.93 period_ns=0.8888 setup_slack_ns=0.01731 hold_slack_ns=0.005186
     timed_endpoints=63710 exceptions=16 excepted_endpoints=52 max_delays_ns=3.4664
     tile_cycles_over_target=1 eco_instances=1326
   SIGNOFF PASS fbd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   XCHECK PASS
   slvt_pct 1.1 (907 of 83837 cells, at most 32)

.. code-block:: text

   slack setup/func/SS   0.01731 ns, lanes[5].decode_lane.current_planes[3]$_SDFFE_PP0P_/QN to lane_dispatch.refill_data[3][6]$_DFF_P_/D
   slack setup/func/TT   0.10773 ns, pixel_ready to pixel_out.pixel_data[120]$_DFFE_PP_/D
   slack setup/func/FF   0.14437 ns, pixel_ready to pixel_out.pixel_data[120]$_DFFE_PP_/D
   slack hold/func/SS    0.008021 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/func/TT    0.013021 ns, bank_write.queue_read[1]$_SDFF_PP0_/QN to bank_write.queue_entry[2][48]$_DFFE_PP_/SI
   slack hold/func/FF    0.005186 ns, burst_buffer.input_data[60]$_DFF_P_/QN to burst_buffer.memory[0].macro.memory/wdata_in[60]
   slack hold/shift/SS   0.006974 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/shift/FF   0.005186 ns (the same path as func FF)
   clocks slew/func/TT   45.291 ps (at most 60)
   electrical slew/func/SS  worst bank_write.cell_4086/A1 0.3094 ns (at most 0.32)
   ir drop/VDD           1.4866 % (at most 2), 10.4 mV
   power total           152.9 mW on the run test=workload, mode func, corner TT
   mutants all           96.667 %, 29 of 30 caught (2 others proved equivalent)
   mutants control       90 %, 18 of 20 caught (1 others proved equivalent)
   coverage lines        99.691 %;  branches 99.251 %

The worst hold path at FF, as in the base revision, ends on a burst buffer macro's write data pin,
whose derated check is 55 ps, and meets it by 5.2 ps.

The 800 ps crossing bounds, read on the final database with the sign-off's SS parasitics
(``report_checks -from ... -to ... -format end`` in ``openroad`` with ``flow/load.tcl`` and
``constraints/fbd_func.sdc``):

.. code-block:: text

   Endpoint                                              Required  Actual   Slack
   reg_port.ctrl_sync.first_stage[2]$_DFF_P_/D             763.63    91.10  672.53 (MET)
   reg_port.ctrl_sync.first_stage[3]$_DFF_P_/D             764.08    87.17  676.91 (MET)
   reg_port.ctrl_sync.first_stage[1]$_DFF_P_/D             763.91    86.32  677.59 (MET)
   reg_port.ctrl_sync.first_stage[0]$_DFF_P_/D             769.21    84.91  684.30 (MET)
   reg_port.clear_request_sync.first_stage$_DFF_P_/D       769.06   109.85  659.21 (MET)
   reg_port.flags[2]$_SDFF_PP0_/D                          771.13   123.49  647.64 (MET)
   reg_port.flags[0]$_SDFF_PP0_/D                          771.15   121.92  649.22 (MET)
   reg_port.flags[1]$_SDFF_PP0_/D                          771.14   120.78  650.36 (MET)
   reg_port.flags[3]$_SDFF_PP0_/D                          771.16   119.15  652.02 (MET)

Against run ``eco1-7`` (release 1.0's constraints and RTL)
===========================================================

.. list-table::
   :header-rows: 1

   * - Item
     - eco1-7
     - eco1-8
   * - First route
     - 53 min 35 s, 0 violations, setup -10.7 ps
     - 62 min, 0 violations, setup -11.5 ps
   * - Second route
     - two runs (one DRT-1231 restart)
     - two runs (one DRT-1231 restart)
   * - Setup, func, SS / TT / FF
     - +15.3 / +111.7 / +145.6 ps
     - +17.3 / +107.7 / +144.4 ps
   * - Hold, func, SS / TT / FF
     - +11.3 / +8.3 / +1.4 ps (macro checks at 50 ps)
     - +8.0 / +13.0 / +5.2 ps (macro checks at 55 ps)
   * - Hold, shift, SS / FF
     - +12.9 / +1.4 ps
     - +7.0 / +5.2 ps
   * - Instances added, moved or resized
     - 1,355 (sign-off), 1,376 (``eco/count.py``)
     - 1,326 (sign-off), 1,357 (``eco/count.py``)
   * - Power, workload
     - 153.6 mW
     - 152.9 mW
   * - IR drop, worst rail
     - 1.63% (11.4 mV)
     - 1.49% (10.4 mV)
