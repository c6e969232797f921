# Rugbyne-FBD

Rugbyne-FBD is the bit-plane framebuffer decompressor of a mobile GPU's texture and display read path. Compressed 8x8 RGBA8 tiles arrive from the L2 slice on the west edge as 256-bit valid/ready beats, are decoded plane by plane in 12 decode lanes, and leave on the east edge as 128-bit beats of four pixels. The block is one flat level, `fbd`, in SystemVerilog, implemented with OpenROAD on ASAP7 at 1.125 GHz with 12 SRAM macros. The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes `doc/integration.rst`.

![Routed block](doc/images/fbd_route.png)

The picture shows the routed base revision of run `closure-3` (`make pictures`): burst buffer macros in the west, the twelve lanes in their regions in the middle, plane bank macros in the east, and the register port in the south.

## Status

The customer receives two revisions. The base revision is the RTL frozen at commit 684f42c. The final revision adds ECO 1 (constant alpha) and ECO 2 (tile abort) to it as changes after netlist freeze, each a patch in `eco/` and a scripted stage on the routed database of the revision before it (`doc/eco.rst`).

The base revision is signed off. Run `closure-3` (`runs/closure-3.rst`) took it to GDS with the flow of commit 157183e on the locked outline of 240.84 x 120.42 um, and `signoff run signoff/fbd.toml` gave SIGNOFF PASS with the project's own scripts passing. `signoff/pending` is empty.

The base revision also passed the release bars: `signoff run signoff/fbd.toml --release` gave "SIGNOFF PASS fbd: 29 passed" on the `closure-3` database at commit 5320790 (`runs/release-1.rst`).

The final revision is not signed off. Its RTL, model and bench pass their function checks (`runs/eco1-function.rst`, `runs/eco2-function.rst`, `runs/mutants-5.rst`). ECO 1 has been taken to GDS on the `closure-3` database (run `eco1-2`, `runs/eco1-2.rst`). A sign-off of its first route found it within the instance limit (1,264 instances added or resized, 1,266 with fill) and passing frozen, equiv, LVS, routing and DRC, but missing setup by 32.2 ps at SS, hold by 20.0 ps at FF, the slew limit on 62 pins of the base's tie-high net and the clock slew limit on eight new flops. A route repair stage and a second route that keeps the first route's wires away from the changed cells followed (run `eco1-3`, `runs/eco1-3.rst`): the second route reached one router violation after 64 iterations, with setup +17.4 ps and hold +0.6 ps on its own extraction, but 65 pins over the slew limit on base nets with new loads, which the repair had held. The repair now frees those nets and reads no slew miss (setup +20.1 ps, hold +0.6 ps). Run `eco1-4` (`runs/eco1-4.rst`) rebuilt the base from committed files on a new machine, with every recorded stage figure of `closure-3` repeated, and took ECO 1 again to that repair; its second route came down to 4 router violations (M6, in one spot) by its 16th iteration, then held between 4 and 23 up to its 41st, and was stopped unconverged so that the session could land. Run `eco1-5` (`runs/eco1-5.rst`) placed those misses over the bank memory `plane_banks.macro[6]`, where ECO 1's bank write logic lies on both sides and the signal wires across it on M6, between the grid straps, went from 30 in the base to 74 in the first route and 79 in the second; its second route ended its first run of 20 iterations with 4 violations there, and with 7 after the repair's slew buffers were moved to their loads. Run `eco1-6` (`runs/eco1-6.rst`) rebuilt the base again (same figures) and changed ECO 1's apply stage: new flops far from their clock leaf go beside it before scan stitching, new cells leave the macros by the side with the least wire, the incremental global routes see half the M6 capacity over macros, and the scan chains are balanced by local moves. The nets with M6 guides across the memory fell from 61 to 27 (19 in the base), the first route converged at its 8th iteration instead of its 30th, and the repair read setup +20.5 ps and hold +0.4 ps; the second route's first two runs stopped with DRT-1231 on base scan pins, and its third routed clean at its 5th iteration (setup +18.6 ps, hold +1.0 ps on its own extraction). The final stage wrote the GDS, and `eco/count.py` counted 1,374 instances added, moved or resized of at most 1,500, but the written netlist declares the six new tie cells' names twice (each tie net had its cell's name), so the scan flush and the four-state check could not compile it. `signoff run signoff/fbd_eco1.toml` on that layout gave SIGNOFF FAIL: 18 checks passed (DRC, LVS, routing, slack with setup +18.6 ps and hold +1.0 ps, electrical and others), eight failed to read the netlist for the same doubled names, and clocks failed with 98 ps of slew at TT on 13 clock pins of one leaf that had taken 30 new flops. The tie nets are now named apart and each new flop chooses its clock leaf at its legal place, at most 8 new flops a leaf; ECO 1 must be built again from its apply stage, and has no final layout that passed sign-off. ECO 2's physical stage, the final revision's layout, its sign-off and its views have not been run. `make signoff` runs every stage of both ECOs, but only the base's part has given SIGNOFF PASS; `make signoff-base` runs the base alone.

