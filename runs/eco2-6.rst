=====================================================
Final revision on the busy margin of F, eco2-6 (open)
=====================================================

Run ``eco2-6`` builds ECO 2 (tile abort) on ECO 1's database of run ``eco1-9``
(``runs/eco1-9.rst``). It started on 27 December 2026 at 10:53 UTC in a clone of the project (its
ECO scripts those of commit 056a5dd), at 8 threads, as soon as ECO 1's sign-off had written the
parasitics that the patch stage reads::

    make eco2 THREADS=8

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 478 base gate inputs had new nets refused, estimated to arrive later than 50 ps
     before the base's required time
   eco patch: 320 next-state and output functions changed, 8482 rebuilt by synthesis and proved
     equal, 0 of those not proved; 38 registers renamed, 11 added, 0 removed; 598 base gate inputs
     driven anew, keeping 322 sinks by proof (320 changed); 269 gates copied, 190 after area
     mapping (0 outputs of it not proved), 15 base nets reused by proof of 15 candidates,
     598 pins reconnected
   gates added 190, flops added 11, registers removed 0, pins reconnected 598, gates swept 0,
   tie cells 0 for 0 loads, isolation buffers 4, repair cells 60, base cells resized 1,
   nets rerouted 494
   6_1_eco_wns_setup.txt: worst slack max 13.0
   6_1_eco_wns_hold.txt: worst slack min 3.7
   hold buffers 8 on 36 scan inputs and 11 data inputs, nets rerouted 9      (shift stage, to 11:08)
   6_2_shift_wns_hold.txt: worst slack min 3.7

``make eco2-patch-check`` (the proof of ECO 1's layout netlist with ECO 2's patch against the final
revision's synthesized netlist) ran beside the apply stage:

.. code-block:: text

   check patch: 13997 sinks, 13997 proved equal, 0 not proved

First route
===========

The first route (keeps wires, ``eco/route_keep.sh``, the pins of ``eco/eco2_route1_pins.txt``
cleared from the start) ran from 11:08 to 11:58 beside ECO 1's sign-off and ended clean in its first
run, at the seventh optimization iteration:

.. code-block:: text

   route keep: 274 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
     6 named by the router before, ...; wires of 5785 nets on 4294 cells within 1 um are routed
     again; 6291 nets to route in all
   violations by iteration: 9069, 972, 717, 37, 1, 1, 0
   route keep: run 1 ends with 0 violations
   6_3_route_wns_setup.txt: worst slack max 12.9
   6_3_route_wns_hold.txt: worst slack min 3.7
   6_3_route_tns_setup.txt: tns max 0.0

Route repair
============

The route repair (11:58 to 12:05, setup margin 10 ps) found no input to move along a buffer chain:

.. code-block:: text

   route repair: 0 inputs moved to earlier nets of their buffer chains
   6_4_repair_wns_setup.txt: worst slack max 12.9
   6_4_repair_wns_hold.txt: worst slack min 3.7
   6_4_repair_area.txt: Design area 14162 um^2 50% utilization.
   tie cells 0 for 0 loads, cells added 4, base cells resized since the revision before 1, nets rerouted 6


Open
====

The second route started at 12:05 and was stopped with the work, before its end. The second
route, the refill and GDS, ``make eco2-check``, the sign-off of ``signoff/fbd_eco2.toml`` (expected
SIGNOFF OPEN on the five items of the specification's ``latency_search`` latency file), the
four-state check and SLVT share of the netlist and the final revision's views have not run on this
database. The stages up to the route repair are saved in ``build/eco2/fbd``; their stamps let
``make eco2`` go on from the second route when their inputs are unchanged.

The run was not resumed. The admission changes of run ``mixed-rate-1`` change the base RTL, so
the base revision is laid out again on the new sources, and ECO 1 and ECO 2 follow on its
database.
