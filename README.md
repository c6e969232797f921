# Rugbyne-FBD

Rugbyne-FBD is the bit-plane framebuffer decompressor of a mobile GPU's texture and display read path. Compressed 8x8 RGBA8 tiles arrive from the L2 slice on the west edge as 256-bit valid/ready beats, are decoded plane by plane in 12 decode lanes, and leave on the east edge as 128-bit beats of four pixels. The block is one flat level, `fbd`, in SystemVerilog, implemented with OpenROAD on ASAP7 at 1.125 GHz with 12 SRAM macros. The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes `doc/integration.rst`.

## Status

The current sources carry the admission rule of run `mixed-rate-1` (`runs/mixed-rate-1.rst`) and the dispatch rule of run `dispatch-1` (`runs/dispatch-1.rst`). While the lanes' backlog ahead of the newest tile's row 0 is above 2L planes, F is held seven cycles below the limit. D is 18, and F is loaded with the larger of the predicted first pixel beat plus the tile's output and the tile's last stream cycle plus its deepest row. Dispatch prefers a group with an idle lane only at L = 14 and 15, where two or three groups have a fourth lane; at L = 12 and 13 every entry goes to its home group (specification, section Dispatch and lanes). Worst-case tiles sent back to back leave at 22.67 cycles a tile at L = 12 to 14 and 21.50 at L = 15. The rate runs (`make rate`, eleven patterns, near-worst-case tiles among them, the RTL equal to the model) and the model's rate search (`python3 model/rate_search.py`, seeds 1 to 3 at L = 12 to 15) find no stream of well-formed tiles slower than that. The model's searches keep every well-formed tile within 31 cycles; the latency search finds 31 cycles at L = 14 (seed 3), at the limit with no cycle to spare. `LANES` accepts 12 to 15. `tests/cases/make_cases.py` wrote the latency vectors from the model of these sources, and nothing is pending in `tb/pending`.

Run `closure-7` (`runs/closure-7.rst`) took the base revision of the current sources from synthesis to GDS with the flow at 8 threads. On its database, `make signoff-base SIGNOFF_FLAGS=--record` at commit 0b4bd50 gave "SIGNOFF PASS fbd: 28 passed", with setup +26.6 ps at SS, hold +2.4 ps at FF, 152.3 mW and a static IR drop of 1.11%, 90% of mutants caught over all modules and in control logic, and 99.69% line and 98.87% branch coverage. The project's own checks passed on the same database: the scan flush (9 chains, 1,665 shift cycles), the four-state checks of the RTL and the final netlist, the floorplan check, the SLVT share (0.7%) and the power sources. The base revision of the current sources is signed off.

![Routed base revision of run closure-7](doc/images/closure7_final.png)

The picture shows the routed base revision of run `closure-7` (`flow/picture.py`): burst buffer macros in the west, the twelve lanes in their regions in the middle, plane bank macros in the east, and the register port in the south.

Run `eco1-11` (`runs/eco1-11.rst`) built ECO 1 on `closure-7`'s database with the ECO stages of commit d4b06de. On its database, `make signoff-eco1 SIGNOFF_FLAGS=--record` gave "SIGNOFF PASS fbd-eco1: 29 passed", with setup +12.4 ps at SS and hold +0.9 ps at FF, and its count (1,091 of at most 1,500 instances, fill included), scan flush, four-state check and SLVT share passed. ECO 1 of the current sources is signed off.

![Routed ECO 1 of run eco1-11](doc/images/eco1_11_final.png)

Run `eco2-8` (`runs/eco2-8.rst`) built the final revision, ECO 2 on `eco1-11`'s database, with the same stages. On its database, `make signoff-eco2 SIGNOFF_FLAGS=--record` gave "SIGNOFF PASS fbd-eco2: 29 passed", with setup +11.1 ps at SS and hold +0.9 ps at FF, and its count (272 instances, fill included), scan flush, four-state check and SLVT share passed. The final revision of the current sources is signed off, and `runs/signoff.csv` holds the figures of `closure-7`, `eco1-11` and `eco2-8`.

![Routed final revision of run eco2-8](doc/images/eco2_8_final.png)

