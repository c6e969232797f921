=====================================================
Run closure-7: the base revision on the mended dispatch
=====================================================

Run ``closure-7`` took the base revision from synthesis to GDS at 8 threads, on the RTL of commit
c2d59cf (the dispatch rule of run ``dispatch-1``). Synthesis to the detailed route ran with the flow
of commit a6144f8, unchanged since ``closure-4``, from 22:07 to 23:46 UTC on 2026-12-28; the route
repair, final and GDS stages ran again on 2026-12-29 with the route repair of commit 0b4bd50
(below).

Synthesis, placement and clock tree
===================================

.. code-block:: text

   1_synth_stat.txt: 82179 cells
   3_place_unrepaired_wns.txt: worst slack max -225.3
   3_place_wns.txt: worst slack max 0.9
   4_1_cts: RSZ-0046 Found 3016 endpoints with hold violations.
   4_1_cts_wns_setup.txt: worst slack max 27.8
   4_1_cts_wns_hold.txt: worst slack min 4.0
   4_2_shift_wns_hold.txt: worst slack min 8.3
   scripts/hold_cells.py 4_cts.odb: hold cells: 3569, 364.1 um2 (3,565 HB4xp67)
     flop SI (scan chain) 2003, macro fakeregfile_32x46 wdata_in 586,
     flop D in burst_buffer 430, macro fakeregfile_64x64 wdata_in 272

The netlist has 226 cells more than ``closure-6``'s in synthesis (82,179 against 81,953). The
clock tree stage needed 94 hold cells more (3,569 against 3,475).

Global and detailed route
=========================

.. code-block:: text

   5_1_grt_wns_setup.txt: worst slack max 29.1
   5_1_grt_wns_hold.txt: worst slack min 10.0
   global route: 0 overflow on every layer, M2 44.91%, M3 34.93%, M4 25.86%
   5_2_route: DRT-0199 Number of violations = 0 (26,033 after iteration 0)
   5_3_extracted_wns_setup.txt: worst slack max 26.6
   5_3_extracted_wns_hold.txt: worst slack min 2.4
   route repair: nothing to repair
   gds: 189 cells, 1 top cell (fbd), 537444 cell instances

Timing on the extracted route was met (setup +26.6 ps, hold +2.4 ps), so the route repair changed
nothing and there was no second route; it is the first base layout of the project that took this
branch. The detailed route's search and repair took 45 minutes (peak 28.3 GB).

The route repair's branch for nothing to repair wrote the database after ``extract_parasitics``,
which rewrites the wires of the database it runs on in fewer, shorter segments (net ``_00372_``: 48
wire opcodes and 2,629 database units of length in ``5_2_route.odb``, 21 and 2,610 in that
database). The first GDS stopped on 13 KLayout warnings "Joining path (or parts of it) because of
short-edged begin or end segments", and the first sign-off of that database, with the GDS written
under a filter of that message, failed:

.. code-block:: text

   FAIL  routing   4 of 19 items passed: Corner_Spacing M2 996, M3 5487, M4 1052, M5 16, M6 2;
                   Min_Area M2 24149, M3 1456; Lef58EolKeepOut, Metal_Spacing and
                   Lef58SpacingEndOfLine 1 to 3 each on M2 and M3
   FAIL  drc       2 of 7 items passed: M2.S.6 254, M3.S.6 1215, V1.M2.EN.2 18748, V1.S.3 8;
                   gds/wires: 12 wires, vias or pins of the database are missing from the GDS
   FAIL  lvs       6 of 7 items passed: gds/wires as above
   SIGNOFF FAIL fbd (not signed off): 25 passed; failed: routing, drc, lvs

Earlier base layouts always had a repair to do, and the repair routes every net again, so their
wires never kept the extraction's segments. Commit 0b4bd50 makes the branch copy its input database;
the filter was dropped. The route repair, final and GDS stages then ran again from the same
``5_2_route.odb``, and the GDS was written with no warning.

.. image:: ../doc/images/closure7_final.png

Sign-off
========

``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record`` ran on the final database from the project's
tree at commit 0b4bd50, 05:09 to 05:38 UTC: ``signoff run signoff/fbd.toml -j 8 --out
build/signoff/fbd --record``, then the project's own scripts:

