==================================================
ECO 1 on the busy margin of F, eco1-9
==================================================

Run ``eco1-9`` builds ECO 1 (constant alpha) on the base revision of run ``closure-5``
(``runs/closure-5.rst``): the RTL of commit 3758c4e (the busy margin of F, ``LANES`` 12 to 15) with
``eco/eco1.patch``, the constraints of commit 6bfed31 (macro checks derated by 10%, the CTRL and
flag clear crossings bound to 800 ps) and the flow of commit a6144f8. It ran on 27 December 2026 in
a clone of the project (commit ff72d8f at its start) at 8 threads::

    make eco1 THREADS=8

ECO 1's synthesis on the current sources had run before (``make eco1-synth``); its stamp did not
change, so the command went on from the patch stage (06:37 UTC).

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 4365 rebuilt by synthesis and proved
     equal, 3 of those not proved; 14 registers renamed, 40 added, 0 removed; 82 base gate inputs
     driven anew ... 1170 gates copied, 1104 after area mapping (0 outputs of it not proved),
     827 base nets reused by proof of 833 candidates, 201 pins reconnected
   gates added 1104, flops added 40, registers removed 0, pins reconnected 201, gates swept 0,
   tie cells 4 for 16 loads, isolation buffers 49, repair cells 74, base cells resized 21,
   nets rerouted 2471
   6_1_eco_wns_setup.txt: worst slack max -60.7
   6_1_eco_wns_hold.txt: worst slack min 4.7
   hold buffers 0 on 325 scan inputs and 204 data inputs, nets rerouted 0      (shift stage)

``make eco1-patch-check`` ran beside the apply stage and proved every sink of the base layout's
netlist with the patch against ECO 1's synthesized netlist, so the three functions that the patch
stage left unproved are equal where they reach a sink:

.. code-block:: text

   check patch: 13986 sinks, 13986 proved equal, 0 not proved

The apply stage's estimate already missed setup by 60.7 ps, on the path from
``header_parser.group[1]`` through the patch to ``header_parser.offset[1]``. Against run ``eco1-8``
on ``closure-4``'s base (+13.8 ps at this stage), the difference is in the base: in ``closure-5``
that flop drives about 400 loads through ten BUFx24 in series (``load_slew9305`` to
``load_slew9291``, 470 ps from the clock pin to the tenth output at SS), and the patch reused the
output of ``header_parser.cell_5692``, a base gate on the tenth, where ``closure-4``'s netlist had
three buffers.

First route
===========

The first route (full, ``eco/route.tcl``) ran from 07:03 to 08:16, beside the base's sign-off,
and reached 0 violations at its fifth optimization iteration (27575, 4285, 3358, 155, 1, 0), with
a peak of 29.2 GB. Its extraction read:

.. code-block:: text

   6_3_route_wns_setup.txt: worst slack max -80.4
   6_3_route_wns_hold.txt: worst slack min 3.6
   6_3_route_tns_setup.txt: tns max -609.0
   -80.4 header_parser.group[1]$_SDFFE_PP0P_ to header_parser.offset[1]$_SDFFE_PP0P_
   -74.3 ... to header_parser.offset[6], -50.9 to offset[8], ... (the ten worst all from group[1])

Route repair
============

The route repair as of commit ff72d8f (08:16 to 08:21) left setup at -69.3 ps: it may size the
patch's cells and the base cells that drive them, but the worst paths spend 470 ps in the base's
buffer chain. The make run was stopped at the start of the second route.

Commit ccf9d68 adds the taps to the route repair (document *ECO stage*, section on the route repair):
an input on a path still under the setup margin, on the last net of a chain of base buffers, moves to
the earliest net of the chain two buffers up or more with a pin within ``ECO_TAP_UM`` (10 um), when
that net is at least ``ECO_TAP_GAIN`` (20 ps) earlier; the setup repair then runs again. Two trial
runs of the stage on the same route fixed the Python (the held nets and cells must be let go before a
connection) and ran the setup repair in both of its steps after the taps, because after the taps
alone a path through the base driver ``header_parser.cell_4477`` (AND3x1, 14 loads, 171 ps of slew)
read -11.2 ps. The stage with the committed script:

.. code-block:: text

   route repair: header_parser.cell_5691/A (slack -66.0 ps) moves from net9291 to net9296, 145.1 ps earlier
   route repair: header_parser.cell_5692/A1 (slack -69.3 ps) moves from net9291 to net9296, 145.1 ps earlier
   route repair: load_slew9291/A (slack -65.6 ps) moves from net9292 to net9297, 158.4 ps earlier
   route repair: load_slew9292/A (slack -36.2 ps) moves from net9293 to net9298, 159.6 ps earlier
   route repair: load_slew9293/A (slack 6.1 ps) moves from net9296 to net9298, 114.2 ps earlier
   route repair: load_slew9297/A (slack 16.6 ps) moves from net9298 to net9301, 121.0 ps earlier
   route repair: 6 inputs moved to earlier nets of their buffer chains
   worst slack max -11.2          (after the taps)
   worst slack max 15.4           (after the setup repair again)
   6_4_repair_wns_setup.txt: worst slack max 15.4
   6_4_repair_wns_hold.txt: worst slack min 3.6
   6_4_repair_area.txt: Design area 14112 um^2 50% utilization.
   tie cells 0 for 0 loads, cells added 19, base cells resized since the revision before 48, nets rerouted 36

