=========================
Rugbyne-FBD specification
=========================

Rugbyne-FBD decodes compressed 8x8 RGBA8 tiles for a mobile GPU's texture and
display read path. Tiles arrive from the L2 slice on the west edge as 256-bit
beats, are decoded plane by plane in a row of L decode lanes in the middle of the
block, and leave on the east edge toward the crossbar as 128-bit beats of four
pixels. L is set by the parameter ``LANES`` anywhere from 12 to 15 and is built
at 12. The block is one flat level, ``fbd``, in ASAP7 at 1.125 GHz (888.8 ps),
with 84,958 cells at L = 12 (``make synth``) and 12 SRAM macros. The ports and
registers are specified in the Rugbyne-FBD interface specification.

Figures in this document name the command that printed them. The Python
reference model in ``model/`` is the executable form of the coded format and of
the pipeline, with the RTL's stage depths and back-end arbitration. Latency and
rate figures come from the model and from the testbench. Area figures come from
the synthesis and floorplan of the trial netlist at L = 12. Timing figures come
from arithmetic and are to be confirmed by the flow.


Coded tile
==========

Beats and headers
-----------------

A tile is two header beats followed by its payload beats, 256 bits each. Header
beat 0 holds the 16-bit headers of subblocks 0 to 15 (subblock s in bits
16s+15:16s) and header beat 1 those of subblocks 16 to 31. Subblock s = 4 x row +
channel holds the eight values of one channel in one pixel row, coefficient i for
column i. Channels 0 to 3 are Y, Co, Cg and alpha when CTRL.TRANSFORM is 1, and
R, G, B and alpha when it is 0.

.. list-table:: Subblock header
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 3:0
     - Plane count p. Valid counts are 0 to 8 for channels 0 and 3 and 0 to 9 for
       channels 1 and 2, whatever TRANSFORM is. 15 is the constant-alpha code,
       reserved in the base revision.
   * - 10:4
     - Coded length of the segment in bits, 0 to 127. With p = 15, bits 11:4 hold
       an 8-bit constant and the subblock has no payload.
   * - 15:11
     - Reserved and ignored.

The payload is the segments of the 32 subblocks concatenated in subblock order,
least significant bit first: payload bit k is bit k mod 256 of payload beat
k / 256. Segment s starts at the sum of the coded lengths of subblocks 0 to s-1,
where a p = 15 subblock counts as length 0. A tile has 2 + ceil(T / 256) beats,
where T is the sum of all coded lengths, and ``burst_last`` marks its final beat.

Segment decoding
----------------

A segment is decoded from plane p-1 down to plane 0, and within each plane
coefficients 0 to 7 in order. A coefficient that is already significant reads one
refinement bit, which is its magnitude bit for the plane. One that is not reads a
significance bit. If that bit is 1, the coefficient becomes significant with
magnitude bit 1 in this plane, and its sign bit follows at once (1 is negative).
Coefficients that never become significant are 0 with sign 0. A plane therefore
takes 8 to 16 bits, and a valid segment is exactly 8p plus its number of nonzero
coefficients long. Decoding never reads more than 8p + 8 bits, at most 80.

Coefficients are kept as 10-bit sign-magnitude words (magnitude in bits 8:0, sign
in bit 9). An encoder sets p to the bit length of the largest magnitude in the
segment, or to any larger valid count.

Pixel values
------------

Coefficient 0 is the channel value of pixel 0 of the row, and coefficient i
(i = 1 to 7) is the difference of pixel i from pixel 0, so the channel value of
pixel i is c0 + ci. With TRANSFORM = 1 the three colour channels are reversible
YCoCg-R and are inverted as follows::

    t = Y - (Cg >>> 1)
    G = Cg + t
    B = t - (Co >>> 1)
    R = B + Co

With TRANSFORM = 0, R, G and B are channels 0, 1 and 2. Alpha is channel 3 in both
modes. Every output channel is the low 8 bits of its two's complement result, so
malformed data wraps and stays deterministic. Because only the low 8 bits are
kept, any datapath of at least 9 bits gives the same output as unbounded
arithmetic, and the RTL may use 9 to 12 bits.

Y and alpha lie in 0 to 255 and Co and Cg in -255 to 255, so differences need 8
planes for Y and alpha and 9 for Co and Cg.

Worst-case tile
---------------

The worst-case tile has p = 8, 9, 9 and 8 in every row with all eight coefficients
nonzero. Its payload is 8 x (72 + 80 + 80 + 72) = 2,432 bits, which is 10 payload
beats and 12 beats in all, and it needs 8 x (8 + 9 + 9 + 8) = 272 lane-cycles.
Row 0 ends in beat 3 of such a tile, eight beats before its last.

Malformed tiles
---------------

Decoding always goes on and every row of every tile completes, so a malformed
tile still leaves as 16 pixel beats and the tiles after it stay in step. Each
fault sets a sticky STATUS flag.

.. list-table:: Fault rules
   :header-rows: 1
   :widths: 14 36 50

   * - Flag
     - Set when
     - Decoding
   * - HEADER
     - p is 10 to 14 on any channel, or 9 on channel 0 or 3
     - The subblock decodes as zeros. Its coded length still advances the
       offsets.
   * - RESERVED
     - p = 15
     - The subblock decodes as zeros and has no payload (length 0).
   * - LENGTH
     - p is valid and the coded length is outside 8p to 8p + 8 (p = 0 allows 0
       to 8)
     - The segment is decoded from its offset with the normal decode, reading
       as many bits as that needs. Later offsets use the coded length.
   * - FRAMING
     - ``burst_last`` arrives on a beat other than the expected final beat
     - Early: the missing payload bits read as zero. Late: the beats after the
       expected final beat are accepted and dropped.

Payload bits beyond the tile's final beat (the expected final beat, or the beat
that carried an early ``burst_last``) read as zero, also where a segment runs past
the end. If ``burst_last`` arrives on header beat 0, header beat 1 reads as zero,
so subblocks 16 to 31 have p = 0 and length 0. A coded length inside 8p to 8p + 8
but shorter than the segment's true length sets no flag, and the decode then reads
into the next segment. All of these cases are decoded by ``model/fbd_codec.py``
and are in the test vectors.


Units and pipeline
==================

.. list-table:: Units
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Cells (synthesis, L = 12)
   * - ``fbd_burst_buffer``
     - Input register, 64-beat buffer, tile lengths summed from the header
       beats, admission control on ``burst_ready``
     - 6,814
   * - ``fbd_header_parser``
     - Header checks, prefix sums of the lengths, tile slots, fault flags
     - 7,885
   * - ``fbd_segment_aligner``
     - Two-beat window, funnel shift of two segments per cycle onto the
       subblock stream
     - 16,198
   * - ``fbd_lane_dispatch``
     - Lane choice and the two-stage refill bus
     - 5,327
   * - ``fbd_decode_lane`` (x L)
     - One plane per cycle, current and next segment, result register
     - 2,634 each, 31,608 in all
   * - ``fbd_bank_write``
     - Four group buses and the 4x4 crossbar to the channel banks
     - 8,763
   * - ``fbd_plane_banks``
     - Eight 32x46 macros, four tile slots
     - 1,376
   * - ``fbd_pixel_out``
     - Row scoreboard, bank read, coefficient add, inverse transform, byte
       order, two beats per row
     - 6,585
   * - ``fbd_reg_port``
     - Register port, CTRL, STATUS, crossings
     - 207

The wrappers ``fbd_sram_64x64``, ``fbd_sram_32x46``, ``fbd_clock_gate``,
``fbd_sync`` and ``fbd_clock_mux`` keep macros, clock gates, synchronizers and the
test clock mux out of the functional RTL. The cell counts are those of the
hierarchical statistics of ``make synth`` (``build/fbd/1_synth_units.txt``),
84,851 cells in all. The flat netlist after buffering has 84,958 cells, 76,189
without buffers, and 12,298 flops (``build/fbd/1_synth_stat.txt``). Before
synthesis the units were estimated at 48,000 cells for L = 16, with 1,500 per
lane. The units outside the lanes alone take 53,243 cells, above the
50,000-cell estimate for the whole block, so L is set to 12, the least lane
count allowed.

Pipeline depth
--------------

Latency is counted from a tile's last beat accepted to its first pixel beat valid
with ``pixel_ready`` high. The table follows one 9-plane segment of row 0 through
an idle block, counting from the cycle in which the beat that completes it is
accepted (cycle 0). Each step is counted from the end of the one before.

.. list-table:: Stage depths of the RTL (model parameters)
   :header-rows: 1
   :widths: 66 12 22

   * - Step
     - Cycles
     - Model name
   * - Input register, buffer write, buffer read and read register, aligner
       window and two funnel stages, to the entry on the subblock stream
     - 7
     - ``payload_front``
   * - Dispatch queue, refill register and lane load, to the first plane
     - 3
     - ``DISPATCH_DEPTH``
   * - Remaining 8 of the 9 planes
     - 8
     - planes - 1
   * - Result register, group bus queue, crossbar and bank write register
     - 3
     - ``RESULT_DEPTH``
   * - Read issue, read enable register, macro read, read register,
       coefficient add, inverse transform (two stages) and output register
     - 7
     - ``OUTPUT_DEPTH``
   * - Total
     - 28
     -

The entry is on the subblock stream in cycle 7, the lane decodes the first plane
in cycle 10 and the last in cycle 18, the bank write is presented in cycle 21 and
the pixel beat is valid in cycle 28. The read is issued in the cycle in which the
row's last write is presented. Its enable is registered once more before the
macro, so the macro reads one edge after it writes and returns the new word. From
the last plane to the pixel beat therefore takes 10 cycles. A row's four entries
take two cycles on the subblock stream, so when all four segments of row 0 end in
the same beat, the row's first pixel beat comes 29 cycles after that beat. The
model prints both figures (``idle depth ... 28`` and ``... worst order: 29``) with
``python3 model/fbd_cycle.py``.

Entries without planes need only their header beat. They reach the subblock
stream 11 cycles after header beat 0 is accepted (rows 0 to 3) or 10 cycles after
header beat 1 (rows 4 to 7), and the bank write is presented 4 cycles after the
stream (``header0_front``, ``header1_front`` and ``ZERO_WRITE_DEPTH``).

The parser holds a tile's row 0 until it has the tile's beat count, which the
burst buffer forms while header beat 1 waits on the port. The count comes with the
read of header beat 0 only when header beat 1 is offered in the cycle after
header beat 0 is accepted. When header beat 1 is offered later, rows 0 to 3 wait
for its read and reach the stream 9 cycles after it is accepted, with or without
planes (``count_front``). A header-only tile whose header beat 1 is accepted 8
cycles after header beat 0 therefore gives its first pixel beat 29 cycles after
header beat 0, against 23 cycles when header beat 1 follows at once.

Front end
---------

Every burst beat goes from the pin into the input register and is written to the
burst buffer in the next cycle, one beat per cycle at address n mod 64, where n
counts the beats written. Beats after a tile's expected final beat are accepted
and not written. The buffer has one read per cycle, shared by the header parser
and the aligner (at worst 12 reads per tile). Tiles are freed in order, each once
both readers have passed it. The payload reader passes a tile in the cycle in
which it issues the read of the tile's last payload beat, so its beats are freed
in the next cycle, and a beat that waits on the full buffer can be taken two
cycles after that.

