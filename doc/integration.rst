=============================
Rugbyne-FBD integration notes
=============================

One ``fbd`` instance sits beside each L2 slice. Its burst port faces the slice on
the west edge, its pixel port faces the texture and display crossbar on the east
edge, and its register port, clocks, resets and scan pins are on the south edge.
The ports and registers are specified in the Rugbyne-FBD interface
specification.


Clocks and ports
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 64

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 888.8 ps
     - Also the scan shift clock at 10 ns. Driven as if by BUFx8.
   * - ``reg_clk``
     - 5 ns
     - Asynchronous to ``clk``. Not used in scan shift, where the register
       domain runs from ``clk``. Driven as if by BUFx8.

``scan_mode`` and ``scan_en`` must be held low in functional use. The functional
timing of the block assumes both low (case analysis), and only the scan shift
timing leaves ``scan_en`` free.

The chip's clock tree must allow for the insertion delay inside the block. The
timing models give it as the earliest and latest arrival at the block's clock
sinks:

.. list-table:: Clock insertion inside the block, base revision, earliest and latest arrival, rise / fall (views of the ``closure-7`` database)
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - SS
     - FF
   * - ``clk``
     - 191.5 / 206.4 to 294.4 / 316.6 ps
     - 117.8 / 121.3 to 178.6 / 183.7 ps
   * - ``reg_clk``
     - 73.7 / 80.5 to 81.3 / 94.1 ps
     - 43.7 / 43.3 to 48.0 / 51.4 ps

The figures are the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. The final revision's are in section Final revision.

.. list-table:: Port budgets (functional mode, outside the block)
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Ports
     - Input delay
     - Output delay
     - Load
     - Driver assumed
   * - ``burst_*``
     - 355 ps
     - 355 ps
     - 4 fF
     - BUFx4
   * - ``pixel_*``
     - 445 ps
     - 445 ps
     - 8 fF
     - BUFx4
   * - ``reg_*``
     - 2.25 ns
     - 2.25 ns
     - 4 fF
     - BUFx4
   * - Others, and all ports in scan shift
     - 40% of the period
     - 40% of the period
     - 4 fF
     - BUFx4

Every port is registered next to its pin, so the budgets above are the whole
outside share of a cycle. They are measured from the mean clock arrival at the
block's registers. ``burst_ready`` is low for three cycles after each tile's
header beat 0 is accepted, while the block sums the lengths of header beat 1 from
its input register. Header beat 1 is therefore accepted no earlier than the third
cycle after it is first offered, and the source must keep it steady until then.
``burst_ready`` is also held low before a tile's last beat while admission
control holds it.


Resets
======

The L2 slice's burst source and the pixel receiver must be reset together with
``rst_n``. The block drops every tile when its core is reset and expects the next
burst beat to be header beat 0 of a new tile. It has no way to recognize the
remainder of a tile cut short by the reset, and the receiver must likewise start
counting beats again, because a tile in flight at the reset never reaches its
``pixel_last``. ``burst_ready`` and ``pixel_valid`` are low within 3 ``clk``
cycles of ``rst_n`` falling and stay low until at most 8 ``clk`` cycles after it
rises.

Both resets are asynchronous inputs synchronized inside the block. Hold each for
at least 4 cycles of its own clock. ``reg_rst_n`` may be asserted alone, in which
case tiles keep flowing and CTRL returns to its defaults.


Request scheduling
==================

Latency is counted from the acceptance of a tile's last burst beat to its first
pixel beat valid, with ``pixel_ready`` high. The limit is 31 ``clk`` cycles for
every well-formed tile, and request scheduling in the L2 slice may rely on it.
The block keeps the bound itself, because admission control holds a tile's last
beat on ``burst_ready`` while its first pixel beat would be more than 31 cycles
away. Stalls on ``pixel_ready`` add to the latency, and a tile that ends early
(FRAMING) is not bounded.

