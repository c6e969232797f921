=============================================
Speed grade at 1.2 GHz, fbd1200-1
=============================================

Run ``fbd1200-1`` built the speed grade (release 1.1): the final revision's sources (``make
eco2-src``: the base with ``eco/eco1.patch`` and ``eco/eco2.patch``) anew from synthesis at a core
period of 833.3 ps, at 8 threads, in the empty build folder of a replaced machine. It began as the
trial of the plan (synthesis and placement), and its stages then went on to GDS, each by a
``make fbd1200-STAGE THREADS=8`` command, with the flow of commit f112def. Three starts of the
global placement stopped on faults of the new hooks before their stamps were current, each fixed
before the next start:

.. code-block:: text

   stamp: missing input constraints/fbd1200_func.sdc      (the constraints moved to constraints/fbd1200/)
   OSError: [Errno 36] File name too long: '--SPARE_KINDS=...'   (flow/stamp.py read a setting as a path)
   Error: spares.tcl, 54 couldn't open "build/fbd1200/reports/3_1_spares.txt"   (no reports folder yet)

A fourth fault showed in a test of ``flow/spares.tcl`` on a randomly placed copy of the floorplan:
``global_connect`` skips a dont_touch cell (ODB-0383), so the spare gates had no supply pins. The
hook now connects the supplies before it marks the spares dont_touch. The stages that ran after
these fixes are the ones recorded here; nothing else changed their inputs.

Settings of the speed grade
===========================

Each is a setting of ``flow/fbd1200.mk`` over release 1.0's value in ``flow/settings.mk``:

* ``CLOCK_PERIOD`` 833.3 and the constraints ``constraints/fbd1200/fbd_func.sdc`` and
  ``fbd_shift.sdc``, written from release 1.0's by ``scripts/speed_grade_sdc.py``.
* ``CKINVDC*`` in ``SYNTH_DONT_USE`` and ``PLACE_DONT_USE``.
* ``HOOK_GLOBAL_PLACE = flow/spares.tcl``: 16-cell spare groups in 15 um bins of at least 300 cells.
* ``HOOK_CTS``, ``HOOK_SHIFT_HOLD``, ``HOOK_GLOBAL_ROUTE``, ``HOOK_ROUTE_REPAIR`` =
  ``flow/hold_cells.tcl``, with ``HOLD_CELLS`` = HB1xp67 to HB4xp67 free for hold repair only.

Synthesis and placement
=======================

.. code-block:: text

   1_synth_stat.txt: 81751 cells, 12,389 DFFHQNx1, 0 CKINVDC
   3_1_place_gp.log: spares: 103 groups, 1648 cells
   3_2_scan.log:     scan: 12595 flops in 9 chains, 15 synchronizer pairs
   3_place_unrepaired_wns.txt: worst slack max -446.8
   3_place_unrepaired_tns.txt: tns max -147780.3
   3_place: worst slack max 0.9, tns max 0.0
   RSZ-0051 Resized 769 instances: 220 up, 0 up match, 0 down, 549 VT
   3_place_vt.txt: cells 78401 slvt 494 slvt_pct 0.6

The spare groups stand in the burst buffer (10), the header parser (9), the segment aligner (20),
the dispatch (6), the lanes (38), the bank write path (12) and the pixel output (8), by the unit
with most cells in their bin (``reports/3_1_spares.txt``). The classes of the paths after the clock
tree are in the specification, section Speed grade at 1.2 GHz (``scripts/path_classes.tcl`` on
``4_cts.odb``): the burst and pixel port inputs are the tightest (+11.2 and +14.3 ps), then the burst
buffer's read register into the header parser (+22.5 ps) and the bank write queue (+23.0 ps); the
lanes' plane loop had +33.4 ps and no macro path came within 60 ps.

Clock tree and hold
===================

.. code-block:: text

   4_1_cts: RSZ-0094 Found 923 endpoints with setup violations.   (under the 30 ps margin)
   4_1_cts_wns_setup.txt: worst slack max 21.9
   4_1_cts: RSZ-0046 Found 3211 endpoints with hold violations.   worst -60.081 ps before repair
   4_1_cts_wns_hold.txt: worst slack min 6.1
   4_2_shift: worst -303.739 before repair (reg_port.request SI), after +10.0; 499 scan enable buffers
   4_2_shift_wns_hold.txt: worst slack min 8.7

The hold repairs took the kit's HB4xp67, the hold cell of the most delay per area, for all but nine
cells. ``scripts/hold_cells.py`` counts the cells in each database and follows each chain of them
through buffers to the pins that it delays. The log's ``RSZ-0032`` count (74 at the tree) is not
the number of cells, which the database gives.

