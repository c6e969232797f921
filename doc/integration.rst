=============================
Rugbyne-FBD integration notes
=============================

One ``fbd`` instance sits beside each L2 slice. Its burst port faces the slice on
the west edge, its pixel port faces the texture and display crossbar on the east
edge, and its register port, clocks, resets and scan pins are on the south edge.
The ports and registers are specified in the Rugbyne-FBD interface
specification.


Resets
======

The L2 burst source and the pixel receiver must be reset together with
``rst_n``. The block drops every tile when its core is reset and expects the next
burst beat to be header beat 0 of a new tile. It has no way to recognize the
remainder of a tile cut short by the reset, and the receiver must likewise start
counting beats again, because a tile in flight at the reset never reaches its
``pixel_last``. Both resets are asynchronous inputs synchronized inside the
block. Hold each for at least 4 cycles of its own clock. ``reg_rst_n`` may be
asserted alone: tiles keep flowing and CTRL returns to its defaults.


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
outside share of a cycle. ``burst_ready`` is low for three cycles after each
tile's header beat 0 is accepted, while the block sums the lengths of header beat
1 from its input register. Header beat 1 is therefore accepted no earlier than
the third cycle after it is first offered, and the source must keep it steady
until then. ``burst_ready`` is also held low before a tile's last beat while
admission control holds it. Worst-case tiles still flow at max(272 / L, 16)
cycles each, 22.67 at L = 12.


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
corner. The pin spans above are those of the frozen floorplan (``make
floorplan``, ``build/fbd/2_4_pins.log``).


Power
=====

The block's top supply layer is M7, with vertical straps. The chip's power is on
M8 and M9, and the chip feeds the block where its horizontal M8 straps cross the
block's M7 straps. The block's IR analysis places its supply sources at those
crossings, not along whole straps. The block's M7 straps are 0.544 um wide at a
10.8 um pitch. The chip's horizontal M8 straps cross the block in VDD and VSS
pairs, each net once every 20 um, with VDD at 5 um and VSS at 15 um above the
block's south edge and every 20 um after that. The block's IR analysis feeds each
net at the crossings of these straps with its own M7 straps (132 points a net,
listed in ``signoff/fbd.power.toml`` by ``scripts/power_sources.py``). A chip
whose M8 pitch is coarser must give its pitch here, and the block's IR analysis
must be run again with it. Static IR drop within the block is held to 2%
per rail with each of the 12 SRAMs counted at 2.5 mW. The chip's own drop down to
M8 adds to the block's, so the 2% is the block's share of the chip budget and must
be agreed with the chip's power grid.

Signal routing stays on M2 to M7, so nothing of the block's signals uses M8 or
M9.