Worst-case tiles sent back to back leave at 272 / 12 = 22.67 cycles a tile at
L = 12, and the scheduler may count on this rate for sustained traffic. A build
with 13 to 15 lanes is slower than 272 / L, because dispatch keeps each entry for
its home lane group. Sustained worst-case tiles leave at 22.67, 22.67 and 21.50
cycles a tile at L = 13, 14 and 15 (``python3 model/fbd_cycle.py --summary``,
tiles 60 to 239 of 300, a whole number of dispatch periods).

Streams that mix lighter tiles with worst-case tiles leave at the worst-case rate
or faster (specification, section Mixed streams), near-worst-case tiles included:
the rate runs through the RTL and the model's rate search find no stream of
well-formed tiles slower than worst-case tiles at L = 12 to 15.

.. list-table:: Limits and measured figures at L = 12
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Measured
     - Run
   * - Latency, worst tile
     - 31 cycles
     - 29 cycles
     - testbench run latency at commit 7e85e19 (``runs/mixed-rate-1.rst``)
   * - Sustained worst-case tiles
     - 22.67 cycles a tile
     - 22.67 cycles a tile
     - testbench run workload at commit 7e85e19
   * - Streams of lighter tiles mixed with worst-case tiles
     - 22.67 cycles a tile
     - 22.67 cycles a tile at worst (W, W with 7 planes in subblock 0, W with 3
       planes in subblock 5; W with 4 planes in subblock 1); 22.50 for S, W, W, W
     - ``make rate`` (RTL and model) and the model's rate search, seeds 1 to 3,
       run ``dispatch-1``; S, W, W, W in run ``mixed-rate-1`` (model)


Pins per edge
=============

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 14 72

   * - Edge
     - Pins
     - Signals and layers
   * - West
     - 259
     - ``burst_valid``, ``burst_ready``, ``burst_data[255:0]``, ``burst_last``,
       on M6 from y = 31.1 to 90.0 um
   * - East
     - 131
     - ``pixel_valid``, ``pixel_ready``, ``pixel_data[127:0]``, ``pixel_last``,
       on M4 from y = 50.8 to 69.5 um
   * - South
     - 95
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the 71 ``reg_*`` pins and
       the 20 ``scan_*`` pins, on M5 from x = 113.5 to 128.0 um
   * - North
     - 0
     -

The outline is a 2:1 rectangle, long axis west to east, of 240.84 x 120.42 um
(29,001.95 um²), fixed at RTL freeze from the frozen netlist's area at 46%
starting utilization. Pin positions are measured from the die's south-west
corner to the pin's centre line. The pin spans above are those of the frozen
floorplan (``make floorplan``, ``build/fbd/2_4_pins.log``), and the abstract of
run ``views-1`` has the same spans. The burst data bits are ordered to sit
beside the buffer macro that stores them, so they are not in index order along
the west edge. The abstract gives each pin's place.


Power
=====

The block's top supply layer is M7, with vertical straps. The chip's power is on
M8 and M9, and the chip feeds the block where its horizontal M8 straps cross the
block's M7 straps. The block's IR analysis places its supply sources at those
crossings, not along whole straps. The block's M7 straps are 0.544 um wide at a
2.7 um pitch. The chip's horizontal M8 straps cross the block in VDD and VSS
pairs, each net once every 20 um, with VDD at 5 um and VSS at 15 um above the
block's south edge and every 20 um after that. The block's IR analysis feeds each
net at the crossings of these straps with its own M7 straps (528 points a net,
listed in ``signoff/fbd.power.toml`` by ``scripts/power_sources.py``). A chip
whose M8 pitch is coarser must give its pitch here, and the block's IR analysis
must be run again with it. Static IR drop within the block is held to 2%
per rail with each of the 12 SRAMs counted at its own power plus 2.5 mW. The chip's own drop down to
M8 adds to the block's, so the 2% is the block's share of the chip budget and must
be agreed with the chip's power grid.

In the abstract, ``VDD`` and ``VSS`` are pins on the block's M7 straps, 88 each,
running from y = 1.07 to 119.35 um. The chip joins its M8 straps to them with V7
vias where they cross. Signal routing stays on M2 to M7, so nothing of the
block's signals uses M8 or M9.


Hand-off views
==============