The moves turn the end of the chain into a tree: the last three buffers and the two gates now read
nets four to five buffers up.

Second route and GDS
====================

The second route (keeps wires, ``eco/route_keep.sh``, the four pins of ``eco/eco1_route2_pins.txt``
cleared from the start) ran from 08:55 to 10:42 in three runs. The router stopped the first with
DRT-1231 on ``lanes[10].decode_lane.window[39]/SE`` and the second, after 7044 and 544 violations,
on ``segment_aligner.beat[1].held[118]/SI``, neither named by any earlier run; each was cleared in
the run after it. The third ended clean at its fifth optimization iteration:

.. code-block:: text

   route keep: 85 cells new, moved, turned or of another footprint since build/eco1/fbd/6_3_route.odb,
     6 named by the router before, ...
   violations by iteration, run 3: 7093, 536, 438, 16, 0
   route keep: run 3 ends with 0 violations
   6_5/reports/6_3_route_wns_setup.txt: worst slack max 14.1
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 3.7
   6_5/reports/6_3_route_tns_setup.txt: tns max 0.0

The two restarts cost about 50 minutes. The list ``eco/eco1_route2_pins.txt`` is unchanged, since
it is an input of the second route's stamp. The refill, the netlist and the GDS were written at
10:46:

.. code-block:: text

   gds: 192 cells, 1 top cell (fbd), 532313 cell instances, 23 vias,
     empty cells fakeregfile_32x46 fakeregfile_64x64

.. image:: ../doc/images/eco1_9_final.png

``doc/images/eco1_9_final.png`` is drawn by ``flow/picture.py`` from ``build/eco1/fbd/6_final.odb``
of this run.

Instances and scan
==================

``eco/count.py build/fbd/6_final.odb build/eco1/fbd/6_final.odb 1500`` (the first command of ``make
eco1-check``):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter         213         1         7         0
   fill                        25         0         0      6174
   flop                        40         0         6         0
   logic                     1033         2        35         0
   tie                          4         0         0         0
   all                       1315         3        48      6174
   instances added, moved or resized: 1366 of at most 1500 (fill included)

The netlist holds 85 CKINVDC cells (a count of the cell name in ``6_final.v``), against 34 in
``closure-5``'s.

Sign-off
========

The commands of ``make signoff-eco1`` ran from the project's tree at commit 056a5dd on the build
folder of the run above, 10:51 to 11:28 UTC, ECO 2's first stages beside them:
``signoff run signoff/fbd_eco1.toml -j 6 --out build/signoff/fbd-eco1 --record`` (signoff 1.6d),
the scan flush, ``scripts/xcheck.sh`` on the final netlist and ``scripts/slvt_share.py``:

.. code-block:: text

   PASS lock, size, placement, structure, design, grid, equiv, frozen, lvs, crossings, macros,
        power, parasitics, electrical, slack, corners, ir, drc, rtl, exceptions, constrained,
        clocks, sdc, routing, goals
   OPEN bench (15 of 16), coverage, mutants, gatesim (22 of 24): the cases runs, tb/pending
   SIGNOFF OPEN fbd-eco1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_lanes=12 bench_tile_cycles=22.667 bench_latency_cycles=29 synth_cells=82223
     die_area_um2=29002 core_area_um2=28226 cell_area_um2=12239 wire_length_um=4.8067e+05
     power_mw=152.84 period_ns=0.8888 setup_slack_ns=0.014113 hold_slack_ns=0.003659
     timed_endpoints=63710 exceptions=16 excepted_endpoints=52 max_delays_ns=3.4664
     tile_cycles_over_target=1 eco_instances=1341
   SCAN FLUSH PASS: 9 chains, 1669 shift cycles
   XCHECK PASS
   slvt_pct 1.2 (983 of 83817 cells, at most 32)

.. code-block:: text

   slack setup/func/SS   0.014113 ns, pixel_out.awaited_row[1]$_SDFF_PP0_/QN to bank_write.queue_count[5]$_SDFF_PP0_/D
   slack setup/func/TT   0.13335 ns, pixel_ready to pixel_out.pixel_data[112]$_DFFE_PP_/D
   slack setup/func/FF   0.16689 ns (the same path as TT)
   slack hold/func/SS    0.009643 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/func/TT    0.009979 ns, plane_banks.macro[4].read_register[20] to read_register[19]/SI
   slack hold/func/FF    0.003659 ns, burst_buffer.input_data[55]$_DFF_P_/QN to burst_buffer.memory[0].macro.memory/wdata_in[55]
   slack hold/shift/SS   0.010696 ns; FF 0.003659 ns (the same path as func FF)
   clocks slew/func/TT   37.0 ps (at most 60)
   electrical slew/func/SS  worst 0.295 ns (at most 0.32)
   ir drop               1.37 % on VSS (9.56 mV)
   power total           152.8 mW on the run test=workload, mode func, corner TT

The worst hold path at FF ends on a burst buffer macro's write data pin, whose derated check is
55 ps, and meets it by 3.7 ps. Every layout and timing check passed; the open items are those of
the specification's ``latency_search`` latency file, as in the base's sign-off. The figures went to
``runs/signoff.csv``.

``make views BUILD_DIR=build/eco1/fbd`` wrote ECO 1's views from this database, and their check
passed for both corners (``views: eco1 in build/eco1/fbd/views``).