The customer receives two revisions. The base revision is the RTL frozen at commit 684f42c with the admission changes of commit 6bfed31 (S held at 8 and the range check on `LANES`), of run `lane-pair-2` (the busy margin of F and `LANES` 12 to 15), of run `mixed-rate-1` (the busy margin without the newest tile's row 0 and of 7 cycles, D = 18 and the load of F) and of run `dispatch-1` (idle lanes preferred only at L = 14 and 15). The final revision adds ECO 1 (constant alpha) and ECO 2 (tile abort) to it as changes after netlist freeze, each a patch in `eco/` and a scripted stage on the routed database of the revision before it (`doc/eco.rst`).

Releases 1.0 and 1.1 predate the current sources. Release 1.0 was the state of main at commit 890025a, and release 1.1 added the speed grade. The base revision's release run was `closure-3` at commit 5320790 (`runs/release-1.rst`), ECO 1's `eco1-7` at commit cf16eaa, the final revision's `eco2-4` at commit b571f21 and the speed grade's `fbd1200-1` at commit ffa832e, each "SIGNOFF PASS" with `--release` on the sources of its time.

`make signoff` runs every stage of both revisions and the sign-off of all three configurations with the project's own checks. It has not been run as one command from an empty build folder. On 29 December 2026 the build folder was empty on a replaced machine, and at commit d4b06de and 8 threads the revisions were built and signed off again with the targets that `make signoff` runs, in its order: `make build/fbd/6_final.gds build/fbd/6_final.v`, `make signoff-base`, `make eco1`, `make signoff-eco1`, `make eco2` and `make signoff-eco2`, each ECO started once the sign-off before it had written its parasitics, which is all that the ECO reads of that sign-off. The base revision came out the same as in `closure-7`'s first build, its record included (`runs/closure-7.rst`).

Open and known weak points:

- ECO 2's route repair works to a setup margin of 10 ps, not the flow's 20 ps: at 20 ps `repair_timing` can stop with RSZ-0074 on a base net whose global route guides do not reach all its pins (`runs/eco2-2.rst`).
- The ECO routes' pin lists (`eco/NAME_route1_pins.txt`, `eco/NAME_route2_pins.txt`) name pins that stopped earlier routes with DRT-1231 (a pin without access point). On a new base layout a route can stop on other pins; the stage then clears their cells and runs again, which costs 20 to 50 minutes (`runs/eco1-9.rst`, `runs/eco1-10.rst`).
- The flop `header_parser.group[1]` drives about 400 loads through a chain of buffers, so an ECO that reads the end of that chain can miss setup until the route repair moves its inputs to earlier nets of the chain or sizes the base cells on the path (`eco/route_repair.py`, document *ECO stage*).
- The area mapping of the ECO patches puts large CKINVDC inverters on data nets. `closure-7`'s netlist holds 31 CKINVDC cells, by a count of the cell name in its `6_final.v`.
- Hold is met with little room at FF: the base revision of `closure-7` by +2.4 ps, from `burst_buffer.input_data[233]` to a burst buffer macro's write data pin, whose derated check is 55 ps, and ECO 1 of `eco1-11` and the final revision of `eco2-8` by +0.9 ps on the same class of path (`burst_buffer.input_data[248]`). An ECO that touches those registers must read them again.
- Mutants 4 and 17 of the sign-off's draw (`row0_late` held at 0, and the reach of a row's depth inverted) survive the specification's testbench and are caught only by the project's pause streams (`make pause-streams`, `runs/mixed-rate-1.rst`).
- A tile cut to header beat 0 loads F with the row spread of the tile before it, because the spread's registers are loaded a cycle after that beat is taken, while the model uses the cut tile's own spread; after a reset no tile has written them, so a first tile cut to header beat 0 loads F with an unknown value in simulation, the block stops there, and `scripts/xcheck.sh` does not send that stream (found with `scripts/pause_streams.py --framing`, which leaves it out). The latency of a tile cut short is not bounded, and the drain after a cut holds the next tile's last beat until the cut tile has left, so the stale value changes only how long that hold lasts.
- The model does not follow the parser's two header entries: after cut tiles, when both are held, header beat 0 can be read after the tile's lengths are summed, so rows 0 to 3 do not wait for a late header beat 1 as the model has them (2 of 300 `--framing` streams at L = 19 on the sources before the change).