``make views`` writes the views of one revision into ``BUILD_DIR/views`` from the
revision's final stage (``6_final.odb``, ``6_final.v`` and ``6_final.gds``). It
does not run the flow. The base revision is in ``build/fbd`` and the ECO
revisions in their own folders (``make views BUILD_DIR=build/eco1/fbd``). The
revision's name is the ECO's name, or ``base`` for ``build/fbd``, and can be
set with ``REVISION``. It goes into the Liberty library names, while the file
names stay the same in every revision. Run ``views-1`` built the views of the
database of run ``fullpass-1``; run ``release-1`` built them again for the base
revision on the database of run ``closure-3``, and runs ``eco1-7`` and ``eco2-4``
built those of ECO 1 and of the final revision (``make views
BUILD_DIR=build/eco2/fbd``). On the current sources, ``make views`` built them
for the base revision on the database of run ``closure-7``, with its check passing
for both corners. The views of ECO 1 and of the final revision were last built on
the databases of runs ``eco1-9`` and ``eco2-5``, which predate the current sources.
The figures below are those views'.

.. list-table:: Views
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Use at the chip
   * - Layout
     - ``fbd.gds``
     - Merged into the chip's stream. The SRAM macros are empty cells in it
       because the kit has no layout for them.
   * - Abstract
     - ``fbd.lef``
     - Floorplanning and routing. CLASS BLOCK, 240.84 x 120.42 um, with the pins
       of section Pins per edge and the supply pins of section Power.
   * - Timing models
     - ``fbd_SS.lib``, ``fbd_FF.lib``
     - Chip timing with the block as one cell, setup at SS and hold at FF.
       Library ``fbd_<revision>_SS`` and ``fbd_<revision>_FF``, cell ``fbd``.
   * - Netlist
     - ``fbd.v``
     - Flat timing, LVS and gate-level simulation. It has no fill, tap or
       decap cells.
   * - Parasitics
     - ``fbd_SS.spef``, ``fbd_FF.spef``
     - Flat timing together with the netlist.
   * - Constraints
     - ``fbd_func.sdc``, ``fbd_shift.sdc``
     - The block's clocks, exceptions and port budgets in each mode.

Every layer that the block uses (M1 to M7, and the threshold implants) is blocked
over the whole block in the abstract, and nothing from M8 up is blocked, so the
chip's M8 and M9 power can pass over it. The blockages end at y = 119.36 um, the
top of the block's own shapes, which leaves a 1.06 um strip along the north edge
free on every layer.

Each timing model is written in an OpenROAD session that has only its own corner
loaded. With several corners loaded, the fast model gets the slow corner's
clock-to-output, which hides hold misses at the chip. The models are written from
the functional constraints with every ``set_driving_cell`` removed by a sed filter,
because ``write_timing_model`` adds the clock port's driving cell to every arc.
They hold the block's own delays without its derates and clock uncertainty, so
the chip applies its own to the model's arcs. ``VDD`` and ``VSS`` appear in the
models as inputs without arcs, and the chip ties them to its supply nets.

.. list-table:: Clock-to-output at 5.76 fF, base revision (views of the ``closure-7`` database)
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - SS, rise / fall
     - FF, rise / fall
   * - ``pixel_valid``
     - 416.8 / 409.8 ps
     - 238.7 / 237.7 ps
   * - ``pixel_data[0]``
     - 397.5 / 388.8 ps
     - 226.5 / 226.0 ps
   * - ``burst_ready``
     - 420.0 / 411.8 ps
     - 239.0 / 238.9 ps

The kit has one set of extraction rules, so the SS and FF parasitics are the same
extraction, and the two corners differ only in the cell libraries. The extraction
equals the one that sign-off reads.

The constraint files are written by ``write_sdc`` after the block's own SDC is
read on the routed database with both corners loaded. They are therefore complete
in themselves, without the procedures that the block's SDC sources. Each port
budget is given against the clock pin of a register near the mean clock arrival
(``-reference_pin``), as in the block's own timing. In flat timing the chip keeps
the block's case analysis, maximum delays and false paths, and replaces the
budgets, driving cells and loads by its own paths.

