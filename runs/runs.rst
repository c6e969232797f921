====
Runs
====

Setup and hold figures are per clock at the slow corner (SS). A figure that a run did not produce is marked missing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk setup WNS / TNS / endpoints
     - reg_clk setup WNS / TNS / endpoints
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - trial-l16-place
     - detailed placement failed (DPL-0036)
     - -2,250 ps in global placement, TNS missing, endpoints missing
     - missing
     - missing
     - missing
     - missing
     - 14,610 um² (47%)
   * - trial-l12-place
     - detailed placement
     - -924.9 ps / -4,719 ns / missing
     - missing
     - missing
     - missing
     - missing
     - 13,470 um² (47%)
   * - place-scan-en-case
     - detailed placement, no setup repair
     - -785.1 ps / -673.3 ns / 3,751
     - missing
     - missing
     - missing
     - missing
     - 13,366 um² (47%)
   * - place-rtl-1
     - detailed placement, no setup repair
     - -406.2 ps / -143.6 ns / missing
     - missing
     - missing
     - missing
     - missing
     - 13,084 um² (46%)
   * - place-rtl-2
     - detailed placement with setup repair
     - +0.9 ps / 0 / 0 (-288.2 ps / -110.4 ns before repair)
     - at least +0.9 ps (worst of both clocks)
     - missing
     - missing
     - missing
     - 13,094 um² (46%)
   * - fullpass-1
     - GDS and whole sign-off in both modes
     - func SS: -2.0 ps / -12.6 ps / 11 (sign-off)
     - met in func at every corner (reg_clk has no failing endpoint)
     - func +4.3 ps (FF); shift -105.2 ps (SS), one endpoint
     - 0 at global route
     - 0 router violations, 0 DRC beyond stock classes
     - 12,219 um² cells (49.9% with macros and taps)
   * - closure-1
     - GDS; sign-off of ir, clocks, electrical and slack only
     - func SS: -0.9 ps / -0.9 ps / 1 (sign-off)
     - met in func at every corner (reg_clk has no failing endpoint)
     - func -0.9 ps (FF), 2 endpoints; shift -0.6 ps (FF), 2 endpoints
     - 0 at global route
     - 0 router violations, DRC missing (not run)
     - 14,111 um² design area at global route (50%), cell area missing
   * - closure-2
     - GDS and whole sign-off in both modes (RTL 684f42c)
     - func SS: -10.7 ps / -74.7 ps / 17 (sign-off)
     - met in func at every corner (reg_clk has no failing endpoint)
     - func +4.2 ps (FF); shift +6.9 ps (SS), +4.2 ps (FF)
     - 0 at global route
     - 0 router violations, 0 DRC
     - 12,256 um² cells (49.8% with macros and taps), die 29,132 um²
   * - closure-3
     - GDS and whole sign-off in both modes (RTL 684f42c, flow 157183e), SIGNOFF PASS
     - func SS: +18.2 ps / 0 / 0 (sign-off)
     - met in func at every corner (reg_clk has no failing endpoint)
     - func +0.9 ps (FF); shift +10.6 ps (SS), +0.9 ps (FF)
     - 0 at global route
     - 0 router violations, 0 DRC
     - 12,235 um² cells, die 29,002 um²
   * - eco-trial-1
     - ECO stage on fullpass-1 with a trial change, GDS and part of the sign-off
     - func SS: -21.0 ps / -196.7 ps / 38 (sign-off)
     - met in func at every corner
     - func +4.3 ps (FF); shift -104.6 ps (SS), one endpoint
     - missing
     - 0 router violations, DRC not run
     - 12,225 um² cells
   * - eco1-apply
     - ECO 1 on the closure-3 base: apply and shift stages, detailed route stopped (DRT-1231)
     - func SS: -35.4 ps / -40.1 ps / 2 (apply stage, sign-off parasitics of the base)
     - missing
     - func +0.9 ps; shift +0.9 ps (apply and shift stages)
     - missing
     - 804 router violations when stopped, DRC not run
     - 1,416 instances added or resized (stage report), cell area missing
   * - eco1-2, first route
     - ECO 1 on the closure-3 base to GDS before route repair; sign-off of a copy (FAIL: electrical, slack, clocks)
     - func SS: -32.2 ps / -279.5 ps / 15 (sign-off of the copy)
     - met in func at every corner
     - func +0.2 ps (SS), -12.8 ps (TT), -20.0 ps (FF), 5 endpoints at FF
     - missing
     - 0 router violations, 0 DRC
     - 12,404 um² cells; 1,264 ECO instances (sign-off), 1,266 with fill (eco/count.py)
   * - release-1
     - release bars on the closure-3 database (``--release``), SIGNOFF PASS
     - func SS: +18.2 ps / 0 / 0 (sign-off)
     - met in func at every corner
     - +0.9 ps (sign-off, worst of all corners and modes)
     - missing
     - 0 router violations, 0 DRC
     - 12,235 um² cells, die 29,002 um²
   * - eco1-2, second route
     - route repair on the first route's extraction, second full route stopped unconverged
     - func SS: +20.1 ps / 0 / 0 (repair stage, first route's extraction)
     - missing
     - func +0.6 ps (repair stage, FF)
     - missing
     - 111 router violations after 34 iterations when stopped, DRC not run
     - missing
   * - eco1-3
     - route repair with cells locked, second route keeping wires; 65 pins over the slew limit at SS on base nets with new loads
     - func SS: +17.4 ps / 0 / 0 (second route's own extraction)
     - missing
     - func +0.6 ps (second route's own extraction, FF)
     - missing
     - 1 router violation (M6 spacing to VDD) after the second run's 64 iterations; DRC not run
     - missing
   * - eco1-4
     - base rebuilt from committed files (closure-3's stage figures); ECO 1 repeated to the route repair; second route keeping wires stopped unconverged to land
     - func SS: +20.1 ps / 0 / 0 (repair stage, first route's extraction)
     - missing
     - func +0.6 ps (repair stage, FF)
     - missing
     - second route: 4 to 23 router violations (M6, one spot) from its 16th iteration to its 41st, stopped; DRC not run
     - 14,280 um² (repair stage, 51%)
   * - eco1-5
     - ECO 1's second route from eco1-4's build folder: 20 iterations a run, then a marker run; slew buffers of the repair moved to their loads; stopped unconverged
     - func SS: +20.1 ps / 0 / 0 (repair stage, first route's extraction)
     - missing
     - func +0.6 ps (repair stage, FF)
     - missing
     - second route: 4 router violations after the first run (M6 over plane_banks.macro[6]), 6 after its marker run; with the buffers moved, 7 after the first run; DRC not run
     - missing
   * - eco1-6
     - base rebuilt (closure-3's stage figures); ECO 1 with new flops at their clock leaf, cells off the macros, half M6 capacity over macros in global route, scan chains balanced by local moves; first route clean, second route not ended when recorded
     - func SS: +20.5 ps / 0 / 0 (repair stage, first route's extraction); -11.4 ps / -42.3 ps before repair
     - missing
     - func +0.4 ps (repair stage, FF); -12.5 ps before repair
     - missing
     - first route: 0 router violations after 8 iterations; second route: two runs stopped with DRT-1231 at their third iteration; DRC not run
     - 14,283 um² (repair stage, 51%)
   * - eco1-7
     - ECO 1 from the apply stage of 20b83d4 (new flops on 10 leaves, tie nets named apart); both routes clean; GDS; SIGNOFF PASS fbd-eco1 (29 passed), recorded
     - func SS: +15.3 ps (sign-off: setup_slack_ns 0.015314); +20.2 ps / 0 after route repair; -10.7 ps / -35.2 ps before it
     - missing
     - +1.4 ps (sign-off: hold_slack_ns 0.001371)
     - missing
     - first route: 0 violations at its fifth iteration; second route: run 1 stopped with DRT-1231 on one base scan pin, run 2 clean; sign-off drc, lvs and routing passed
     - 12,411 um² (sign-off cell_area_um2)
   * - eco2-trial-1
     - ECO 2's patch, apply and shift stages on a stand-in for ECO 1's layout (its placed cells, global-route parasitics); patch pairing and port timing fixed; RTL with the skipped-planes report read -345 ps, then -518.9 ps; final RTL (killed entries' data cleared, planes kept) read -8.8 ps after the apply stage's repair
     - func SS: -8.8 ps / -53.6 ps / missing (apply stage, global-route estimate; -3.7 ps on the stand-in before the patch)
     - missing
     - func +6.0 ps (apply stage, FF)
     - missing
     - not routed
     - 14,428 um² (apply stage, 51%)
   * - eco2-1
     - ECO 2 on ECO 1's signed-off database: patch, apply, shift, first route (keep; one start killed by the kernel for memory beside a sign-off run, one run stopped by DRT-1231, the next clean) and route repair; second route stopped; not signed off
     - func SS: -41.7 ps / -1,820 ps / 110 (repair stage, first route's extraction); -61.3 ps / -4,715 ps before repair; -28.9 ps after the apply stage
     - missing
     - func +1.4 ps (repair stage, FF)
     - missing
     - first route: 0 violations at the eighth iteration of its second run; second route not run to an end; DRC not run
     - 14,437 um² (repair stage, 51%)
   * - eco2-2
     - ECO 2 on ECO 1's signed-off database with ECO 1's layout netlist as the patch's base (604 base inputs driven anew, 190 gates, 11 flops), shift hold at the new crossing, first route with its own pin list; GDS; sign-off FAIL on the shift stage's hold buffer names (a leading digit), 19 checks passed
     - func SS: +17.1 ps / 0 ps / 0 (second route's extraction); +15.3 ps after the apply stage
     - missing (the sign-off run could not read the netlist)
     - func +1.3 ps (second route's extraction); shift +14.0 ps at the new crossing (shift stage)
     - missing
     - both routes 0 violations; sign-off DRC check passed
     - 14,334 um² (second route, 51%)
   * - eco2-3
     - ECO 2 rebuilt from its apply stage with the shift buffers renamed; same figures as eco2-2; GDS; netlist declares each shift buffer's name twice (buffer and net), sign-off stopped after its parasitics check failed on them, 12 checks passed by then
     - func SS: +17.1 ps / 0 ps / 0 (second route's extraction)
     - missing (no sign-off verdict)
     - func +1.3 ps (second route's extraction)
     - missing
     - both routes 0 violations
     - 14,334 um² (second route, 51%)
   * - eco2-4
     - ECO 2 rebuilt from its shift stage with each shift hold buffer's net named apart; GDS; SIGNOFF PASS (29 passed, recorded)
     - func SS: +17.1 ps / 0 ps / 0 (sign-off); TT +111.7 ps, FF +144.5 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +10.1 / +8.0 / +1.3 ps; shift SS / FF +12.3 / +1.3 ps (sign-off)
     - missing
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,462 um² (sign-off cell_area_um2); 14,334 um² in the second route's report (51%)
   * - signoff-all-1
     - ``make signoff`` as one command on the build of closure-3, eco1-7 and eco2-4 (no flow stage out of date): SIGNOFF PASS for fbd, fbd-eco1 and fbd-eco2, every own check passing
     - func SS: +18.2 ps (base), +15.3 ps (ECO 1), +17.1 ps (final) (sign-off)
     - missing
     - +0.9 ps (base), +1.4 ps (ECO 1), +1.3 ps (final) (sign-off, worst of all corners and modes)
     - missing
     - sign-off DRC and routing checks passed for all three
     - 12,235 / 12,411 / 12,462 um² cells (sign-off cell_area_um2)
   * - fbd1200-1
     - speed grade at 1.2 GHz (clk 833.3 ps): the final revision's sources from synthesis to GDS on an empty build folder; SIGNOFF PASS (28 passed, recorded; release run 29 passed); own four-state check of the netlist fails (gate-level pessimism)
     - func SS: +11.2 ps / 0 ps / 0 at 833.3 ps (sign-off); TT +130.4 ps, FF +167.4 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +17.0 / +12.7 / +2.9 ps; shift SS / FF +17.0 / +4.0 ps (sign-off)
     - 0 on every layer at global route (M2 44.4%)
     - both detailed routes 0 violations; sign-off DRC and routing checks passed
     - 12,215 um² (sign-off cell_area_um2); 14,087 um² in the route repair's report (50%)
   * - lane-pair-1
     - model and RTL study of admission control at L = 12 to 20 (no layout): S held at 8, LANES 12 to 19
     - missing
     - missing
     - missing
     - missing
     - missing
     - missing
   * - closure-4
     - base revision on the mended constraints (macro checks derated, crossings at 800 ps) and RTL 6bfed31, flow a6144f8, GDS and whole sign-off; SIGNOFF PASS; ECO 1's patch, apply and shift stages after it
     - func SS: +13.9 ps / 0 / 0 (sign-off); TT +109.7 ps, FF +146.7 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +2.3 / +7.3 / +5.9 ps; shift SS / FF +3.5 / +5.9 ps (sign-off)
     - 0 on every layer at global route (M2 45.07%)
     - both detailed routes 0 violations; sign-off DRC and routing checks passed
     - 12,073 um² (sign-off cell_area_um2)
   * - fbd1200-2
     - speed grade on the mended constraints and RTL to global route; both starts of the first detailed route stopped (out of memory beside other runs)
     - +24.8 ps at global route
     - missing
     - +8.9 ps at global route
     - 0 on every layer at global route (M2 44.24%)
     - missing
     - missing
   * - eco1-8
     - ECO 1 on ``closure-4``'s database (current constraints and RTL): both routes, GDS and whole sign-off at commit 004d909; SIGNOFF PASS fbd-eco1
     - func SS: +17.3 ps / 0 / 0 (sign-off); TT +107.7 ps, FF +144.4 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +8.0 / +13.0 / +5.2 ps; shift SS / FF +7.0 / +5.2 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,245 um² (sign-off cell_area_um2)
   * - eco2-5
     - final revision (ECO 2) on ``eco1-8``'s database (current constraints and RTL): both routes, GDS, views and whole sign-off; SIGNOFF PASS fbd-eco2
     - func SS: +12.6 ps / 0 / 0 (sign-off); TT +107.3 ps, FF +144.8 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +8.3 / +13.0 / +5.2 ps; shift SS / FF +8.8 / +5.2 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,296 um² (sign-off cell_area_um2)
   * - lane-pair-2
     - model and RTL study of admission control at L = 12 to 19 (no layout): F held 8 low while W - N > 2L, LANES 12 to 15; sign-off function checks OPEN on the specification's latency_search vector
     - missing
     - missing
     - missing
     - missing
     - missing
     - missing
   * - closure-5
     - base revision on RTL 3758c4e (busy margin of F), flow a6144f8, synthesis to GDS and whole sign-off; SIGNOFF OPEN at commit 98f7cd6 on the items of the specification's latency_search vector (bench, coverage, mutants and gate-level cases runs)
     - func SS: +18.8 ps (sign-off); TT +124.8 ps, FF +157.3 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +5.5 / +8.5 / +4.7 ps; shift SS / FF +6.6 / +4.7 ps (sign-off)
     - 0 on every layer at global route (M2 45.10%)
     - both detailed routes 0 violations; sign-off DRC and routing checks passed
     - 12,066 um² (sign-off cell_area_um2)
   * - eco1-9
     - ECO 1 on ``closure-5``'s database (busy margin of F): both routes, GDS, views and whole sign-off at commit 056a5dd; SIGNOFF OPEN fbd-eco1 on the items of the specification's latency_search vector; the route repair's taps on base buffer chains (commit ccf9d68)
     - func SS: +14.1 ps (sign-off); TT +133.3 ps, FF +166.9 ps; -80.4 ps on the first route's extraction
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +9.6 / +10.0 / +3.7 ps; shift SS / FF +10.7 / +3.7 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations (second route in three runs, two DRT-1231 restarts); sign-off DRC and routing checks passed
     - 12,239 um² (sign-off cell_area_um2)
   * - eco2-6
     - final revision (ECO 2) on ``eco1-9``'s database: patch, apply and shift stages and patch proof; first route and route repair; the second route was stopped before its end, no GDS or sign-off; not resumed, since the admission changes of run ``mixed-rate-1`` change the base RTL
     - func SS: +12.9 ps on the first route's extraction and after the route repair
     - missing
     - +3.7 ps on the first route's extraction and after the route repair
     - missing
     - first route 0 violations; second route not finished
     - missing
   * - mixed-rate-1
     - model and RTL study of mixed streams at L = 12 to 15 (no layout): busy margin without the newest tile's row 0 and of 7 cycles, D = 18, F loaded without the spread on P' (commits 5bd9d8a to 7e85e19); rate runs and rate search; sign-off function checks pass with nothing pending
     - missing
     - missing
     - missing
     - missing
     - missing
     - missing
   * - closure-6
     - base revision on RTL 7e85e19 (admission rule of run ``mixed-rate-1``), flow a6144f8, synthesis to GDS and whole sign-off; SIGNOFF PASS fbd at commit bd197d9 with every own check passing
     - func SS: +23.2 ps (sign-off); TT +120.9 ps, FF +160.9 ps
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +22.7 / +12.0 / +5.0 ps; shift SS / FF +22.7 / +5.0 ps (sign-off)
     - 0 on every layer at global route (M2 44.91%)
     - both detailed routes 0 violations; sign-off DRC and routing checks passed
     - 12,073 um² (sign-off cell_area_um2)
   * - eco1-10
     - ECO 1 on ``closure-6``'s database, rebuilt with the same figures from an empty build folder; ECO stages of commit ca53337 (the route repair sizes base cells on paths through the ECO under its margin); both routes, GDS and whole sign-off; SIGNOFF PASS fbd-eco1 at commit ca53337 with its count, scan flush, four-state check and SLVT share passing
     - func SS: +15.2 ps (sign-off); TT +121.7 ps, FF +161.6 ps; -12.9 ps on the first route's extraction, +20.6 ps after the route repair
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +25.4 / +14.2 / +4.4 ps; shift SS / FF +25.6 / +4.4 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations (second route in two runs, one DRT-1231 restart); sign-off DRC and routing checks passed
     - 12,209 um² (sign-off cell_area_um2)
   * - eco2-7
     - final revision (ECO 2) on ``eco1-10``'s database, ECO stages of commit ca53337; both routes, GDS and whole sign-off; SIGNOFF PASS fbd-eco2 with its patch proof, count, scan flush, four-state check and SLVT share passing
     - func SS: +13.8 ps (sign-off); TT +121.0 ps, FF +161.2 ps; +1.2 ps after the first route, +14.7 ps after the route repair
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +23.1 / +12.8 / +3.9 ps; shift SS / FF +23.1 / +3.9 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,261 um² (sign-off cell_area_um2)
   * - dispatch-1
     - model and RTL study of streams of nearly full tiles at L = 12 to 15 (no layout): dispatch prefers idle lanes only at L = 14 and 15; rate runs with two new patterns, rate search against the worst-case tiles' rate alone, latency and queue searches at L = 12 and 13; sign-off function checks pass with nothing pending
     - missing
     - missing
     - missing
     - missing
     - missing
     - missing
   * - closure-7
     - base revision on RTL c2d59cf (dispatch rule of run ``dispatch-1``), synthesis to GDS; route repair, final and GDS stages again with the route repair of commit 0b4bd50 after the first final database failed sign-off (routing, DRC, LVS); SIGNOFF PASS fbd at commit 0b4bd50 with every own check passing
     - func SS: +26.6 ps (sign-off); TT +126.4 ps, FF +172.7 ps; +29.1 ps at global route, +26.6 ps on the route's extraction
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +14.0 / +12.8 / +2.4 ps; shift SS / TT / FF +15.1 / +13.2 / +2.4 ps (sign-off)
     - 0 on every layer at global route (M2 44.91%)
     - detailed route 0 violations; sign-off DRC and routing checks passed
     - 12,057 um² (sign-off cell_area_um2)
   * - eco1-11
     - ECO 1 on ``closure-7``'s database, ECO stages of commit d4b06de (the route repair also frees base nets over a slew or capacitance limit); built first in the build folder of ``closure-7``, whose first sign-off failed on slew at 4 pins (0.3232 ns), then again from an empty build folder; both routes, GDS and whole sign-off; SIGNOFF PASS fbd-eco1 at commit d4b06de with its count, scan flush, four-state check and SLVT share passing
     - func SS: +12.4 ps (sign-off); TT +129.1 ps, FF +173.6 ps; -45.6 ps on the first route's extraction, +12.4 ps after the route repair
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +15.3 / +9.7 / +0.9 ps; shift SS / TT / FF +16.5 / +9.7 / +0.9 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,199 um² (sign-off cell_area_um2)
   * - eco2-8
     - final revision (ECO 2) on ``eco1-11``'s database, ECO stages of commit d4b06de, in the build folder that was empty at the start of the day; both routes, GDS and whole sign-off; SIGNOFF PASS fbd-eco2 at commit d4b06de with its patch proof, count, scan flush, four-state check and SLVT share passing
     - func SS: +11.1 ps (sign-off); TT +129.9 ps, FF +173.3 ps; +7.6 ps after the first route, +11.2 ps after the route repair
     - missing (the sign-off gives the worst path of each mode and corner, not of each clock)
     - func SS / TT / FF +18.0 / +9.7 / +0.9 ps; shift SS / TT / FF +17.7 / +9.7 / +0.9 ps (sign-off)
     - missing (not read for this run)
     - both routes 0 violations; sign-off DRC and routing checks passed
     - 12,248 um² (sign-off cell_area_um2)