Release 1.1 adds a speed grade of the final revision at 1.2 GHz. Its layout and figures predate the current sources: it is the final revision's function with the RTL, bench and vectors of release 1.0, on the constraints before the macros' check derate, the 800 ps crossing bounds and the admission changes, and it has not been laid out again. It was implemented anew from synthesis with a core period of 833.3 ps on the same outline, pins, macro plan and grid, with port budgets in absolute time (specification, section Speed grade at 1.2 GHz). Run `fbd1200-1` (`runs/fbd1200-1.rst`) built it to GDS with the flow of commit f112def, starting from the empty build folder of a replaced machine, and `signoff run signoff/fbd1200.toml --record` gave "SIGNOFF PASS fbd1200: 28 passed" on that database; the release run `signoff run signoff/fbd1200.toml --release` on the same database at commit ffa832e gave "SIGNOFF PASS fbd1200: 29 passed". Its settings over release 1.0's are in `flow/fbd1200.mk`: the kit's hold cells free for hold repair only (`flow/hold_cells.tcl`), which took the clock tree stage's hold repair from release 1.0's 6,856 buffers (+3.7% of cell area) to 3,619 cells (+2.7%); CKINVDC barred from synthesis and every repair, so the netlist holds no clock inverter on a data net; and 103 groups of spare cells for changes in metal only, 1,648 cells with 206 scan flops, placed after global placement (`flow/spares.tcl`, integration notes, section Spare cells). Release 1.0's stages keep their stamps: every new setting is a hook that release 1.0 leaves unset, and `make -n` gives release 1.0's stages the same stamp arguments as before.

![Routed speed grade](doc/images/fbd1200_final.png)

The picture shows the speed grade's final database of run `fbd1200-1` (`flow/picture.py`), with the same macro plan and lane regions as release 1.0.

Open points of release 1.1, as built in `fbd1200-1`. The four-state check of the speed grade's netlist fails (`scripts/xcheck.sh` on `6_final.v` and on `1_synth.v`): `burst_ready` is unknown after reset. The cause is the netlist's gate-level pessimism: during reset the data input of `burst_buffer.work[7]` simulates as unknown, while an exact evaluation of its 374-gate cone (`scripts/xtrace.py`, with z3) gives 0 under every value of its 49 unknown leaves, and the unknown then reaches `burst_ready` through `burst_buffer.ahead`. The final revision's sources synthesized whole give the same at 888.8 ps and with release 1.0's dont-use list, while release 1.0's final netlist, the base synthesis with the ECOs' cones patched in, passed; the sign-off's gate-level bench passes on the speed grade. So `make signoff-fbd1200` ends with a failure, though its sign-off passes. The scan hops still take most of the hold cells (2,348 of 3,955 in the final database), because the chains are stitched by location before the tree and neighbours in a chain often hang on leaves of different gated branches; stitching them again leaf by leaf after the tree is not done. The speed grade was built stage by stage with `make fbd1200-STAGE` targets and then `make signoff-fbd1200`, which found every stage current, not as that one command from an empty folder; its first sign-off failed only on the workload's clock period, which `signoff/fbd1200.toml` now passes to the bench.

The specification planned about 50,000 cells before synthesis. At L = 12 the block synthesizes to about 82,000 cells (82,167 in `closure-7`), judged against the specification's ceiling of 1.5 x 100,000 = 150,000 synthesized cells.

The RTL was frozen first at commit 2d4d93a. The reference model's latency search then found streams over the 31-cycle limit and a LENGTH tile that the parser decoded wrongly, so the RTL changed and was frozen again at commit 684f42c.

