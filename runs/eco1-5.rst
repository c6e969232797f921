==================================================
ECO 1's second route over the bank memory, eco1-5
==================================================

Run ``eco1-5`` is the fifth attempt at ECO 1 (constant alpha). It started from the build folder of run
``eco1-4``, whose base and ECO 1 stages up to the route repair were up to date, and looked for the
cause of the M6 misses that ended every second route of ECO 1 over the bank memory
``plane_banks.macro[6]``. All runs were at 8 threads. The build folder was lost with the machine after
this run, so none of its databases remain; the figures below are those the scripts printed and the
counts below were made with scratch scripts that are not committed.

Second route with 20 iterations a run
=====================================

With commit ab8f576 (``ECO_KEEP_ITERATIONS`` 20) the second route's first run repeated run eco1-4's
iterations exactly, so the router is deterministic at a fixed thread count:

.. code-block:: text

   7534, 602, 449, 52, 44, 33, 33, 13, 12, 12, 9, 9, 6, 6, 5, 5, 4, 4, 4, 4

It ended with four M6 shorts over ``plane_banks.macro[6]``, between the nets ``_06530_`` and
``eco1_net_12``, ``_03914_`` and ``eco1_net_725``, ``_00000_`` and ``eco1_net_708``, ``_06998_`` and
``eco1_net_936``. The marker run that followed (the 8 nets of the 4 markers and 50 nets with a wire
within 1 um, 224 nets with the neighbours of their changed cells) went 820, 174, ... and ended its 20
iterations with 6 violations, M6 spacing to VDD and VSS and M6 shorts in the same spot.

Two trials were run and not kept:

- a marker run that also routed again every net with a wire over the memory above its obstructions (37
  more nets, 252 in all), started from the first run's result: 981, 188, 169, 67, ... and 13 violations
  at its 20th iteration;
- ``set_global_routing_region_adjustment`` of 0.6 on M6 over every macro in the route repair: the
  repair's database came out byte-identical, so the incremental global route of the repair does not
  take it, and the route stage writes its database byte-identically when it runs again.

Cause
=====

The bank write logic of the alpha bank lies on both sides of ``plane_banks.macro[6]`` (x 190.08 to
196.16 um, y 84.24 to 101.04 um, mirrored): ECO 1's cells sit at x 185 to 188 um to its west and at
198 to 207 um to its east. The memory's abstract obstructs M1 to M4, and the macro grid lays M6 straps
0.288 um wide at a 1.08 um pitch over it, which leaves four or five M6 tracks in each 1.08 um. The
signal wires on M6 that cross the line x = 193 um between y 82 and 103 um were counted on each
database:

.. code-block:: text

   base revision (6_final)                                   30
   ECO 1 first route (6_3, 0 violations)                     74
   ECO 1 second route, first run (4 violations)              79

The global router reports no overflow there. The crossers of the second route that the first route
did not have were three nets of buffers that the repair's slew repair put east of the memory with
their loads west of it (``net17678``, ``net17680``, ``net17682``), one more repair net
(``net17686``), the scan links ``eco1_net_33`` and ``eco1_net_34`` of flops that the repair had moved
beside a sink of their clock leaf (the eight ``lane_dispatch.zero_constant`` flops, moved up to 52.4
um), ``_00000_`` and ``_05737_``.

Slew buffers moved to their loads
=================================

Commit 312fb13 moves each buffer of the repair's slew repair that lies farther than ``ECO_BUFFER_UM``
(5 um) from the median of its loads to that median before setup repair. The repair then read:

.. code-block:: text

   route repair: 9 buffers of the slew repair moved to the middle of their loads
   6_4_repair_wns_setup.txt: worst slack max 20.1
   6_4_repair_wns_hold.txt: worst slack min 0.6
   6_4_repair_tns_setup.txt: tns max 0.0
   tie cells 6 for 18 loads, cells added 26, base cells resized since the revision before 16, nets rerouted 49

The global route guides on M6 across the memory went from 58 to 56. The second route's first run:

.. code-block:: text

   7487, 546, 385, 31, 30, 29, 29, 18, 18, 13, 13, 12, 12, 9, 9, 9, 8, 7, 7, 7, 7

It ended with 7 violations in the same spot (M6 shorts and spacing; nets ``net17680``, whose loads lie
on both sides of the memory, ``eco1_net_34``, ``eco1_net_903``, ``eco1_net_6``, ``_06998_``,
``_07125_``), with 78 M6 crossers; the scan links to the moved ``zero_constant`` flops still crossed.
Its marker run went 851, 167, 145, 30, 29, 29, 18, 18, 15, 15, 15, 11, 11, 9, 9, 9 up to its 16th
iteration and was still running when the session ended. The buffer move shortened the buffered nets
but did not lower the router's misses (7 at the end of the first run against 4 before); it is kept
because the buffered nets no longer cross the memory twice, and this result is listed against it.

Open
====

- ECO 1's second route has now ended unconverged in three runs (eco1-3, eco1-4, eco1-5), each time
  with M6 misses over ``plane_banks.macro[6]``; the best figure is one violation (eco1-3, after 64
  iterations), and the cause is the M6 wires across the memory (74 in the first route, which routed
  clean, 78 to 79 in the second).
- The change judged next removes the repair's largest move: the new flops far from their clock leaf
  are placed beside a sink of it in the apply stage, before their logic settles and before scan
  stitching, so that the first route, which routes every net again, carries their data and scan nets,
  and the new loads of tie nets get their own tie cells there as well.
- ECO 2's physical stages, the final revision's sign-off and views were not run.
