========================
Function checks of ECO 2
========================

The final revision is ECO 2 made on ECO 1's database. Run ``eco2-function``
judges its sources, the base sources of commit e5f6c59 (RTL of 684f42c, bench and
vectors of eca9eec) with ``eco/eco1.patch`` and then ``eco/eco2.patch`` applied by
``make eco2-src``. The checks were::

    make eco1-model eco2-model
    signoff run signoff/fbd_eco2.toml --only lock,design,bench,coverage,mutants -j 4
    signoff run signoff/fbd_eco1.toml --only lock,design,bench,coverage,mutants -j 4
    make eco2-synth THREADS=4
    make eco1-synth THREADS=4

Every figure below comes from this run. Lock was not applicable in the worktree,
which has no ``../shared/lock`` beside it, so no lock check ran for either copy.

Patch on ECO 1
==============

The ECO 2 patch had been written against the base. Its two commits were picked
onto a scratch repository of the base with ECO 1 applied, and the patch was made
again with ``git diff`` from there. The conflicts and their resolution:

.. list-table:: Resolved conflicts
   :header-rows: 1
   :widths: 30 70

   * - File
     - Resolution
   * - ``design.json``
     - Twelve runs. The random seeds 1 to 3 run as one entry
       (``+test=random +seed=1 +seeds=3``), and the abort_reset cases run after
       the abort cases (``+test=abort +abort_reset``), beside ``constant_alpha``.
   * - ``tb/fbd_tb.sv``
     - One ``+seeds`` loop, ECO 1's, which leaves seed 1 drawn as in the base.
       The ``abort`` run takes ``+abort_reset``, and ``abort_reset`` still runs
       alone.
   * - ``model/fbd_codec.py``, ``model/fbd_cycle.py``
     - One switch, ``FBD_REVISION`` with ``base``, ``eco1`` or ``eco2``, default
       ``eco2``. The codec decodes eco2 as eco1, and the cycle model takes the
       aborts in eco2 alone.
   * - ``rtl/fbd_lane_dispatch.sv``
     - A killed entry enters the queue with data bits 7:0 cleared (see below).

``eco/eco1.patch`` itself no longer applied to the base of e5f6c59, whose bench
gained the ``latency_late_row0`` and ``latency_header_only`` cases and the latency
files after 684f42c. Its two failing hunks (the vector folder and the case list)
were carried onto that bench with no other change, and ``make_cases.py`` in
revision eco1 still reproduces every committed vector file. The ECO 1 RTL is
unchanged.

The first ``fbd_eco2`` run on the merged sources failed the abort run::

    fail run/test=abort,abort_reset: BENCH FAIL: tile 4 (killed before beat 2):
    0 of 16 beats exact, 0 zero, but a tile killed before its payload should send zeros

ECO 1 writes bits 7:0 of an entry without planes to alpha as the row's constant,
and ECO 2 sends killed entries down that path with their payload bits, so every
row of a killed tile carried non-zero alpha. The lane dispatch now clears those
bits of a killed entry, and the second run passed. The first run stands as the
bench's failing case for that clear.

Function
========

.. list-table:: Figures of the final revision, against ECO 1's
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision
     - ECO 1
   * - Bench runs
     - 12 pass
     - 12 pass
   * - Cycles per worst-case tile (``+test=workload``)
     - 22.666666666666668
     - 22.666666666666668
   * - Worst latency (``+test=latency``)
     - 29 cycles
     - 29 cycles
   * - Lines
     - 99.70% (1,319 of 1,323)
     - 99.69% (1,291 of 1,295)
   * - Branches
     - 99.27% (541 of 545)
     - 99.25% (530 of 534)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20

``make eco1-model`` passed in revisions base and eco1, and ``make eco2-model`` in
base, eco1 and eco2. An unknown revision stops the model
(``FBD_REVISION is 'eco3', not one of base, eco1, eco2``).