The target ends with a check, also run alone by ``make check-views``. It fails
unless every view exists and is not empty, every signal pin of the abstract is on
its edge's layer, the supply pins are on M7 with nothing blocked above it, and each
Liberty file parses in a fresh session with exactly the abstract's signal pins
and directions.


Final revision
==============

.. note::

   The register behaviour of the final revision is specified in the ECO
   sections of the Rugbyne-FBD interface specification. This section must agree
   with them, and where the two differ the interface specification holds.

The final revision adds two changes on the routed base database and keeps every
port, pin and view file name. COMMAND bit 0 becomes the tile-abort request. A
write of 1 raises a request level on the register side, which is held until the
synchronized acknowledge returns (four-phase), and the core then kills the oldest
tile in the block once. The killed tile still sends all its remaining pixel beats
up to ``pixel_last``, with data that need not be the decoded pixels, and the
burst port takes any of its beats still to come up to ``burst_last`` and drops
them, so neither the receiver nor the L2 slice loses a tile boundary. The abort
does not shorten the killed tile's decode, whose subblocks take their lane cycles
with their data cleared, so the tiles behind it keep the latency limit and the
rate of section Request scheduling as if there had been no abort. A core reset never
kills a tile. Header code p = 15, RESERVED in the base revision, becomes constant
alpha on the alpha channel, where every pixel of the row takes the 8-bit constant
in header bits 11:4. On the other channels p = 15 stays RESERVED.

