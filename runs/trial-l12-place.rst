=======================================
Trial netlist at 12 lanes, placed at SS
=======================================

The first synthesis at 16 lanes gave 93,035 cells, of which 9,700 were buffers. Each lane took about 2,000 cells, so the units outside the lanes already came to more than the 50,000-cell estimate, and the lane count was set to 12, the least accepted. Synthesis at 12 lanes gave 84,958 cells (76,189 without buffers), with 12,298 flops (``build/fbd/1_synth_stat.txt``).

The floorplan script sized the die at 243.0 x 121.5 um for 46.45% starting utilization, and ``make check-floorplan`` passed all 24 of its items (macro quarters, orientation with pins facing the channels, halos, rows, pin sides and layers).

Detailed placement finished, but setup at SS misses by far::

    worst slack max -924.9
    tns max -4719240.0

The worst paths start at ``scan_en``, which reaches the SE pin of every one of the 12,298 scan flops through a buffer tree that repair_design built only for slew. These paths are not functional in mode ``func``. The next run must either build the scan-enable tree as a pipelined, placed distribution or hold ``scan_en`` by case analysis in the flow's functional timing while the shift mode keeps it free. The functional paths behind them were not read in this run, so whether the RTL meets the 5% target is not known yet.

``signoff run signoff/fbd.toml --early build/fbd/3_1_place_gp.odb`` passed lock, placement (taps), constrained, exceptions and sdc in both modes. The whole sign-off run, hold, clock tree and routing were not run.
