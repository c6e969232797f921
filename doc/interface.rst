=====================
Rugbyne-FBD interface
=====================

``fbd`` takes compressed tiles on the burst port, returns decoded pixels on the
pixel port, and is controlled through a request/acknowledge register port on its
own clock. This document gives everything that can be seen at the ports and
registers. The coded tile format and the decode rules are in the Rugbyne-FBD
specification (section Coded tile), and ``model/fbd_codec.py`` is their
bit-exact reference.


Ports
=====

The top module has one parameter, ``LANES`` (12, range 12 to 15).

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888.8 ps. Also shifts every scan chain.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 4 ``clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register domain reset, active low, at least 4 ``reg_clk`` cycles
   * - ``burst_valid``
     - in
     - 1
     - ``clk``
     - A compressed beat is offered
   * - ``burst_ready``
     - out
     - 1
     - ``clk``
     - The block takes the offered beat
   * - ``burst_data``
     - in
     - 256
     - ``clk``
     - Compressed beat
   * - ``burst_last``
     - in
     - 1
     - ``clk``
     - Final beat of a tile
   * - ``pixel_valid``
     - out
     - 1
     - ``clk``
     - A pixel beat is offered
   * - ``pixel_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the offered beat
   * - ``pixel_data``
     - out
     - 128
     - ``clk``
     - Four 32-bit pixels
   * - ``pixel_last``
     - out
     - 1
     - ``clk``
     - 16th beat of a tile
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: the register domain runs from ``clk``. Low in functional use.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable. Low in functional
       use.
   * - ``scan_in``
     - in
     - 9
     -
     - Chain inputs, chain 8 on the register domain
   * - ``scan_out``
     - out
     - 9
     -
     - Chain outputs, tied low in the RTL and connected after scan insertion

Every output comes straight from a flop and every input goes straight into a
flop, or into a flop's enable or select through a gate or two.


Burst port
==========

A beat transfers on a rising ``clk`` edge where ``burst_valid`` and
``burst_ready`` are both high. Once ``burst_valid`` is high, the source must keep
it high with the same ``burst_data`` and ``burst_last`` until the beat transfers.
``burst_ready`` may be high without ``burst_valid``. The block relies on this rule,
because it reads the lengths in header beat 1 while that beat waits on the port.

A tile is the beats up to and including the one with ``burst_last``. Its first two
beats are header beats and the rest carry the payload, 2 + ceil(T / 256) beats in
all, where T is the sum of its coded lengths. Tiles are framed by ``burst_last``
alone, so a tile whose ``burst_last`` comes early or late still ends there, and
the next beat is header beat 0 of the next tile.

``burst_ready`` falls at these points, and the source must simply wait:

