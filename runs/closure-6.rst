==========================================================
Run closure-6: the base revision on the mended admission
==========================================================

Run ``closure-6`` took the base revision from synthesis to GDS at 8 threads in an empty build
folder, on the RTL of commit 7e85e19 (the admission rule of run ``mixed-rate-1``) and the flow of
commit a6144f8, unchanged since ``closure-4``. Four starts on earlier forms of the rule (commits
5bd9d8a, 66c0a2a, 2fcc086 and a9f54ee) were stopped in synthesis or placement when the rule
changed again.

Synthesis, placement and clock tree
===================================

.. code-block:: text

   1_synth_stat.txt: 81953 cells
   3_place_unrepaired_wns.txt: worst slack max -536.8
   3_place_wns.txt: worst slack max 0.1
   4_1_cts: RSZ-0046 Found 3059 endpoints with hold violations.
   4_1_cts_wns_setup.txt: worst slack max 28.6
   4_1_cts_wns_hold.txt: worst slack min 5.8
   4_2_shift_wns_hold.txt: worst slack min 9.0
   scripts/hold_cells.py 4_cts.odb: hold cells: 3475, 354.5 um2 (3,469 HB4xp67)
     flop SI (scan chain) 1905, macro fakeregfile_32x46 wdata_in 547,
     flop D in burst_buffer 423, macro fakeregfile_64x64 wdata_in 283

The netlist has 169 cells fewer than ``closure-5``'s (82,122 in the flow's count). The clock
tree stage needed 41 hold cells fewer (3,475 against 3,516).

Global and detailed route
=========================

.. code-block:: text

   5_1_grt_wns_setup.txt: worst slack max 14.5
   5_1_grt_wns_hold.txt: worst slack min 10.0
   global route: 0 overflow on every layer, M2 44.91%, M3 35.24%, M4 25.82%
   5_2_route: DRT-0199 Number of violations = 0 (26,516 after iteration 0)
   5_3_extracted_wns_setup.txt: worst slack max 26.9
   5_3_extracted_wns_hold.txt: worst slack min 4.4
   route repair: 5 cells new or resized, 10 nets on them (3 slew buffers, 2 hold buffers)
   5_3_repair_wns_setup.txt: worst slack max 23.2
   5_3_repair_wns_hold.txt: worst slack min 5.0
   second route: DRT-0199 Number of violations = 0 (26,661 after iteration 0)
   gds: 193 cells, 1 top cell (fbd), 536845 cell instances

Timing on the extracted route was already met (setup +26.9 ps, hold +4.4 ps). The route repair
worked to the flow's margins and then routed every net again. Each detailed route's
search and repair took about 41 minutes (peak 28.3 and 30.0 GB), and the final stage and the GDS
ended at 17:06 UTC, 2 hours 25 minutes after synthesis started.

.. image:: ../doc/images/closure6_final.png

Sign-off
========

``signoff run signoff/fbd.toml -j 12 --out build/signoff/fbd --record`` ran on the final database
from the project's tree at commit bd197d9, 17:06 to 17:25 UTC, and the project's own scripts ran
after it with the commands of ``make signoff-base``:

.. code-block:: text

   PASS lock, size, structure, design, bench (16 of 16), placement, crossings, grid, equiv,
        coverage, mutants, lvs, macros, parasitics, electrical, slack, corners, gatesim (24 of 24),
        drc, power, rtl, ir, constrained, exceptions, clocks, sdc, routing, goals
   SIGNOFF PASS fbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func SS / TT / FF +23.2 / +120.9 / +160.9 ps
   slack hold/func SS 22.7 ps, segment_aligner.queue[8] to the scan input of
     segment_aligner.beat[0].held[243]; TT 12.0 ps; FF 5.0 ps, burst_buffer.input_data[210] to
     burst_buffer.memory[3] wdata_in[18]
   ir drop 1.25 % (8.7 mV); clock slew 39.2 ps at TT; slew/func/SS worst 0.287 ns
   mutants 90 % (27 of 30) and 90 % in control logic (18 of 20); coverage 99.69 % and 99.43 %
   figures: synth_cells=81941 cell_area_um2=12073 power_mw=152.36 setup_slack_ns=0.023199
     hold_slack_ns=0.00502 bench_tile_cycles=22.667 bench_latency_cycles=29
   SCAN FLUSH PASS: 9 chains, 1665 shift cycles
   XCHECK PASS (RTL), XCHECK PASS (final netlist)
   check_floorplan.py: 24 passed, 0 failed
   slvt_pct 1.1 (907 of 82529 cells, at most 32)
   power sources VDD: 528, VSS: 528, equal to signoff/fbd.power.toml

Every check passed, and the base revision of the current sources is signed off. The figures went
to ``runs/signoff.csv``. Against ``closure-5`` setup gained 4.4 ps at SS and hold at FF 0.3 ps.
The netlist holds 44 CKINVDC cells (34 in ``closure-5``).

``make views`` built the base views from this database, and their check passed for both corners
(clock insertion of ``clk`` at SS 151.0 / 156.3 to 297.3 / 314.5 ps).

ECO 1 was started on this database at 17:27 (``make eco1``), with the ECO stages as they were before
commit ca53337, and had not finished when the work stopped. ``make eco1-patch-check`` proved 13,994 of
13,994 sinks of the patched base netlist. The first route ended with 0 violations, and its extraction
read setup -12.9 ps and hold +4.4 ps, on the path from ``header_parser.group[1]`` to
``header_parser.offset[1]``, the path class that ``eco1-9`` missed first. The route repair moved 3
inputs to earlier nets of their buffer chains and added 14 cells, and its estimate was still -14.1 ps
on the same path. Run ``eco1-10`` (``runs/eco1-10.rst``) built ECO 1 on this base again, from an empty
build folder, with a route repair that may also size the base cells on that path.
