=====================================
First full pass to GDS and sign-off
=====================================

Commit 2d4d93a's RTL (frozen) went through every stage with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``: synthesis, floorplan, global placement, nine scan chains stitched by
location, placement with setup repair, the clock tree with both corners, the shift-mode stage,
global route, detailed route, fill and stream-out. The flow scripts are those of commit 409ad70
with the congestion picture added after it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Area
   * - place (SS, ideal clocks)
     - +0.9 ps / 0 (-288.2 ps before repair)
     - missing
     - 13,094 um² (46%)
   * - clock tree (SS and FF)
     - +1.1 ps / 0
     - -8.4 ps, TNS -52.8 ps, on SI pins
     - 13,825 um² (49%)
   * - shift stage (shift constraints)
     - +526.3 ps
     - +8.3 ps
     - 14,063 um² (50%)
   * - global route
     - +0.3 ps / 0, overflow 0 on every layer
     - +9.4 ps
     - 14,091 um² (50%)
   * - detailed route
     - see sign-off
     - see sign-off
     - 0 violations after 7 iterations (26,070 after the first)

The first clock-tree run hung the clock pins of plane banks 0, 2, 4 and 6 on leaves of the bank
write channels' gated clocks, which the nearest-leaf rule picked. A partial sign-off run on that
database found it in three checks at once (equiv: 6 macro inputs differ; gatesim: wrong pixels in
every run; rtl: 4,622 registers differ). The rule now takes only leaves rooted at the macro's own
clock, and the pass was run again from the clock tree. The same partial run showed that the
functional constraints, which hold ``scan_en`` low, had left its 12,328 loads unbuffered: shift
setup was -23.8 us until the shift stage built the tree.

Sign-off (``build/signoff/fbd/report.json``). The run's ``--record`` wrote ``runs/signoff.csv``,
which later runs are compared against::

    PASS lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, power, drc, lvs, corners,
         parasitics, sdc, constrained, exceptions, goals
    FAIL slack        setup/func/SS: -0.002048 ns, 11 of 25406 endpoints
                      hold/shift/SS: -0.10519 ns, scan_in[8] to reg_port.write_data[7]$_DFF_P_/SI
    FAIL clocks       slew/func/TT: 97.143 ps (at most 60); 85 of 12328 pins over
    FAIL electrical   slew/func/SS: 29 pins over; worst 0.3564 ns (at most 0.32)
                      port_buffers: scan_out[0], scan_out[2], scan_out[3], scan_out[5], scan_out[8]
    FAIL ir           drop/VDD: 3.8847 % (at most 2), 27.2 mV at plane_banks.macro[6]
                      drop/VSS: 3.7171 % (at most 2), 26 mV at plane_banks.macro[0]
    N/A  frozen, antenna, rebuilt, levels, faults, record (first record written)

.. list-table:: Violations by class
   :header-rows: 1

   * - Class
     - Count
     - Cause as read
   * - Setup, func at SS
     - 11 endpoints, -2.0 ps worst
     - burst buffer read register to the header checks; the route stage repaired on estimated
       parasitics, which read +0.3 ps
   * - Hold, shift at SS, TT and FF
     - 1 endpoint, -105.2 ps worst
     - ``scan_in[8]`` into chain 8, whose flops take ``clk`` through the test clock mux; not
       traced further
   * - Clock slew at TT
     - 85 pins
     - leaf nets under the bank-write queue
   * - Signal slew at SS and FF
     - 29 and 21 pins
     - bank_write and pixel_out nets; no repair after extraction
   * - Port buffers
     - 5 ports
     - the output ports were buffered before the scan stage connected the chains' last flops
   * - IR drop
     - 2 nets
     - drop concentrates at the plane-bank macros' supply pins
   * - Router, DRC, LVS, antenna
     - 0
     -

Worst paths per mode and corner (``build/signoff/fbd/timing/MODE/CORNER``)::

    func  SS  setup -2.0 ps    burst_buffer.read_register[22] -> header_parser.entry_rows[38]
    func  SS  hold  +15.1 ps   scan_in[3] -> header_parser.entry_rows[270]
    func  FF  setup +89.5 ps
    func  FF  hold  +4.3 ps    plane_banks.macro[2].read_register[29] -> read_register[16]
    shift SS  setup +549.1 ps  rst_n -> reg_port.core_reset_sync.first_stage
    shift SS  hold  -105.2 ps  scan_in[8] -> reg_port.write_data[7]/SI
    shift FF  hold  -71.1 ps   scan_in[8] -> reg_port.write_data[7]/SI

Other figures of the run: 86,982 placed cells, cell area 12,218.6 um², 49.9% utilization with
macros and taps, 463,343 um of signal wire and 913,206 vias, power 152.5 mW of which the SRAMs
take 104.5 mW, clock latency 261 ps, SLVT 0.6% of cells. The own checks in ``make signoff``
passed: scan flush through all nine chains (1,663 shift cycles), the four-state check on the RTL
and on the final netlist, the floorplan check and the SLVT share.

The track-use picture (``make pictures``, 5.4 um tiles) shows 13 of 1,035 tiles above 80% on some
layer, along the lane grid's east edge and in the front end:

.. image:: ../doc/images/fbd_congestion.png

.. image:: ../doc/images/fbd_route.png