.. list-table:: When ``burst_ready`` is low
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Duration
   * - Core reset, and until the first CTRL value has been applied after it
     - Until at most 8 ``clk`` cycles after ``rst_n`` rises
   * - After header beat 0 is accepted, while the lengths in header beat 1
       are summed from the port
     - Three cycles. Header beat 1 is accepted in the third cycle after it is
       first offered, unless another row of this table holds it.
   * - A beat that may be the tile's last, while the tile's first pixel beat
       would be more than 31 cycles away
     - Until the prediction allows it (admission control)
   * - ENABLE is 0 and the next beat would start a tile
     - Until ENABLE is 1 again
   * - Seven tiles in the block, each counted from its header beat 0 accepted
       to its 16th pixel beat accepted, and the next beat would start a tile
     - Until two cycles after a tile leaves
   * - A new tile may not start (ENABLE 0 applied, seven tiles in the block, or
       63 of the buffer's 64 beats in use)
     - The cycle after each accepted beat, so the rest of the tile is taken
       every other cycle
   * - The beat after one with an early ``burst_last``
     - One cycle after header beat 0, and after the beat before the expected
       final beat while admission control holds that beat
   * - The 64-beat buffer is full
     - Until beats are freed

Admission control holds two beats: header beat 1 of a tile whose 32 coded lengths
are all zero, and the expected final beat of any other tile. The other beats of a
tile are taken at full rate, except while a new tile may not start (table above),
so a well-formed tile of n beats takes at least n + 3 cycles at the port. The rule is specified in the Rugbyne-FBD specification (section
Admission control).


Pixel port
==========

A beat transfers on a rising ``clk`` edge where ``pixel_valid`` and
``pixel_ready`` are both high. Once ``pixel_valid`` is high it stays high with
the same ``pixel_data`` and ``pixel_last`` until the beat transfers, except that
a core reset withdraws an offered beat (the receiver is reset with ``rst_n``).
Every tile leaves as exactly 16 beats, in the order the tiles arrived, and
``pixel_last`` is high on the 16th.

Beat 2 x row + h (h = 0, 1) carries pixels 4h to 4h + 3 of the row, pixel 4h + k
in bits 32k+31:32k. Bytes within a pixel follow CTRL.FORMAT:

.. list-table:: Pixel byte order
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - FORMAT
     - Bits 7:0
     - Bits 15:8
     - Bits 23:16
     - Bits 31:24
   * - 0 (RGBA)
     - R
     - G
     - B
     - A
   * - 1 (BGRA)
     - B
     - G
     - R
     - A
   * - 2 (ARGB)
     - A
     - R
     - G
     - B
   * - 3 (ABGR)
     - A
     - B
     - G
     - R

Malformed tiles
---------------

A malformed tile is never dropped. It leaves as 16 beats decoded by the fault
rules, raises its STATUS flag, and the next tile decodes exactly.

.. list-table:: What the pixel port shows
   :header-rows: 1
   :widths: 30 14 56

   * - Tile
     - Flag
     - Pixel beats
   * - p of 10 to 14 on any channel, or 9 on channel 0 or 3
     - HEADER
     - That subblock's eight values are zero. Later segments are read from the
       offsets that its coded length gives.
   * - p = 15 (constant alpha, reserved in the base revision)
     - RESERVED
     - That subblock's values are zero, and it takes no payload bits.
   * - Valid p, coded length outside 8p to 8p + 8
     - LENGTH
     - The segment is decoded from its offset, reading as many bits as the
       decode needs, and later segments start at the coded offsets.
   * - ``burst_last`` before the expected final beat
     - FRAMING
     - Payload bits past the beat with ``burst_last`` read as zero. On header
       beat 0, subblocks 16 to 31 read as p = 0.
   * - ``burst_last`` after the expected final beat
     - FRAMING
     - The extra beats are dropped and the pixels are those of the well-formed
       tile.

With TRANSFORM = 1, a row whose Y, Co and Cg are all zero gives R = G = B = 0. Every
output channel is the low 8 bits of its result, so out-of-range values wrap. The
exact beats for every fault are in the test vectors in ``tests/cases``.


Constant alpha (final revision)
===============================

The final revision (ECO 1) adds the constant-alpha code. A subblock of channel 3
with p = 15 holds an alpha value A in header bits 11:4 and has no payload. Every
pixel of its row then carries alpha A, in the byte that FORMAT gives alpha, and
the row's other channels decode as usual. Header bits 15:12 of such a subblock
are ignored. The subblock counts as coded length 0, as p = 15 does in the base
revision, so the tile's beat count and the later offsets are unchanged.

.. list-table:: p = 15 in the final revision
   :header-rows: 1
   :widths: 30 14 56

   * - Subblock
     - Flag
     - Pixel beats
   * - p = 15 on channel 3 (alpha)
     - none
     - Alpha is bits 11:4 of the header in all eight pixels of the row.
   * - p = 15 on channels 0 to 2
     - RESERVED
     - That subblock's values are zero, and it takes no payload bits.

A tile with constant-alpha rows is well-formed, so its first pixel beat comes at
most 31 cycles after its last burst beat. A constant-alpha subblock needs only
its header beat, like any subblock without planes. The ports, the register map and the rate are
those of the base revision. In the base revision STATUS.RESERVED is set by p = 15
on any channel, and in the final revision only by p = 15 on channels 0 to 2.


Registers
=========

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``:

#. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and only while ``reg_ack`` is low.
#. The block performs the access once, in the first ``reg_clk`` cycle in which it
   sees ``reg_req`` high and ``reg_ack`` low, and raises ``reg_ack`` at the end of
   that cycle. A write takes effect at the same edge. Read data is on
   ``reg_rdata`` while ``reg_ack`` is high. ``reg_req`` is registered, so
   ``reg_ack`` rises one ``reg_clk`` cycle after the first edge that samples
   ``reg_req`` high, and falls one cycle after the first edge that samples it low.
#. The requester drops ``reg_req`` after it sees ``reg_ack``.
#. The block drops ``reg_ack`` the cycle after it sees ``reg_req`` low.

Only one access is in flight at a time. An access therefore takes four
``reg_clk`` cycles at the least, 20 ns.

Register map
------------

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 12 50 12 18

   * - Addr
     - Name
     - Bits
     - Reset
     - Access
   * - 0
     - CTRL
     - 0 ENABLE, 1 TRANSFORM, 3:2 FORMAT
     - 0x3
     - RW
   * - 1
     - STATUS
     - 0 BUSY; 4 HEADER, 5 RESERVED, 6 LENGTH, 7 FRAMING
     - 0x0
     - BUSY read only, flags read and write 1 to clear
   * - 2
     - COMMAND
     - 0 ABORT, reserved in the base revision and in ECO 1
     - 0x0
     - Write only. Reads 0 and writes have no effect.
   * - 3
     - LANES
     - 4:0 the lane count L
     - L
     - Read only
   * - 4 to 15
     -
     -
     -
     - Read 0, writes ignored

Unused bits read 0 and ignore writes. TRANSFORM = 1 selects the inverse YCoCg-R,
and TRANSFORM = 0 takes channels 0, 1 and 2 as R, G and B.

BUSY is high from the acceptance of a tile's first beat until its 16th pixel beat
is accepted. Extra beats of a late tile do not hold it. It reaches STATUS through two
``reg_clk`` flops, so a read sees a change two to three ``reg_clk`` cycles late.

A flag is set by the tile that has the fault and stays set until cleared. It is
visible in STATUS no later than 3 ``reg_clk`` cycles after the tile's first pixel
beat is offered. A FRAMING fault shown by a beat accepted after the tile's first
pixel beat is offered is visible no later than 4 ``reg_clk`` cycles after that
beat is accepted. Writing 1 to a flag bit clears it, and writing 0 leaves it alone. The
write completes at once on the register port, and the cleared value is visible in
STATUS no later than 8 ``reg_clk`` cycles after ``reg_ack`` rises. A read in that
window may return either value.


CTRL changes
============

Each tile takes the applied CTRL value (TRANSFORM and FORMAT) when its first beat
is accepted and keeps it for all 16 of its pixel beats. A CTRL write is applied
in the core within 8 ``clk`` cycles after ``reg_ack`` rises. A tile whose first
beat is accepted before ``reg_ack`` rises takes the old value, one accepted 8 or
more ``clk`` cycles after takes the new value, and one in between may take
either. TRANSFORM and FORMAT are applied together, so no tile takes a mix of old
and new bits.

ENABLE = 0 stops the block from taking a new tile: ``burst_ready`` stays low at
the next tile boundary once the value is applied. A tile whose first beat was
taken is taken to its end, one beat every other cycle while ENABLE 0 is applied,
and every tile in the block completes on the pixel port. ENABLE = 1 resumes at the next header beat 0.


Requests that meet
==================

.. list-table:: Outcome where requests meet on one resource
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - A flag set by a tile in the same core cycle as its clear takes effect
     - The flag stays set (set wins).
   * - A flag set by a tile while its clear is in flight
     - Order free: the flag ends set if the tile's fault comes in or after the
       core's clear cycle, and clear if it comes before.
   * - A write-1-to-clear while an earlier clear is still in flight
     - Both take effect. The second mask is merged into the next request.
   * - A second register request while ``reg_ack`` is high
     - Not allowed by the handshake. The block performs nothing until
       ``reg_ack`` has fallen and ``reg_req`` is seen high again.
   * - A request during register reset
     - ``reg_ack`` stays low during the reset. A request still high when the
       reset ends is performed then.
   * - A request during core reset
     - Performed normally. STATUS reads BUSY 0 and the flags 0 once the cleared
       flags have crossed (at most 3 ``reg_clk`` cycles into the reset). A
       clear request in flight is acknowledged.
   * - A CTRL write during core reset
     - Stored in CTRL and applied after the core reset. ``burst_ready`` stays low
       until it is applied.
   * - A CTRL write while a tile is entering
     - The tile keeps the value taken at its first beat. The new value applies
       from the next tile whose first beat is accepted after it is applied.
   * - ENABLE written 0 while a tile is entering
     - The tile is taken to its end. No further tile starts.
   * - Core reset alone in mid-traffic
     - Every tile in the block is dropped, the flags clear, ``burst_ready`` and
       ``pixel_valid`` are low within 3 ``clk`` cycles of ``rst_n`` falling and
       stay low until the first CTRL value is applied, at most 8 ``clk`` cycles
       after ``rst_n`` rises. The L2
       source and the pixel receiver must be reset with it.
   * - Register reset alone in mid-traffic
     - CTRL returns to 0x3 as the reset takes effect, and the core applies that
       value within 8 ``clk`` cycles. Tiles keep flowing, each with the value
       applied at its first beat. A clear held by the register side is dropped
       and may or may not have taken effect. The flags are not cleared.
   * - The first access after either reset ends
     - Works normally: the first burst beat is taken once ``burst_ready`` rises,
       and the first register request is acknowledged normally.

No port takes a transfer while the logic behind it is in reset. The L2 burst
source and the pixel receiver are reset with ``rst_n``, so the first beat after a
core reset is header beat 0 of a tile and the receiver's beat count starts again.


Latency and throughput
======================

Latency is counted from the acceptance of a tile's last beat to its first pixel
beat valid, with ``pixel_ready`` high. The limit is 31 cycles for every
well-formed tile. A tile that ends early (FRAMING) is not held, so its latency is
not bounded. The sustained rate for worst-case tiles sent back to back is 272 / L
cycles per tile at L = 12, 22.67 cycles. At L = 13 and 14 it is 22.67 cycles and
at L = 15 21.50 cycles, slower than 272 / L (specification, section Dispatch and
lanes). Each rate is measured over a whole number of dispatch periods.

.. list-table:: Figures at L = 12
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Model
     - Testbench
   * - Worst-case tile at an idle block
     - 20
     - 20
   * - Short tile at an idle block, row 0 ending in the last beat
     - 29
     - 28
   * - Worst-case tiles back to back, worst tile
     - 23
     - 23
   * - Short and header-only tiles behind worst-case tiles, worst tile
     - 29
     - 27
   * - Tile with one 9-plane row 0 segment, then a header-only tile: first
       tile, header-only tile
     - 28, 27
     - 28, 27
   * - Header-only tile behind a tile whose row 0 ends in a late last beat,
       worst tile
     -
     - 29
   * - Every tile of the latency run, worst tile
     -
     - 29
   * - Sustained worst-case tiles, cycles per tile
     - 22.67
     - 22.666666666666668

The model figures come from ``python3 model/fbd_cycle.py --lanes 12``, and those
for every L from 12 to 15 are in the Rugbyne-FBD specification (section Latency
and throughput). The testbench figures come from its latency and workload runs
(``+test=latency`` and ``+test=workload`` in ``signoff run signoff/fbd.toml --only
lock,design,bench`` at commit 7e85e19). The two use different tiles for the short-tile cases: the
model's short tile ends row 0 in one payload beat, the testbench's in two. The
model averages the rate over tiles 60 to 239 of 300 and the testbench over the
120 tiles from tile 20 to tile 140 of 200, each a whole number of the three-tile
dispatch period at L = 12.


Tile abort (final revision)
===========================

The final revision (ECO 2, made on top of ECO 1) adds the tile abort as COMMAND
bit 0 (ABORT), which is reserved in the base revision and in ECO 1. A write of 1 to ABORT kills the oldest tile in the
block that still has a row to read. The write completes at once on the register
port, and the core acts within three ``clk`` cycles after ``reg_ack`` rises. COMMAND
still reads 0, and a write of 0 to ABORT or to the other bits does nothing.

A killed tile keeps every rule of the pixel port. It sends its remaining beats up
to ``pixel_last``, 16 beats in all, and a beat already offered stays unchanged
until it is accepted, so the receiver never loses a tile boundary. Rows whose four
subblocks were already queued for decoding when the abort acted carry their
pixels. The other rows carry data that the receiver must not use, and a tile
killed before its first payload beat is accepted leaves as 16 beats of zero. Its
alpha is zero too, including that of constant-alpha subblocks, except in leading
rows that need no payload, which can be queued before the abort and then carry
their pixels. The burst port takes the killed tile's remaining beats under its normal rules up to ``burst_last``, admission control included, and drops
their contents, so the framing with the L2 slice is kept. The killed tile sets its
STATUS flags and BUSY as any tile does. Every later tile decodes exactly and keeps
the 31-cycle latency limit. The abort does not shorten the killed tile's decode:
its subblocks take the lane cycles they would have taken, so the tiles behind it
are timed as if there had been no abort.

.. list-table:: Aborts that meet other events
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - No tile in the block
     - Nothing is killed, and a tile that arrives later decodes exactly.
   * - The oldest tile has every row read and waits for its last beats
     - The next tile in the block is killed. With no other tile nothing is
       killed.
   * - A second ABORT write while the first is still in its handshake
     - The second is held and performed when the handshake ends. Further writes
       in that time merge with it.
   * - ABORT written again before the killed tile has every row read
     - The same tile is named, and nothing more changes.
   * - ABORT written during core reset, or core reset while an abort is in flight
     - No tile is killed after the reset, and the request is acknowledged.
   * - Register reset while an abort is in flight
     - The request is dropped. The abort may or may not have acted, and at most
       one tile is killed.
   * - ABORT written during register reset
     - ``reg_ack`` stays low, and the write is performed once the reset ends.
   * - Register reset alone after an abort
     - Nothing is killed.