.. list-table:: Hold cells after the clock tree stage (4_1_cts), release 1.0 and the speed grade
   :header-rows: 1

   * - Item
     - Release 1.0, base (``closure-3``, 888.8 ps)
     - Speed grade (``fbd1200-1``, 833.3 ps)
   * - Hold endpoints and worst slack before repair
     - 2,889, -54.7 ps
     - 3,211, -60.1 ps
   * - Cells inserted
     - 6,856 buffers
     - 3,619 (3,610 HB4xp67, 9 BUFx2)
   * - Area added
     - +3.7% of cell area
     - 369.1 um², +2.7%

.. code-block:: text

   scripts/hold_cells.py build/fbd1200/4_1_cts.odb
   hold cells: 3619, 369.1 um2
   cells by the class of the endpoints that their chain mostly delays:
     flop SI (scan chain)                               2192
     macro fakeregfile_32x46 wdata_in                    505
     flop D in burst_buffer                              461
     macro fakeregfile_64x64 wdata_in                    228
     gate in bank_write                                  105
     gate in burst_buffer                                 48
     macro fakeregfile_32x46 waddr_in                     21
     flop D in reg_port                                   14

Most of the cells that remain delay scan inputs: a chain hop from one flop's QN to the next flop's
SI has only the clock-to-output and a short wire, and the chains were stitched by location before
the tree, so neighbours in a chain often hang on different leaves of different gated branches. In
the two paths read at FF, the capture flop's clock came 24 ps after the launch flop's, against a
hold time of 6 ps and 8 ps of uncertainty, so a hop of 31 ps missed by about 1 ps and took one
HB4xp67 (36 ps). Stitching the chains again after the tree, leaf by leaf, would remove most of this
class; that is not done in this run. The macros' write data (733 cells) and the burst buffer's
input register behind the burst port (461) follow, as in release 1.0.

Global route
============

.. code-block:: text

   before repair: worst slack max -44.9, worst slack min -27.0
   5_1_grt_wns_setup.txt: worst slack max 27.9
   5_1_grt_wns_hold.txt: worst slack min 10.0
   RSZ-0032 Inserted 152 hold buffers.
   shift hold after 5_1_grt: 9.5
   M2 44.37%, M3 34.82%, M4 26.04%, M5 8.37%, M6 6.33%, M7 0.56%, no overflow on any layer

Detailed route and route repair
===============================

The detailed route ran 42 minutes and ended clean at its fifth optimization iteration (24,221,
3,332, 2,309, 84, 4, 0 violations). On the extracted route:

.. code-block:: text

   5_3_extracted_wns_setup.txt: worst slack max 20.1
   5_3_extracted_wns_hold.txt: worst slack min 5.9
   max slew: bank_write.cell_2822/B2 320.00 354.01 -34.01 (VIOLATED), and others on the same nets

The slew misses made the route repair run (3 buffers on 3 nets, 1 cell resized) and route every
signal net again, as the flow does.

.. code-block:: text

   route repair: 4 cells new or resized, 9 nets on them
   detailed route again: 24373, 3190, 2289, 57, 0 violations
   5_3_repair_wns_setup.txt: worst slack max 11.2
   5_3_repair_wns_hold.txt: worst slack min 5.8
   gds: 192 cells, 1 top cell (fbd), 533962 cell instances, 23 vias, empty cells fakeregfile_32x46 fakeregfile_64x64

Routing every net again moved the worst setup slack from +20.1 to +11.2 ps, inside the route repair's
margin of 20 ps, as in release 1.0 (16 ps in ``closure-2``).

.. image:: ../doc/images/fbd1200_final.png

Sign-off
========

``make signoff-fbd1200 THREADS=8`` found every stage current and ran the sign-off and the own checks.
Its sign-off failed on three checks:

.. code-block:: text

   FAIL  power        fail period/clk: the workload test=workload runs clk at 0.888 ns, and the mode func
                      signs it off at 0.8333 ns; pass the bench that period in power.workload
   ERROR ir           the workload's power is not known
   ERROR record       runs/signoff.csv has no row for fbd1200: run once with --record, and commit it
   SIGNOFF FAIL fbd1200 (not signed off): 26 passed; failed: power, ir, record

The bench reads its clock period from ``+period_ns``, and sign-off adds release 1.0's period after the
run's own plusargs, so ``signoff/fbd1200.toml`` now names the workload run with
``+period_ns=0.8333`` under ``[power]``. ``signoff run signoff/fbd1200.toml --record`` on the same
database then gave:

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   setup/func/SS 0.011212 ns (at least 0), bank_write.queue_read[1]$_SDFF_PP0_/QN to bank_write.channel[3].data_register[53]$_DFF_P_/D
   hold/func/FF 0.002944 ns (at least 0), burst_data[19] to burst_buffer.input_data[19]$_DFF_P_/D
   port_skew/func/SS/clk 0.032322 ns (at most 0.041665); 0 of 492 port registers over
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fbd1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run ``signoff run signoff/fbd1200.toml --release`` on the same database at commit
ffa832e compared the figures with the record:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fbd1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff-fbd1200``:

