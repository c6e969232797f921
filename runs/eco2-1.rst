=================================
ECO 2 on ECO 1's database, eco2-1
=================================

Run ``eco2-1`` is the first run of ECO 2 (tile abort) on ECO 1's signed-off database of run
``eco1-7``, with the RTL and patch stage of commit 53b9597, at 8 threads, on 25 December 2026 from
00:15 UTC::

    make build/eco2/fbd/6_final.gds build/eco2/fbd/6_final.v THREADS=8

ECO 1's patch stage ran again first, because ``eco/patch.py`` had changed; its result was
byte-equal to the one ECO 1 was built from, so no later stage of ECO 1 ran.

Patch, apply and shift stages
=============================

.. code-block:: text

   eco patch: 2 base gate inputs had new nets refused, estimated to arrive later than 50 ps before
   the base's required time
   eco patch: 50 of 331 outputs of the area mapping are estimated under 50 ps, their cones keep the
   mapping for delay
   eco patch: 320 next-state and output functions changed, 7762 rebuilt by synthesis and proved
   equal, 0 of those not proved; 38 registers renamed, 11 added, 0 removed; ... 1028 gates copied,
   859 after area mapping (0 outputs of it not proved), ... 320 pins reconnected
   gates added 859, flops added 11, registers removed 0, pins reconnected 320, gates swept 0,
   tie cells 0 for 0 loads, isolation buffers 6, repair cells 128, base cells resized 4,
   nets rerouted 1885
   6_1_eco_wns_setup.txt: worst slack max -28.9
   6_1_eco_tns_setup.txt: tns max -757.0
   6_1_eco_wns_hold.txt: worst slack min 1.4
   chain lengths 1541 1541 1542 1542 1542 1542 1542 1542 55   (11 single-flop moves for balance)
   hold buffers 0 on 42 scan inputs, nets rerouted 0        (shift stage)

The 11 new flops sit on 5 clock leaves of their own clocks and units, each within 21.2 um of a base
sink of its leaf. The worst setup paths end at the D inputs of ``lane_dispatch.queue_data``, whose
functions the patch rebuilt: the queue's late accept (``lane_dispatch.cell_2173`` at 917 ps) now
passes an isolation buffer, a new AND gate and a buffer tree of four stages to two new gate levels
before the flop, where the base had one, and the capture clock of ``queue_data[2]`` is 57 ps
earlier than the launch clock of the lane flops that start the path:

.. code-block:: text

   Startpoint: lanes[5].decode_lane.current_planes[3]$_SDFFE_PP0P_
   Endpoint: lane_dispatch.queue_data[2][73]$_DFFE_PP_
        7    7.0   68.3   40.7  916.9 v lane_dispatch.cell_2173/Y (NOR3x1_ASAP7_75t_SL)
        3   11.5   22.8   35.1  952.0 v eco2_isolation_1/Y (BUFx6f_ASAP7_75t_SL)
        6    7.9   19.7   30.8  982.8 v eco2_cell_28/Y (AND2x6_ASAP7_75t_SL)
        ...
        1    1.7   17.5   25.0 1127.3 v eco2_cell_316/Y (OA31x2_ASAP7_75t_SL)
                                -28.9   slack (VIOLATED)

First route
===========

The first route keeps the wires of ECO 1's layout away from ECO 2's cells (``ECO_ROUTE_eco2 =
keep``). Its first start, at 00:58, was killed by the kernel for want of memory at about 01:10,
while the release run of ECO 1's sign-off ran beside it (the router held 29.3 GB)::

    Out of memory: Killed process 21961 (openroad.bin) total-vm:30290532kB, anon-rss:29298668kB

It was started again alone at 01:28:

.. code-block:: text

   route keep: 1008 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
   0 named by the router before, 0 markers naming 0 nets with 0 other nets' wires near them; wires
   of 5827 nets on 5714 cells within 1 um are routed again; 7414 nets to route in all
   [INFO DRT-0199]   Number of violations = 10835.   (0th iteration, 01:46)
   route keep: the router stopped with DRT-1231 on
   lanes\[6\].decode_lane.result_coefficients\[79\]$_DFFE_PP_/SE                 (02:05)

The pin is one of the four that stopped ECO 1's second routes (``eco/eco1_route2_pins.txt``). The
route's second run, with that pin's cell cleared too, started at 02:06:

.. code-block:: text

   route keep: 1008 cells new, moved, turned or of another footprint since build/eco1/fbd/6_final.odb,
   1 named by the router before, ...; wires of 5901 nets on 5748 cells within 1 um are routed again;
   7488 nets to route in all
   [INFO DRT-0199]   Number of violations = 11053.   (0th iteration, 02:20)

``eco/eco2_route2_pins.txt`` (commit bd44250) gives ECO 2's second route the five pins that
DRT-1231 named in ECO 1's second routes.

The first run's iterations read 10835 and 1448 violations before it stopped. The second run reached
0 violations at its eighth iteration (11053, 1463, 1011, 100, 17, 7, 7, 0) at 02:45, and its
extraction read:

.. code-block:: text

   6_3_route_wns_setup.txt: worst slack max -61.3
   6_3_route_tns_setup.txt: tns max -4715.2
   6_3_route_wns_hold.txt: worst slack min 1.4

The worst path there ended at ``queue_data[1][39]`` through ``eco2_cell_506`` (AND2x2), which drove
36 loads and 41.4 fF with a 233 ps slew.

Route repair
============

.. code-block:: text

   [INFO RSZ-0045] Inserted 30 buffers, 30 to split loads.
   [INFO RSZ-0051] Resized 9 instances: 3 up, 0 up match, 0 down, 6 VT
   6_4_repair_wns_setup.txt: worst slack max -41.7
   6_4_repair_tns_setup.txt: tns max -1820.0
   6_4_repair_wns_hold.txt: worst slack min 1.4
   tie cells 0 for 0 loads, cells added 37, base cells resized since the revision before 5, nets rerouted 59

The repair buffered the slow net, and the worst path is again the one of the apply stage: the
queue's accept at 917.6 ps, then ``eco2_isolation_1``, ``eco2_cell_28`` (AND2x6), four buffers of
the select tree, ``eco2_cell_366`` (AND3x4) and ``eco2_cell_369`` (OA31x2) to
``queue_data[2][61]/D`` at 1,151.4 ps, against a capture clock 46 ps earlier than the launch clock.
The repair's last pass resized 9 cells and inserted 30 buffers and did not move this path
further; 41.7 ps is more than the two new gate levels and the new AND gate take together. The setup misses are all at ``lane_dispatch.queue_data`` (110
endpoints in the repair's last pass).

Cause and what it needs
=======================

Clearing a killed entry's data at the dispatch queue changes the next-state function of all 320
``queue_data`` flops. The patch stage rebuilt those functions from ECO 2's synthesis, which puts the
kill term into the queue's select logic, where the late accept runs, instead of onto the data inputs
of the base's multiplexers, where ``sub_data`` arrives about 500 ps earlier; the base has one gate
level after the select tree, the rebuilt logic two and a new AND gate before the tree. A form that
leaves the accept path as it is, with the clear applied to the data before the base's multiplexers
(the patch stage's "base gate inputs driven anew", which it did not use here), or at a point of the
data path with slack, is needed. Neither was tried in this run.

The second route was started at 02:55 and stopped at 03:03 without result, since no route can
recover setup slack that the repair on the first route's extraction could not. No GDS, count or
sign-off of ECO 2 exists.
