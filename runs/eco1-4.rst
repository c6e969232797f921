==============================================
ECO 1 on the rebuilt base revision, eco1-4
==============================================

Run ``eco1-4`` is the fourth attempt at ECO 1 (constant alpha). The machine's build folder was lost
with the machine, so the run first rebuilt the base revision from committed files, then took ECO 1
from its patch to the second route at 8 threads, with the scripts of commits 56f65f3 and 5d10e94.

Base revision rebuilt
=====================

``make build/fbd/6_final.gds build/fbd/6_final.v THREADS=8`` on commit ee94681, whose flow, RTL,
constraints and settings are those of release-1 (no change under ``flow/``, ``constraints/``,
``rtl/``, ``signoff/`` or ``design.json`` since commit 5320790), ran from synthesis to GDS in 2 h 48
min (00:56 to 03:44 UTC). Every stage figure that run ``closure-3`` recorded came out the same:

.. code-block:: text

   5_1_grt_wns_setup.txt: worst slack max 25.7
   5_1_grt_wns_hold.txt: worst slack min 9.8
   5_2 detailed route: 25,525 violations after iteration 0, 0 at the end
   5_3 extraction (eco_route_timing on 5_2_route.odb, below): worst slack max 15.2, min -3.3
   5_3_repair_wns_setup.txt: worst slack max 18.2
   5_3_repair_wns_hold.txt: worst slack min 0.9

A whole sign-off of the rebuilt base (``signoff run signoff/fbd.toml -j 4 --out
build/signoff/fbd-full``) ran beside ECO 1's first route and was stopped after 1,388 s, when the
machine's free memory fell under 5 GB, so that the router (26 to 29 GB) would not be killed. By then
24 checks had passed: lock, size, structure, design, placement, equiv, lvs, coverage, bench, grid,
electrical, parasitics, slack, corners, power, gatesim, crossings, rtl, macros, exceptions,
constrained, clocks, sdc and ir. mutants, frozen, routing, antenna, drc, rebuilt, levels, goals,
faults and record were not run on the rebuilt database; the base's verdict stays that of release-1.

ECO 1's base parasitics came from ``signoff run signoff/fbd.toml --only parasitics -j 8 --out
build/signoff/fbd`` (PASS parasitics, 3 of 3 items, 341 s; SIGNOFF PARTIAL).

Shared route procedures
=======================

Commit 56f65f3 moved the route with its antenna rounds and the extraction with its reports into
``eco/route_common.tcl``, which both ``eco/route.tcl`` and ``eco/route_keep.py`` now call. Its
extraction procedure, run on the rebuilt base's ``5_2_route.odb``, read setup +15.2 ps and hold
-3.3 ps, the figures of closure-3's ``5_3_extracted`` reports. The readers of the router's marker
report and DRT-1231 pins moved to ``eco/route_log.py``; its test (``make eco-test``) passes on the
router's text and refuses a report without violation, a marker without box and a log that names no
new pin; a copy of the reader that accepted a report without violation and a log without new pin
failed three of its eight cases. A copy of ``eco/route_keep.py`` cut before its route, run on the
rebuilt base with a marker file without box and with one without violation, stopped with those
messages; with the marker of eco1-3 it chose 20 nets (the marker's net and 19 nets with a wire
within 1 um).

Patch, apply, shift and first route
===================================

The stages repeated run ``eco1-2`` exactly:

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 5079 rebuilt by synthesis and proved equal, 3 of those not proved;
     14 registers renamed, 40 added, 0 removed; ... 1182 gates copied, 1099 after area mapping
   chain lengths 1541 1541 1541 1541 1541 1541 1540 1541 51
   6_3 detailed route: 27,351, 4,102, 3,457, 86, 34, 25, 25, 10, ... 0 violations; 1 h 05 min 43 s
   6_3_route_wns_setup.txt: worst slack max -32.2
   6_3_route_wns_hold.txt: worst slack min -20.0

The route took five minutes longer than in eco1-2, with the stopped sign-off beside it for its
first 17 minutes.

Route repair
============

The repair (``eco/route_repair.py`` of commit 3d47c67) repeated the last repair of run ``eco1-3``:

.. code-block:: text

   6_4_repair_wns_setup.txt: worst slack max 20.1
   6_4_repair_wns_hold.txt: worst slack min 0.6
   6_4_repair_tns_setup.txt: tns max 0.0
   6_4_repair_tns_hold.txt: tns min 0.0
   tie cells 6 for 18 loads, cells added 26, base cells resized since the revision before 16, nets rerouted 49

