# Rugbyne-FBD

Rugbyne-FBD is the bit-plane framebuffer decompressor of a mobile GPU's texture and display read path. Compressed 8x8 RGBA8 tiles arrive from the L2 slice on the west edge as 256-bit valid/ready beats, are decoded plane by plane in 12 decode lanes, and leave on the east edge as 128-bit beats of four pixels. The block is one flat level, `fbd`, in SystemVerilog, implemented with OpenROAD on ASAP7 at 1.125 GHz with 12 SRAM macros. The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes `doc/integration.rst`.

![Routed block](doc/images/fbd_route.png)

The picture shows the routed block of run `closure-2` (`make pictures`): burst buffer macros in the west, the twelve lanes in their regions in the middle, plane bank macros in the east, and the register port in the south.

## Status

The design is not signed off. The closing run so far is `closure-2` (`runs/closure-2.rst`): the RTL frozen at commit 684f42c, the flow of commit ade878f, routed to GDS with no router or DRC violation. The whole sign-off passed 23 checks and missed two items, each in `signoff/pending`: setup in func at SS by 10.7 ps on 17 endpoints, all from one bank-write register, and the die of 29,132 um² against the locked outline of 29,001 to 29,003 um². The flow now fixes the die at the locked 240.84 x 120.42 um (commit cff36be), which no full run has used yet.

The specification planned about 50,000 cells before synthesis. At L = 12 the block synthesizes to about 82,000 cells (82,072 in `closure-2`), judged against the specification's ceiling of 1.5 x 100,000 = 150,000 synthesized cells.

The RTL was frozen first at commit 2d4d93a. The reference model's latency search then found streams over the 31-cycle limit and a LENGTH tile that the parser decoded wrongly, so the RTL changed and was frozen again at commit 684f42c.

The two ECOs of the final revision are patches in `eco/` with their function checks passing (`runs/eco1-function.rst`, `runs/eco2-function.rst`). Their physical stage on the routed database and their sign-off are not done.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained worst-case tiles | 272 / L = 22.67 cycles at L = 12 | 22.666666666666668 cycles | `closure-2` (bench `+test=workload`) |
| Latency, last beat to first pixel | 31 cycles | 29 cycles (bench); 30 worst in the model's search | `closure-2`, `model/latency_search.py` |
| Mutants caught | 85% all, 70% control | 96.7% and 90.0% (survivors 18, 108 and 109, each proved unobservable by `scripts/mutant_equiv.sh`) | `mutants-4` |
| Line and branch coverage | 90% | 99.69% and 99.42% | `closure-2` |
| Cells | 150,000 synthesized | 82,072 synthesized, 73,505 logic | `closure-2` (size) |
| Die | 29,001 to 29,003 um² | 29,132 um², open | `closure-2` |
| Setup WNS, func, SS / TT / FF | 0 | -10.7 ps (17 endpoints) / +100.6 ps / +134.6 ps, open | `closure-2` |
| Hold WNS, func, SS / TT / FF | 0 | +6.0 ps / +8.4 ps / +4.2 ps | `closure-2` |
| Hold WNS, shift, SS / FF | 0 | +6.9 ps / +4.2 ps | `closure-2` |
| Clock slew at TT | 60 ps | 34.4 ps | `closure-2` |
| Signal slew, capacitance, port buffers | Liberty and SDC limits | no miss | `closure-2` |
| Static IR drop | 2% | 1.49% (10.4 mV) | `closure-2` |
| Router and DRC violations | 0 | 0 and 0 | `closure-2` |
| LVS, equivalence, crossings, gate-level bench | pass | pass | `closure-2` |
| Power at 1.125 GHz (workload) | none set | 153.3 mW | `closure-2` |
| SLVT share | 32% | 0.9% | `closure-2` (`scripts/slvt_share.py`) |
| Scan chains flushed | 9 | 9, 1,664 shift cycles | `closure-2` (`scripts/scan_flush.sh`) |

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
| `make test` | the landing checks: model self-test, `signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage`, the four-state check on the RTL, the flow through global placement with its constraint checks, `signoff run --early` on the placed and stitched database, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `scan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `final`, `gds` | flow stages, each saved under `build/fbd/` and redone only when the content of its inputs changes |
| `make signoff` | the block from a clean checkout to GDS, then `signoff run signoff/fbd.toml` and the own checks above |
| `make ir-estimate POWER_TABLE=FILE` | static IR drop of the placed grid with OpenROAD's `analyze_power_grid`, the chip's M8 feeds and a table of instance powers, ahead of sign-off |
| `make pictures` | layout pictures of the floorplan, the placement, the routed block and its track use |
| `make views` | the hand-off views of a revision's final stage in `BUILD_DIR/views` (GDS, abstract, SS and FF timing models and parasitics, netlist, constraints of each mode), then their check, which `make check-views` runs alone. It reads `6_final.odb`, `6_final.v` and `6_final.gds` and does not run the flow. |
| `make eco1`, `make eco2` | a functional ECO from its patched RTL in `build/ecoN/src` to GDS, on the routed database of the revision before it (document *ECO stage*) |
| `make eco1-check`, `make eco2-check` | the ECO's instance count against its limit of 1,500 and the scan flush of its netlist |
| `python3 model/fbd_cycle.py --summary` | latency and rate of the reference model at every lane count |
| `make eco1-src`, `eco1-model`, `eco1-synth` | the base sources with `eco/eco1.patch` (constant alpha) in `build/eco1/src`, the model self-test of that copy in both revisions, and its synthesis in `build/eco1/fbd`; `signoff run signoff/fbd_eco1.toml` judges the copy |
| `make eco2-src`, `eco2-model`, `eco2-synth` | the final revision, the base sources with `eco/eco1.patch` and then `eco/eco2.patch` (tile abort) in `build/eco2/src`, the model self-test of that copy in all three revisions, and its synthesis in `build/eco2/fbd`; `signoff run signoff/fbd_eco2.toml` judges the copy |

The test command of the project is `make test`.