The abort part of the abort run killed 18 tiles, 11 of them under random
traffic with 32 aborts, and the tiles behind the tiles killed while still
arriving took at most 21 cycles. Its abort_reset part killed 6 tiles, each on
purpose. The run checked 241 tiles of 251 sent in 19,388 cycles. The random run
holds the three seeds, 930 tiles in 64,799 cycles. ``python3 model/fbd_cycle.py
--aborts 300`` in the final revision's sources gave the figures of the
specification's table (section Tile abort (ECO 2)), worst latency 29 cycles at L
= 12 to 19 and 32 at L = 20, the same as without the aborts.

The four survivors of ``fbd_eco2`` are 18, 19, 93 and 110, the survivors of the
eco2-only run. ``fbd_eco1`` left 18, 19, 92, 108 and 109. None of them is in ECO
logic, and no mutant of either draw falls on the new clear of bits 7:0.

Synthesis
=========

.. list-table:: ``make eco2-synth`` and ``make eco1-synth`` (``THREADS=4``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Final revision
     - ECO 1
   * - Cells
     - 81,546
     - 82,481
   * - Flops
     - 12,390
     - 12,378

The ECO 1 figures match those of run ``eco1-function``. The final netlist has the
12 flops of the specification's table and no other new register. 30 flops are
named differently: 16 of ``pixel_out.transform_third`` by another index, and 14
without a name of their own in ``fbd_burst_buffer`` and ``fbd_lane_dispatch``,
numbered ``cell_N`` from another start. The cell count falls by 935 because ABC
maps every unit again, and is not the size of the change.

Four-state check
================

``scripts/xcheck.sh`` was run on the merged RTL and on the netlists below. The
ECO 2 netlist without ECO 1 was synthesized for this check alone, from the
sources of ECO 2's own branch with ``make synth``, and gave the 81,008 cells and
12,350 flops of the earlier eco2-only run. For the trace, the final netlist was
synthesized again from the same patches and gave the same 81,546 cells and
12,390 flops. The trace runs were, with ``NET`` for
``build/eco2/fbd/1_synth.v build/xcheck_eco2/xcheck.vcd`` and ``W7`` for
``'burst_buffer.work[7]$_SDFF_PP0_'``::

    make eco2-src eco2-synth THREADS=4
    XCHECK_DUMP=1 scripts/xcheck.sh build/xcheck_eco2 build/eco2/fbd/1_synth.v
    python3 scripts/xtrace.py NET 3108 W7
    python3 scripts/xtrace.py NET 42180 W7 --scan
    python3 scripts/xtrace.py NET 42180 W7 --hold bank_write.core_reset=1 --free
    python3 scripts/xtrace.py NET 43068 W7 'burst_buffer.work[8]$_SDFF_PP0_' 'burst_buffer.ahead[7]$_SDFF_PP0_'
    python3 scripts/xtrace.py NET 43068 W7 'burst_buffer.work[8]$_SDFF_PP0_' 'burst_buffer.ahead[7]$_SDFF_PP0_' \
      --hold 'burst_buffer.work[7]$_SDFF_PP0_=0'
    scripts/xcheck.sh build/xcheck_eco2_rtl \
      "$(python3 -c 'import json; print(" ".join(json.load(open("build/eco2/src/design.json"))["files"]))')"
    XCHECK_INJECT=1 scripts/xcheck.sh build/xcheck_eco2_inject \
      "$(python3 -c 'import json; print(" ".join(json.load(open("build/eco2/src/design.json"))["files"]))')"

``XCHECK_DUMP=1`` writes every net of the flat netlist to a VCD file.
``scripts/xtrace.py`` samples the dump just before a clock edge, builds the D
cone of a flop back to flop outputs, macro outputs and ports, and lets z3 decide
whether D can be 0 and whether it can be 1 over every value of the cone's
unknown leaves. It first checks every cell whose inputs are known against its
liberty function, and it was seen to stop on a copy of the netlist with one AND2
changed to an OR2.

.. list-table:: X check
   :header-rows: 1
   :widths: 60 40

   * - Design
     - Result
   * - Final revision RTL
     - pass
   * - Final revision RTL, ``XCHECK_INJECT=1``
     - fail, as it must
   * - Final revision RTL without the core reset of ``kill_active``
     - fail, ``burst_ready`` unknown from 78.6 ns
   * - ECO 1 netlist (``make eco1-synth``)
     - pass
   * - Final revision netlist (``make eco2-synth``)
     - fail, ``burst_ready`` unknown from 48.4 ns
   * - The same, with the D pin of ``burst_buffer.work[7]`` held at its exact
       value during core reset
     - pass
   * - The same, with ``+inject``
     - fail, as it must
   * - ECO 2 netlist without ECO 1
     - fail, ``burst_ready`` unknown from 48.4 ns
   * - The same, with the D pins of ``work[4]`` and ``work[6]`` held at their
       exact values during core reset
     - pass, and fail with ``+inject``

The ECO 1 netlist was not run again. The
RTL without the reset of ``kill_active`` is a scratch copy of ``build/eco2/src``
with that one assignment removed from ``fbd_pixel_out.sv``. It shows the check
failing on an unreset control register of ECO 2.

The failure of the final netlist is four-state pessimism of the gate netlist,
not a reset gap. Core reset is asserted at the clock edges from 3.1 ns to
42.2 ns. ``burst_buffer.work[8]`` is cleared at the first of them, but
``work[7]`` stays unknown through every one. Synthesis built its D pin as an
AO21 cell (``burst_buffer.cell_1992``). In the dump at the last edge in reset,
its B input is 0, its A1 input is the complement of the adder's sum bit s (net
``_11306_``, XNOR2 ``burst_buffer.cell_1928``) through an OAI21 (``cell_1985``),
and its A2 input is s itself through an OR3 (``cell_1991``). D is s'·s = 0 for
either value of s, but four-state simulation gives x·x = x. Because s depends
on ``work[7]``, the unknown of power-up feeds itself for as long as the reset
lasts. The exact
values at the first and last edge in reset, and with ``core_reset`` held high
and every other leaf free, read::

    burst_buffer.work[7]$_SDFF_PP0_ D at 3108: sim x, 67 x leaves, 374 gates, exact values [0]
    burst_buffer.work[7]$_SDFF_PP0_ D at 42180: sim x, 49 x leaves, 374 gates, exact values [0]
      x leaves: burst_buffer.plane_quad0 (24), burst_buffer.plane_quad1 (24), burst_buffer.work (1)
    held: bank_write.core_reset = 1
    every other leaf free
    burst_buffer.work[7]$_SDFF_PP0_ D at 42180: sim x, 72 x leaves, 372 gates, exact values [0]

