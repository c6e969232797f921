=====================================================
ECO 1 with its cells kept off the bank memory, eco1-6
=====================================================

Run ``eco1-6`` is the sixth attempt at ECO 1 (constant alpha). The machine's build folder was lost again,
so the run rebuilt the base revision from committed files and took ECO 1 from its patch through both
routes at 8 threads, with the apply stage of commits 99ff06f and 3134fdc. It started at 14:35 UTC.

Base revision rebuilt
=====================

``make build/fbd/6_final.gds build/fbd/6_final.v THREADS=8`` on commit 312fb13 (no change under
``flow/``, ``constraints/``, ``rtl/``, ``signoff/`` or ``design.json`` since release-1) ran from
synthesis to GDS in 2 h 34 min (14:35 to 17:08 UTC) and repeated every stage figure of run
``closure-3`` and of the rebuild in run ``eco1-4``:

.. code-block:: text

   5_1_grt_wns_setup.txt: worst slack max 25.7
   5_1_grt_wns_hold.txt: worst slack min 9.8
   5_3_extracted: worst slack max 15.2, min -3.3
   5_3_repair_wns_setup.txt: worst slack max 18.2
   5_3_repair_wns_hold.txt: worst slack min 0.9

``signoff run signoff/fbd.toml --only parasitics -j 8 --out build/signoff/fbd``: PASS parasitics, 3 of
3 items, 296 s (SIGNOFF PARTIAL, as ``--only`` gives).

Trials on the base's global route
=================================

While the base routed, ECO 1's patch and apply stage ran on a stand-in base made from its
``5_1_grt.odb`` (``ECO_TRIAL_FROM=build/fbd``), and the nets with an M6 global route guide across
``plane_banks.macro[6]`` (x = 193 um, y 84.24 to 101.04 um) were counted with a scratch script:

.. code-block:: text

   base global route                                                  19
   apply stage of run eco1-5                                          61
   the same, capacity over macros lowered (M6 0.5 or 0.7)             40
   new cells leave a macro by the side with the least wire            38
   both                                                               27

In the apply stage of run eco1-5 the bank write logic of the memory, whose pins all lie on its east
edge, had settled over the memory and gone to both sides in turn: an inverter at x 185.4 um drove an
OA211 at 198.5 um, which drove an OA21 at 187.4 um. The global router's capacity over the memory is
lowered only when it is set before the incremental route starts; set later, as in run eco1-5, it
changed nothing.

The same trials gave the eight ``lane_dispatch.zero_constant`` flops 55.6 to 57.6 um to the nearest
sink of their clock leaf, and every other new flop 2.2 to 6.1 um, so a flop farther than 20 um
(``ECO_CLOCK_FAR_UM``) now goes beside its leaf in the apply stage. They also showed that the scan
stitching, which gave every new flop to one of the shortest chains, added 1,549 um of scan wire with
links of up to 349 um, because each core chain covers one region of the die. With the stitching of
commit 3134fdc the trial made 145 single-flop moves of at most 0.5 um each between neighbouring
chains; the scan wire came out 316.5 um shorter than the base's, and the apply stage's hold repair
added 69 buffers instead of 11.

Patch, apply, shift and first route
===================================

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 5079 rebuilt by synthesis and proved equal, 3 of those not proved;
     14 registers renamed, 40 added, 0 removed; ... 1182 gates copied, 1099 after area mapping
   gates added 1099, flops added 40, registers removed 0, pins reconnected 209, gates swept 0,
     tie cells 6 for 18 loads, isolation buffers 96, repair cells 78, base cells resized 4, nets rerouted 2513
   zero_constant flops 64.2 to 64.8 um from their leaf, moved beside lanes[2].decode_lane.result_valid
   145 single-flop moves between chains; chain lengths 1541 1540 1541 1541 1541 1541 1541 1541 51
   6_1_eco: worst slack max 18.2, min 0.9 (func)
   6_2_shift: hold buffers 0 on 310 scan inputs
   M6 guides across plane_banks.macro[6]: 27 (6_1 and 6_2), 19 in the base
   6_3 detailed route: 18,332, 3,913, 2,880, 78, 11, 9, 9, 0 violations; 50 min 33 s
   6_3_route_wns_setup.txt: worst slack max -11.4 (TNS -42.3 ps)
   6_3_route_wns_hold.txt: worst slack min -12.5 (TNS -14.4 ps)

