============================================
ECO 1 route repair and second route, eco1-3
============================================

Run ``eco1-3`` is the third attempt at ECO 1 (constant alpha) on the routed base revision of run
``closure-3``. It reuses the patch, apply, shift and first route stages of run ``eco1-2``
(``runs/eco1-2.rst``), whose inputs did not change, and runs the route repair and the second route
again at 8 threads, with the scripts of commit 4dcc170 and the width check of commit 3d47c67.

Changes since eco1-2
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause in eco1-2
     - Change
   * - The second route removed every signal wire and had not converged after 38 iterations (111
       violations on M5 to M7).
     - The second route keeps the first route's wires except on the nets of changed cells and of
       the cells within 1 um of them (``eco/route_keep.py``, ``eco/route_keep.sh``). A swap between
       L and SL cells keeps every pin shape, so it clears nothing.
   * - The route repair left every cell of the ECO free in legalization, and moved six
       constant-alpha flops whose clock pins read 45 to 49 ps at SS along with the eight
       ``zero_constant`` flops (82 to 85 ps). The snap then placed 64 cells anew, most of them in
       the bank write logic.
     - Every cell of the routed database stays locked except the moved flops and the cells made
       wider that overlap a locked neighbour; flops move only on a leaf where a new flop reads more
       than ``ECO_CLOCK_SLEW`` (60 ps) of clock slew at SS.

Trial of the keep route on the first repair
===========================================

The keep route was first run on the route repair of eco1-2 (171 cells changed). Its first run
stopped in its third iteration with DRT-1231 on two base flops far from any change, 34 um and
5.4 um from the nearest changed cell::

   [ERROR DRT-1231] Pin lanes\[0\].decode_lane.next_data\[6\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin lanes\[11\].decode_lane.next_data\[49\]$_DFFE_PP_/SE does not have access point

The second run, with those cells' nets and their neighbours' cleared as well, passed the third
iteration and reached 23 violations at iteration 16, then rose and fell between 42 and 331 and
ended after 64 iterations with 97. All 97 markers lay within x 190.4 to 196.2 um and y 87.5 to
98.4 um, on M5 to M7, between nets of the ECO's bank write logic (``eco1_net_*``) and base nets
there. That is where the repair had moved the six constant-alpha flops and re-snapped the ECO's
cells around them; the changes above followed from it.

Route repair
============

The route repair on the first route's extraction of eco1-2 (commit 4dcc170 with the width check of
3d47c67):

.. code-block:: text

   route repair: 18 new loads of tie nets on 6 tie cells of their own
   route repair: 1 clock leaves with a new flop over 60 ps of slew
   route repair: 8 new flops moved beside a sink of their clock leaf
   route repair: 13 wider cells without room at their place move
   route repair: 4 hold buffers at scan inputs of the ECO's flops
   6_4_repair_wns_hold.txt: worst slack min 0.6
   6_4_repair_wns_setup.txt: worst slack max 20.1

A run with the width check of 4dcc170 stopped in ``check_placement`` (DPL-0033): cells of the ECO
that setup repair had made wider before the check overlapped their now locked neighbours. The check
of 3d47c67 compares with the database read and runs again before the last legalization.

Second route
============

``eco/route_keep.sh`` found 128 cells new, moved or of another footprint, and routed again the
wires of 3,618 nets on 2,559 cells within 1 um of them (3,933 nets in all). Its first run stopped
in the third iteration with DRT-1231 on the same two base flop pins as in the trial above. The
second run cleared their cells too (4,092 nets) and went 6,466, 560, 355, 14, 13, ... 3 violations
by iteration 21, then held at 3 to 13 (M6 shorts) and ended after 64 iterations with one:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_06530_ net:VDD
   	bbox = (193.6530, 95.0010) - (195.7920, 95.0400) on Layer M6
   route keep: run 2 ends with 1 violations

Its own extraction (``build/eco1/fbd/6_5/reports``) read setup +17.4 ps at SS and hold +0.6 ps at
FF, TNS 0 for both, and 65 pins over the slew limit at SS (320 ps), up to 365.5 ps:

.. code-block:: text

   eco1_cell_728/A                       320.00  365.53  -45.53 (VIOLATED)
   bank_write.cell_4086/A2               320.00  362.95  -42.95 (VIOLATED)

The worst net, ``_07113_``, is driven by the base NAND2x1 ``bank_write.cell_4080``, which had 10
loads in the base and has 19 with the ECO. The route repair had held both the base net and its
driver, so ``repair_design`` could not mend it; its own report already showed these pins over.

The third run, on the second run's result, routed again the one net that the marker names and the
nets of the 72 cells within 1 um of the marker (258 nets). It went 723, 135, 100, 11, 11, 5, 5, 1
and then held between 1 and 13 violations up to its 44th iteration, when it was stopped at 00:19
for the session to land. Its result was already obsolete, since the repair below had changed the
second route's input.

Repair of the held nets
=======================

The route repair (commit 3d47c67) now frees each base net that drives new loads of the ECO, with its
driver and loads, for ``repair_design``; the resizer buffers only ahead of free loads (RSZ-3006 on a
first try that freed the drivers alone). On the same first route's extraction:

.. code-block:: text

   route repair: 728 base nets with new loads are free for slew repair
   final |     +0.0% |       0 |      13 |             7 |         0
   6_4_repair_wns_hold.txt: worst slack min 0.6
   6_4_repair_wns_setup.txt: worst slack max 20.1
   tie cells 6 for 18 loads, cells added 26, base cells resized since the revision before 16, nets rerouted 49

Its electrical report has no pin over a limit, on the first route's extraction with lumped loads
for the changed nets. The second route, the final stage, the count and the sign-off were not run on
this repair before the session landed.

Open
====

- ECO 1 has no signed-off layout. Next: ``make signoff-eco1`` from the route repair above (second
  route, final stage, GDS, count, sign-off), then ECO 2.
- DRT-1231 stopped every first run of the keep route on the same two base flop pins
  (``next_data[6]/SI`` of lane 0 and ``next_data[49]/SE`` of lane 11), which no change was near.
  The cause is not known; the retry clears them.
- The second route's runs spend about 9 minutes on the first iteration however few nets are open,
  since the router visits the whole block.
- The last violations of the keep route sit in the bank write logic at x 190 to 196 um, y 87 to
  98 um, on M6 beside the VDD strap; neither the marker run nor 64 iterations cleared them there.
- ``eco/route_keep.sh`` was seen to act on a route that ended with violations (run 2 above). The
  failure branches of ``eco/route_keep.py`` for a marker file without violations or without a box,
  and for a DRT-1231 stop that names no new pin, were not run on a bad input.