The header parser reads each tile's two header beats one tile ahead of the
aligner, checks the fields, forms the 32 offsets, raises the fault pulses and
announces the tile with ``tile_open`` and the CTRL values taken at its first beat.
Header beat 0 has the read port before payload beats, and payload beats have it
before header beat 1. Header beat 1 is read in the cycle after it is accepted,
before the tile's first payload beat can ask for the port. The burst buffer forms
the tile's expected final beat from the lengths of both header beats before it
accepts header beat 1 (section Beats that may be a tile's last).

The segment aligner keeps a two-beat window and funnel-shifts up to two segments
per cycle onto the subblock stream. An entry is sent once the beat holding bit
offset + 8p + 7 of its segment has been accepted, or the tile's final beat if
that comes first, and seven cycles after that acceptance at the earliest. An
entry starts in the window's low beat, or in its high beat when it does not read
on into the next beat. The window moves up one beat per cycle, and only while an
entry waits in the aligner's queue, so an entry that arrives after the stream ran
dry can wait a cycle for the window with its beats already in. The beats that an
early ``burst_last`` cuts off are read as zero beats from the second cycle after
the cut, and an entry that reads the first of them is sent 8 cycles after the cut
at the earliest. The first 8p + 8 bits of ``sub_data`` are the payload from the segment's offset, zero
past the tile. Bits from 8p + 8 up are never read by a lane and are undefined.
Entries with p = 0, an invalid p or p = 15 carry ``sub_planes`` = 0 and need only
their header beat.

Every tile sends all 32 entries in order, two per cycle at most, so the stream
needs 16 cycles per tile whatever the tile holds. The back end takes both valid
entries or neither. Its ``sub_ready`` is a flop that promises room for two
entries in its four-entry dispatch queue.

Dispatch and lanes
------------------

Lane k belongs to group k mod 4. A lane holds a current segment and one next
segment, decodes one plane per cycle and moves a finished segment into its
result register, starting its next segment in the following cycle. The last plane
of a segment waits while the result register is still full. Each entry has a home
group, channel c on even rows and c with its low bit inverted on odd rows, so that
every group gets one 8-plane and one 9-plane channel per two rows of a worst-case
tile. Dispatch looks at the two entries at the head of its queue in order and
places each entry with planes as follows:

#. Only a lane whose next register is empty, and which is not being loaded,
   can take an entry. Within a group the lane with the fewest planes left wins,
   then the lowest lane number.
#. The entry may use a group that no earlier entry of its row has used.
#. At L = 14 and 15, where two or three groups have a fourth lane, a group with
   an idle lane is taken first, the home group before the others. At L = 12 and
   13 no group is preferred for an idle lane.
#. Otherwise the home group is taken if it has a free lane. If it has none but
   the row has not used it, the entry waits. If the row has already used it,
   the lowest other group with a free lane is taken.

The two entries of a cycle go to different groups, and the second waits when the
first does. An entry without planes goes to the direct-write queue of its channel.
An entry is placed in the cycle after it arrives on the subblock stream and is
loaded into its lane in the cycle after that, through the refill register of its
group.

The four entries of a row with planes have four different home groups, so at
L = 12 and 13 every entry goes to its home group, and the last case of rule 4
does not arise. An entry that took an idle lane of another group would take the
home group of a later entry of its row, which would then take the lowest group
left, often the first entry's home: the two would swap groups, and the group that
got the 9-plane entry of the pair would decode a plane more than in a worst-case
tile. A group of three lanes with more than its share of a worst-case tile's
planes sets the pace of the stream. With groups of four lanes beside them, at
L = 14 and 15, taking idle lanes moves work off the groups of three: worst-case
tiles at L = 15 leave at 21.50 cycles a tile with rule 3 and at 22.67 without it,
and at L = 14 at 22.67 either way (model, run ``dispatch-1``).

Because a busy group keeps its home entries, the lanes of a group set the pace
when the lane count is not a multiple of 4. Without admission control the model
gives 22.67, 22.67 and 21.50 cycles per worst-case tile at L = 13, 14 and 15
against targets of 20.92, 19.43 and 18.13 (``python3 model/fbd_cycle.py --rule
open --summary``, tiles 60 to 239 of 300). L = 12 meets its target.

Group buses, banks and output
-----------------------------

Each group has one result bus, which takes one result per cycle from its lanes'
result registers into a two-entry queue, the lanes taking turns. A result for the
row that the output waits for goes ahead of the queue. The crossbar beside the banks gives every channel
bank one write per cycle among the group buses and the direct writes of entries
without planes. A result or a direct write for the row that the output waits for
goes first, the others take turns. A direct write is presented to the bank four
cycles after the entry leaves the stream. Each write stores a row's eight
coefficients of one channel in both macros of the channel.

The scoreboard marks a row complete when its four channel writes are done or
presented. The output issues the read of a complete row in the cycle in which its
last write is presented, holds at most two rows in its read pipeline, and sends
each row's two beats in consecutive cycles. A tile's first beat follows the
previous tile's 16th beat without a gap when its row 0 is ready. The output never
skips a row, so a late row delays the rest of the tile. Tiles leave in arrival
order.

Tile slots are used in order 0, 1, 2, 3, 0 and so on. A slot is released when its
tile's 16th beat is accepted, and the next tile in that slot may send its first
entry seven cycles later (``release``). The model applies this rule, so its
latency figures include any wait for a slot.


Memories
========

Every macro input comes from a flop and every macro output goes into a flop
before any logic. The wrappers drive the write mask to all ones.

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 12 12 56

   * - Use
     - Macro
     - Count
     - Word layout and address
   * - Burst buffer
     - ``fakeregfile_64x64``
     - 4
     - Macro k holds bits 64k+63:64k of a beat. Beat n is at address n mod 64.
   * - Plane banks
     - ``fakeregfile_32x46``
     - 8
     - Macro 2c holds coefficients 0 to 3 and macro 2c+1 coefficients 4 to 7 of
       channel c. Coefficient j of a macro is at bits 10j+9:10j in
       sign-magnitude, and bits 45:40 are written 0. Address = slot x 8 + row.

A read returns data after the rising edge where ``ren_in`` is high and holds it
until the next read. A read of the address being written in the same cycle
returns the old word, and a word never written reads as unknown in simulation.
The macros have typical timing only (218 ps read, 50 ps setup and hold), so every
figure that rests on them is an estimate.


Admission control
=================

Tiles sent back to back arrive faster than the lanes decode them (a worst-case
tile takes 15 cycles at the burst port against 22.67 cycles of lane work at
L = 12), so without a limit each queued tile would wait longer than the one
before. The burst port therefore holds a beat that may be a tile's last until the
tile's first pixel beat is predicted to be at most 31 cycles away. Only that beat
is held, so the rest of the tile enters the buffer and keeps the lanes fed.

Registers
---------

``fbd_burst_buffer`` keeps the following registers. Each is updated at the end of
the cycle named and saturates at its limits. Cycle a is the cycle in which the
newest tile's header beat 0 is accepted.

.. list-table:: Admission registers
   :header-rows: 1
   :widths: 8 10 82

   * - Name
     - Width
     - Meaning and update
   * - W
     - 11
     - Lane backlog in planes. The valid plane counts of header beat 0 are added
       in cycle a + 2, those of header beat 1 in the cycle in which it is
       accepted, and ``lanes_active`` is subtracted in every cycle.
       ``lanes_active`` reports the planes decoded two cycles before.
   * - N
     - 8
     - Planes of the newest tile outside row 0 that are in W. Loaded with the
       planes of rows 1 to 3 in cycle a + 2 and increased by the planes of
       header beat 1 when it is accepted.
   * - N0
     - 6
     - Planes of the newest tile's row 0, loaded in cycle a + 2.
   * - B
     - 1
     - Busy flag, set while W - N - N0, the lanes' backlog ahead of the newest
       tile's row 0, is above 2L planes. It is registered from the next W, N
       and N0.
   * - F
     - 7
     - Cycles to the end of output of every tile accepted, which is the first
       cycle in which the next tile's first pixel beat can be valid. When a
       tile's last beat is accepted, F is loaded with the larger of
       P' + 14 + m and S + d + 11, where S is the value that the stream
       countdown is loaded with in the same cycle and d is the depth of the
       tile's deepest row. A tile cut short by an early ``burst_last`` loads
       P' + 14 + G + m.
       Otherwise it counts down by 1 to 0.
   * - P'
     - 6
     - P of the cycle before, for the load of F.
   * - R
     - 6
     - Row 0 countdown. Loaded with 28 when the beat that completes the newest
       tile's row 0 is accepted, then counts down to 0. It reads as 30 from the
       acceptance of header beat 0 until that beat.
   * - S
     - 6
     - Stream countdown, the cycles until the subblock stream has sent the
       entries of every tile accepted. When a tile's last beat is accepted, S is
       loaded with max(S + 15, 26) if that beat is header beat 0 and with
       max(S + 15, 22) otherwise. Otherwise it counts down by 1 to 0.
   * - C
     - 4
     - Drain count. When a beat with an early ``burst_last`` is accepted, C is
       loaded with the number of tiles in the block after that cycle, counted
       from their header beat 0 to their 16th pixel beat accepted. It falls by
       one with every tile that leaves, down to 0.

A tile's last beat is its expected final beat, or a beat with an early
``burst_last``. The beat that completes row 0 is header beat 1 when the tile's
total length T is 0, and otherwise the payload beat holding bit min(o + 80, T) - 1
of the payload, where o is the offset of subblock 3. That is payload beat 1 when
o > 176 and T > 256, and payload beat 0 otherwise. A tile that ends before that
beat leaves R reading 30.

For each row, d is the largest of p + 1 over the row's subblocks with p > 0,
counting 0 for a subblock without planes and adding 1 for channels 2 and 3. The
row spread of the newest tile is G = max(0, d of the deepest of rows 1 to 7 - d
of row 0), and the depth of its deepest row is the largest d of all eight rows.
Three 4-bit registers hold d of row 0 and of the deepest of rows 1 to
3, taken from header beat 0 in the input register, and of the deepest of rows 4
to 7, taken from header beat 1 while it waits on the port. The output margin m is
1, because a lane group's share of a worst-case tile, 68 planes, takes its
floor(L / 4) lanes more than 16 cycles at every L.

Prediction and hold
-------------------

In every cycle the front end forms::

    P = min(63, max(F, ceil(max(W - N, 0) / L) + D, R, S + 22))

with D = 18. P counts from the current cycle to the predicted first pixel beat
of a tile whose last beat is accepted in the next cycle. ``burst_ready`` for a
beat that may be the tile's last is set only when P <= 32, F <= 30, S <= 8 and
C = 0, and F <= 25 while B is set, so the tile's first pixel beat is predicted
at most 31 cycles after its last beat.
The terms bound, in turn, the end of output of earlier tiles, the lanes' work
ahead of the newest tile's row 0 (W - N is the backlog of earlier tiles plus the
newest tile's row 0), the path of the newest tile's row 0, and the subblock
stream ahead of the next tile's row 0.

The hold tests the terms one at a time (F <= 30 or 25, W - N <= L x (32 - D),
R <= 32 and S <= 8), which keeps the division off the ``burst_ready`` path. P itself is
registered for the load of F. The division by the constant L is a reciprocal
multiply that is exact over the whole range of W.

F and S are held two cycles below the other terms (the arbitration margin
A = 2), and F seven cycles below them while the lanes' backlog ahead of the
newest tile's row 0 is above 2L planes (the busy margin A_B = 7, parameters
``COUNTDOWN_MARGIN`` and ``BUSY_PLANES``). A result enters its group bus queue in order, and only a
result still in its lane's result register can go ahead as urgent for the row
that the output waits for. A result of an earlier row can therefore queue behind
a result of a later row that waits for its channel bank, while the bank takes
turns with other rows and with the direct writes of the next tile's entries
without planes. A row 0 that F or S admits can meet this while the output still
waits for the previous tile's row 7, which A covers. While the lanes still hold
the tiles ahead, their own rows meet it too, and their output can run several
cycles past the 16 + m that the load of F allows for, which A_B covers. Once
the backlog is down to 2L planes the tiles ahead have few results left to write,
and tiles whose output F paces, such as header-only tiles, keep their rate. The
newest tile's own row 0 is left out of that backlog, since it is the row being
admitted. Counted in, the 26 planes of a short tile's row 0 set B on their own at
L = 12, and short tiles sent back to back left every 23 cycles instead of 17. The
margins enter the hold only, not P, so the load of F is unchanged. At L = 12 to
15 the lanes set the pace of worst-case tiles and F never decides, so A_B leaves
their sustained rates unchanged. A_B is 7. At 8, F paced a near-worst-case tile
sent back to back (253 planes, row 0 full) at 22.97 cycles a tile at L = 12,
where the back end alone takes 21.67.

