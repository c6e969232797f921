=================================
ECO 2 on ECO 1's database, eco2-2
=================================

Run ``eco2-2`` is the second run of ECO 2 (tile abort) on ECO 1's signed-off database of run
``eco1-7``, at 8 threads, on 25 December 2026 from 03:50 UTC. It changed three things against run
``eco2-1`` (``runs/eco2-1.rst``), each from a cause read in that run or in this one:

* ``eco/eco2.patch`` (commit 19ad6da): the kill term and the cleared data of the dispatch queue are
  kept nets in ECO 2's synthesis (``(* keep *)`` on ``incoming_killed`` and ``incoming_data`` in
  ``fbd_lane_dispatch.sv``), so that the clear stays on the data side of the queue's write
  multiplexers. The function is unchanged.
* ``eco/patch.py`` and ``eco/eco.mk`` (commit 19ad6da): ECO 2's base netlist is the base revision's
  synthesis with ECO 1's patch applied, the logic of ECO 1's layout under the layout's names, not
  ECO 1's own synthesis, whose gate names are not the layout's.
* ``eco/shift_hold.py`` (commit 3749314): the shift stage also times the flop data inputs on the
  nets an ECO changed.

Patch stage
===========

With the kept nets alone (ECO 1's synthesis still the base netlist) the patch stage again drove no
base gate input anew and copied 946 gates; its apply stage ended at setup -23.3 ps on
``lane_dispatch.queue_data[0][26]``, through the late accept, the base gate
``lane_dispatch.cell_2176``, an isolation buffer, a split buffer and two new gate levels. A debug copy
of the stage showed why: of the 77 base gate inputs in the cones of the changed sinks that the
layout holds under the same name, none was one of the queue's data inputs
(``lane_dispatch.cell_3486`` of ECO 1's synthesis is an OA21 in the layout, where the synthesis has
an inverter). With the base synthesis and ECO 1's patch as the base netlist:

.. code-block:: text

   eco patch: 219 base gate inputs had new nets refused, estimated to arrive later than 50 ps before
   the base's required time
   eco patch: 320 next-state and output functions changed, 8819 rebuilt by synthesis and proved
   equal, 0 of those not proved; 38 registers renamed, 11 added, 0 removed; 604 base gate inputs
   driven anew, keeping 321 sinks by proof (320 changed); 265 gates copied, 190 after area mapping
   (0 outputs of it not proved), 15 base nets reused by proof of 15 candidates, 604 pins reconnected

All 320 changed ``queue_data`` sinks keep the base's multiplexers, with their data inputs driven by
the cleared data; the queue's select logic is the base's. ECO 1's patch stage ran again, since
``eco/patch.py`` had changed, and its result was byte-equal. ``make eco2-patch-check``, ECO 1's
layout netlist with ECO 2's patch proved against ECO 2's synthesis:

.. code-block:: text

   check patch: 13997 sinks, 13997 proved equal, 0 not proved

Apply and shift stages
======================

.. code-block:: text

   isolation: 184 base nets feed new logic, 6 under 30 ps with the new loads on, 6 of them gain 2 ps
   or more from a buffer
   gates added 190, flops added 11, registers removed 0, pins reconnected 604, gates swept 0,
   tie cells 0 for 0 loads, isolation buffers 6, repair cells 60, base cells resized 0,
   nets rerouted 501
   6_1_eco_wns_setup.txt: worst slack max 15.3
   6_1_eco_tns_setup.txt: tns max 0.0
   6_1_eco_wns_hold.txt: worst slack min 1.4
   chain lengths 1541 1541 1542 1542 1542 1542 1542 1542 55

The worst setup path is the base's, at ``header_parser.entry_rows[358]``. The first shift stage,
with the scan links alone, left ``6_2_shift_wns_hold.txt`` at -79.7 ps at SS on the new crossing
from ``reg_port.abort_ack`` (clock ``clk``) to ``reg_port.abort_ack_sync.first_stage`` (the register
clock's domain): in mode ``shift`` both are clocked from the scan clock, and the register clock's
branch arrives 230 ps later. The first route, started on that database at 05:08, was stopped at
05:27 after its first iteration. With ``eco/shift_hold.py`` of commit 3749314:

.. code-block:: text

   hold buffers 8 on 43 scan inputs and 11 data inputs, nets rerouted 9
   reg_port.abort_ack_sync.first_stage$_DFF_P_/D 13.962082 ps
   6_2_shift_wns_hold.txt: worst slack min 1.4

ECO 1's shift stage ran again with the changed script and wrote a byte-equal database (206 data
inputs timed, none under the margin), so no later stage of ECO 1 ran.

First route
===========

The first route keeps the wires of ECO 1's layout away from ECO 2's cells (``ECO_ROUTE_eco2 =
keep``). On the shift stage of commit 3749314 it was started at 05:36; its first start stopped after
two iterations with DRT-1231 on ``lanes\[2\].decode_lane.current_index\[1\]$_DFFE_PP_/SI``, a pin no
route had named before, and its second, with that pin's cell cleared, on
``lanes\[6\].decode_lane.result_coefficients\[79\]$_DFFE_PP_/SE``, the pin that stopped run
``eco2-1``'s first route. The stage was stopped at 06:40 and given a list of its own (commit
0d59148, ``eco/eco2_route1_pins.txt``: those two pins and the four others that DRT-1231 named in
ECO 1's second routes). It started again at 06:41:

.. code-block:: text

   route keep: 275 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
   6 named by the router before, 0 markers naming 0 nets with 0 other nets' wires near them; wires of
   5963 nets on 4494 cells within 1 um are routed again; 6481 nets to route in all
   [INFO DRT-0199]   Number of violations = 9465.
   [INFO DRT-0199]   Number of violations = 896.
   [INFO DRT-0199]   Number of violations = 606.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   route keep: run 1 ends with 0 violations
   6_3_route_wns_setup.txt: worst slack max 17.2
   6_3_route_tns_setup.txt: tns max 0.0
   6_3_route_wns_hold.txt: worst slack min 1.4

Route repair
============

The repair's first start, with the flow's setup margin of 20 ps, stopped in ``repair_timing``:

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'header_parser.cell_4058/Y' and
   net '_19801_' at grid (68115, 91485): found route to 1 pins, expected 10
   eco: repair_timing: RSZ-0074

The eight endpoints under the margin were base paths of the header parser
(``header_parser.entry_rows[138]`` the worst, +17.2 ps), whose cells the repair holds, and the net
is a base net whose global route guides in ECO 1's database reach one of its ten pins. With ECO 2's
setup margin of 10 ps (commit f46fbbf, ``ECO_ROUTE_SETUP_MARGIN_eco2``), the repair found nothing to do:

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 17.2
   6_4_repair_wns_hold.txt: worst slack min 1.4
   tie cells 0 for 0 loads, cells added 0, base cells resized since the revision before 0, nets rerouted 0

Second route and final stage
============================

The second route cleared the cells of the six pins of ``eco/eco2_route2_pins.txt`` and routed 494
nets again; it was clean at its fifth iteration (1366, 124, 103, 4, 0 violations) at 07:52, and the
final stage and GDS followed at 07:54:

.. code-block:: text

   6_5/reports/6_3_route_wns_setup.txt: worst slack max 17.1
   6_5/reports/6_3_route_tns_setup.txt: tns max 0.0
   6_5/reports/6_3_route_wns_hold.txt: worst slack min 1.3

``make eco2-check`` counted the instances (``eco/count.py``, ``build/eco2/fbd/6_count.txt``):

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter          81         0         0         0
   fill                         2         0         4      1841
   flop                        11         0         0         0
   logic                      183         0         0         0
   all                        277         0         4      1841
   instances added, moved or resized: 281 of at most 1500 (fill included)

and its scan flush then failed: ``SCAN FLUSH FAIL: iverilog did not compile the netlist``.

Sign-off: FAIL, one cause
=========================

``signoff run signoff/fbd_eco2.toml -j 8 --record --out build/signoff/fbd-eco2`` (08:00 to 08:30):

.. code-block:: text

   SIGNOFF FAIL fbd-eco2 (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
   crossings, frozen, power, ir, parasitics, goals; not applicable: antenna, rebuilt, levels,
   faults, record
   gatesim  final/build: yosys exited with 1: .../layout/final.v:88174: ERROR: syntax error,
            unexpected TOK_TIME_SCALE
   parasitics  SS: 7 of 88338 loaded nets have no or partial parasitics (unrouted or open?):
            6_2_shift_hold_017804, 6_2_shift_hold_217806, 6_2_shift_hold_317807, ...
   goals    eco_instances: this run measured no figure cells_added; ...

Every failure comes from the names of the eight hold buffers of the shift stage:
``eco/shift_hold.py`` named them ``6_2_shift_hold_K`` after the stage, and a Verilog name that
starts with a digit is read as a time literal. The equivalence, structure, crossings, frozen, power,
IR and gate-level checks all stop on reading the netlist, the goals check has no instance count
without it, and the parasitics check finds the buffers' nets under other names. The four-state check
of the netlist (``scripts/xcheck.sh``) failed the same way. ECO 1 added no such buffers, so its
netlist never held such a name. The checks that do not read the gate netlist passed: lock, size,
design, bench, coverage, mutants, placement, LVS, grid, electrical, slack, corners, macros, DRC,
clocks, constrained, exceptions, SDC and routing. Figures of that run: setup slack +17.1 ps, hold
slack +1.3 ps, 81,739 synthesized cells, latency 29 cycles, 22.667 cycles a tile, SLVT share 1.2 %
(``scripts/slvt_share.py``). The 16 figures that ``--record`` wrote to ``runs/signoff.csv`` were not
committed, since the run failed.

Commit b9970b6 names the buffers ``ecoN_shift_hold_K``. ECO 2 has to be built again from its apply
stage: a flow build started by mistake in ``build/eco2/fbd`` (``make build/eco2/fbd/6_final.png
BUILD_DIR=build/eco2/fbd``, stopped at clock tree synthesis) wrote the base flow's
``3_2_scan_chains.json`` over the apply stage's chain record there, and the stray files, that
record and the apply stage's database were deleted so that the next build writes them again, from
the apply stage on (run ``eco2-3``).

Weaknesses seen in this run
===========================

* ``eco/route_repair.py`` names the hold buffers at the ECO's scan inputs ``6_4_repair_hold_K`` in
  the same way. No ECO has added one yet; the script was not changed, since its content is an input
  of ECO 1's repair stage and ECO 1 would be routed again.
* The first route's restarts on DRT-1231 cost about 25 minutes each; the pin lists only hold pins
  already seen.
* The route repair's setup margin for ECO 2 is 10 ps, not the flow's 20 ps (RSZ-0074 above).
* The ECO 2 RTL's abort clears a killed tile's data and does not shorten its decode (specification,
  section Killed tile).
