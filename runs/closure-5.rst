=========================================================
Run closure-5: the base revision on the busy margin of F
=========================================================

Run ``closure-5`` took the base revision from synthesis to GDS at 8 threads in an empty build
folder, on the RTL of commit 3758c4e (admission control with the busy margin of F, ``LANES`` 12
to 15, run ``lane-pair-2``) and the flow of commit a6144f8, unchanged since ``closure-4``. A first
start on the RTL of commit 352ec48 (F held eight cycles low in every cycle) reached global route
and was stopped when the RTL changed again.

Synthesis, placement and clock tree
===================================

.. code-block:: text

   1_synth_stat.txt: 82122 cells
   3_place_unrepaired_wns.txt: worst slack max -298.3
   3_place_wns.txt: worst slack max 0.7
   4_1_cts: RSZ-0046 Found 3130 endpoints with hold violations.
   4_1_cts_wns_setup.txt: worst slack max 30.4
   4_1_cts_wns_hold.txt: worst slack min 6.5
   4_2_shift_wns_hold.txt: worst slack min 8.7
   scripts/hold_cells.py 4_cts.odb: hold cells: 3516, 358.7 um2 (3,512 HB4xp67)
     flop SI (scan chain) 1972, macro fakeregfile_32x46 wdata_in 515,
     flop D in burst_buffer 452, macro fakeregfile_64x64 wdata_in 303

The netlist has 75 cells fewer than ``closure-4``'s (82,197 in the flow's count), and the clock
tree stage needed 119 more hold cells (3,516 against 3,397).

Global and detailed route
=========================

.. code-block:: text

   5_1_grt_wns_setup.txt: worst slack max 29.1
   5_1_grt_wns_hold.txt: worst slack min 10.0
   global route: 0 overflow on every layer, M2 45.10%, M3 35.17%, M4 25.87%
   5_2_route: DRT-0199 Number of violations = 0 (iteration 4; 26,457 after iteration 0)
   5_3_extracted_wns_setup.txt: worst slack max 13.4
   5_3_extracted_wns_hold.txt: worst slack min 4.1
   route repair: 6 cells new or resized, 12 nets on them (2 slew buffers, 4 hold buffers)
   5_3_repair_wns_setup.txt: worst slack max 18.8
   5_3_repair_wns_hold.txt: worst slack min 4.7
   second route: DRT-0199 Number of violations = 0 (26,702 after iteration 0)
   gds: 184 cells, 1 top cell (fbd), 537172 cell instances

Timing on the extracted route was already met (setup +13.4 ps, hold +4.1 ps). The route repair
worked to the flow's margins and then routed every net again.

Each detailed route took about an hour. The final stage and the GDS ended at 05:43.

.. image:: ../doc/images/closure5_final.png

Sign-off
========

``signoff run signoff/fbd.toml -j 12 --out build/signoff/fbd --record`` ran on the final database
from the project's tree, and the project's own scripts ran beside it with the commands of ``make
signoff-base``:

.. code-block:: text

   PASS lock, size, placement, design, structure, equiv, grid, lvs, crossings, macros,
        electrical, parasitics, slack, corners, drc, power, rtl, ir, exceptions, constrained,
        clocks, sdc
   OPEN bench (15 of 16), coverage, mutants: the cases run, tb/pending
   FAIL gatesim (22 of 24): synth/test=cases and final/test=cases, latency_search tile 2 takes
        11 cycles in the netlists as in the RTL, against the file's 15
   SCAN FLUSH PASS: 9 chains, 1664 shift cycles
   XCHECK PASS (RTL and final netlist)
   check_floorplan.py: every item PASS; power sources equal to signoff/fbd.power.toml

The gate-level cases runs read the same vector file as the bench, so their two items were added
to ``tb/pending`` during the run. ``signoff run signoff/fbd.toml --only lock,gatesim`` after that
gave "OPEN gatesim 22 of 24 items passed".

Sign-off verdict
================

The run's verdict, with the gate-level items not yet on the list when it started:

.. code-block:: text

   SIGNOFF FAIL fbd (not signed off): 24 passed; failed: gatesim; open: bench, coverage, mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.018758 ns, segment_aligner.queue[8]
   slack hold/func/SS 0.005495 ns, scan_in[1] to burst_buffer.input_data
   slack setup/func/TT 0.12484 ns; FF 0.15733 ns
   slack hold/func/TT 0.008463 ns; FF 0.004678 ns, burst_buffer.read_register[191]
   slack hold/shift/SS 0.006562 ns; FF 0.004678 ns
   ir drop/VDD 1.2437 % (8.71 mV); VSS 1.364 % (9.55 mV)
   slew/func/SS worst 0.2918 ns (at most 0.32)
   figures: synth_cells=82110 cell_area_um2=12066 power_mw=152.37 setup_slack_ns=0.018758
     hold_slack_ns=0.004678 bench_tile_cycles=22.667 bench_latency_cycles=29

Every layout check passed. The figures went to ``runs/signoff.csv``.

Sign-off with every pending row
===============================

Commit 98f7cd6 ends the pending rows of the cases runs in a wildcard, so that they also name the ECO
sign-offs' items (``run/test=cases,cases=cases``). ``signoff run signoff/fbd.toml -j 6 --out
build/signoff/fbd --record`` then ran again on the same database from the project's tree at that
commit, 07:03 to 07:36 UTC on 27 December 2026, beside ECO 1's first route, and the project's own
scripts ran after it with the commands of ``make signoff-base``:

.. code-block:: text

   PASS lock, size, design, structure, placement, crossings, equiv, lvs, electrical, parasitics,
        corners, slack, power, grid, ir, macros, drc, rtl, exceptions, constrained, clocks, sdc,
        routing, goals
   OPEN bench (15 of 16), coverage, mutants, gatesim (22 of 24): the cases runs, tb/pending
   SIGNOFF OPEN fbd (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN FLUSH PASS: 9 chains, 1664 shift cycles
   XCHECK PASS (RTL), XCHECK PASS (final netlist)
   check_floorplan.py: every item PASS
   slvt_pct 0.8 (642 of 82527 cells, at most 32)
   power sources VDD: 528, VSS: 528, equal to signoff/fbd.power.toml

Every figure equals the first run's (setup +18.8 ps, hold +4.7 ps, 152.4 mW, IR 1.36% on VSS), and
the clocks check gives a worst clock slew of 37.2 ps at TT. No run of the current sources can pass
until the specification's ``latency_search`` latency file matches them.

ECO 1 and the final revision were laid out on this base in runs ``eco1-9`` and ``eco2-6``.
