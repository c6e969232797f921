=====================================
ECO 1 to GDS and sign-off, eco1-2
=====================================

Run ``eco1-2`` took ECO 1 (constant alpha) on the routed base revision of run ``closure-3`` from the
patch to GDS and sign-off, at 8 threads, with the ECO scripts of commits 6977098 (patch, apply, shift,
first route) and 8069881 (route repair and second route). The first attempt, run ``eco1-apply``,
stopped in its detailed route; this is the second.

Changes since eco1-apply
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause in eco1-apply
     - Change
   * - Setup -35.4 ps at ``sub_data[80]``: base inputs fed early in the base were driven anew by cones
       behind the aligner's shifter.
     - ``eco/patch.py`` offers a new net to a base input only where its estimated arrival leaves
       ``ECO_POINT_SLACK`` (50 ps) of the base's required time. 4,185 candidate inputs had nets
       refused; 91 inputs are driven anew instead of 136, and the patch has 1,099 gates instead of
       1,162.
   * - Fill: one filler pass after the ECO renames the fill of every touched row (5,734 fill cells
       changed in a trial count of the apply stage's database, 2,406 with the old fill put back).
     - New cells snap onto runs of whole fill cells of their own width, removed gates stay in place
       unloaded, and the final stage puts the old fill back before the filler placer runs.
   * - The detailed route kept the untouched wires and stopped with DRT-1231.
     - Every signal net is routed again along its guides (``eco/route.tcl``).
   * - Two runs of the patch named the same gates in another order.
     - ``PYTHONHASHSEED=0`` in the patch, apply and shift stages.

Stages
======

.. code-block:: text

   eco patch: 4185 base gate inputs had new nets refused, estimated to arrive later than 50 ps before the base's required time
   eco patch: 283 next-state and output functions changed, 5079 rebuilt by synthesis and proved equal, 3 of those not proved;
     14 registers renamed, 40 added, 0 removed; 91 base gate inputs driven anew, keeping 169 sinks by proof (165 changed);
     1182 gates copied, 1099 after area mapping (0 outputs of it not proved), 829 base nets reused by proof of 835 candidates, 209 pins reconnected
   eco apply: 209 nets left without loads, their gates kept in place
   eco snap: 1259 of 1261 moving cells on whole fill cells of the database read
   gates added 1099, flops added 40, registers removed 0, pins reconnected 209, gates swept 0, isolation buffers 96,
     repair cells 26, base cells resized 3, nets rerouted 2141
   hold buffers 0 on 44 scan inputs, nets rerouted 0

The apply stage read setup +18.2 ps and hold +0.9 ps, with the sign-off parasitics of the base for
untouched nets and lumped wire loads on the changed ones.

The first route (``6_3_route``, 60 min 45 s) reached 0 violations after 30 iterations
(27,351, 4,102, 3,457, 86, 34, 25, ... 2, 0). Its own extraction read setup -32.2 ps and hold
-20.0 ps. A sign-off of that database (``signoff run`` on a copy, ``build/signoff/eco1try``) passed
frozen, equiv, lvs, routing, drc, gatesim and the rest, and failed three checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 62 pins over; worst segment_aligner.cell_11856/A1 2.221 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.032184 ns, burst_buffer.read_register[22]$_SDFF_PP0_/QN to header_parser.entry_rows[257]$_DFFE_PP_/D
                      fail hold/func/FF: -0.020031 ns, lanes[9].decode_lane.result_slot[0]$_DFFE_PP_/QN to lane_dispatch.zero_constant[0]$_DFFE_PP_/SI
   FAIL  clocks       fail slew/func/TT: 78.895 ps (at most 60), lane_dispatch.zero_constant[6]$_DFFE_PP_/CLK; 8 of 12378 pins over

Its figures there: ``cells_added`` 1,261, ``cells_resized`` 3, ``cells_moved`` 0, ``eco_instances``
1,264, and ``eco/count.py`` on its final database 1,266 with fill (0 fill cells added, 2 resized).

Causes: constants of the patch sat on the base's tie-high net, which drives 625 macro pins (3.2 pF);
the lumped loads were light on base nets with many new loads; and the eight ``zero_constant`` flops,
placed by their logic, were far from the other sinks of the clock leaf they joined. The route repair
stage (``eco/route_repair.py``) then gave the 18 new tie loads 6 tie cells of their own, moved 14 new
flops beside a sink of their leaf, repaired setup and hold on the first route's extraction and routed
the block again:

.. code-block:: text

   route repair: 18 new loads of tie nets on 6 tie cells of their own
   route repair: 14 new flops moved beside a sink of their clock leaf
   route repair: 3 wider base cells without room at their place move
   route repair: 4 hold buffers at scan inputs of the ECO's flops
   6_4_repair_wns_setup.txt: worst slack max 20.1
   6_4_repair_wns_hold.txt: worst slack min 0.6

Second route
============

The second route (``6_5_route``) started at 16:51 and had not converged when it was stopped at 18:08,
after 34 iterations, so that the session could land. Its violations fell to 34 at iteration 16 and
then rose and fell between 40 and 238; the last table, 111 violations, was all on M5 to M7:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 111.
   Viol/Layer          M5     V5     M6     V6     M7
   CutSpcTbl            0      7      0      9      0
   EOL                  1      0      4      0      0
   Metal Spacing        1      0      6      0      0
   Short                4      1     47      0      1
   eolKeepOut           6      0     24      0      0

The first route's tail was on the same layers (M6 shorts, 2 to 13 violations from iteration 6 to 29)
but converged. Their cause was not found: the router's marker file is written only at the end, and
no run reached it. What the second route changes over the first is the 14 moved flops, whose clock
leaf nets were routed again globally, 6 tie cells, 4 scan-input buffers and the repair's resizing.

Open
====

- ECO 1 is not signed off: the second route, its final stage and ``make signoff-eco1`` were not run
  to the end. The best signed-off figures of ECO 1 are those of the first route above (setup -32.2 ps,
  hold -20.0 ps, 62 slew and 8 clock slew misses; equiv, frozen, LVS, routing and DRC passing).
- Next: read the markers of a route that ends (a lower ``DRT_END_ITERATION`` for the ECO's route
  would write them sooner), and see whether the M6 violations sit on clock leaf nets with their
  non-default rule or on the nets of the moved flops.
- ECO 2's physical stage was not run, because it follows ECO 1's signed-off database and its
  sign-off parasitics.