The specification planned about 50,000 cells before synthesis. At L = 12 the block synthesizes to about 83,000 cells (82,072 in `closure-3`), judged against the specification's ceiling of 1.5 x 100,000 = 150,000 synthesized cells.

The RTL was frozen first at commit 2d4d93a. The reference model's latency search then found streams over the 31-cycle limit and a LENGTH tile that the parser decoded wrongly, so the RTL changed and was frozen again at commit 684f42c.

| Target | Limit | Base revision | Final revision |
|---|---|---|---|
| Sustained worst-case tiles | 272 / L = 22.67 cycles at L = 12 | 22.67 cycles (`closure-3`, bench `+test=workload`) | 22.67 cycles (`eco2-function`) |
| Latency, last beat to first pixel | 31 cycles | 29 cycles (`closure-3`); 30 worst in the model's search (`model/latency_search.py`) | 29 cycles (`eco2-function`) |
| Mutants caught | 85% all, 70% control | 96.7% and 90.0%, survivors 18, 108 and 109 proved unobservable (`closure-3`, `mutants-4`) | 96.7% and 95.0%, survivors 18 and 110 proved unobservable (`mutants-5`) |
| Line and branch coverage | 90% | 99.69% and 99.42% (`closure-3`) | 99.70% and 99.27% (`eco2-function`) |
| Cells | 150,000 synthesized | 82,072 synthesized, 73,505 logic (`closure-3`) | not run |
| Die | 29,001 to 29,003 um² | 29,002 um² (`closure-3`) | not run |
| Setup WNS, func, SS / TT / FF | 0 | +18.2 / +112.2 / +146.0 ps (`closure-3`) | not run |
| Hold WNS, func, SS / TT / FF | 0 | +9.9 / +7.7 / +0.9 ps (`closure-3`) | not run |
| Hold WNS, shift, SS / FF | 0 | +10.6 / +0.9 ps (`closure-3`) | not run |
| Clock slew at TT | 60 ps | 37.1 ps (`closure-3`) | not run |
| Signal slew, capacitance, port buffers | Liberty and SDC limits | no miss, worst slew 0.302 ns at SS (`closure-3`) | not run |
| Static IR drop | 2% | 1.63% (11.4 mV) (`closure-3`) | not run |
| Router and DRC violations | 0 | 0 and 0 (`closure-3`) | not run |
| LVS, equivalence, crossings, gate-level bench | pass | pass (`closure-3`) | not run |
| ECO instances added, moved or resized | 1,500 per ECO | not applicable | ECO 1: 1,264 by sign-off, 1,266 with fill by `eco/count.py` (`eco1-2`, first route); 1,374 with fill by `eco/count.py` (`eco1-6`, both routes, netlist not valid); ECO 2: not run |
| Power at 1.125 GHz (workload) | none set | 153.1 mW (`closure-3`) | not run |
| SLVT share | 32% | 0.8% (`closure-3`, `scripts/slvt_share.py`) | not run |
| Scan chains flushed | 9 | 9, 1,664 shift cycles (`closure-3`, `scripts/scan_flush.sh`) | not run |