The first route converged at its 8th iteration, where runs eco1-2 and eco1-4 took 30 and 32, and read
-11.4 ps and -12.5 ps on its extraction where those read -32.2 ps and -20.0 ps.

Route repair
============

.. code-block:: text

   route repair: 0 new loads of tie nets on 0 tie cells of their own
   route repair: 1 clock leaves with a new flop over 60 ps of slew
   route repair: 18 new flops moved beside a sink of their clock leaf
   route repair: 8 buffers of the slew repair moved to the middle of their loads
   6_4_repair_wns_setup.txt: worst slack max 20.5 (TNS 0)
   6_4_repair_wns_hold.txt: worst slack min 0.4 (TNS 0)
   tie cells 0 for 0 loads, cells added 17, base cells resized since the revision before 16, nets rerouted 26
   M6 guides across plane_banks.macro[6]: 27

The slow leaf was ``clknet_leaf_188_clk_regs``, whose ``bank_write.constant_queue`` flops lie from x
162 to 211 um, on both sides of the memory; after legalization 12 of the 18 stood in another place
than in the first route, 2.0 to 13.8 um away (read from both databases with a scratch script).

Second route
============

The second route started at 18:50 from the repair, keeping the first route's wires away from 105
changed cells and clearing the two pins of ``eco/eco1_route2_pins.txt`` (3,992 nets to route). Its
first two runs each stopped at their third iteration with DRT-1231 on a base flop's scan pin, after
about 20 minutes:

.. code-block:: text

   run 1: 5134, 395 violations, then DRT-1231 on segment_aligner.beat[4].held[37]$_DFF_P_/SI
   run 2: 5142, 397 violations, then DRT-1231 on lanes[6].decode_lane.result_coefficients[79]$_DFFE_PP_/SE
   run 3: 5400, 417, 254, 4, 0 violations (started 19:32, clearing the four pins named so far, 4,039 nets)
   route keep: run 3 ends with 0 violations
   6_5 extraction: worst slack max 18.6, min 1.0; tns max 0.0, min 0.0