.. code-block:: text

   PASS lock, size, structure, design, placement, crossings, equiv, bench (16 of 16), coverage,
        grid, lvs, parasitics, electrical, corners, slack, macros, exceptions, constrained,
        clocks, sdc, gatesim (24 of 24), power, routing, drc, rtl, mutants, ir, goals
   SIGNOFF PASS fbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func SS / TT / FF +26.6 / +126.4 / +172.7 ps; SS path bank_write.queue_read[3]
     to bank_write.channel[3].data_register[40]
   slack hold/func SS +14.0 ps (scan_in[1] to burst_buffer.input_data[111] SI); TT +12.8 ps;
     FF +2.4 ps, burst_buffer.input_data[233] to burst_buffer.memory[3] wdata_in[41]
   slack hold/shift SS / TT / FF +15.1 / +13.2 / +2.4 ps
   ir drop VDD 1.10 % (7.67 mV), VSS 1.11 % (7.75 mV); clock slew 34.0 ps at TT;
     slew/func/SS worst 0.32 ns (at most 0.32), 0 pins over
   mutants 90 % (27 of 30) and 90 % in control logic (18 of 20); coverage 99.69 % and 98.87 %
   figures: synth_cells=82167 cell_area_um2=12057 power_mw=152.28 setup_slack_ns=0.026555
     hold_slack_ns=0.002364 bench_tile_cycles=22.667 bench_latency_cycles=29
   SCAN FLUSH PASS: 9 chains, 1665 shift cycles
   XCHECK PASS (RTL), XCHECK PASS (final netlist)
   check_floorplan.py: 24 passed, 0 failed
   slvt_pct 0.7 (590 of 82620 cells, at most 32)
   power sources VDD: 528, VSS: 528, equal to signoff/fbd.power.toml

Every check passed, and the base revision of the current sources is signed off. The figures went
to ``runs/signoff.csv``. Against ``closure-6`` setup gained 3.4 ps at SS and hold at FF lost 2.6 ps;
the worst hold path is again a burst buffer input register to a burst buffer macro's write data pin.
The survivors of the mutant draw are those of ``closure-6`` (4, 17 and 18 of all, 108 and 109 of
control logic).

The base revision again, from an empty build folder
===================================================

On 29 December 2026 the build folder was empty on a replaced machine. ``make build/fbd/6_final.gds
build/fbd/6_final.v THREADS=8`` at commit d4b06de ran every stage of the base revision again, 14:29
to 15:59 UTC, with the flow and sources described above. Every figure read equals the first run's:

.. code-block:: text

   3_place_wns.txt: worst slack max 0.9
   4_1_cts_wns_setup.txt: worst slack max 27.8;  4_1_cts_wns_hold.txt: worst slack min 4.0
   4_2_shift_wns_hold.txt: worst slack min 8.3
   5_1_grt_wns_setup.txt: worst slack max 29.1;  5_1_grt_wns_hold.txt: worst slack min 10.0
   5_2_route: DRT-0199 Number of violations = 0
   5_3_extracted_wns_setup.txt: worst slack max 26.6;  5_3_extracted_wns_hold.txt: worst slack min 2.4
   gds: 189 cells, 1 top cell (fbd), 537444 cell instances, 23 vias

``make signoff-base THREADS=8 SIGNOFF_FLAGS=--record`` then ran on that database, 16:01 to 16:30
UTC:

.. code-block:: text

   SIGNOFF PASS fbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=82167 cell_area_um2=12057 wire_length_um=4.5458e+05 power_mw=152.28
     setup_slack_ns=0.026555 hold_slack_ns=0.002364 bench_tile_cycles=22.667 bench_latency_cycles=29
   XCHECK PASS (RTL), XCHECK PASS (final netlist)
   SCAN FLUSH PASS: 9 chains, 1665 shift cycles
   check_floorplan.py: 24 passed, 0 failed
   slvt_pct 0.7 (590 of 82620 cells, at most 32)
   power sources VDD: 528, VSS: 528

The record it wrote is the same as before, line for line, so ``runs/signoff.csv`` did not change.
The flow at 8 threads gave the same base layout twice.
