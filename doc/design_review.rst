==========================
Rugbyne-FBD design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below comes with the
case that fails. A second review of the plan later added five cases, numbered
R1 to R5. Each of them held for the plan as written, and none was found wrong.
Fixes are in the Rugbyne-FBD specification unless the row says otherwise. A test
marked planned has not been run yet. ECO 2 is built for the final revision as a
patch on the frozen sources (specification, section Tile abort (ECO 2)), and its bench
runs are those of run ``eco2-function``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - At L = 16, worst-case tiles sent back to back arrive every 12 cycles but
       are decoded every 17, so each waits 5 cycles longer than the one before
       (18, 23, 28, 33, 38 cycles). A short or header-only tile right behind a
       worst-case tile reaches 31 to 36. The plan exempted queued tiles, which
       the requirement does not.
     - Serious
     - Admission control holds a tile's possible last beats on ``burst_ready``.
       The score-based form of the plan was replaced after R1 by the rule in
       section Admission control.
     - Model: ``python3 model/fbd_cycle.py --summary``. Bench latency run with
       back-to-back worst-case tiles and short and header-only tiles behind
       them, worst tile 30 cycles at L = 12.
   * - 2
     - The latency reserve was 3 to 5 cycles, not 13. A tile whose row 0 ends in
       its last beat has no credit (26 cycles at an idle block), row 0's four
       segments shared one group bus, and at the sustained rate row 0 waits
       behind full next-segment registers.
     - Serious
     - Latency counted from the beat that completes row 0. A row's segments
       prefer four different lane groups. The preference is not made a
       requirement: with a hard rule a 3-lane group needs at least 21.3 cycles
       per worst-case tile, so L = 13 to 15 miss the rate. With the preference
       the model gives 22.61 cycles per tile at L = 12 against 22.67
       (``python3 model/fbd_cycle.py --summary``).
     - Model latency table, ``python3 model/fbd_cycle.py --lanes 12``. Bench
       latency and workload runs with idle, sustained and short tiles.
   * - 3
     - Dispatch to "any lane with a free next-segment register" lets segments 2
       and 3 queue behind lanes 0 and 1 while 14 lanes idle, so row 0 finishes 8
       cycles late.
     - Moderate
     - A lane with nothing running first, then the lane whose current segment
       has the fewest planes left.
     - Model idle case, 20 cycles. Bench idle latency run, 20 cycles.
   * - 4
     - The 760 ps stage budget left out the 5% derate on the data path, so a
       750 ps stage ends at 927 ps against 888.8 ps.
     - Moderate
     - 710 ps per stage, derived in section Timing budget.
     - Placed timing of the trial netlist at SS. The first placement at
       L = 12 (``make place``) missed by 924.9 ps on ``scan_en`` paths, which ``func`` now holds
       low by case analysis. The functional paths have not been read yet.
   * - 5
     - CTRL crossed as a held bus with a toggle. Two CTRL writes and then a core
       reset alone leave the toggle at its reset value, so the core never takes
       the register's value and decodes with a stale TRANSFORM and FORMAT. A
       register reset alone fails the same way.
     - Serious
     - Each CTRL bit has its own synchronizer, a value is applied only after two
       equal samples, and ``burst_ready`` waits for the first applied value after
       core reset. This also answers R3.
     - Bench reset runs (``+test=reset_core`` and ``+test=reset_reg``): each
       reset alone in mid-traffic after one and after two CTRL writes, then
       checked tiles.
   * - 6
     - With the abort command as a toggle, a register reset alone after one abort
       clears the toggle, and the core sees a false abort and kills a tile.
     - Serious
     - Four-phase request held until a synchronized acknowledge. The core acts
       only on a rising edge, with the additions of R4. Built in the final
       revision (ECO 2): register reset alone clears the request level, and the
       falling edge does nothing.
     - Final-revision bench ``+test=abort_reset``, passed in run
       ``eco2-function``: the whole reset_reg run after an abort with every
       tile exact, an abort cut by a register reset killing at most its own
       tile, and an abort raised during a register reset performed once it
       ends.
   * - 7
     - A row that never gets its four bank writes hangs the output. With
       ``burst_last`` on the sixth beat of a 12-beat tile, rows 3 to 7 are never
       written or the aligner reads the next tile's beats. An abort that kills a
       slot's writes mid-tile leaves the slot never freed.
     - Serious
     - Missing payload bits read as zero, extra beats are dropped, FRAMING is
       set, and every subblock is still decoded. A killed tile sends all its
       beats before its slot is freed (R2). In the final revision the killed
       tile's remaining subblocks write zeros, so each of its rows completes.
     - Vectors ``error_framing_early`` and ``error_framing_late``, each tile
       followed by a good one; ``python3 -m model.selftest``. Bench
       ``+test=errors`` and ``+test=cases`` runs.
   * - 8
     - Scan shift runs on the core clock pin only, so chain 8 on ``reg_clk``
       never shifts and the register domain goes untested.
     - Moderate
     - ``scan_mode`` and ``fbd_clock_mux`` feed the register domain from
       ``clk`` in test mode.
     - Scan shift simulation through all nine chains (planned).
   * - R1
     - The admission score (unstarted lane-cycles / L plus 16 per tile not yet
       presented) cannot give both the latency and the rate. The rate needs a
       threshold that admits 24 at L = 16, but then a header-only tile behind a
       tile with one 9-plane segment in row 0 is admitted in cycle 4 and gets its
       first pixel in cycle 44, 40 cycles after its last beat.
     - Serious
     - Fixed in the specification. The prediction adds the stream backlog, the
       lane backlog ahead of the new tile's row 0 and a row 0 countdown to the
       output countdown, and only beats that may be a tile's last are held. With
       the simpler rule P = max(F, ceil(W / L) + D) the model gives the
       header-only tile 39 cycles (``--rule stated --margin 10``), and
       ``--derive`` finds no D for which that rule passes at any L.
     - ``python3 model/fbd_cycle.py --derive``, ``--summary``, ``--random`` and
       ``--skewed``. Bench latency and workload runs.
   * - R2
     - Six beats of a tile have left and the seventh waits with
       ``pixel_ready`` low when an abort retires the tile without its remaining
       beats. The waiting beat is withdrawn or replaced, which valid/ready
       forbids, and the tile never gets ``pixel_last``, so the receiver takes the
       next tile's beats as the rest of this one.
     - Serious
     - Built in the final revision (ECO 2). The output is not touched: the
       killed tile's remaining subblocks enter the lanes with their data
       cleared and write zeros, its rows complete, it sends all its remaining beats up to ``pixel_last`` and then
       frees its slot.
     - Final-revision bench ``+test=abort``, passed in run ``eco2-function``:
       the seventh beat waits with ``pixel_ready`` low through the abort and
       stays unchanged, the killed tile ends with ``pixel_last`` on its 16th
       beat (10 of them decoded, 6 zero), and the tile behind decodes
       exactly.
   * - R3
     - The core took the CTRL bus without synchronization when its reset ended.
       A FORMAT change from 0 to 3 at that moment can be captured as 1 or 2 and
       used for a whole tile. RTL simulation and a check that sees a bus with a
       synchronized event would both miss it.
     - Serious
     - Fixed in the specification: per-bit synchronizers, the two-equal-sample
       filter and ``ctrl_valid``, with an 800 ps bound on the CTRL bit paths.
     - Clock-domain crossing check in sign-off (planned). Bench
       ``+test=reset_core``: a CTRL write still crossing when the core reset
       comes and one during the reset.
   * - R4
     - A core reset during an abort handshake clears the core's synchronizer,
       edge history and acknowledge while the request stays high. After the
       reset the core sees a rising edge and kills the first new tile.
     - Serious
     - Built in the final revision (ECO 2). The request synchronizer and the
       acknowledge, which is the edge history, have no reset and follow the
       request through core reset, so a request already high after the reset is
       acknowledged without acting. An abort also does nothing when no tile is
       in the block, which is the case for some cycles after any core reset.
     - Final-revision bench ``+test=abort_reset``, passed in run
       ``eco2-function``: a core reset that ends while the request is still
       high and one with the abort written during it, each with a tile offered
       and a register read in the first cycle after it. No tile is killed, and
       the next abort kills its tile, so the handshake completed. Because of the
       empty block, a copy of the RTL whose acknowledge is cleared by core reset
       passes these checks too.
   * - R5
     - After a core reset in mid-tile, the L2 slice continues the old tile, the
       block reads its payload beats as headers and sends 16 beats of garbage,
       and every later tile is one place off at the receiver.
     - Serious
     - Fixed in the specification and the integration notes: the L2 burst
       source and the pixel receiver are reset together with ``rst_n``.
     - Bench reset runs restart the source and the receiver with ``rst_n``.

The reviews also checked and found sound: the coded format and the lossless
YCoCg-R inverse, 2,432 payload bits and 12 beats for a worst-case tile, five such
tiles in 64 beats, 272 lane-cycles, 17 cycles per tile at 16 lanes and 16 at 20,
the shared buffer read port, two segments in a two-beat window, bank write
capacity and slot lifetime, the outline of about 192 x 96 um, the macro columns
of 56 and 67.2 um, the edge pin counts, the routing tracks for the refill and
group buses, the lane loop, the macro read and setup paths, the port budgets, the
SLVT cap and the cell sum. IR drop at M7 waits for the M7 and M8 pitches.

The first synthesis overturned the cell sum and with it the outline. At L = 12
the netlist has 84,958 cells and the die is 243.0 x 121.5 um. As placed, the
macro columns are 60.4 and 81.6 um tall, because every macro keeps a 2.16 um
halo. The M7 straps are now at a 10.8 um pitch, so IR drop waits only for the
chip's M8 pitch (Rugbyne-FBD specification, section Sizes and margins and
section Floorplan).