Every flop whose name marks a synchronous reset and whose output was still
unknown at the last edge in reset was then evaluated in the same way
(``--scan``). ``work[7]`` is the only one whose D is constant while simulation
shows it unknown::

    1269 flops with a synchronous reset unknown before 42180 ps, exact D: [0, 1] 1268, [0] 1
      constant in fact, unknown in simulation: burst_buffer.work[7]$_SDFF_PP0_ [0] (49 x leaves)

The other 1,268 are registers whose synchronous clear is not core reset (the
lane ``magnitude``, ``significant`` and ``negative`` registers,
``burst_buffer.read_register``, ``pixel_out.transform_fourth``,
``segment_aligner.sub_planes`` and the row depth registers of the burst buffer).
Their D takes both values in reset, so core reset does not clear them.

The first flops to become unknown after core reset ends are ``ahead[7]`` and
``work[8]``, at the edge of 43.1 ns. Their cones hold only the unreset
``plane_quad0`` and ``plane_quad1`` registers besides ``work[7]``. With
``work[7]`` held at its reset value of 0, the D pins of ``work[7]``, ``work[8]``
and ``ahead[7]`` are exactly 0 for every value of the ``plane_quad`` registers,
so ``header0_stage`` masks them in the netlist as in the RTL::

    burst_buffer.work[7]$_SDFF_PP0_ D at 43068: sim x, 49 x leaves, 374 gates, exact values [0, 1]
    burst_buffer.work[8]$_SDFF_PP0_ D at 43068: sim x, 49 x leaves, 374 gates, exact values [0]
    burst_buffer.ahead[7]$_SDFF_PP0_ D at 43068: sim x, 7 x leaves, 157 gates, exact values [0, 1]
    held: burst_buffer.work[7]$_SDFF_PP0_ = 0
    burst_buffer.work[7]$_SDFF_PP0_ D at 43068: sim x, 48 x leaves, 374 gates, exact values [0]
    burst_buffer.work[8]$_SDFF_PP0_ D at 43068: sim x, 48 x leaves, 374 gates, exact values [0]
    burst_buffer.ahead[7]$_SDFF_PP0_ D at 43068: sim x, 6 x leaves, 157 gates, exact values [0]