.. code-block:: text

   SCAN FLUSH PASS: 9 chains, 1696 shift cycles
   XCHECK FAIL: burst_ready x pixel_valid 0 pixel_last 0 at 48396
   check_floorplan: 24 passed, 0 failed (utilization 46.23%, target 46 +- 1)
   slvt_pct 2.4 (2020 of 84407 cells, at most 32)
   power sources VDD: 528, VSS: 528 (equal to signoff/fbd.power.toml)

The four-state check fails on the speed grade's netlist, and on its synthesized netlist too
(``scripts/xcheck.sh build/xc1200s build/fbd1200/1_synth.v``), so the layout did not cause it.
``scripts/xtrace.py`` on the synthesized netlist and the check's dump (z3 installed with pip for it)
followed the unknown back:

.. code-block:: text

   burst_buffer.burst_ready D at 47952: sim x, 10 x leaves, exact values [0, 1]; x leaves: burst_buffer.ahead (9), burst_ready (1)
   burst_buffer.ahead[8] D at 44000: sim x, 9 x leaves, exact values [0, 1]; x leaves: plane_quad0 (6), work (3)
   burst_buffer.work[7] D at 40000: sim x, 49 x leaves, 374 gates, exact values [0]

``work[7]`` is unknown during reset in the simulation, while its data input is 0 under every value of
its unknown leaves: gate-level pessimism of this synthesis, which then makes ``ahead`` and
``burst_ready`` unknown after reset in the simulation. Two probes synthesized the final revision's
sources again and ran the check on their netlists: at 888.8 ps with CKINVDC barred
(``build/xprobe888``) and at 833.3 ps with release 1.0's dont-use list (``build/xprobe833ck``). Both
failed in the same way, so neither the period nor the CKINVDC bar causes it: it comes with
synthesizing the final revision's sources whole. Release 1.0's final netlist passed the check because
it is the base revision's synthesis with the ECOs' cones patched in, never a synthesis of these
sources. The gate-level bench of the sign-off (``gatesim``, from random starts and from all ones)
passed on both netlists of the speed grade.
The check stays as it is and fails; the miss is open (README). The flush, the floorplan check, the
SLVT share and the IR sources pass.

Views
=====

``make fbd1200-views THREADS=4`` built every view in ``build/fbd1200/views`` and its check passed for
both corners (``views: fbd1200 in build/fbd1200/views``, 485 signal pins, supplies on M7). The clock
insertion and clock-to-output from its models are in the integration notes, section Speed grade at
1.2 GHz.

Before and after
================

.. list-table:: Release 1.0's final revision against the speed grade
   :header-rows: 1

   * - Item
     - Final revision, 888.8 ps (``eco2-4``)
     - Speed grade, 833.3 ps (``fbd1200-1``)
   * - Setup, func, SS / TT / FF
     - +17.1 / +111.7 / +144.5 ps
     - +11.2 / +130.4 / +167.4 ps
   * - Hold, func SS / TT / FF
     - +10.1 / +8.0 / +1.3 ps
     - +17.0 / +12.7 / +2.9 ps
   * - Hold, shift SS / FF
     - +12.3 / +1.3 ps
     - +17.0 / +4.0 ps
   * - Clock slew at TT
     - 45.1 ps
     - 36.7 ps
   * - Signal slew, worst at SS
     - 0.306 ns
     - 0.296 ns
   * - IR drop, worst rail
     - 1.63% (11.4 mV)
     - 1.36% (9.5 mV)
   * - Power, workload
     - 153.7 mW
     - 161.2 mW
   * - Cell area (sign-off)
     - 12,462 um²
     - 12,215 um²
   * - SLVT share
     - 1.2%
     - 2.4%
   * - CKINVDC cells in the netlist
     - 103
     - 0
   * - Spare cells
     - none
     - 1,648 in 103 groups
   * - Hold cells after the tree stage
     - 6,856 buffers (base, ``closure-3``), +3.7% of cell area
     - 3,619, 369.1 um², +2.7%
   * - Hold cells in the final database
     - not counted (no release 1.0 database on this machine)
     - 3,955, 403.4 um² (3,943 HB4xp67)
   * - Scan flush
     - 9 chains, 1,670 shift cycles
     - 9 chains, 1,696 shift cycles
   * - Four-state check of the netlist
     - pass
     - fail (pessimism at ``burst_buffer.work[7]``)

Release 1.0's figures are those of its run records; its databases were not on this machine, so the
classes of its paths were not read again at 888.8 ps.
