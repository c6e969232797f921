=====================================
ECO 1 apply and shift stages, eco1-apply
=====================================

Run ``eco1-apply`` applied ECO 1 (constant alpha) to the routed base revision of run ``closure-3``
(``6_final.odb``, ``6_final.v``, sign-off parasitics ``SS.spef`` and ``FF.spef``) with the scripts of
commit cc78d4c, up to the shift stage (``6_2_shift.odb``), at 3 threads. The old scripts (commit
50da0bd) ran on the same base for comparison. Earlier trials used the global-route stand-in of the
same build (``ECO_TRIAL_FROM``), whose figures are in the commit messages.

Cause
=====

Isolation was decided on the driver's slack, which includes the new paths before repair, so 322
base nets got a buffer. New cells were placed at the centre of every pin of their nets, away from
the drivers. The area mapping turned the header parser's row totals into ripples of up to 19 gates
in series (-55 ps on the stand-in). Repair widths of base cells were reverted wholesale after
repair, which undid the repair, and the VT swaps repair made on base cells all counted.

Fix
===

Isolation is now kept only where the base paths, read with the new cells cut from timing, are under
30 ps and the buffer gains at least 2 ps. New cells sit between their input drivers and output
loads. Area-mapping outputs with an estimated slack under 50 ps keep the delay-mapped cones. Setup
repair sizes new cells first, a wider base cell is kept where its row has room, and other base
cell changes are put back wherever the margin or the base's own slack is kept.

.. code-block:: text

   eco patch: 40 of 208 outputs of the area mapping are estimated under 50 ps, their cones keep the mapping for delay
   isolation: 764 base nets feed new logic, 12 under 30 ps with the new loads on, 12 of them gain 2 ps or more from a buffer
   base cells changed by repair: 169, 12 wider ones without room at their place, 12 put back with the margin kept

.. list-table:: Real base, figures of the stage reports
   :header-rows: 1

   * - Figure
     - Base
     - Old scripts
     - New scripts
   * - Copied gates / new flops
     -
     - 1,080 / 40
     - 1,162 / 40
   * - Isolation buffers / repair cells
     -
     - 322 / 61
     - 12 / 56
   * - Base cells resized
     -
     - not counted
     - 145
   * - Instances added and resized
     -
     - at least 1,503
     - 1,415
   * - Setup WNS, func, SS
     - +18.2 ps
     - -56.0 ps (TNS -357.5 ps)
     - -35.4 ps (TNS -40.1 ps, 2 endpoints)
   * - Hold WNS, func
     - +0.9 ps
     - +0.9 ps
     - +0.9 ps
   * - Hold WNS, shift
     - not read
     - not run
     - +0.9 ps, 0 hold buffers

Open
====

The goal of about 1,350 instances is missed by 65, and setup misses at ``sub_data[80]`` (-35.4 ps)
and ``sub_data[86]`` (-4.7 ps), where a base gate input driven anew puts three new gates behind the
barrel shifter (``stage_shift[8]``). Of the 145 base cells kept changed, 86 sit on paths still under
zero. ``eco/count.py``, the detailed route, the final stage and sign-off were not run. The final
stage places fill again, which added 441 and resized 28 fill cells in run eco-trial-1, so the count
at sign-off will exceed 1,500 unless base fill is kept. ``make eco1-patch-check`` passed on the
stand-in netlist (13,986 sinks).

Detailed route
==============

``make eco1 THREADS=8`` then ran the same scripts (commit b684fa3) on the same base from the patch to
the detailed route. Its apply stage gave the figures above, with 57 repair cells where the run at 3
threads made 56, so 1,416 instances before routing. The shift stage read hold +0.9 ps and added no
buffer. The detailed route stopped in its second optimization iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7274.
   [INFO DRT-0199]   Number of violations = 804.
   [ERROR DRT-1231] Pin lanes\[10\].decode_lane.next_data\[67\]$_DFFE_PP_/SE does not have access point

The pin is a base flop's scan enable, which the stage does not change. The router is known to stop
this way on an ECO of a routed block, on pins of nets that were not touched. The remedy is to remove
the wires of the nets whose pins it names as well and route again. That was not done in this run, so
the final stage, ``make eco1-check``, the ECO's sign-off and ECO 2's physical stage were not run.

``make eco1-patch-check`` was then run on the patch of this run against the base's final netlist::

   check patch: 13986 sinks, 13986 proved equal, 0 not proved
