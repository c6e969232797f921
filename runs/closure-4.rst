==========================================================
Run closure-4: the base revision on the mended constraints
==========================================================

Run ``closure-4`` took the base revision from synthesis to GDS at 8 threads, in the empty build
folder of a replaced machine, after three changes to its inputs:

* The constraints derate the macros' setup and hold times by 10% (``set_timing_derate
  -cell_check -early 1.10`` and ``-late 1.10`` on ``fakeregfile_*``), in both modes. Before, only
  the macros' delay arcs were derated, so their 50 ps setup and hold checks counted at 50 ps.
* The functional constraints bound the CTRL bit paths (``reg_port.ctrl_register`` to the
  ``ctrl_sync`` first stages), the clear request and the clear mask to 800 ps, as the
  specification's section Crossings states. Before, these paths had only the bound of one core
  period between the two clocks.
* Admission control holds S at 8 (commit 6bfed31, run ``lane-pair-1``), one constant of the
  burst buffer's ``admit`` compare at L = 12.

The stages up to placement ran on the flow of commit c17da56 with the RTL of 6bfed31's burst
buffer, and the flow's synthesis of commit 6bfed31 then gave the same ``1_synth.v`` byte for byte,
so no later stage ran again. The clock tree stage and everything after it ran on the flow of
commit a6144f8.

Clock tree and hold
===================

The first clock tree stage, with buffers only for hold repair as in ``closure-3``, did not
finish. Hold repair worked through 3,051 endpoints and 4,220 passes and stopped with
``plane_banks.macro[6].memory.memory/wdata_in[22]`` at -11.0 ps (RSZ-0064), and the detailed
placement after it found no legal site for one hold buffer beside the macros' west-edge pins:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold15567
   [ERROR DPL-0036] Detailed placement failed.

Each macro data pin now needs 55 ps of hold at FF, and the buffers that had met 50 ps in
``closure-3`` crowded the pins. The kit's hold cells (HB1xp67 to HB4xp67) give more delay per
area, and the speed grade's flow already freed them for hold repair only (``flow/hold_cells.tcl``).
Commit a6144f8 makes that hook a setting of every revision's stages. The clock tree stage then
ended with hold met:

.. code-block:: text

   4_1_cts: RSZ-0046 Found 3051 endpoints with hold violations.
   4_1_cts_wns_setup.txt: worst slack max 29.8
   4_1_cts_wns_hold.txt: worst slack min 4.1
   4_2_shift_wns_hold.txt: worst slack min 8.7
   scripts/hold_cells.py 4_cts.odb: hold cells: 3397, 346.6 um2 (3,395 HB4xp67)
     flop SI (scan chain) 1920, macro fakeregfile_32x46 wdata_in 502,
     flop D in burst_buffer 434, macro fakeregfile_64x64 wdata_in 276

``closure-3`` had 6,856 hold buffers at the same stage (+3.7% of cell area), where this run has
3,397 hold cells (+2.5%).

Placement and global route
==========================

.. code-block:: text

   1_synth_stat.txt: 82197 cells
   3_place_unrepaired_wns.txt: worst slack max -321.7
   3_place_wns.txt: worst slack max 1.6
   5_1_grt: worst slack max -69.6 (before repair)
   5_1_grt_wns_setup.txt: worst slack max 30.0
   5_1_grt_wns_hold.txt: worst slack min 8.4

Global route ended with no overflow on any layer (M2 at 45.07% of its resource).

Route
=====

.. code-block:: text

   5_2_route: DRT-0199 Number of violations = 0.
   5_3_extracted_wns_setup.txt: worst slack max 16.4
   5_3_extracted_wns_hold.txt: worst slack min -2.2
   route repair: 14 cells new or resized, 29 nets on them
   5_3_repair_wns_setup.txt: worst slack max 13.9
   5_3_repair_wns_hold.txt: worst slack min 5.9

The detailed route ended with no violation. On the extracted route, hold read -2.2 ps, which the
route repair fixed with 14 cells before routing every net again (no violation).

Sign-off
========

``make signoff-base SIGNOFF_FLAGS=--record`` ran the sign-off and the project's own scripts on
the final database in a clone of commit a6144f8, where the lock check has no copy of the locked
files to read, and it wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS pass 0.013938 ns, lanes[5].decode_lane.current_planes[3]$_SDFFE_PP0P_/QN to lane_dispatch.refill_data[3][6]$_DFF_P_/D
   slack hold/func/SS pass 0.002256 ns, scan_in[1] to burst_buffer.input_data[111]$_DFF_P_/SI
   slack hold/func/FF pass 0.005868 ns, burst_buffer.input_data[60]$_DFF_P_/QN to burst_buffer.memory[0].macro.memory/wdata_in[60]

