=====================================================
Speed grade at 1.2 GHz, fbd1200-2 (not finished)
=====================================================

Run ``fbd1200-2`` builds the speed grade again on the current sources: the macros' setup and hold
times derated by 10%, the CTRL and flag clear crossings bound to 800 ps (both written into
``constraints/fbd1200/`` by ``scripts/speed_grade_sdc.py``), and the stream term S held at 8
(run ``lane-pair-1``). Its settings are those of ``flow/fbd1200.mk`` at commit a6144f8, whose hold
cell hooks are now every revision's. Synthesis and floorplan ran at 4 threads and every later
stage at 6, beside run ``closure-4``. The flow's synthesis of commit 6bfed31's final revision
sources gave the same ``1_synth.v`` byte for byte as this run's, whose sources lacked only the
range check on ``LANES``.

Its first detailed route waited for ``closure-4``'s routes, since two detailed routes do not fit
in the machine's memory side by side (about 29 GB each at 8 threads). The first start of that
route was killed by the kernel's out-of-memory handler 18 minutes in, at 25.6 GB resident, while
``closure-4``'s sign-off and ECO 1's apply and shift stages ran beside it. The second start was
stopped 27 minutes in, in its first iteration, when the machine's free memory fell under 5 GB
while the base revision's sign-off and a CI run ran beside it. No detailed route of this run has
completed, and the route repair, the final stages and the sign-off have not run, so the speed
grade is not signed off on the current sources.

.. code-block:: text

   1_synth_stat.txt: 81651 cells
   3_1_place_gp.log: spares: 101 groups, 1616 cells
   3_2_scan.log:     scan: 12591 flops in 9 chains, 15 synchronizer pairs
   3_place_unrepaired_wns.txt: worst slack max -474.2
   3_place_wns.txt: worst slack max -1.4
   4_1_cts: RSZ-0046 Found 3159 endpoints with hold violations.
   4_1_cts_wns_setup.txt: worst slack max 27.8
   4_1_cts_wns_hold.txt: worst slack min 0.5
   4_2_shift_wns_hold.txt: worst slack min 8.3
   5_1_grt_wns_setup.txt: worst slack max 24.8
   5_1_grt_wns_hold.txt: worst slack min 8.9

Global route ended with no overflow on any layer (M2 at 44.24% of its resource). The placement
stage ended 1.4 ps short of setup, where ``fbd1200-1`` ended at +0.9 ps; the clock tree stage's
repair then met it, and global route kept +24.8 ps.

A third start of the detailed route (``make fbd1200-route THREADS=6``) began at 22:45 UTC on 26
December, after ECO 2's routes (run ``eco2-5``), beside ECO 2's sign-off. It was in its first
optimization iteration when this record was written, and the session ended before any route of this
run could be read, so the speed grade stays without a routed layout of the current sources.