From there the unknown ``work[7]`` reaches ``prediction_held`` at 44.0 ns, the
rest of ``work`` and ``ahead``, and the ``burst_ready`` register at 47.5 ns,
which the testbench samples at 48.4 ns.

The run with the D pin of ``work[7]`` held at 0 during core reset compiles the
files of ``scripts/xcheck.sh`` with this module beside the testbench
(``iverilog -g2012 -s fbd_xcheck_tb -s hold``). The net name belongs to this
netlist only::

    module hold;
      initial begin
        wait (fbd_xcheck_tb.dut.\bank_write.core_reset  === 1'b1);
        force fbd_xcheck_tb.dut._09275_ = 1'b0;
        wait (fbd_xcheck_tb.dut.\bank_write.core_reset  === 1'b0);
        release fbd_xcheck_tb.dut._09275_;
      end
    endmodule

It passes with all 48 pixel beats, and it fails with ``+inject``. Once
``work[7]`` takes the value that its gates compute in reset, no unreset register
makes a control output unknown in this stimulus.

The ECO 2 netlist without ECO 1 was synthesized again from the RTL of cd82642,
taken with ``git archive cd82642 rtl design.json`` into ``build/eco2only/src``,
with ``make synth BUILD_DIR=build/eco2only/fbd RTL_FILES=...``. It gave the same
81,008 cells and 12,350 flops. Traced in the same way, it fails for the same
reason in other bits of W. The scan finds ``work[4]`` and ``work[6]``, whose D
pins are AO21 cells with B at 0 and two product inputs that are unknown in
simulation but never both 1 at the last edge in reset. Both D pins are exactly 0
with ``core_reset`` held high and every other leaf free, and the run with both
held at 0 during core reset passes::

    1262 flops with a synchronous reset unknown before 42180 ps, exact D: [0, 1] 1260, [0] 2
      constant in fact, unknown in simulation: burst_buffer.work[4]$_SDFF_PP0_ [0] (50 x leaves)
      constant in fact, unknown in simulation: burst_buffer.work[6]$_SDFF_PP0_ [0] (50 x leaves)
    held: bank_write.core_reset = 1
    every other leaf free
    burst_buffer.work[4]$_SDFF_PP0_ D at 42180: sim x, 72 x leaves, 455 gates, exact values [0]
    burst_buffer.work[6]$_SDFF_PP0_ D at 42180: sim x, 72 x leaves, 458 gates, exact values [0]

The design is not changed. The X check of the final netlist stays a listed
failure, judged as pessimism by the evidence above. The structure of the AO21
comes from synthesis of the sums of W and W - N, which ECO 2 changed
(``lanes_active`` is six bits wide and carries the skipped planes). Any new
netlist must be traced again before a failure there is accepted as pessimism.

Not run
=======

The crossings check, gate-level simulation, equivalence and the checks on the
layout were not run on the final revision's netlist. They need the netlist and
database of the physical ECO stage. The claim of the interface that leading rows
without payload can carry their constant alpha in a tile killed before its
payload was read from the RTL, and no bench case sends such a tile.