DRT-1231 probe
==============

A copy of ``eco/route_keep.py`` cut after its selection, run on the repair's database against the
first route's, looked at the two pins that stopped every first run of the second route in eco1-3:

.. code-block:: text

   probe: lanes\[0\].decode_lane.next_data\[6\]$_DFFE_PP_/SI net _27065_ loads 8 net cleared False cell cleared False
   probe:   pins of the net on changed cells: []
   probe: lanes\[11\].decode_lane.next_data\[49\]$_DFFE_PP_/SE net net16670 loads 24 net cleared False cell cleared False
   probe:   pins of the net on changed cells: []
   probe: cleared nets 4442 on 2848 cells; pins of cleared nets on other cells 10359 ; their neighbours 37241 cells with 39202 more nets

Neither pin's net is routed again by the selection, and no changed cell is on either net, so the
guess that a routed-again net lacked access at a kept neighbour does not hold: the router names these
pins when its repair iterations take up their kept nets. Clearing the neighbours of every pin of
every routed-again net would add 39,202 nets. Commit 5d10e94 instead lists the two pins in
``eco/eco1_route2_pins.txt``, which the second route clears from its first run.

Second route
============

Commit 56f65f3 also changed the selection of the keep route: a macro is no longer anyone's
neighbour (the marker left by eco1-3 lay on M6 over the bank memory ``plane_banks.macro[6]``, whose
90 nets its marker run had cleared), and a marker run also routes again the nets with a wire within
1 um of a marker. The second route's first run began at 05:23:

.. code-block:: text

   route keep: 139 cells new, moved, turned or of another footprint since build/eco1/fbd/6_3_route.odb,
     2 named by the router before, 0 markers naming 0 nets with 0 other nets' wires near them;
     wires of 4263 nets on 2919 cells within 1 um are routed again; 4595 nets to route in all

Its run went 7,534, 602, 449, 52, 44, 33, 33, 13, 12, 12, 9, 9, 6, 6 violations over its first 14
iterations, with no DRT-1231 (the two listed pins cleared from the start). From its 8th iteration
the violations were M6 shorts and one M6 spacing in one spot, and the router worked on one thread
(about 2.5 minutes an iteration). The router writes its marker file only at the end, so the spot is
not known from this run; every marker of eco1-3's trial lay within x 190.4 to 196.2 um and y 87.5 to
98.4 um, that is over the bank memory ``plane_banks.macro[6]`` (x 190.08 to 196.16, y 84.24 to
101.04). That macro's abstract obstructs M1 to M4 only, and the macro grid lays M5 straps at a
0.54 um pitch and M6 straps 0.288 um wide at a 1.08 um pitch over it, so few M6 tracks are left
between straps for nets that cross it. No cause beyond this was established.

Each run of a keep route now stops after ``ECO_KEEP_ITERATIONS`` (32) iterations (``eco/eco.mk``),
so that a run held in one spot gives way to a run that routes again the nets at and near its
markers, instead of running to the flow's 64 iterations on one thread.

The run had started before that limit was set, with the flow's 64 iterations. From its 16th
iteration it held between 4 and 6 violations, then rose to 23 at its 32nd and 19 at its 41st, and
it was stopped at 06:36 for the session to land. So no marker file was written, and the iteration
limit and the marker run that clears nets with wires near a marker have not been run yet.

Open
====

- ECO 1 has no signed-off layout: the second route, the final stage, ``make eco1-check`` and
  ``make signoff-eco1`` were not run to the end in this session.
- Next: the second route from the repair above (``make signoff-eco1``). If the spot over
  ``plane_banks.macro[6]`` holds again, its markers name the nets; a lower M5 and M6 capacity over
  the macros in the repair's incremental global route is the next change to judge, at global route.
- ECO 2's physical stages, its ``[frozen]`` except list, its sign-off, the final revision's views and
  its ``--release`` run were not run.
- The whole sign-off of the rebuilt base was stopped after 24 checks (above); 10 checks were not run
  on it.
- A new machine costs 2 h 48 min to rebuild the base and about 1 h 30 min to reach ECO 1's route
  repair; with a second route of an hour or more and a sign-off of about 35 minutes, ECO 1 alone
  fills most of a session when the build folder is lost.