Both DRT-1231 pins are on nets that the ECO did not change (a hold buffer's net and a scan enable net,
read from the repair's database), as were the two pins of eco1-3 and eco1-4: the router names them when
its repair iterations take up their neighbourhood, not because the ECO touched them. The third run
routed clean at its 5th iteration, in 27 min 05 s of routing. So ECO 1's second route converged for
the first time, 1 h 13 min after it started, once the two new pins were cleared.

Final stage and count
=====================

The final stage put back 438,503 fill cells of the base in place (6,289 covered by the ECO's cells),
placed 18 new fill cells and wrote the GDS at 20:05. ``make eco1-check`` (``eco/count.py`` against the
base) gave:

.. code-block:: text

   kind                     added     moved   resized   removed
   buffer or inverter         267         0         5         0
   fill                        15         0         3      6286
   flop                        40         0         0         0
   logic                     1023         4        11         0
   tie                          6         0         0         0
   all                       1351         4        19      6286
   instances added, moved or resized: 1374 of at most 1500 (fill included)

The scan flush that follows in the same target failed to compile the netlist:

.. code-block:: text

   build/eco1/fbd/6_final.v:153304: error: 'eco1_tie_0' has already been declared in this scope.
   build/eco1/fbd/6_final.v:87711:      : It was declared here as a net.

The tie cells that the apply stage made (``Session.own_ties``) gave each tie cell's net the cell's own
name, so the written netlist declares ``eco1_tie_0`` to ``eco1_tie_5`` twice; the route repair had
made its tie cells so since run eco1-3, but no run had reached the netlist until this one. The
four-state check on the netlist failed on the same lines. The net is now named ``<cell>_net`` (eco/session.py);
this changes the apply stage, so ECO 1 must run again from it.

``make signoff-eco1 SIGNOFF_FLAGS="--release --record"`` stopped with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``: ``--record`` and
``--release`` go in separate runs.

.. image:: ../doc/images/eco1_repair.png

The picture is the repair's database (``make build/eco1/fbd/6_4_repair.png BUILD_DIR=build/eco1/fbd``),
cells coloured by unit.

Sign-off of this layout
=======================

``signoff run signoff/fbd_eco1.toml -j 8 --out build/signoff/fbd-eco1`` on the layout above (20:19 to
20:50 UTC, 1,288 s for its longest check) gave ``SIGNOFF FAIL fbd-eco1 (not signed off): 18 passed;
failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, clocks, goals,
record``. Passed: lock, size, bench, design, coverage, placement, grid, lvs, electrical, slack, corners,
macros, drc, mutants, constrained, exceptions, sdc, routing; its figures read setup slack 18.6 ps and
hold slack 1.0 ps. The failures:

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, frozen, power, ir, gatesim (final/build):
     yosys exited with 1: .../layout/final.v:153304: ERROR: Cannot add cell `\eco1_tie_0' because a
     signal with the same name was already created
   FAIL  parasitics: 6 of 88068 loaded nets have no or partial parasitics: eco1_tie_0, eco1_tie_1, ...
   FAIL  clocks: slew/func/TT: 98.113 ps (at most 60), bank_write.constant_queue[0][4]$_DFFE_PP_/CLK; 13 of 12378 pins over
   ERROR goals: eco_instances: this run measured no figure cells_added
   ERROR record: runs/signoff.csv has no row for fbd-eco1

All but two come from the doubled tie names. The clock slew is a fault of its own: the apply stage
had given 30 of the 32 ``constant_queue`` flops the leaf ``clknet_leaf_188_clk_regs``, whose 20 base
sinks lie at x 199 to 209 um, by their places before legalization (0.8 to 1.8 um from a sink);
legalization then spread them over x 162 to 211 um, and the repair's move brought back 12 of the 18
it moved. The apply stage now chooses each new flop's leaf again at its legal place, with at most
``ECO_LEAF_NEW`` (8) new flops on a leaf. ``goals`` measures ``cells_added`` in the frozen check, which
did not run, and ``record`` needs a run with ``--record``.

Open
====

- ECO 1's layout of this run failed sign-off on its doubled tie names and on clock slew (above); it
  must be built again from the apply stage with the renamed tie nets and the leaf choice at legal
  places. ECO 1 has no signed-off layout.
- The two new DRT-1231 pins are now in ``eco/eco1_route2_pins.txt``, which should save the two first
  runs (about 40 minutes) of the next build; whether the router names other pins then is not known.
- The leaf choice at legal places with ``ECO_LEAF_NEW`` ran once, in the apply stage started at 20:56:
  the 40 new flops went to 10 leaves (at most 8 each, 3 on ``clknet_leaf_188_clk_regs``), each 7.4 um
  or less from a base sink of its leaf; setup +18.2 ps and hold +0.9 ps, 27 nets with M6 guides across
  ``plane_banks.macro[6]``. Its first route was running when this record was written; it has not been
  through a route, the repair or sign-off, so whether 8 new flops a leaf keep every clock pin under
  60 ps is not known.
- The scan stitching of commit 3134fdc moved 145 base flops between chains; this layout, with it,
  counted 1,374 instances of 1,500, so the budget held.
- ECO 2's physical stages, the final revision's sign-off and views were not run.