In the project's tree, ``signoff run signoff/fbd.toml -j 4 --out build/signoff/fbd-main`` on the
same database first failed on the lock check alone, because commit 6bfed31 had changed three
files of the specification (``tb/fbd_tb.sv``, ``eco/eco2.patch`` and ``tests/cases/README.md``).
Commit 58ed0f8 restored them, and the same command then gave:

.. code-block:: text

   SIGNOFF PASS fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed

The worst hold path at FF ends on a macro's write data pin, whose check is now 55 ps, and meets
it by 5.9 ps. The sign-off reads the new bounds as ``set_max_delay -ignore_clock_latency`` on the
cells that they name (``timing/func/SS/sta.tsv``). Their paths are not among the five worst of the
``path delay`` group in the sign-off's ``setup.rpt``, which the one-core-period crossings hold.
The slack of each, read on the final database with the sign-off's SS parasitics
(``report_checks -from ... -to ... -format end`` in ``openroad`` with ``flow/load.tcl``):

.. code-block:: text

   Endpoint                                              Required  Actual   Slack
   reg_port.ctrl_sync.first_stage[2]$_DFF_P_/D             769.91    96.67  673.23 (MET)
   reg_port.ctrl_sync.first_stage[3]$_DFF_P_/D             771.04    92.50  678.54 (MET)
   reg_port.ctrl_sync.first_stage[1]$_DFF_P_/D             770.39    91.80  678.59 (MET)
   reg_port.ctrl_sync.first_stage[0]$_DFF_P_/D             774.52    90.52  684.00 (MET)
   reg_port.clear_request_sync.first_stage$_DFF_P_/D       774.24   115.26  658.98 (MET)
   reg_port.flags[2]$_SDFF_PP0_/D                          776.66   129.41  647.25 (MET)
   reg_port.flags[0]$_SDFF_PP0_/D                          776.28   127.74  648.54 (MET)
   reg_port.flags[1]$_SDFF_PP0_/D                          776.28   126.75  649.52 (MET)
   reg_port.flags[3]$_SDFF_PP0_/D                          776.30   125.06  651.25 (MET)

The four CTRL bits arrive within 6.2 ps of each other.

The project's own scripts passed on this database: scan flush through nine chains in 1,664 shift
cycles, the four-state check on the RTL and on the final netlist, the floorplan check, SLVT 0.8%
of cells (622 of 82,545), and IR sources equal to the floorplan's (528 a net).

ECO 1 on this database
======================

ECO 1's first stages then ran on this database with ``make build/eco1/fbd/6_2_shift.odb
THREADS=8`` (ECO 1's sources from ``eco/eco1.patch`` on commit a6144f8, and the parasitics of the
sign-off above). Its routes, route repair, final stages and sign-off have not run.

.. code-block:: text

   eco patch: 283 next-state and output functions changed, 5023 rebuilt by synthesis and proved
     equal, 3 of those not proved; 14 registers renamed, 40 added, 0 removed; 80 base gate inputs
     driven anew ... 1171 gates copied, 1088 after area mapping (0 outputs of it not proved)
   6_1_eco_wns_setup.txt: worst slack max 13.8
   6_1_eco_wns_hold.txt: worst slack min 5.9
   6_2_shift_wns_hold.txt: worst slack min 5.9
   hold buffers 0 on 313 scan inputs and 206 data inputs, nets rerouted 0

``make eco1-patch-check``, the proof of the patched base netlist against ECO 1's synthesized
netlist, has not run on this patch, and the three functions that the patch stage did not prove
are not yet read.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Item
     - closure-3 (release 1.0)
     - closure-4
   * - Constraints
     - macro delays derated, checks not; crossings at one core period
     - macro delays and checks derated by 10%; CTRL and flag clear at 800 ps
   * - Hold repair cells at the clock tree stage
     - 6,856 buffers, +3.7% area
     - 3,397 hold cells, +2.5% area
   * - Setup, func, SS / TT / FF
     - +18.2 / +112.2 / +146.0 ps
     - +13.9 / +109.7 / +146.7 ps
   * - Hold, func, SS / TT / FF
     - +9.9 / +7.7 / +0.9 ps (macro checks at 50 ps)
     - +2.3 / +7.3 / +5.9 ps (macro checks at 55 ps)
   * - Hold, shift, SS / FF
     - +10.6 / +0.9 ps
     - +3.5 / +5.9 ps
   * - Clock-pin slew at TT
     - 37.1 ps
     - 45.5 ps
   * - Signal slew, worst at SS
     - 0.302 ns
     - 0.301 ns
   * - IR drop, worst rail
     - 1.63% (11.4 mV)
     - 1.44% (10.1 mV)
   * - Cell area
     - 12,235 um²
     - 12,073 um²
   * - Power, workload
     - 153.1 mW
     - 152.5 mW
   * - Synthesized cells (sign-off)
     - 82,072
     - 82,185
   * - Bench latency, worst tile
     - 29 cycles
     - 29 cycles

.. image:: ../doc/images/closure4_final.png

.. image:: ../doc/images/closure4_congestion.png