| Target | Limit | Base revision, `closure-7` | ECO 1, `eco1-11` | Final revision (ECO 2), `eco2-8` | Speed grade, 1.2 GHz (release 1.1), predates the current sources |
| --- | --- | --- | --- | --- | --- |
| Sustained worst-case tiles | 272 / L = 22.67 cycles at L = 12 | 22.67 cycles (`closure-7` sign-off) | 22.67 cycles (`eco1-11` sign-off) | 22.67 cycles (`eco2-8` sign-off) | 22.67 cycles, 18.9 ns (`fbd1200-1` sign-off) |
| Latency, last beat to first pixel | 31 cycles | 29 cycles (`closure-7` sign-off); 31 worst in the model's searches at L = 12 to 15 (`dispatch-1`) | 29 cycles (`eco1-11` sign-off) | 29 cycles (`eco2-8` sign-off) | 29 cycles (`fbd1200-1` sign-off) |
| Mutants caught | 85% all, 70% control | 90.0% and 90.0% (`closure-7` sign-off) | 90.0% and 90.0% (`eco1-11` sign-off) | 90.0% and 95.0% (`eco2-8` sign-off) | 96.7% and 95.0% (`fbd1200-1` sign-off) |
| Line and branch coverage | 90% | 99.69% and 98.87% (`closure-7` sign-off) | 99.69% and 98.90% (`eco1-11` sign-off) | 99.70% and 98.92% (`eco2-8` sign-off) | 99.70% and 99.27% (`fbd1200-1` sign-off) |
| Cells | 150,000 synthesized | 82,167 synthesized, 73,583 logic (`closure-7` sign-off) | 82,847 synthesized, 74,155 logic (`eco1-11` sign-off) | 82,098 synthesized, 73,787 logic (`eco2-8` sign-off) | 81,739 synthesized, 73,410 logic; 84,407 placed with 1,648 spare cells (`fbd1200-1` sign-off) |
| Die | 29,001 to 29,003 um² | 29,002 um² (`closure-7`) | 29,002 um² (`eco1-11`) | 29,002 um² (`eco2-8`) | 29,002 um² (`fbd1200-1`) |
| Setup WNS, func, SS / TT / FF, estimate | 0 | +26.6 / +126.4 / +172.7 ps (`closure-7`) | +12.4 / +129.1 / +173.6 ps (`eco1-11`) | +11.1 / +129.9 / +173.3 ps (`eco2-8`) | +11.2 / +130.4 / +167.4 ps at 833.3 ps (`fbd1200-1`) |
| Hold WNS, func, SS / TT / FF, estimate | 0 | +14.0 / +12.8 / +2.4 ps (`closure-7`) | +15.3 / +9.7 / +0.9 ps (`eco1-11`) | +18.0 / +9.7 / +0.9 ps (`eco2-8`) | +17.0 / +12.7 / +2.9 ps (`fbd1200-1`) |
| Hold WNS, shift, SS / FF, estimate | 0 | +15.1 / +2.4 ps (`closure-7`) | +16.5 / +0.9 ps (`eco1-11`) | +17.7 / +0.9 ps (`eco2-8`) | +17.0 / +4.0 ps (`fbd1200-1`) |
| Clock slew at TT | 60 ps | 34.0 ps (`closure-7`) | 39.3 ps (`eco1-11`) | 39.3 ps (`eco2-8`) | 36.7 ps (`fbd1200-1`) |
| Signal slew, capacitance, port buffers | Liberty and SDC limits | no miss, worst slew 0.32 ns at SS (`closure-7`) | no miss, worst slew 0.3046 ns at SS (`eco1-11`) | no miss, worst slew 0.318 ns at SS (`eco2-8`) | no miss, worst slew 0.296 ns at SS (`fbd1200-1`) |
| Static IR drop, estimate | 2% | 1.11% (7.75 mV) on VSS (`closure-7`) | 1.11% (7.75 mV) on VSS (`eco1-11`) | 1.11% (7.75 mV) on VSS (`eco2-8`) | 1.36% (9.5 mV) (`fbd1200-1`) |
| Router and DRC violations | 0 | 0 and 0 (`closure-7`) | 0 and 0 (`eco1-11`) | 0 and 0 (`eco2-8`) | 0 and 0 (`fbd1200-1`) |
| LVS, equivalence, crossings, gate-level bench | pass | pass (`closure-7`) | pass (`eco1-11`) | pass (`eco2-8`) | pass (`fbd1200-1`) |
| ECO instances added, moved or resized | 1,500 per ECO | not applicable | 1,072 by sign-off, 1,091 with fill by `eco/count.py` (`eco1-11`) | 265 by sign-off, 272 with fill by `eco/count.py` (`eco2-8`) | not applicable (a new implementation) |
| Power at the grade's clock (workload), estimate | none set | 152.3 mW (`closure-7`) | 152.7 mW (`eco1-11`) | 152.8 mW (`eco2-8`) | 161.2 mW at 1.2 GHz (`fbd1200-1`) |
| SLVT share | 32% | 0.7% (`closure-7`, `scripts/slvt_share.py`) | 1.0% (`eco1-11`, `scripts/slvt_share.py`) | 1.0% (`eco2-8`, `scripts/slvt_share.py`) | 2.4% (`fbd1200-1`, `scripts/slvt_share.py`) |
| Scan chains flushed | 9 | 9, 1,665 shift cycles (`closure-7`, `scripts/scan_flush.sh`) | 9, 1,670 shift cycles (`eco1-11`, `scripts/scan_flush.sh`) | 9, 1,671 shift cycles (`eco2-8`, `scripts/scan_flush.sh`) | 9, 1,696 shift cycles, spare flops included (`fbd1200-1`, `scripts/scan_flush.sh`) |