The design is one flat level, so the flat timing of the sign-off run is the block's own and no separate flat analysis exists. Figures come from the runs named, recorded in `runs/`.

## Own checks

`signoff` makes every check it knows. The project's own scripts cover the rest, and `make signoff` runs them after it:

| Script | Checks |
|---|---|
| `scripts/scan_flush.sh` | shifts a pattern through each of the nine scan chains of the final netlist |
| `scripts/xcheck.sh` | four-state simulation (Icarus) on the RTL and on the final netlist, in which no control output is unknown after reset |
| `scripts/check_floorplan.py` | starting utilization, aspect ratio, halos, keep-outs, macro sides and orientation, pin sides and routing layers |
| `scripts/slvt_share.py` | SLVT cells at most 32% of the cells |
| `scripts/power_sources.py` | that the IR sources in `signoff/fbd.power.toml` are the floorplan's |

Latency and throughput are the bench's figures, judged against the limits by `signoff`'s goals. Clock skew at the port registers is judged by its clocks check.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog 13, KLayout and Python 3. `scripts/xtrace.py`, which evaluates flop D pins of a netlist exactly against the unknowns of an X check run, also needs z3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make test` | the landing checks: model self-test, the test of the ECO routes' readers of router reports (`make eco-test`), `signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage`, the four-state check on the RTL, the flow through global placement with its constraint checks, `signoff run --early` on the placed and stitched database, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `scan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `final`, `gds` | flow stages, each saved under `build/fbd/` and redone only when the content of its inputs changes |
| `make signoff` | every revision from a clean checkout: the base to GDS, `signoff run signoff/fbd.toml` and the own checks above (`make signoff-base`), then each ECO to GDS with its count, scan flush, `signoff run signoff/fbd_ecoN.toml`, four-state check and SLVT share (`make signoff-eco1`, `make signoff-eco2`) |
| `make ir-estimate POWER_TABLE=FILE` | static IR drop of the placed grid with OpenROAD's `analyze_power_grid`, the chip's M8 feeds and a table of instance powers, ahead of sign-off |
| `make pictures` | layout pictures of the floorplan, the placement, the routed block and its track use |
| `make views` | the hand-off views of a revision's final stage in `BUILD_DIR/views` (GDS, abstract, SS and FF timing models and parasitics, netlist, constraints of each mode), then their check, which `make check-views` runs alone. It reads `6_final.odb`, `6_final.v` and `6_final.gds` and does not run the flow. |
| `make eco1`, `make eco2` | a functional ECO from its patched RTL in `build/ecoN/src` to GDS, on the routed database of the revision before it (document *ECO stage*) |
| `make eco1-check`, `make eco2-check` | the ECO's instance count against its limit of 1,500 and the scan flush of its netlist |
| `make eco1-patch-check`, `make eco2-patch-check` | the proof that the base layout netlist with the ECO's patch equals the ECO's synthesized netlist |
| `python3 model/fbd_cycle.py --summary` | latency and rate of the reference model at every lane count |
| `make eco1-src`, `eco1-model`, `eco1-synth` | the base sources with `eco/eco1.patch` (constant alpha) in `build/eco1/src`, the model self-test of that copy in both revisions, and its synthesis in `build/eco1/fbd`; `signoff run signoff/fbd_eco1.toml` judges the copy |
| `make eco2-src`, `eco2-model`, `eco2-synth` | the final revision, the base sources with `eco/eco1.patch` and then `eco/eco2.patch` (tile abort) in `build/eco2/src`, the model self-test of that copy in all three revisions, and its synthesis in `build/eco2/fbd`; `signoff run signoff/fbd_eco2.toml` judges the copy |

The test command of the project is `make test`.
