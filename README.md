# Rugbyne-FBD

Rugbyne-FBD is the bit-plane framebuffer decompressor of a mobile GPU's texture and display read path. Compressed 8x8 RGBA8 tiles arrive from the L2 slice on the west edge as 256-bit valid/ready beats, are decoded plane by plane in 12 decode lanes, and leave on the east edge as 128-bit beats of four pixels. The block is one flat level, `fbd`, in SystemVerilog, implemented with OpenROAD on ASAP7 at 1.125 GHz with 12 SRAM macros. The specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`.

![Placed trial netlist](doc/images/fbd_place.png)

The picture shows the placed trial netlist (`make place`): burst buffer macros in the west, the lane regions in the middle, plane bank macros in the east.

## Status

The design is not signed off. The full RTL passes its testbench, mutants and coverage, and the trial netlist is placed. Scan stitching, the clock tree, routing, GDS and the whole sign-off run have not been made yet. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained worst-case tiles | 272 / L = 22.67 cycles at L = 12 | 22.666666666666668 cycles | `signoff run signoff/fbd.toml --only lock,design,bench`, run `+test=workload` |
| Latency, last beat to first pixel | 31 cycles | 30 cycles | same run, `+test=latency` |
| Mutants caught | 85% all, 70% control | 27 of 30, 17 of 20 | `--only lock,design,bench,mutants` |
| Line and branch coverage | 90% | 99.7% and 99.2% | `--only coverage` |
| Cells (planned 50,000) | 100,000 x 1.5 | 84,958 mapped, 76,189 without buffers | `make synth` |
| Starting utilization | 46% | 46.45%, die 243.0 x 121.5 um | `make check-floorplan` |
| Setup WNS at SS after placement | -44 ps (trial goal) | -924.9 ps, open | `make place`, `build/fbd/reports/3_place_wns.txt` |
| SLVT share | 32% | 0.1% | `make slvt-share` |
| Hold, power, IR drop, DRC, LVS | see `signoff/fbd.limits.toml` | not run | |

Figures come from commit `HEAD` of main on the day of the run records in `runs/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator 5, Icarus Verilog 13 and Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make test` | the landing checks: model self-test, `signoff run signoff/fbd.toml --only lock,design,bench,mutants`, the four-state check, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | flow stages, each saved under `build/fbd/` and redone only when the content of its inputs changes |
| `make signoff` | the whole sign-off run |
| `python3 model/fbd_cycle.py --summary` | latency and rate of the reference model at every lane count |

The test command of the project is `make test`.