Rows marked estimate rest on the macros' timing or power, of which the kit has a typical view only (specification, section Memories). The design is one flat level, so the flat timing of the sign-off run is the block's own and no separate flat analysis exists. Figures come from the runs named, recorded in `runs/`.

## Own checks

`signoff` makes every check it knows. The project's own scripts cover the rest, and `make signoff` runs them after it:

| Script | Checks |
|---|---|
| `scripts/scan_flush.sh` | shifts a pattern through each of the nine scan chains of the final netlist |
| `scripts/xcheck.sh` | four-state simulation (Icarus) on the RTL and on the final netlist, in which no control output is unknown after reset |
| `scripts/check_floorplan.py` | starting utilization, aspect ratio, halos, keep-outs, macro sides and orientation, pin sides and routing layers |
| `scripts/slvt_share.py` | SLVT cells at most 32% of the cells |
| `scripts/power_sources.py` | that the IR sources in `signoff/fbd.power.toml` are the floorplan's |
| `flow/check_constraints.tcl` | in each mode's constraints on the placed database (`make ci-flow`): `check_setup` clean, the macros' setup and hold times derated by 10%, and the CTRL bit, clear request and clear mask paths bound to 800 ps |
| `scripts/lane_pair.sh` | the model's lane pairs through the RTL at a lane count, against the 31-cycle limit and the model's latencies and acceptance cycles (`make lane-pair`) |
| `scripts/pause_streams.py` | random streams of two to five tiles with source pauses through the RTL and the model at every accepted lane count, failing when a beat is accepted or a first pixel beat comes in another cycle (`make pause-streams`) |
| `scripts/rate_runs.sh` | streams of 144 tiles in eleven patterns of worst-case, near-worst-case, short, narrow, header-only and later-row tiles through the RTL at a lane count, against the worst-case tiles' rate at that count and the model's rate (`make rate`) |