The load of F bounds the end of the tile's output in two ways. The first
follows the predicted first pixel beat by 16 beats, and by one more (m) because a
lane group needs more than 16 cycles for its share of a worst-case tile. Every
term of P except F assumes a 9-plane row 0, so a later row that completes with
row 0 reaches the output in its turn. The second follows the tile's last stream
cycle, for the rows that complete in later beats. The subblock stream sends one
row every two cycles, as fast as the output takes them, so the deepest row's
last pixel beat comes d + 4 + 7 cycles after the stream has sent it (stream to
bank write, then the output), and the rows before it leave no gap. The rule of
the freeze loaded P' + 14 + G + m instead. Where P' was F's own term, the end of
the previous tile's output, G was added on top of that gap, so tiles whose
planes sit in a later row and not in row 0 left every 27 cycles when sent back to
back, against 16 without admission control. A cut tile keeps
the load of P' + 14 + G + m, which the testbench's run of cut tiles behind a late
row 0 holds to the cycle. Its latency is not bounded, and the rate of mixed
streams is asked of well-formed tiles only.

Beats that may be a tile's last
-------------------------------

``burst_ready`` is a flop, so it is decided a cycle before the beat is seen.
Header beat 1 is held on the port while its lengths are summed from the input
register, which the source allows because it keeps an offered beat unchanged
until it transfers. ``burst_ready`` stays low for three cycles after header beat
0 is accepted, and header beat 1 is accepted no earlier than the third cycle
after it is first offered. The tile's total length, and so its expected final
beat, is therefore known before header beat 1 is accepted, and only two beats are
held:

#. Header beat 1 of a tile whose 32 coded lengths are all zero.
#. The expected final beat of any other tile.

A beat with an early ``burst_last`` is accepted without the check, and that
tile's latency is not bounded. It loads F and S as any last beat does, and it
loads C, so the next tile's last beat waits until the cut tile and every tile
before it have sent their 16th pixel beat. A cut tile still sends its 32 entries
and its planes of header beat 0, so a run of cut tiles can queue more work than
the other terms follow. After the drain the next tile meets a back end that holds
only its own entries, and its checks are those of an idle block. The beats after
the expected final beat of a late tile are accepted without the check and load
nothing. The port takes 15 cycles for a worst-case tile (2 header beats, 10
payload beats and the three cycles after header beat 0). That is within the
22.67 cycles of lane work at L = 12 and within the 16 cycles of output per tile
at any L.

Derivation
----------

The constants follow from the RTL's stage depths (section Pipeline depth):

* Row 0's first pixel beat comes at most 29 cycles after the beat that
  completes it at an idle block, the 28-cycle path of a 9-plane segment plus one
  for the row's second stream cycle. R therefore reads 28 in the cycle after
  that beat and 30 in the cycle before it (parameter ``ROW0_DEPTH`` = 29).
* D covers a 9-plane segment started last, 8 cycles after the average, and the
  10 cycles from its last plane to the pixel beat, so 18 at the least by this
  reasoning, and D is 18 (parameter ``LANE_MARGIN``).
* F is loaded with P' + 16 - 2 + m: sixteen output beats, less the two
  cycles between the cycle in which P' was formed and the first cycle F counts.
  The stream term S + d + 4 + 7 counts from the same cycle as the load of S, so
  it needs no correction.
* Every tile holds the subblock stream for 16 cycles, whatever it holds and
  also when it is cut short. An entry is ready 11 cycles after header beat 0
  (rows 0 to 3), 10 after header beat 1 (rows 4 to 7) and 7 after the payload
  beat it needs, at the latest. Header beat 1 comes at least four cycles after
  header beat 0. A tile whose last beat is accepted in cycle t has therefore
  left the stream by cycle t + 27 if that beat is header beat 0, and by t + 23
  otherwise (rows 0 to 3 by t + 15, then rows 4 to 7, ready by t + 10, in 8
  cycles), or 16 cycles after the tiles before it. S is loaded with these
  figures less one.
* The next tile's row 0 then reaches its first pixel beat at most 22 cycles
  after the stream is free: the row's second stream cycle (1), dispatch (3), the
  last 8 of 9 planes (8), the result path (3) and the output (7). This is the
  22 of the stream term (parameter ``STREAM_DEPTH``), and it is the 29 of R less
  the 7 cycles of the payload front end.

The worst case follows from the threshold. A last beat accepted in cycle t + 1
after P(t) <= 32 has its first pixel beat by cycle t + 32 when the deciding term
is exact, which is 31 cycles of latency. R is exact for a tile whose row 0 ends
in its last beat at an idle block (29 cycles, R reads 30 at the hold). S is exact
for a row 0 of 9 planes in the second stream cycle behind a tile whose 32
entries all wait for its last beat: with S = 8 at the hold the stream is free 8
cycles after cycle t and the pixel beat follows 22 cycles later, 29 cycles after
the last beat. F is exact only when the previous tile's output runs without a
gap, and then the margin A leaves the next tile 29 cycles, or A_B 24 cycles.
With F or S deciding, A and A_B cover the arbitration of the group buses and the
crossbar. The lane
term is exact only when the last segment starts 8 cycles after the average, since
D is at its floor. The bound of 31 cycles therefore holds where the terms are
upper bounds. That rests on the stage
depths, which the comparison with the testbench fixes, and on the arbitration
of the group buses and the crossbar, which only the model shows (section
Soundness).

D was swept with the model at every L (``python3 model/fbd_cycle.py --derive``,
a few minutes). A value passes when every case in the latency table keeps every
tile within 31 cycles and 48 back-to-back worst-case tiles sustain
max(272 / L, 16) cycles each, or the back end's own rate where that is slower
(section Dispatch and lanes), within one cycle over the 31-tile window.

.. list-table:: Admission constant D that passes (``python3 model/fbd_cycle.py --derive``)
   :header-rows: 1
   :widths: 8 12 14 18 18 30

   * - L
     - Target
     - Back end alone
     - This rule
     - This rule, latency alone
     - Rule with P = max(F, ceil(W / L) + D)
   * - 12
     - 22.67
     - 22.67
     - 10 to 29
     - 10 to 29
     - none
   * - 13
     - 20.92
     - 22.61
     - 13 to 29
     - 13 to 30
     - none
   * - 14
     - 19.43
     - 22.61
     - 16 to 29
     - 16 to 30
     - none
   * - 15
     - 18.13
     - 21.52
     - 15 to 27
     - 15 to 30
     - none

Every D from 16 to 27 passes at L = 12 to 15. D is 18 at every L, the floor of
the reasoning above. A larger D slows the mixed streams of section Mixed streams:
at D = 19 a short or narrow tile followed by three worst-case tiles takes 22.75
cycles a tile at L = 12. The streams and searches of section Soundness cover it.

The simpler rule P = max(F, ceil(W / L) + D), with F loaded with P' + 14, passes
at no L. Its score ignores the remaining pipeline of the tile ahead, so a
header-only tile behind a tile with one 9-plane segment in row 0 reaches 39
cycles whatever D is (``python3 model/fbd_cycle.py --rule stated --margin 10``).

Soundness
---------

The rule is derived for the paths above and shown by search, not proved. An
earlier form without S, C and A kept every tile of the testbench within 31
cycles, but a search of the model found two kinds of stream that break it, and
both are now in the vectors of the testbench (section Test plan):

* Two 3-beat tiles back to back at an idle block, the second with Cg at 9 planes
  and alpha at 8 planes in row 0 and alpha in rows 1 and 3, reached 32 cycles.
  The second tile's row 0 decoded as the first tile's row 7 was being read, its
  Cg result queued behind the row 3 alpha result of the same group, and that
  result lost the alpha bank three times to direct writes of rows 4 to 7. F
  decided the hold at 32. The margin A holds that tile two cycles longer, and it
  reaches 28 cycles (vectors ``latency_meet``).
* A row-0-only tile behind a header-only tile cut to header beat 0 reached 42
  cycles, and 45 with a header-only tile in front. The cut tile's 32 entries held
  the stream for 16 cycles, which no term followed. Together with S and C the
  row-0-only tile reaches 29 cycles (vectors ``latency_cut`` and
  ``latency_cut_queue``). A search with S and A but without C found a run of
  cut tiles that took a later tile to 38 cycles, and one without S found a tile
  whose entries all waited for its last beat at 33 cycles.

The same queueing delays a row 0 that S admits, so S has the margin A too. It
also delays the rows of the tiles ahead. On the dispatch rule before run
``dispatch-1``, which preferred idle lanes at every L, a header-only tile behind a
tile with deep segments in rows 0 to 2 and light ones in rows 3 to 5 (pair 2
below) took 32 cycles at L = 12 with F held two cycles low in every cycle (27 on
the current rule). The deep tile's row 2 result
for channel 1 waited in its group bus queue behind a row 5 result for channel 2,
which waited four cycles for bank 2 while the bank took turns with other rows
and with the header-only tile's direct writes. The output waited for row 2, and
the deep tile's 16 beats took 21 cycles where the load of F allows 17. The busy
margin A_B holds such a last beat while the lanes still hold more than 2L planes
ahead of the newest tile's row 0. A climbing search on such streams finds no
tile above 30 cycles with it, and 35 to 37 cycles with F held two cycles low in
every cycle instead (table below).
With a margin of 8 on every cycle instead, header-only tiles sent back to back
took 23 cycles each instead of 17, because F paces them, and at L = 16 to 19 the
busy margin of 8 slowed back-to-back worst-case tiles from 17.00 to 18.00 cycles
to 19.50 to 19.67 (run ``lane-pair-2``). Those counts are not accepted, and ``fbd``
fails to elaborate outside 12 to 15.

The lane pairs of the model's self-test are short streams sent from an idle
block. In the first two, two tiles are sent back to back, the second tile's
row 0 decoding while the first tile's last rows are still being written. In the
second pair at L = 15, S and F both stand at their limits when the second tile's
last beat is decided. The next four pairs send a header-only tile, the deep tile
above and a second header-only tile, with the first tile's header beat 1 offered
at once and 2, 3 and 4 cycles late. The last pair sends two worst-case tiles,
the second tile's header beat 1 offered 8 cycles late, so that its row 0 finds
the aligner's window a beat behind.

.. list-table:: Latency of the last tile in the lane pairs with header-only tiles, cycles (model, and RTL for this rule)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Pair
     - L = 12
     - 13
     - 14
     - 15
   * - Header beat 1 at once (pair 2), F held two cycles low in every cycle
     - 27
     - 27
     - 27
     - 27
   * - Header beat 1 offered 2, 3 or 4 cycles late (pairs 3 to 5), the same
     - 31
     - 31
     - 33
     - 31
   * - Pair 2, this rule
     - 22
     - 22
     - 22
     - 22
   * - Pairs 3 to 5, this rule
     - 26
     - 26
     - 28
     - 26

``python3 -m model.selftest`` runs the pairs at L = 13 to 15, and
``scripts/lane_pair.sh`` runs them through the RTL at any L, because the
testbench runs only the L that the block is built with. It compares each tile's
latency and the cycle in which each tile's last beat is accepted with the model's.