The final revision keeps the block's pins, outline and clock tree. Its clock
insertion (the models' ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs) and clock-to-output, read from ``fbd_SS.lib`` and ``fbd_FF.lib`` of run
``eco2-5`` (on the sources before the admission change), are these. The chip's clock tree and port timing take them, not the
base revision's:

.. list-table:: Clock insertion of the final revision, earliest and latest arrival, rise / fall (run ``eco2-5``)
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - SS
     - FF
   * - ``clk``
     - 150.7 / 155.8 to 292.6 / 308.4 ps
     - 94.2 / 96.6 to 177.1 / 184.7 ps
   * - ``reg_clk``
     - 75.1 / 81.9 to 82.4 / 95.2 ps
     - 44.7 / 44.5 to 48.6 / 52.2 ps

.. list-table:: Clock-to-output at 5.76 fF, final revision (run ``eco2-5``)
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - SS, rise / fall
     - FF, rise / fall
   * - ``pixel_valid``
     - 415.9 / 408.7 ps
     - 234.8 / 233.4 ps
   * - ``pixel_data[0]``
     - 392.5 / 385.0 ps
     - 223.5 / 223.0 ps
   * - ``burst_ready``
     - 412.2 / 405.0 ps
     - 238.3 / 237.9 ps


Speed grade at 1.2 GHz
======================

Release 1.1 adds a speed grade of the final revision: the same function, pins,
outline, macros and grid, implemented anew from synthesis with ``clk`` at
833.3 ps (1.2 GHz) in run ``fbd1200-1`` (``make fbd1200-gds``, views by ``make
fbd1200-views`` in ``build/fbd1200/views``, library names ``fbd_fbd1200_SS`` and
``fbd_fbd1200_FF``). It is a separate layout, not an ECO of release 1.0, so none
of its views may be mixed with release 1.0's. The figures of this section are
those of run ``fbd1200-1``, on the constraints and RTL before the macros' check
derate, the 800 ps crossing bounds and the stream term's margin. The speed grade
has not been laid out again on the current sources.

.. list-table:: Clocks and rate of the speed grade
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0 (final revision)
     - Speed grade (release 1.1)
   * - ``clk`` period
     - 888.8 ps (1.125 GHz)
     - 833.3 ps (1.2 GHz)
   * - ``reg_clk`` period, scan shift
     - 5 ns, 10 ns
     - 5 ns, 10 ns
   * - Worst-case tile at L = 12
     - 22.67 cycles, 20.1 ns
     - 22.67 cycles, 18.9 ns
   * - Latency limit, last beat to first pixel
     - 31 cycles, 27.6 ns
     - 31 cycles, 25.8 ns
   * - Power under the workload
     - 153.7 mW (run ``eco2-4``)
     - 161.2 mW (run ``fbd1200-1``)

The port budgets of section Clocks and ports hold unchanged, in absolute time.
The speed grade's clock insertion and clock-to-output, read from ``fbd_SS.lib``
and ``fbd_FF.lib`` of its own views (``make fbd1200-views`` on the database of run
``fbd1200-1``, figures printed by ``scripts/view_figures.py``), are these. The
chip's clock tree and port timing take them for this grade, not release 1.0's:

.. list-table:: Clock insertion of the speed grade, earliest and latest arrival, rise / fall (run ``fbd1200-1``)
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - SS
     - FF
   * - ``clk``
     - 141.8 / 148.3 to 306.0 / 325.5 ps
     - 90.5 / 92.9 to 191.8 / 199.5 ps
   * - ``reg_clk``
     - 75.2 / 81.8 to 83.2 / 95.9 ps
     - 44.4 / 44.0 to 49.1 / 52.6 ps

.. list-table:: Clock-to-output at 5.76 fF, speed grade (run ``fbd1200-1``)
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - SS, rise / fall
     - FF, rise / fall
   * - ``pixel_valid``
     - 422.1 / 416.6 ps
     - 241.9 / 240.3 ps
   * - ``pixel_data[0]``
     - 399.3 / 391.3 ps
     - 228.5 / 227.8 ps
   * - ``burst_ready``
     - 418.3 / 409.9 ps
     - 239.7 / 239.7 ps

The scan chains of the speed grade hold its spare flops: chains 0 to 7 are 1,567
or 1,568 flops long and chain 8 55, so a flush takes 1,696 shift cycles.

Spare cells
-----------

Release 1.0 has no spare cells, so any change to it after tape-out costs base
layers. The speed grade holds spare cells for changes in metal only, placed
after global placement by ``flow/spares.tcl``. The core is cut into bins of
15 um, and each bin that holds at least 300 placed cells gets one group at the
centre of its cells, so the groups follow the logic: 10 in the burst buffer, 9 in
the header parser, 20 in the segment aligner, 6 in the dispatch, 38 in the lane
regions, 12 in the bank write path and 8 in the pixel output, by the unit with
most cells in each bin. That makes 103 groups of 16 cells, 1,648 cells in all.

The kinds follow the content of the two ECOs. ECO 1 copied 1,099 gates and 40
flops into the base and ECO 2 190 gates and 11 flops (runs ``eco1-7`` and
``eco2-2``). A change of ECO 1's size needs base layers in any case, so the
spares are sized for changes of ECO 2's size and smaller: the 103 groups hold
1,339 gates, seven times ECO 2's, and 206 flops, eighteen times its flops,
spread so that most logic has a group within one bin. ECO patches are
synthesized with the block's own mapping, so each group holds the gates that
synthesis uses most in the speed grade's netlist (``1_synth_stat.txt``): two
INVx1, two NAND2x1 and two NOR2x1, which also build any other function, and one
each of AO21x1, OA21x2, OA211x2, AND2x2, OR2x2, XNOR2x2 and BUFx2, with two
SDFHx1 flops and one TIELOx1.

Every data input of a group is tied low by its TIELOx1. The gates and tie cells
are dont_touch, so no repair takes or removes them. The spare flops are the
block's scan flop: D tied low, SE on ``scan_en``, and the clock from the ``clk``
pin, so the tree builder clocks them and the scan stage stitches them into the
chains. An ECO therefore uses a spare flop by joining its D and QN in metal, with
no change to the clock tree, and the scan flush tests every spare flop. The cost
is 206 more sinks on the ``clk`` tree. A dont_touch flop stops the tree builder,
so the flops are left free, and a repair may size them.

The spares count in the cells and in the utilization of every figure of the
speed grade. Each spare is listed by location below; the list is generated by
``scripts/spare_list.py`` from the final database of run ``fbd1200-1``.

.. include:: fbd1200_spares.rst