Latency and throughput are the bench's figures, judged against the limits by `signoff`'s goals. Clock skew at the port registers is judged by its clocks check.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog 13, KLayout and Python 3. `scripts/xtrace.py`, which evaluates flop D pins of a netlist exactly against the unknowns of an X check run, also needs z3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make test` | the landing checks: model self-test, the model's lane pairs through the RTL at every accepted lane count (`make lane-pair`), the rate runs at every accepted lane count (`make rate`), the pause streams (`make pause-streams`), the test of the ECO routes' readers of router reports (`make eco-test`), the speed grade's constraints against their generator (`make speed-grade-sdc-check`), `signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage`, the four-state check on the RTL, the flow through global placement with its constraint checks, `signoff run --early` on the placed and stitched database, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `scan`, `place`, `cts`, `global_route`, `route`, `route_repair`, `final`, `gds` | flow stages, each saved under `build/fbd/` and redone only when the content of its inputs changes |
| `make signoff` | every revision from a clean checkout: the base to GDS, `signoff run signoff/fbd.toml` and the own checks above (`make signoff-base`), then each ECO to GDS with its count, scan flush, `signoff run signoff/fbd_ecoN.toml`, four-state check and SLVT share (`make signoff-eco1`, `make signoff-eco2`) |
| `make ir-estimate POWER_TABLE=FILE` | static IR drop of the placed grid with OpenROAD's `analyze_power_grid`, the chip's M8 feeds and a table of instance powers, ahead of sign-off |
| `make pictures` | layout pictures of the floorplan, the placement, the routed block and its track use |
| `make views` | the hand-off views of a revision's final stage in `BUILD_DIR/views` (GDS, abstract, SS and FF timing models and parasitics, netlist, constraints of each mode), then their check, which `make check-views` runs alone. It reads `6_final.odb`, `6_final.v` and `6_final.gds` and does not run the flow. |
| `make eco1`, `make eco2` | a functional ECO from its patched RTL in `build/ecoN/src` to GDS, on the routed database of the revision before it (document *ECO stage*) |
| `make eco1-check`, `make eco2-check` | the ECO's instance count against its limit of 1,500 and the scan flush of its netlist |
| `make eco1-patch-check`, `make eco2-patch-check` | the proof that the base layout netlist with the ECO's patch equals the ECO's synthesized netlist |
| `python3 model/fbd_cycle.py --summary` | latency and rate of the reference model at every lane count |
| `python3 model/rate_search.py --lanes L --seed N` | a climbing search of the model on streams that repeat a pattern of one to four tiles, towards the largest excess of the rate over the worst-case tiles' rate at L, with the back end's own rate without admission control beside it; prints the worst pattern and exits 1 above 0 (about five minutes) |
| `python3 model/queue_search.py --lanes L --seed N` | a climbing search of the model on streams of one or two tiles with deep and light segments between header-only tiles, on their plane counts and the source's pauses; prints the worst stream and exits 1 above 31 cycles (about a minute) |
| `make lane-pair`, `bash scripts/lane_pair.sh L` | the lane pairs of the model's self-test through the RTL built with `LANES` = L (Icarus), failing over 31 cycles or on a difference from the model; the make target runs L = 12 to 15 and fails after the last |
| `python3 scripts/pause_streams.py [--lanes L ...] [--streams N] [--seed S] [--framing]` | random streams of two to five tiles with source pauses, header beat 1 paused in half of the tiles, through the lane-pair testbench and the model, failing when a beat's acceptance or a tile's first pixel beat differs by a cycle; `--framing` cuts or extends some tiles with `burst_last`. 20 streams at L = 12 to 15 by default, about a minute |
| `make eco1-src`, `eco1-model`, `eco1-synth` | the base sources with `eco/eco1.patch` (constant alpha) in `build/eco1/src`, the model self-test of that copy in both revisions, and its synthesis in `build/eco1/fbd`; `signoff run signoff/fbd_eco1.toml` judges the copy |
| `make eco2-src`, `eco2-model`, `eco2-synth` | the final revision, the base sources with `eco/eco1.patch` and then `eco/eco2.patch` (tile abort) in `build/eco2/src`, the model self-test of that copy in all three revisions, and its synthesis in `build/eco2/fbd`; `signoff run signoff/fbd_eco2.toml` judges the copy |
| `make fbd1200-STAGE` | a flow stage of the speed grade at 1.2 GHz in `build/fbd1200`, from the final revision's sources (`make eco2-src`), for example `make fbd1200-place` or `make fbd1200-gds`; `make fbd1200-views` writes its views |
| `make signoff-fbd1200` | the speed grade to GDS, `signoff run signoff/fbd1200.toml` and the own checks of `make signoff-base` on its netlist and floorplan |
| `make speed-grade-sdc-check` | writes the speed grade's constraints again with `scripts/speed_grade_sdc.py` and compares them with `constraints/fbd1200/` |
| `openroad -python scripts/hold_cells.py ODB` | the hold cells of a layout, with their area and the class of the pins they delay |
| `SLACK_MAX_PS=60 INPUT=ODB OUTPUT=FILE SDC_FILE=SDC openroad scripts/path_classes.tcl` | the worst setup slack of each path class (start unit to end unit) of a layout, inside the flow's environment |
| `openroad -python scripts/spare_list.py ODB OUT.rst` | the spare cells of a layout by location, as in the integration notes |
| `python3 scripts/view_figures.py LIB` | clock insertion and clock-to-output of a timing model |

The test command of the project is `make test`.
