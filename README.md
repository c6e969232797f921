# Rugbyne-FBD

Rugbyne-FBD is the bit-plane framebuffer decompressor of a mobile GPU's texture and display read path. Compressed 8x8 RGBA8 tiles arrive from the L2 slice on the west edge as 256-bit valid/ready beats, are decoded plane by plane in 12 decode lanes, and leave on the east edge as 128-bit beats of four pixels. The block is one flat level, `fbd`, in SystemVerilog, implemented with OpenROAD on ASAP7 at 1.125 GHz with 12 SRAM macros. The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the integration notes `doc/integration.rst`.

![Routed block](doc/images/fbd_route.png)

The picture shows the routed block of run `fullpass-1` (`make pictures`): burst buffer macros in the west, the twelve lanes in their regions in the middle, plane bank macros in the east, and the register port in the south.

## Status

The design is not signed off. The first full pass (run `fullpass-1`, `runs/fullpass-1.rst`) took the frozen RTL to a routed GDS with no router or DRC violation and ran the whole sign-off in both modes: 24 checks pass, and slack, clocks, electrical and ir miss. Each miss stands with its figure in `signoff/pending`.

The RTL is frozen at commit 2d4d93a. The frozen netlist gives a die of 240.84 x 120.42 um (29,001.95 um²) at 46% starting utilization and a 2:1 aspect ratio.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained worst-case tiles | 272 / L = 22.67 cycles at L = 12 | 22.666666666666668 cycles | `fullpass-1` (bench `+test=workload`) |
| Latency, last beat to first pixel | 31 cycles | 30 cycles | `fullpass-1` (bench `+test=latency`) |
| Mutants caught | 85% all, 70% control | 27 of 30, 17 of 20 | `fullpass-1` |
| Line and branch coverage | 90% | 99.68% and 99.40% | `fullpass-1` |
| Cells (planned 50,000) | 100,000 x 1.5 | 74,260 logic cells, 82,725 mapped | `fullpass-1` (size) |
| Starting utilization | 46% | 46.47%, die 240.84 x 120.42 um | `make check-floorplan`, `fullpass-1` |
| Setup WNS at SS after placement | -44 ps | +0.9 ps (-288.2 ps before repair) | `place-rtl-2` |
| Setup WNS, func, SS / TT / FF | 0 | -2.0 ps (11 endpoints) / +67.5 ps / +89.5 ps | `fullpass-1`, open |
| Hold WNS, func, SS / TT / FF | 0 | +15.1 ps / +9.2 ps / +4.3 ps | `fullpass-1` |
| Hold WNS, shift, SS | 0 | -105.2 ps (one endpoint) | `fullpass-1`, open |
| Clock slew at TT | 60 ps | 97.1 ps on 85 of 12,328 pins | `fullpass-1`, open |
| Signal slew | 0.32 ns | 0.356 ns on 29 pins at SS | `fullpass-1`, open |
| Static IR drop | 2% | 3.88% VDD, 3.72% VSS | `fullpass-1`, open |
| Router and DRC violations | 0 | 0 and 0 | `fullpass-1` |
| LVS, equivalence, crossings, gate-level bench | pass | pass | `fullpass-1` |
| Power at 1.125 GHz (workload) | none set | 152.5 mW, of which SRAMs 104.5 mW | `fullpass-1` |
| SLVT share | 32% | 0.6% | `fullpass-1` (`scripts/slvt_share.py`) |
| Scan chains flushed | 9 | 9, 1,663 shift cycles | `fullpass-1` (`scripts/scan_flush.sh`) |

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

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog 13, KLayout and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make test` | the landing checks: model self-test, `signoff run signoff/fbd.toml --only lock,design,bench,mutants,coverage`, the four-state check on the RTL, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `global_place`, `scan`, `place`, `cts`, `global_route`, `route`, `final`, `gds` | flow stages, each saved under `build/fbd/` and redone only when the content of its inputs changes |
| `make signoff` | the block from a clean checkout to GDS, then `signoff run signoff/fbd.toml` and the own checks above |
| `make pictures` | layout pictures of the floorplan, the placement, the routed block and its track use |
| `make eco1`, `make eco2` | a functional ECO from its patched RTL in `build/ecoN/src` to GDS, on the routed database of the revision before it (document *ECO stage*) |
| `make eco1-check`, `make eco2-check` | the ECO's instance count against its limit of 1,500 and the scan flush of its netlist |
| `python3 model/fbd_cycle.py --summary` | latency and rate of the reference model at every lane count |

The test command of the project is `make test`.