``python3 model/latency_search.py --seed N --lanes L`` searches for the worst
stream at L (12 by default) and prints it with its latency. Each run draws
streams of 2 to 12 tiles and climbs on single changes, 150 steps from each
start, for 4,000 model runs by default. The changes are the planes and lengths of a subblock or a row (with 5%
of lengths outside 8p to 8p + 8), the gap before a tile, early ``burst_last``
on any of the last four expected beats or late ``burst_last`` one to three beats
after the expected final beat, and the insertion, removal and swap of tiles. A
cut tile's own latency is left out, as the rule allows.

.. list-table:: Worst latency found by the search at L = 12, cycles
   :header-rows: 1
   :widths: 60 16 24

   * - Rule (command)
     - Worst
     - Stream
   * - This rule without S, C and A (``python3 model/latency_search.py
       --seed 1 --evaluations 12000 --stream-depth 0 --arbitration-margin 0
       --drain 0``)
     - 64
     - A tile behind cut tiles
   * - This rule, seeds 1 to 8 (``--seed N --evaluations 8000``)
     - 29
     -

The vectors ``latency_search`` hold 11 tiles with late and early
``burst_last``. The model gives them 15, 19, 17, 16, 18, 28, 28, 22 and 25
cycles at L = 12 (tiles 6 and 11 are cut), and ``tests/cases/make_cases.py``
writes these into the vectors' latency file, which the testbench's cases run
holds the RTL to.

.. list-table:: Worst latency found by the search at every L, cycles (``--seed N --evaluations 8000 --lanes L``)
   :header-rows: 1
   :widths: 20 50 30

   * - L
     - Seeds
     - Worst
   * - 12
     - 1 to 8
     - 29
   * - 13
     - 1 to 8
     - 30
   * - 14
     - 1 to 8
     - 31
   * - 15
     - 1 to 8
     - 30

``python3 model/queue_search.py --seed N --lanes L`` searches the streams of the
lane pairs with header-only tiles, which ``latency_search`` did not reach. Each
run starts 25 times from one or two tiles with deep segments in their first
rows and light ones in the rest, between header-only tiles, and climbs 400 steps
on single changes of a subblock's planes in any tile and of the source's pause
before header beat 0 or 1 of any tile.

.. list-table:: Worst latency found by the queue search, seeds 1 to 3, cycles (``--seed N --lanes L``)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Rule
     - L = 12
     - 13
     - 14
     - 15
   * - This rule
     - 30
     - 30
     - 30
     - 30
   * - F held two cycles low in every cycle (``--countdown-margin 2``)
     - 37
     - 37
     - 36
     - 35

With the backlog level of A_B raised from 2 to 3 planes a lane the search still
finds 30 cycles at every L (seed 1, ``--busy-planes 3``). On the rule of run
``lane-pair-2`` it found 31 at L = 14 at 5 planes and 32 at L = 12 and 14 at 7
planes (seed 3), so the level of 2 leaves room.

The testbench checks that every tile of the six ``latency_*`` vector files shows
exactly the model's latency (section Test plan). The model takes the source's
pauses before any beat, and ``python3 scripts/pause_streams.py`` compares it
with the RTL in the cycle of every beat's acceptance and of every tile's first
pixel beat, on random streams of two to five tiles with pauses through the
lane-pair testbench. The model does not follow the parser's two header entries.
When both are held by earlier tiles, as after cut tiles, header beat 0 can be
read after the tile's lengths are summed, and rows 0 to 3 then do not wait for a
late header beat 1 as the model has them. The cycle-by-cycle comparison of the admission
registers with the testbench was made for the rule without S, C and A, before
the freeze, and has not been repeated for the new registers. Their figures rest
on the per-tile latencies above and on the testbench runs.

.. list-table:: Worst latency in generated streams, cycles
   :header-rows: 1
   :widths: 52 16 16 16

   * - Streams (command)
     - L = 12
     - L = 13 and 14
     - L = 15
   * - 300 random streams per L, seed 1 (``python3 model/fbd_cycle.py --random 300 --seed 1``)
     - 29
     - 29 and 30
     - 29
   * - 300 skewed streams per L, seed 1 (``--skewed 300 --seed 1``)
     - 28
     - 28 and 29
     - 28

Random streams hold 20 well-formed tiles each, mixing worst-case,
random-pixel, sparse, short and header-only tiles with random gaps. Skewed
streams send 16 skewed tiles back to back, and half of the streams put one to six
worst-case tiles in front of them. Skewed tiles pile precision on a few channels
or rows, for example full precision on channels 2 and 3 with an empty row 0.

Each term is an upper bound only under assumptions that the model shows but
does not prove. The weakest is that a tile's output ends within the load of F,
and that arbitration in the group-bus queues and the crossbar costs no more
than A, or A_B while the lanes are busy. The constants must be derived again with the model whenever a stage
depth or an arbitration rule of the back end changes, and the model must then be
checked against the testbench again. The testbench measures the worst latency
and the sustained rate (section Latency and throughput).

Mixed streams
-------------

A tile with fewer planes needs fewer lane-cycles than a worst-case tile, so a
stream that mixes such tiles with worst-case tiles must leave no slower than
worst-case tiles alone: 22.67 cycles a tile at L = 12, 13 and 14, and 21.50 at
L = 15. Five parts of the rules bear on it. B leaves out the newest tile's own
row 0, D is 18 and not the freeze's 23, so that a short tile behind a
worst-case tile is let in while the lanes still hold most of that tile, A_B is 7,
the load of F no longer adds the spread to P' (section Prediction and hold), and
dispatch prefers idle lanes only at L = 14 and 15 (section Dispatch and lanes).

The rate runs (``make rate``) send 144 tiles of a repeating pattern back to back
through the RTL at every accepted L, each beat offered as soon as the one before
it is taken, and average the cycles from the 16th pixel beat of tile 24 to that of
tile 144. The tiles are W (worst case), S (subblocks 0 to 2 with 8, 9 and 9
planes, 3 beats), N (subblock 1 with 9 planes, 3 beats), H (header-only), R
(row 1 with 8, 9, 9 and 8 planes and nothing else, 4 beats), and W0-7, W5-3 and
W1-4, a worst-case tile with 7 planes in subblock 0, 3 planes in subblock 5 or
4 planes in subblock 1 (12 beats each), every coefficient nonzero. A run fails
when the RTL's rate differs from the model's or is slower than the worst-case
tiles' rate at its L.

.. list-table:: Cycles a tile in the rate runs, RTL and model (``make rate``, run ``dispatch-1``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pattern
     - L = 12
     - 13
     - 14
     - 15
   * - Limit (W alone)
     - 22.67
     - 22.67
     - 22.67
     - 21.50
   * - S
     - 17.00
     - 17.00
     - 17.00
     - 17.00
   * - W, S
     - 21.50
     - 20.50
     - 20.25
     - 20.00
   * - S, W, W
     - 22.33
     - 22.00
     - 21.33
     - 21.00
   * - S, S, W
     - 20.67
     - 20.00
     - 19.67
     - 19.33
   * - N, W, W
     - 22.33
     - 21.67
     - 21.33
     - 21.00
   * - H, S, W
     - 20.00
     - 19.33
     - 19.00
     - 18.67
   * - H, W, W, W
     - 21.25
     - 20.75
     - 20.25
     - 20.25
   * - R
     - 17.00
     - 17.00
     - 17.00
     - 17.00
   * - W, W0-7, W5-3
     - 22.67
     - 22.67
     - 22.67
     - 21.50
   * - W1-4
     - 22.67
     - 22.67
     - 22.67
     - 21.50

``python3 model/rate_search.py --lanes L --seed N`` climbs on streams that repeat
a pattern of one to four tiles, changing a subblock's planes, a whole row, a whole
tile or the pattern's length and order, towards the largest excess of the rate
under admission control over the worst-case tiles' rate at L, and prints the rate
of the back end alone, without admission control, beside it. It fails above an
excess of 0. On the current rules, seeds 1 to 3 at every accepted L find no
excess (run ``dispatch-1``).

.. list-table:: Slowest stream found by the rate search, cycles a tile (seeds 1 to 3, run ``dispatch-1``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Rules
     - L = 12
     - 13
     - 14
     - 15
   * - Current
     - 22.67
     - 22.67
     - 22.67
     - 21.50
   * - Idle lanes preferred at every L (dispatch before run ``dispatch-1``)
     - 24.00
     - 23.50
     - 22.67
     - 21.50
   * - Limit, current
     - 22.67
     - 22.67
     - 22.67
     - 21.50

With idle lanes preferred at L = 12 and 13, streams of nearly full tiles left
slower than worst-case tiles in the back end itself, with and without admission
control: at L = 12 up to 24.00 cycles a tile, W, W0-7, W5-3 at 23.00 and W1-4 at
22.76, and worst-case tiles took 23.33 cycles a tile at L = 13 (section Dispatch
and lanes).


Latency and throughput
======================

The figures below assume ``pixel_ready`` always high and well-formed tiles, with
D = 18, R loaded with 28 and m as in section Admission control.

.. list-table:: Worst latency per case, cycles (``python3 model/fbd_cycle.py --summary``)
   :header-rows: 1
   :widths: 8 11 11 12 14 12 11 11 10

   * - L
     - Idle, worst-case tile
     - Idle, short tile
     - Worst-case tiles back to back
     - Short and header-only tiles behind worst-case tiles
     - Header-only tile behind a 9-plane row 0
     - Cycles per worst-case tile, tiles 16 to 47 of 48
     - Sustained cycles per worst-case tile, tiles 60 to 239 of 300
     - Target
   * - 12
     - 20
     - 29
     - 23
     - 29
     - 28
     - 22.61
     - 22.67
     - 22.67
   * - 13
     - 20
     - 29
     - 25
     - 29
     - 28
     - 22.61
     - 22.67
     - 20.92
   * - 14
     - 20
     - 29
     - 28
     - 29
     - 28
     - 22.61
     - 22.67
     - 19.43
   * - 15
     - 20
     - 29
     - 28
     - 29
     - 28
     - 21.52
     - 21.50
     - 18.13

The short tile codes only row 0 (Y, Co and Cg at full precision) in one payload
beat, so row 0 ends in the tile's last beat. The mixed case sends six worst-case
tiles, a short tile, three worst-case tiles, a header-only tile, two worst-case
tiles, a short tile, two header-only tiles and two worst-case tiles back to back.
The last case is a tile with one 9-plane segment in row 0 and nothing else,
followed at once by a header-only tile. The first rate column averages the
48-tile case over tiles 16 to 47, a window of 31 tiles that is not a whole number
of the dispatch period, so it gives 22.61 at L = 12, below 272 / 12. The
sustained rate averages 300 worst-case tiles sent back to back over tiles 60 to
239, 180 tiles, which is a whole number of the period at every accepted L. At
L = 12 it meets its target with the lanes busy in 100.0% of the 48-tile case's
lane-cycles, and at L = 13 to 15 the home groups of dispatch set the rate
(section Dispatch and lanes).
``python3 model/fbd_cycle.py --lanes 12`` prints the latency of every tile in each
case.

The testbench measures the RTL at the L that it reads from the LANES register,
12 as built. Its latency run (170 tiles) sends idle tiles of each kind,
header-only tiles behind one-segment tiles, 24 worst-case tiles back to back,
short and header-only tiles behind worst-case tiles and 40 mixed tiles. It ends
with short and narrow tiles whose last beat is held back by 0 to 24 cycles, each
followed at once by a header-only tile. Its workload run sends 200 worst-case
tiles back to back and averages tiles 20 to 140. That window of 120 tiles is a
whole number of the dispatch period at every L, so the average is exact. Its
cases run sends four vector files of the search's streams back to back at an
idle block and prints the latency of every tile, which must equal the model's
(``latency_meet``, ``latency_cut``, ``latency_cut_queue`` and
``latency_search``).

.. list-table:: Testbench figures at L = 12 (``signoff run signoff/fbd.toml --only lock,bench,coverage,mutants`` at commit 3758c4e)
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Figure
     - Result
   * - ``+test=latency``
     - Worst latency of every tile
     - 29 cycles
   * - ``+test=workload``
     - Cycles per worst-case tile
     - 22.666666666666668
   * - ``+test=workload``
     - Worst latency
     - 20 cycles
   * - ``+test=cases``, ``latency_meet``
     - Latency of tiles 1 and 2
     - 28 and 28 cycles, as the model
   * - ``+test=cases``, ``latency_cut``
     - Latency of tile 2 (tile 1 is cut)
     - 29 cycles, as the model
   * - ``+test=cases``, ``latency_cut_queue``
     - Latency of tiles 1, 3 and 6 (the others are cut)
     - 19, 29 and 28 cycles, as the model
   * - ``+test=cases``, ``latency_search``
     - Worst latency of the nine tiles that are not cut
     - 28 cycles (tile 7), every tile as the model, six tiles unlike the file
       (open, section Soundness)

The worst latency of the latency run is that of a narrow tile whose row 0 ends
in a last beat held back on the port. In the workload run ``burst_valid``
waited on ``burst_ready`` in 2,129 of 4,568 cycles, about 10.6 per tile. Three of
them are the wait for header beat 1, and the rest hold the tiles to the lanes'
22.67 cycles against the port's 15.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``clk``
     - ``clk``
     - 888.8 ps
     - 10 ns
   * - ``reg_clk``
     - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - Not used. The register domain runs from ``clk`` through
       ``fbd_clock_mux``.

The uncertainty is 27 ps for setup and 8 ps for hold on both clocks.


Resets
======

``rst_n`` resets the core and ``reg_rst_n`` the register domain. Each goes through
a two-flop ``fbd_sync`` in its own domain, with no asynchronous pins, and every
flop uses the synchronized reset (``core_reset``, ``reg_reset``) synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Each reset must be held
for at least 4 cycles of its clock, and a reset takes effect 2 to 3 cycles after
its pin changes.

Core reset alone drops every tile in the buffer and in flight, clears the sticky
flags, the admission registers and the slots, and holds ``burst_ready`` and
``pixel_valid`` low until the first stable CTRL value has been applied after the
reset (``ctrl_valid``). The register port keeps working, reads STATUS with the
cleared flags and BUSY low, and acknowledges a clear request that is in flight.

Register reset alone returns CTRL to 0x3 (ENABLE 1, TRANSFORM 1, FORMAT 0), holds
``reg_ack`` low, and drops a clear request held by the register side. Tiles keep
flowing, and the core applies the default CTRL through the same synchronizers, so
the applied value equals the register again within a few core cycles. The sticky
flags live in the core and are not cleared.

No port accepts a transfer while the logic behind it is in reset. The L2 burst
source and the pixel receiver must be reset together with ``rst_n``, so that the
first burst beat after a core reset is header beat 0 of a tile and the receiver's
beat count restarts. The block cannot recognize the rest of a tile cut short by
the reset.


Crossings
=========

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 20 14 44 22

   * - Signal
     - Direction
     - Method
     - Maximum delay
   * - CTRL bits (4)
     - reg to core
     - One two-flop synchronizer per bit. The core applies a value only when two
       successive synchronized samples are equal, so a sample mixing old and new
       bits is never applied. ``ctrl_valid`` rises with the first applied value
       after core reset.
     - 800 ps
   * - STATUS flags (4)
     - core to reg
     - Sticky levels set by the parser and buffer pulses, one two-flop
       synchronizer per bit
     - 5 ns
   * - BUSY
     - core to reg
     - Level through two flops
     - 5 ns
   * - Flag clear request and mask
     - reg to core
     - Four-phase handshake. The register side holds a 4-bit mask and a
       request level until the synchronized acknowledge returns. The core clears
       the masked flags once per request and raises its acknowledge.
     - 800 ps
   * - Flag clear acknowledge
     - core to reg
     - Two-flop synchronizer
     - 5 ns

The maximum delays are set in the constraints with ``set_max_delay
-ignore_clock_latency``. The CTRL bound of 800 ps, below one core period, keeps
the skew between the four bits under one sample, which the two-sample filter
needs. The mask and the request are loaded at the same ``reg_clk`` edge. The
core reads the mask only after the request has passed its two synchronizer flops,
so the mask is stable by then.

A flag set in the same core cycle as its clear stays set. A clear written while
an earlier clear is still in flight is merged into the next request. Register
reset alone restarts the handshake: a request already held is dropped, and the
register side starts a new one only when the synchronized acknowledge is low.
Core reset alone clears the flags, and the core's acknowledge follows the
synchronized request during the reset, so a request in flight completes. The
synchronizers have no reset and keep sampling while their domain is in reset.

In test mode ``scan_mode`` selects ``clk`` for the register domain through
``fbd_clock_mux``, so all nine chains shift on ``clk``. In ``func``, ``scan_mode``
is held low by case analysis.


Timing budget
=============

At SS, 0.63 V and 100 C, a register-to-register stage has about 710 ps of logic
and wire::

    (888.8 - 27 uncertainty - 24 setup - 15 derate on ~150 ps of clock) / 1.05
        - 70 clock-to-Q of SDFHx1 = 714 ps

The lane loop (significance deciding each sign bit's position, and each plane's
consumption deciding the next plane's window) is the critical path. It cannot be
pipelined at the tile rate and is built as a carry-select over the eight
coefficients with the nine possible window shifts precomputed, with SLVT cells
first. The aligner's funnel stages, the refill bus and group bus stages and the
admission prediction are each held to 710 ps.

The macros' 218 ps read and 50 ps setup take a 10% derate, so every macro
output is registered before any logic and every macro input comes from a flop
within about 40 um. The burst port has 355 ps outside the block and the pixel
port 445 ps, which leaves about 507 ps and 417 ps after uncertainty for the wire,
buffering and setup inside. Every port is therefore registered next to its pin,
and those registers sit within 30 ps of the mean clock arrival. The register port has 2.25 ns each way
in its 5 ns period. Flops and clock buffers are LVT, SLVT is kept below 32% of
cells, and hold is repaired at FF with the macros' 50 ps hold in mind.

The flow repairs setup with a margin, because extracted parasitics give less
slack than the estimates that the repairs read. In run ``closure-2`` global route
read 25 ps more slack than the extracted route, and routing every net again after
the post-route repair moved the worst slack by 16 ps. The repairs up to global
route therefore keep 30 ps (``SETUP_MARGIN``) and the post-route repair keeps
20 ps (``ROUTE_SETUP_MARGIN``). Hold repairs keep the same setup margin, because
hold buffers at the burst buffer's input register otherwise took 20 ps of it
back after global route.


Speed grade at 1.2 GHz
----------------------

Release 1.1 adds a speed grade: the final revision's function (the base with ECO 1
and ECO 2) implemented anew from synthesis at a core period of 833.3 ps, on the
same outline, pins, macro plan and grid (``make fbd1200-gds``, sign-off
configuration ``fbd1200``). The register clock (5 ns), the scan shift clock
(10 ns), the uncertainties, the derates and the corners are release 1.0's. The
port budgets stay in absolute time, because the neighbours' delays do not
shrink with the clock. The tile rate in cycles is unchanged, so the worst-case
tile takes 22.67 x 0.8333 = 18.9 ns against 20.1 ns at 1.125 GHz, and the
latency limit stays 31 cycles. The constraints are release 1.0's with the core
period line changed, written by ``scripts/speed_grade_sdc.py`` into
``constraints/fbd1200/``.

A register-to-register stage then has about 657 ps of logic and wire::

    (833.3 - 27 uncertainty - 24 setup - 15 derate on ~150 ps of clock) / 1.05
        - 70 clock-to-Q of SDFHx1 = 657 ps

The burst port keeps 833.3 - 355 - 27 = 451 ps inside the block (507 ps at
1.125 GHz) and the pixel port 361 ps (417 ps).

The trial (run ``fbd1200-1``, ``runs/fbd1200-1.rst``) synthesized the final
revision at 833.3 ps to 81,751 cells and placed it with scan flops, clock gates,
derates and uncertainty. Before setup repair at placement the worst slack was
-446.8 ps and the total -147.8 ns; the repair of the placement stage closed it to
+0.9 ps with ideal clocks, resizing 769 cells, 549 of them to SLVT (0.6% of
cells). After the tree, with propagated clocks and placement parasitics, the
classes stood as follows (``scripts/path_classes.tcl`` on ``4_cts.odb``, worst
setup slack at SS):

.. list-table:: Path classes after the clock tree, speed grade trial
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Worst slack
     - Endpoints under 60 ps
   * - Burst port input (``burst_valid``) to the burst buffer's drain state
     - +11.2 ps
     - 4
   * - Pixel port input (``pixel_ready``) to the output registers
     - +14.3 ps
     - 73
   * - Burst buffer read register into the header parser
     - +22.5 ps
     - 45
   * - Bank write queue to the lane-to-bank transpose registers
     - +23.0 ps
     - 186
   * - Segment aligner beat count into its queue and beats
     - +23.6 ps
     - 29
   * - Lanes to the dispatch queue (refill bus)
     - +24.0 ps
     - 15
   * - Lanes' one-cycle plane loop
     - +33.4 ps
     - 32
   * - Macro read and write paths
     - more than +60 ps
     - 0

The plan for the speed grade follows from these classes.

* Vt. The repairs swap cells to SLVT by slack, under the specification's cap
  of 32% of cells. Release 1.0 used 1.2%; the trial used 0.6% at placement,
  and its final database 2.4% (2,020 of 84,407 cells, ``scripts/slvt_share.py``).
  Clock buffers and hold cells are inserted as LVT; the setup repairs swapped
  198 flops and 2 hold cells to SLVT in run ``fbd1200-1``.
* Sizing. The repairs size and buffer by slack; no class needs hand sizing.
* Region densities. The lane regions keep release 1.0's density of 0.5 and the
  block 0.62; the trial met timing with them, so they are kept.
* Clock arrival. No class needs useful skew: the worst classes are the two
  ports, whose budgets count from the mean clock arrival, and the port
  registers stay within 5% of the period of it (32.3 ps of 41.7 ps at SS in the
  sign-off of run ``fbd1200-1``).
* RTL. No class needs a change: every class met timing after the clock tree's
  repair, so the speed grade keeps release 1.0's RTL.
* Hold. The dont-use pattern ``*xp*_ASAP7*`` bars the kit's hold cells HB1xp67
  to HB4xp67 from every repair. In the speed grade a hook of each stage with
  hold repair (``flow/hold_cells.tcl``) frees them for ``repair_timing -hold``
  alone, which then takes HB4xp67, the cell of the most hold delay per area. The
  classes of the hold cells are counted by ``scripts/hold_cells.py``.
* Clock cells. CKINVDC, the kit's clock inverter, is barred in synthesis and in
  every repair of the speed grade, so no clock-tree cell stands in a data path.
* Spare cells. Groups of spare cells for changes in metal only are placed after
  global placement (``flow/spares.tcl``, section Spare cells of the
  integration notes).


Floorplan
=========

The die is a rectangle of 2:1 aspect with its long axis west to east, sized so
that standard cells and macros fill 46% of the core. The RTL was frozen at
commit 2d4d93a, and for its netlist (82,737 cells) the outline is 240.84 x
120.42 um (29,001.95 um²) with a core of 238.68 x 118.26 um. With the tap cells
the starting utilization is 46.47% (``make check-floorplan``). The reference
model's latency search then found streams that the admission rule let past
31 cycles, and a LENGTH tile of 16 payload beats that the parser decoded wrongly,
so the RTL changed again and is frozen at commit 684f42c (82,084 cells). The
outline stays as it was. The trial netlist
before the timing changes gave 243.0 x 121.5 um. The positions below were
placed by ``make floorplan`` on the trial outline, with x measured from the
die's west edge. The frozen floorplan's macro and lane region positions are
printed by the same command (``build/fbd/2_2_macros.log``).

.. list-table:: Regions, west to east
   :header-rows: 1
   :widths: 14 22 64

   * - Region
     - Width
     - Contents
   * - West
     - 36.7 um, to x = 37.7 um
     - The burst buffer's four macros as two columns of two (each column
       8.36 x 60.4 um), facing each other across a 19.72 um channel with the
       input register, the write logic and the read registers. The western
       column is mirrored so that its pins face the channel.
   * - Front end
     - 72.9 um, to x = 110.6 um
     - The header parser, aligner, admission logic and dispatch, placed
       without regions. The register port sits at the south edge.
   * - Middle
     - 70.9 um, to x = 181.4 um
     - The lanes as a grid of regions that hold only the lanes' cells, one row
       of regions per lane group and ceil(L / 4) columns (3 x 4 at L = 12),
       23.6 x 29.8 um each. The refill bus runs east along the rows and each
       group bus leaves its row eastward.
   * - East
     - 60.5 um, to x = 241.9 um
     - An 8.64 um gap and the macro halo beside the lane grid, then the eight
       bank macros as two columns of four (each column 6.08 x 81.6 um), one
       row per channel, facing each other across a 19.84 um channel with the
       crossbar, the bank write registers and the read registers. The output
       logic sits in the 17.7 um between the eastern column and the core edge.

Macros keep a halo, sit on the routing grid and leave no row under 14 um beside
them. Their signal pins are all on one M4 edge and face the channel. The burst
port pins are on the west edge on M6, the pixel port pins on the east edge on
M4, and the register port, clocks, resets and scan pins on the south edge on M5,
each group in the middle of its edge.
Signal routing uses M2 to M7. M8 and M9 belong to the chip's power.

The power grid has M1 and M2 rails, M5 straps that cross the macros' M4 supply
pins, M6 straps, and M7 straps as the block's top supply layer. The chip feeds the
block where its horizontal M8 straps cross the block's vertical M7 straps, and IR
drop is judged with feed points there, not with whole straps. Over the logic the
M5 and M6 straps are placed at a 5.4 um pitch. The M7 straps are placed at
2.7 um, and each macro has a grid of its own with M5 at 0.54 um and M6 at
1.08 um (``make floorplan``). Section Sizes and margins derives these pitches.
Static IR drop must stay within 2% per rail with each SRAM counted at 2.5 mW
above its own power.


Clocking and scan
=================

The ``clk`` tree is rooted at the ``clk`` pin on the south edge. The SRAM clock
pins hang on the tree that drives their registers, not on a separate macro tree.
Clock gates (``fbd_clock_gate``, an ICGx1 with its test enable on ``scan_en``)
gate each lane, the aligner window and the bank write registers. The port
registers sit within 30 ps of the mean clock arrival.

Scan uses SDFH flops, which have only a QN output, so the chains invert. There are
nine chains: chains 0 to 7 on the core domain and chain 8 on the register domain,
all shifted by ``clk`` at 10 ns because ``fbd_clock_mux`` selects ``clk`` for the
register domain when ``scan_mode`` is high. The chains are stitched by location
after synthesis, balanced, and none ends on a synchronizer's first stage. In the
RTL ``scan_out`` is tied low.

``scan_en`` is low in functional operation. Mode ``func`` therefore holds it low
by case analysis, together with ``scan_mode``, so that the paths from
``scan_en`` to every SE pin and clock gate test enable are not timed at
888.8 ps. Mode ``shift`` leaves ``scan_en`` free and times it at 10 ns.


Sizes and margins
=================

The sizes below are derived from the kit's LEF data and the trial netlist at
L = 12 (``make synth`` and ``make floorplan``).

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Macro area
     - 4 x 8.36 x 28.0 + 8 x 6.08 x 16.8 = 936 + 817 = 1,754 um²
   * - Cell area
     - 84,958 cells of 10,576 um² after synthesis, 0.124 um² on average. The
       floorplan swaps the 12,298 flops for SDFHx1 scan flops, 0.073 um² larger
       each, which gives 11,473 um², 0.135 um² on average.
   * - Die
     - (11,473 um² + 1,754 um²) / 0.46 = 28,753 um² of core. At 2:1 with a
       1.08 um core margin and whole 0.27 um rows this gives a die of
       243.0 x 121.5 um and a core of 240.84 x 119.34 um (28,742 um²).
   * - Lane grid
     - The lanes' own cell area, about 4,230 um² with scan flops, at the region
       density of 0.5 over the 119.34 um core height: 70.9 um, three columns of
       23.6 um at L = 12.
   * - Macro columns
     - Burst buffer 60.4 um (two macros at a 32.4 um pitch) and banks 81.6 um
       (four macros at a 21.6 um pitch), the pitch being the macro height and
       both 2.16 um halos rounded up to the 2.16 um grid. Centred in the core
       height, they leave 58.9 and 37.7 um for rows above and below them.
   * - Refill bus
     - One entry per group of 80 data, 4 plane, 5 index and 2 slot bits and a
       load valid for each of the group's 3 lanes, 94 wires, running east along
       each of the four lane rows: 376 wires.
   * - Group buses
     - Four buses of 8 x 10 coefficient bits plus 8 index, slot and valid bits:
       352 wires east to the crossbar.
   * - Horizontal tracks
     - Across the 121.5 um height, M4 (48 nm pitch) gives 2,531 tracks and M6
       (64 nm) 1,898. The 728 bus wires take about 16% of them before power
       straps, which the global route must confirm.
   * - West edge pins
     - ``burst_*``: 259 pins on M6 on every third free track, from y = 31.4 to
       90.4 um. The 256 data wires cross the western macro column on M6 (943
       tracks over its 60.4 um).
   * - East edge pins
     - ``pixel_*``: 131 pins on M4, from y = 51.4 to 70.1 um.
   * - South edge pins
     - Clocks and resets 4, ``reg_*`` 71, ``scan_*`` 20: 95 pins on M5, from
       x = 114.5 to 129.0 um.
   * - North edge
     - No pins.

The power grid is sized from the current that each region draws in the IR
analysis, which counts each SRAM at its Liberty power under the workload plus
2.5 mW, about 8.7 mW or 12.4 mA at 0.7 V (run ``fullpass-1``). The limit of 2% is
14 mV per rail.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Current density
     - A plane bank draws 12.4 mA over 102 um², 120 uA/um². The logic draws about
       70 mA over 27,000 um², 2.6 uA/um². The grid over a macro therefore carries
       about 50 times the current of the grid over the logic.
   * - First grid
     - M7 at 10.8 um and M5 at 2.16 um over the macros left the plane banks'
       pins 27.2 mV low (3.88%) in run ``fullpass-1``. The cells beside them were
       about 12 mV low, so 15 mV was lost between the straps above a macro and
       its pins: two or three M6 straps and three M5 straps per net carried each
       macro's 12.4 mA.
   * - M7 straps
     - Each M7 strap takes a feed where a chip M8 strap of its net crosses it,
       once every 20 um. Halving the pitch to 5.4 um puts one VDD and one VSS
       strap over each macro column and doubles the feeds. At 2.7 um every macro
       has two straps of each net above it, and no point of a strap is more than
       10 um from a feed.
   * - Macro grid
     - M5 at 0.54 um gives each net 11 straps across a plane bank and about 120
       V4 cuts into its eleven M4 supply pins. M6 at 1.08 um gives each net
       15 straps along it, each joined to both M7 straps above.
   * - Estimate
     - ``flow/ir_estimate.tcl`` (OpenROAD's ``analyze_power_grid`` with the same
       feeds and instance powers) gave 3.86% on VDD and 3.69% on VSS for the
       first grid on the placed database, within 0.02 points of sign-off, and
       1.10% and 1.11% for this grid (run ``ir-grid``).

The timing margins are in the timing budget above: 710 ps per stage against
888.8 ps, 1 cycle between the worst latency of 30 cycles (the testbench's
vectors ``latency_search``) and the 31-cycle bound, 2 cycles of arbitration
margin on F, and 5 cycles between D and its floor.


ECO rules
=========

The base revision already writes entries without planes straight to the banks,
flags p = 15 as reserved and decodes and ignores COMMAND bit 0, so the two ECOs of
the final revision change little logic. Each ECO adds or moves at most 1,500
instances on the routed base database, and its new flops join existing clock
leaves and scan chains.

ECO 1, constant alpha, makes p = 15 on the alpha channel give every pixel of the
row the 8-bit constant in header bits 11:4. The constant goes into the alpha bank
through the direct write path and no lane is used. On the other channels p = 15
keeps the RESERVED rule.

ECO 2, tile abort, must follow these rules. Section Tile abort (ECO 2) describes
how the final revision meets them.

* A write of COMMAND bit 0 raises a request level on the register side, held
  until the synchronized acknowledge returns (four-phase). The core acts once on
  the rising edge of the synchronized request, killing the oldest tile's lane
  work and buffer writes through the tile-slot term in their valids.
* A killed tile still sends all its remaining pixel beats, up to and including
  ``pixel_last``, under the normal valid/ready rules. Their data need not be the
  decoded pixels. Its unfinished rows count as complete, and its slot is freed
  only after its 16th beat is accepted. The pixel receiver therefore never loses
  a tile boundary.
* The core's request synchronizer keeps running during core reset, and the edge
  detector loads from the synchronizer's output during the reset. A request that
  is already high when core reset ends is acknowledged without acting, so a
  reset never kills a tile.
* If the killed tile's last burst beat has not been accepted yet, the burst port
  still takes the tile's remaining beats up to ``burst_last`` and drops them, so
  the framing with the L2 slice is kept.
* Register reset alone drops the request level, and the core sees a falling
  edge, which does nothing.


Constant alpha (ECO 1)
======================

The final revision adds the constant-alpha code. A subblock of channel 3 with
p = 15 gives every pixel of its row the alpha value A in header bits 11:4. It
decodes as coefficient 0 = A and coefficients 1 to 7 = 0, so that c0 + ci is A
in every column. Alpha is never transformed, so TRANSFORM does not change the
result, and FORMAT places A as for any alpha value. The subblock has no payload
and counts as length 0 in the offsets and in the tile's beat count, as in the
base revision. Header bits 15:12 are ignored. The code raises no flag. On
channels 0 to 2, p = 15 keeps the RESERVED rule, and a tile with both sets only
RESERVED. An encoder uses the code where all eight alpha values of a row are
equal. The header formats of the two revisions are otherwise the same.

The entry of a constant-alpha subblock is an entry without planes. It needs
only its header beat, is written to the alpha bank through the direct write
path four cycles after it leaves the subblock stream, and uses no lane. The
admission registers count no planes for it, so every stage depth, the latency
bound and the rate are those of the base revision, and the reference model's
timing is unchanged.

Path of the constant
--------------------

The constant travels in fields that an entry without planes does not use, so
that the parser, the aligner and their queues keep their flops. Plane counts
12 to 15 never occur on a valid alpha subblock and mark the constant entry.

.. list-table:: Where A is held
   :header-rows: 1
   :widths: 26 74

   * - Stage
     - Fields
   * - Header parser, stored rows
     - The alpha plane field holds 12 + A[7:6]. The alpha length field, A[6:0],
       stays in the row total and nowhere else.
   * - Parse stage
     - The offset moves by the lengths of channels 0 to 2 alone. Bits 5:0 of the
       alpha segment's start are replaced by A[5:0], the row total less the
       prefix of channels 0 to 2.
   * - Row stage and aligner queue
     - Plane count 12 + A[7:6] and start bits 5:0 as the fine shift. Nothing is
       fetched and the segment needs no payload beat.
   * - Aligner output
     - An entry without planes (``sub_planes`` = 0) with A in ``sub_data`` bits
       7:0.
   * - Dispatch
     - ``zero_constant``, 8 flops, loaded with the channel 3 direct write.
   * - Bank write
     - ``constant_queue``, 4 x 8 flops beside the channel 3 direct-write queue.
       The write presents A as coefficient 0 and zeros elsewhere.

The data of every other entry without planes is zero, so the channel 3 direct
writes of p = 0, HEADER and the other channels' RESERVED subblocks still write
zeros.

Cost
----

The change adds 40 flops on ``clk`` with their own enables, in the same
clocking as the direct-write registers beside them. On the base of commit
684f42c the whole netlist grows from 82,084 to 82,481 cells and from 12,338 to
12,378 flops (``make eco1-synth`` against ``make synth`` of the base, run
``eco1-function``). Synthesis restructures units whose RTL is unchanged as well,
so the difference is not the cost of the change alone. The four changed units
grow by 542 cells, well inside the 1,500 instances that an ECO may add or move.

.. list-table:: Cells per unit after synthesis (run ``eco1-function``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Base
     - ECO 1
     - RTL changed
   * - ``fbd_header_parser``
     - 7,869
     - 7,875
     - yes
   * - ``fbd_segment_aligner``
     - 16,210
     - 16,437
     - yes
   * - ``fbd_lane_dispatch``
     - 5,224
     - 5,306
     - yes
   * - ``fbd_bank_write``
     - 8,741
     - 8,968
     - yes
   * - ``fbd_burst_buffer``
     - 7,023
     - 6,997
     - no
   * - ``fbd_pixel_out``
     - 6,681
     - 6,562
     - no

The new logic sits on these paths, with the worst setup slack of their
endpoints at SS in run ``fullpass-1``: the stored alpha plane field (+291.5 ps),
the parse stage's offset (+91.7 ps) and alpha start bits 5:0 (+259.2 ps), the
aligner's output data bits 7:0 (+117.8 ps), and bits 7:0 of the channel 3 bank
write register (+10.9 ps), where A replaces the zero default behind the
crossbar's grants. That last path is the one to watch. The stored row total
loses the p = 15 term of the alpha length, so in the RTL the header path that
misses by 2.0 ps in ``fullpass-1`` gains no logic.

Verification
------------

The reference codec takes the revision from ``FBD_REVISION`` (``base`` or
``eco1``, ``eco1`` by default in the patched sources), and its self-test passes
in both (``make eco1-model``). The vector case ``constant_alpha`` follows
revision eco1, and ``error_reserved`` uses colour channels, so that it holds in
both revisions. The bench run ``constant_alpha`` sends constant-alpha tiles at an
idle block, a tile whose rows 0 to 3 hold no payload while its first payload
beat is held back 150 cycles (those rows must leave first), constant rows beside
the reserved code, mixed constant and coded alpha rows, constant tiles back to
back with worst-case tiles under the 31-cycle latency check, both ports under
back-pressure, and core and register resets in mid-traffic with constant tiles
right after each. The random seeds 2 and 3 run as one entry
(``+test=random +seed=2 +seeds=2``) to keep the bench within twelve runs.

.. list-table:: Function sign-off of the patched sources (run ``eco1-function``)
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench
     - 12 runs pass, 22.666666666666668 cycles per worst-case tile, worst latency
       29 cycles
   * - coverage
     - 99.69% of lines (1,291 of 1,295) and 99.25% of branches (530 of 534)
   * - mutants
     - 26 of 30 (87%) and 17 of 20 in control (85%), the survivors of the base
       revision, none in the ECO 1 logic
   * - hand mutants of the ECO 1 logic
     - 8 of 8 fail the bench


Tile abort (ECO 2)
==================

The final revision is ECO 2 made on ECO 1's database. Its sources are the frozen
sources with ``eco/eco1.patch`` and then ``eco/eco2.patch`` applied, which
``make eco2-src`` does in a copy in ``build/eco2/src``, so the ECO 2 patch is
written against the sources with ECO 1. It changes ``fbd_reg_port``,
``fbd_pixel_out``, ``fbd_lane_dispatch``, ``fbd_burst_buffer`` and the top level,
and adds the 12 flops below.

.. list-table:: Flops of the tile abort
   :header-rows: 1
   :widths: 30 16 10 44

   * - Flop
     - Unit
     - Domain
     - Function
   * - ``abort_request``
     - ``fbd_reg_port``
     - reg
     - Request level, held until the synchronized acknowledge returns
   * - ``abort_pending``
     - ``fbd_reg_port``
     - reg
     - A write that met a request in flight
   * - ``abort_ack_sync`` (2)
     - ``fbd_reg_port``
     - reg
     - Acknowledge synchronizer
   * - ``abort_request_sync`` (2)
     - ``fbd_reg_port``
     - core
     - Request synchronizer, without reset
   * - ``abort_ack``
     - ``fbd_reg_port``
     - core
     - Acknowledge and edge history, without reset
   * - ``tile_leaving``
     - ``fbd_pixel_out``
     - core
     - The oldest tile has every row read and waits for its 16th beat
   * - ``kill_active``, ``kill_slot`` (2)
     - ``fbd_pixel_out``
     - core
     - A tile is killed, and its slot

The flow's synthesis of the final revision's sources (``make eco2-synth``, run
``eco2-trial-1``) gives 81,672 cells and 12,389 flops, against 82,481 and 12,378
for ``make eco1-synth`` of ECO 1 on the same base. The cell count is not the size
of the change, because ABC maps every unit again and moves units that the patch
leaves alone.

Request and acknowledge
-----------------------

A write of 1 to COMMAND bit 0 raises ``abort_request``. The register side lowers
it when the synchronized acknowledge is high and raises a new request only when
that acknowledge is low again. A write that meets a request in flight is kept in
``abort_pending`` and raised once the handshake is over, and further writes in
that time merge with it.

In the core the request passes a two-flop synchronizer. ``abort_ack`` takes the
synchronized request in every cycle and serves as the edge history too. The core
acts in a cycle in which the synchronized request is high and ``abort_ack`` is
still low, outside core reset, which is within three ``clk`` cycles of the edge at
which ``reg_ack`` rises for the write. Neither the synchronizer nor ``abort_ack``
has a reset, so a request that the synchronizer already shows when core reset ends
finds ``abort_ack`` high and is acknowledged without acting. Register reset alone
clears ``abort_request`` and ``abort_pending``, and the falling edge that the core
then sees does nothing.

.. list-table:: Crossings of the final revision, beside those of section Crossings
   :header-rows: 1
   :widths: 20 14 44 22

   * - Signal
     - Direction
     - Method
     - Maximum delay
   * - Abort request
     - reg to core
     - Four-phase request level, two-flop synchronizer. The core acts on its
       rising edge.
     - 888.8 ps
   * - Abort acknowledge
     - core to reg
     - Level that follows the synchronized request, two-flop synchronizer
     - 888.8 ps

The delays are the constraints' bound of one core period between the two clocks,
which covers the new paths without a change to the constraints.

Killed tile
-----------

The abort kills the oldest tile that still has a row to read. The burst buffer
reports its count of tiles in the block, from the acceptance of header beat 0 to
the release of the slot, and the output sets ``tile_leaving`` when a tile's last
row is issued and clears it when the slot is released. When the count is larger
than ``tile_leaving``, the core sets ``kill_active`` and takes the slot of the read
pointer as ``kill_slot``. That slot holds the tile whose rows the output reads or
waits for, or will hold it once the parser opens it. Otherwise the block is empty
or its only tile has every row read, and the abort does nothing. An abort in the
cycle in which the oldest tile's last row is issued does nothing either. The kill
ends when the killed tile's last row is issued, and a second abort before that
names the same tile and changes nothing.

While the kill holds, an entry of ``kill_slot`` that enters the dispatch queue
from the subblock stream is queued with its data cleared and its planes kept. A
lane decodes it as any entry, and all-zero plane bits decode to zero coefficients,
so the entry writes zeros to the banks; an entry without planes writes a zero
constant through the direct path. Entries already in the dispatch queue or in a
lane finish normally. Every row of the killed tile therefore completes through its
own writes, the output sends the tile's 16 beats under the normal valid/ready
rules, and the slot is released after the 16th beat as for any tile. A row whose
four entries were all cleared is zero in every channel and leaves as zero pixels
whatever TRANSFORM and FORMAT are, so a tile killed before its first payload beat
is accepted leaves as 16 zero beats.

The lanes report the planes of a cleared entry in ``lanes_active`` as for any
decoded plane, so W stays the lane backlog, ``lanes_active`` keeps the base
revision's width and admission control is not changed. The kill therefore does
not shorten the killed tile's decode: its entries take their lane cycles, and a
tile behind it is timed as if there had been no abort.

The burst port is not changed. The killed tile's remaining beats are accepted as
usual, its expected final beat still waits for admission control, and their
payload is dropped with the entries. The parser reads the killed tile's headers,
so its STATUS flags are set as for any tile.

The kill cannot reach another tile. Entries leave the subblock stream in tile
order, and the killed tile's last row completes only after all its entries have
been written, so none of them is still before the dispatch queue when the kill
ends. The next tile in the same slot is opened only after the slot is released,
which comes after that row is read.

The first rule of section ECO rules names the tile-slot term in the valids of the
lane work and the bank writes, with the killed tile's unfinished rows counted as
complete. That form was not built. A result of the killed tile that is still in a
lane or a queue when its slot is released can no longer be told from a result of
the next tile in that slot, and would mark one of that tile's rows complete. A
lane that drops a segment reports no planes for it, so W would keep them, and once
W - N stays above L x (32 - D) admission control holds every later tile's last beat
for good; an earlier patch that dropped the segments hung in this way in the bench.
That patch then sent killed entries past the lanes with zero planes and reported
their planes to W through ``lanes_active``, which took a fifth bit. The fifth bit
changed the W sums in ``fbd_burst_buffer``, whose setup slack is about 40 ps in the
base revision, and a trial of ECO 2's apply stage on ECO 1's layout read -519 ps
of setup slack at ``burst_buffer.work[6]`` (run eco2-trial-1). The final revision
uses the slot term once, at the dispatch queue, where the entries are still in
tile order, clears the killed entries' data there and leaves the lanes, W and
admission control as they are.

ECO 1's direct path writes bits 7:0 of an entry without planes to the alpha bank
as the row's constant. Clearing all of a killed entry's data clears those bits
too, so a constant-alpha entry of the killed tile writes its alpha as zero. An
earlier patch that left them in place failed the abort run at the first tile
killed before its payload, whose 16 beats carried non-zero alpha.

Model
-----

The reference model has one revision switch, ``FBD_REVISION`` with ``base``,
``eco1`` or ``eco2``, which is ``eco1`` with the tile abort and the default in the
final revision's sources. The codec decodes revision eco2 as eco1. ``Block`` takes
its revision from the switch or from its ``revision`` argument, and
``run(..., aborts=...)`` takes the cycles in which the core sees the synchronized
request rise. Revisions base and eco1 ignore them. ``killed_beats`` gives the pixel
beats of a killed tile from the entries that the abort cleared.
``make eco2-model`` runs ``python3 -m model.selftest`` in all three revisions.

With one to six aborts in each of 300 random streams per lane count, the tiles
that are not killed keep the worst latency of the same streams without aborts at
every L, and W returns to 0 at the end of every stream. The figures come from
``python3 model/fbd_cycle.py --aborts 300`` in the final revision's sources (seed
1, about 80 seconds).

.. list-table:: Worst latency of tiles not killed, cycles (``--aborts 300``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - L
     - With aborts
     - Same streams without aborts
     - Tiles killed
   * - 12 to 15
     - 29
     - 29
     - 190 to 225

These streams draw their tiles after the abort cycles from one generator, so they
differ from those of section Soundness.

Test plan
=========

The top-level testbench (``tb/fbd_tb.sv``) checks every pixel beat against the
reference decoder and runs once for each entry below. Each run is one of the
``+test=`` plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - 200 worst-case tiles back to back. The sustained rate over tiles 20 to 140
       must be at most 272 / L cycles a tile, or 16 where that is more.
   * - latency
     - Idle block, back-to-back worst-case tiles, short and header-only tiles
       behind worst-case tiles, and a tile whose row 0 ends in a late last beat
       with a header-only tile behind it. No tile may exceed 31 cycles, except
       one cut by an early ``burst_last``.
   * - random (seeds 1 to 3)
     - Random tiles with random gaps on the burst port and random stalls on the
       pixel port, with TRANSFORM and FORMAT changing under traffic.
   * - errors
     - Every error flag, and early and late ``burst_last``, each followed by a good
       tile that must decode exactly, and the clearing of the flags. Then two
       directed streams timed against the frozen RTL, each after a core reset,
       in which every beat taken after the source waited on ``burst_ready`` must
       come in the RTL's cycle, counted from the stream's first beat. In the
       first, ten LENGTH tiles of
       18 beats without planes fill the buffer behind a pixel port held for 200
       cycles. In the second, a LENGTH tile of one payload beat with o = 200 and
       a 9-plane subblock in row 1 is followed by four tiles cut to header beat 0,
       the first 40 cycles later and the others 15 cycles apart, and then by a
       header-only tile.
   * - reset_core, reset_reg
     - Each reset alone in mid-traffic, after one and after two CTRL writes, with
       an access in the first cycle after the reset ends.
   * - ctrl
     - ENABLE, TRANSFORM and FORMAT changes applied at tile boundaries.
   * - registers
     - Reset values, writes to read-only, reserved and write-only addresses,
       BUSY, a COMMAND write under traffic, and requests back to back.
   * - cases
     - The committed vectors in ``tests/cases``. The six ``latency_*`` files
       are sent without stalls and with only their own source pauses. Every
       tile that is not cut must show exactly the model's latency, and at most
       31 cycles. ``error_length_long`` holds LENGTH tiles of 16 payload beats,
       where subblock 0 starts 4,096 bits before the tile's end.
   * - test_clock
     - ``scan_mode`` high with ``scan_en`` low and ``reg_clk`` held low. Register
       accesses and tiles must work with the register domain on ``clk``.

Beside the bench, ``scripts/xcheck.sh`` checks on the RTL and on the final
netlist that no control output is unknown after reset, and
``scripts/scan_flush.sh`` shifts a pattern through every one of the nine chains
of the final netlist. ``scripts/lane_pair.sh L`` runs the lane pairs of the
model's self-test through the RTL built with ``LANES`` = L (12 by default) and
fails when a tile's latency is above 31 cycles or differs from the model's, or
when a tile's last beat is accepted in another cycle than in the model.
``scripts/rate_runs.sh L`` sends the streams of section Mixed streams through the
same testbench and fails when a stream is slower than the worst-case tiles at L or
differs from the model's rate.

The final revision's bench adds the constant_alpha run of ECO 1 and two sets of
cases for the tile abort. A bench may have twelve runs, so the three random seeds
run one after the other in a single run (``+test=random +seed=1 +seeds=3``), and
the abort_reset cases run after the abort cases in one run
(``+test=abort +abort_reset``). Each set can still run alone as ``+test=abort``
or ``+test=abort_reset``. The registers run then
writes COMMAND with bit 0 clear under traffic, and its writes of ones to every
address include an abort with no tile in flight.

.. list-table:: Runs of the final revision for the tile abort
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - abort
     - An abort with no tile in flight. Aborts while the oldest tile is paused
       before payload beat 0, 3, 6 and 9, whose tiles behind must decode exactly
       within 31 cycles. An abort while six beats have left and the seventh waits
       with ``pixel_ready`` low. A read of COMMAND with bit 0 set on
       ``reg_wdata``. Aborts while the oldest tile has every row read, alone and
       with a tile behind it. Two aborts written back to back. Then 160 random
       tiles with random pauses inside tiles, random gaps and random stalls on the
       pixel port, and an abort every five tiles.
   * - abort_reset
     - An abort written during core reset, and a core reset that ends while the
       abort request is still high, each with a tile offered and a register read
       in the first cycle after the reset. The whole reset_reg run after an
       abort. An abort cut by a register reset, and one raised during a register
       reset and performed in the first cycle after it.

Every killed tile must still send 16 beats with ``pixel_last`` on the 16th and keep
an offered beat until it is accepted, and every other tile must decode exactly. A
tile killed before its payload must send zeros, and a tile killed while still
arriving must differ from its decoded pixels. Under random traffic the bench
cannot know which tile an abort reaches, so it lets each abort change one of the
two oldest tiles in the 80 cycles after the write, and fails when more tiles
change than there were aborts.

The mutant run of the admission fix (``signoff run signoff/fbd.toml --only
lock,design,bench,mutants,coverage``, its default draw) caught 28 of 30 mutants
over all modules and 17 of 20 in control logic (93.3% and 85.0%). The tool
judged two mutants of the first draw and one of the second equivalent and left
them out. Mutants 4 (``row0_late`` never set) and 17 (row reach inverted in the
depth masks) survived the same run without the exact latency checks and are now
caught by ``latency_late_row0`` and ``latency_header_only``. The run
``mutants-2`` repeated the check on the second freeze with the same result.

The run ``mutants-4`` caught 29 of 30 mutants over all modules and 18 of 20 in
control logic (96.7% and 90.0%). Mutants 19 and 92 are caught by the two timed
streams of the errors run. The tool's three survivors, 18, 108 and 109, are each
proved unobservable by ``scripts/mutant_equiv.sh`` (cases ``18``, ``108`` and
``109-shadow``), which the tool does not read. The table gives what was tried for
each of the five survivors of ``mutants-3``, from reading the RTL, from runs of
the mutated testbench and from proofs.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - What was tried
   * - 18
     - ``read_enable`` not cleared by core reset
     - One extra macro read in the first cycle of a core reset. A miter of two
       segment aligners failed in ``mutants-3``, because the window takes the
       port's data into its empty places and ``sub_data`` shows it while
       ``sub_valid`` is low. Proved in ``mutants-4`` by ``scripts/mutant_equiv.sh
       18`` (PDR, 21 s) on one copy of the burst buffer, the header parser and the
       segment aligner, as in the block, with the SRAM read data, the lanes and
       the pixel side free and ``burst_ready`` cut to a free input. A flag marks
       the macro output as different from the edge of the mutant's extra read,
       which follows a cycle of core reset in which a read is issued, until the
       original's next read. A second flag follows it a cycle later for the read
       register. While that flag is set, ``header_valid`` must be low and the aligner must load no window
       place. These are the only reads of the read register, and
       ``memory_data`` is read only by it. The list was made by reading the RTL
       and is not checked by the tool. The proof takes ``scan_en`` as low,
       because the window clock gates are written as enables. The same proof
       fails at step 7 with the flag set by header reads outside reset
       (``18-header``) and at step 11 with the flag set by payload reads outside
       reset (``18-payload``).
   * - 19
     - The fetcher's closing test never true (bit 4 stuck at 1), on the index
       after an issue
     - The tile's payload reader passes it a cycle late when its last two
       payload reads are issued back to back, so the tile's beats are freed a
       cycle late. This shows at the burst port where the source then waits on
       a full buffer. Caught in ``mutants-4`` by the first timed
       stream of the errors run, in which three of the 34 beats taken after a
       wait come a cycle late.
   * - 92
     - Row 0 taken as late regardless of the tile's beat count
     - R of a one-payload-beat tile with o > 176 reads 30 until the next header
       beat 0 instead of counting down, so F of a tile cut to header beat 0
       there is loaded up to 7 higher. The one-beat tiles of ``mutants-2`` and
       ``mutants-3`` had legal lengths, so row 0 was deep and the spread small.
       In such a stream rerun here, the first cut tile's F stayed below S + 22,
       which kept the difference out of P. Caught in ``mutants-4`` by the second timed stream
       of the errors run, found by a search of 36,855 streams with the frozen RTL
       and a mutated copy, 1,104 of which differed. Its one-beat tile has row 0
       in empty LENGTH subblocks and a spread of 10, the four cut tiles raise F
       without reaching the limit of P, and the header-only tile's header beat 1
       is taken 7 cycles late.
   * - 108
     - Direct-write row of channel 3 loaded only when no channel-3 entry is sent
     - The row then comes from the previous cycle's head entry, which held the
       same row in every stream tried, also where a row's channel 2 segment
       waits for a paused payload beat. Proved in ``mutants-3`` by
       ``scripts/mutant_equiv.sh 108`` (PDR, 27 s) on the segment aligner and
       the lane dispatch with free rows, lane inputs and read data. A shadow
       register loaded as the mutant loads ``zero_row[3]`` must equal it
       whenever ``zero_valid[3]`` is high, the only time the bank write reads
       it. The lane dispatch alone fails, because an empty queue keeps the tag
       shown while ``sub_valid`` is low, which the aligner keeps in the row.
       The same proof fails for a shadow loaded at channel 0's sends
       (``scripts/mutant_equiv.sh 108-channel0``), at step 8 in ``mutants-3``
       and at step 12 after the script's change in ``mutants-4``. On the
       dispatch of run ``dispatch-1`` the proof of ``108`` passed again (PDR,
       32 s) and ``108-channel0`` failed at step 13.
   * - 109
     - ``tile_beats`` loaded in every cycle instead of at SIZE
     - The total changes only at header beat 0 and header beat 1 of the next
       tile, when ``tile_beats`` is not read. ``scripts/mutant_equiv.sh 109``
       builds a miter of the original and the mutated burst buffer, with the
       SRAM macros cut out, and runs SymbiYosys (``abc pdr``) on it. In
       ``mutants-2`` it stayed undecided after 900 seconds, which counts as a
       failure. The same script finds a counterexample at step 7 for a
       non-equivalent mutant that never loads ``tile_beats``
       (``scripts/mutant_equiv.sh 109-never``). Proved in ``mutants-3`` by
       ``scripts/mutant_equiv.sh 109-shadow``, k-induction at depth 24 in 2 s
       on one copy with a shadow register loaded as the mutant loads
       ``tile_beats``. It asserts that the two agree whenever the effective
       position is HEAD1 or PAYLOAD or header beat 1 is in the input register,
       which are the conditions of every read of ``tile_beats``. That list was
       made by reading the RTL and is not checked by the tool. The same proof
       fails at step 5 for a shadow loaded at PEEK
       (``scripts/mutant_equiv.sh 109-peek``).

The mutant run of the final revision (``signoff run signoff/fbd_eco2.toml --only
lock,design,bench,coverage,mutants``, run ``eco2-function``, ECO 2 on ECO 1)
caught 28 of 30 mutants over all modules and 18 of 20 in control logic. Its four
survivors (18, 19, 93 and 110) change the same expressions as survivors 18, 19,
92 and 108 above. A first run left mutant 92 alive, a read of
COMMAND taken as an abort, and the abort run has read COMMAND with bit 0 set on
``reg_wdata`` since.
With the testbench of ``mutants-4`` the same check caught 29 of 30 mutants and 19
of 20 in control logic (96.7% and 95.0%). Mutants 19 and 93 fail the errors run,
and 18 and 110 survive. Run ``mutants-5`` proves both unobservable on the final
revision's sources with ``scripts/mutant_equiv.sh --rtl build/eco2/src/rtl``,
cases ``18`` (PDR, 10 s) and ``110`` (the method of 108, PDR, 35 s). The proof
of 110 leaves the kill inputs of the lane dispatch free. The reads behind both
proofs are the same in the final RTL. With the wrong loads, ``18-header`` fails at step 7,
``18-payload`` at step 10 and ``110-channel0`` at step 6.
