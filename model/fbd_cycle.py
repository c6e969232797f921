import argparse
import os
import random
import sys
from dataclasses import dataclass, field

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fbd_codec as codec

LATENCY_LIMIT = 31
# lane counts at which the admission rule keeps LATENCY_LIMIT
LANE_COUNTS = range(12, 16)
OUTPUT_BEATS = 16
BUFFER_BEATS = 64
TILE_LIMIT = 8
SLOTS = 4
GROUPS = 4
ENTRIES = codec.SUBBLOCKS
MAX_PLANES = 9
PREDICTION_LIMIT = 63
COUNTDOWN_LIMIT = 127
STREAM_LIMIT = 63
WORK_LIMIT = 2047
DISPATCH_QUEUE = 4
GROUP_QUEUE = 2
ZERO_QUEUE = 4


@dataclass(frozen=True)
class Stages:
    # cycles from a payload beat's acceptance to the segments it completes on the subblock stream
    payload_front: int = 7
    # cycles from header beat 0 and from header beat 1 to the entries of their rows on the stream
    header0_front: int = 11
    header1_front: int = 10
    # header beat 1 to the entries of rows 0 to 3 when it was offered late, because the parser then
    # holds row 0 until header beat 1 brings the tile's beat count
    count_front: int = 9
    # header beat 1 is taken this many cycles after header beat 0 at the earliest, and one cycle
    # less after it is first offered
    header_peek: int = 4
    # 16th pixel beat accepted to the first entry of the next tile in that slot
    release: int = 7
    # header beat 0 accepted to the cycle its planes are added to W
    header_sum: int = 2
    # plane decoded to the cycle lanes_active reports it
    active_report: int = 2


# fixed by the RTL's registers: stream to first plane (dispatch queue, refill register,
# lane load), last plane to bank write (result register, group bus, bank write register),
# bank write to its row's first pixel beat (read issued in the write cycle, then 7)
DISPATCH_DEPTH = 3
RESULT_DEPTH = 3
OUTPUT_DEPTH = 7


LANE_MARGIN = 18
WORST_PLANES = 272
# subblock stream free to the next tile's first pixel beat (row 0 through a 9-plane segment)
STREAM_DEPTH = 22
ARBITRATION_MARGIN = 2
# the earlier tiles' rows can queue too, so their output can end late
COUNTDOWN_MARGIN = 7
# above this backlog in planes per lane the tiles ahead still have results to queue
BUSY_PLANES = 2
# final beat accepted to the end of its tile's 16 stream cycles: 11 + 16 after header beat 0,
# and 7 + 16 after a payload beat or header beat 1
STREAM_AFTER_HEADER0 = 27
STREAM_AFTER_BEAT = 23


@dataclass(frozen=True)
class Admission:
    rule: str = "derived"
    lane_margin: int = LANE_MARGIN
    row0_depth: int = 29
    threshold: int = LATENCY_LIMIT + 1
    output_margin: int = 0
    stream_depth: int = 0
    arbitration_margin: int = 0
    countdown_margin: int = 0
    busy_planes: int = 0
    drain: bool = False

    @classmethod
    def derived(cls, stages, lane_margin=None, lanes=16):
        if lane_margin is None:
            lane_margin = LANE_MARGIN
        return cls("derived", lane_margin, row0_depth(stages, lanes),
                   output_margin=output_margin(lanes), stream_depth=STREAM_DEPTH,
                   arbitration_margin=ARBITRATION_MARGIN, countdown_margin=COUNTDOWN_MARGIN,
                   busy_planes=BUSY_PLANES, drain=True)


def output_margin(lanes):
    # where a group's lanes need more than 16 cycles for their share of a worst-case tile,
    # the tile's output stretches past 16 cycles by about one
    return 1 if WORST_PLANES // GROUPS > OUTPUT_BEATS * (lanes // GROUPS) else 0


def after_lane():
    # last plane decoded to first pixel beat valid
    return RESULT_DEPTH + OUTPUT_DEPTH


def lane_floor(stages):
    # a 9-plane segment started last, then the path to the pixel port
    return MAX_PLANES - 1 + after_lane()


def row0_depth(stages, lanes=16):
    # beat completing row 0 to its first pixel beat at an idle block, worst order of the
    # row's four segments (a 9-plane segment in the row's second stream cycle)
    rng = random.Random(0)
    tile = row0_tile(rng, channels=(0, 1, 2))
    case = Case("row 0", ["S"], [tile])
    record = run_case(case, lanes, stages, Admission("open", 0, 0))[0]
    return record.first_pixel - record.accepted[record.shape.row0_beat]


# tiles as the model sees them

@dataclass
class TileShape:
    name: str
    beats: int
    expected: int
    last_index: int
    lane_planes: list
    need_beat: list
    header_beat: list
    header_planes: tuple
    row0_planes: int
    row0_beat: int
    spread: int
    window: list

    @property
    def deepest(self):
        # subblock stream to the last bank write of the tile's deepest row
        return max(entry_depth(self.lane_planes[4 * r + c], c) for r in range(codec.ROWS) for c in range(4))


def shape_tile(name, beats):
    received = len(beats)
    header = [beats[0], beats[1] if received > 1 else 0]
    subblocks, total = codec.parse_headers(header)
    expected = codec.expected_beats(total)
    final = min(received, expected)
    payload_bits = codec.BEAT_BITS * max(0, final - 2)

    # the aligner sends an entry once the bits its decode can read are in
    need = []
    header_beat = []
    for sub in subblocks:
        own = min(sub.index // 16, received - 1)
        header_beat.append(own)
        if not sub.lane_planes or sub.offset >= payload_bits:
            need.append(own)
            continue
        end = min(sub.offset + 8 * sub.lane_planes + 8, payload_bits)
        need.append(max(own, 2 + (end - 1) // codec.BEAT_BITS))

    # where each entry starts in the tile's payload beats, whether it reads on into the next beat,
    # and whether it reads at all, from the expected beats as the parser has them
    window = []
    expected_bits = codec.BEAT_BITS * (expected - 2)
    for sub in subblocks:
        reads = min(8 * sub.lane_planes + 8, expected_bits - sub.offset) if sub.lane_planes else 0
        window.append((sub.offset // codec.BEAT_BITS,
                       sub.offset % codec.BEAT_BITS + reads > codec.BEAT_BITS, reads > 0))

    # row 0 is complete at the beat holding bit 79 of subblock 3's window
    end = min(subblocks[3].offset + codec.WINDOW_BITS, total)
    row0_beat = 1 if end == 0 else 2 + (end - 1) // codec.BEAT_BITS

    planes = [sub.lane_planes for sub in subblocks]
    return TileShape(name, received, expected, final - 1, planes, need, header_beat,
                     (sum(planes[:16]), sum(planes[16:])), sum(planes[:4]), row0_beat,
                     row_spread(planes), window)


ZERO_WRITE_DEPTH = 4


def entry_depth(planes, channel):
    # subblock stream to bank write; channels 2 and 3 leave a cycle after channels 0 and 1
    stream = 1 if channel >= 2 else 0
    return stream + (planes + DISPATCH_DEPTH + RESULT_DEPTH - 1 if planes else ZERO_WRITE_DEPTH)


def row_spread(planes):
    # how much deeper the deepest later row is than row 0; a stream that delivers one row every
    # two cycles turns this into a gap in the tile's output
    depth = [max(entry_depth(planes[4 * r + c], c) for c in range(4)) for r in range(codec.ROWS)]
    return max(0, max(depth[1:]) - depth[0])


@dataclass
class Segment:
    tile: int
    slot: int
    index: int
    planes: int
    ready: int = -1
    queued: int = -1
    first_beat: int = 0
    spans: bool = False
    fetch: bool = False

    @property
    def row(self):
        return self.index // 4

    @property
    def channel(self):
        return self.index % 4

    @property
    def address(self):
        return 8 * self.slot + self.row


@dataclass
class Lane:
    current: Segment = None
    planes: int = 0
    queued: Segment = None
    result: Segment = None


@dataclass
class TileRecord:
    shape: TileShape
    slot: int
    offer: int
    accepted: list = field(default_factory=list)
    header1_offer: int = -1
    last_accept: int = -1
    first_pixel: int = -1
    last_pixel: int = -1

    @property
    def latency(self):
        if self.first_pixel < 0 or self.last_accept < 0:
            return None
        return self.first_pixel - self.last_accept


def lowest(mask):
    return mask & -mask


def above(grant, width):
    # round-robin mask: the requesters after the one just granted
    full = (1 << width) - 1
    return ~((((grant << 1) & full) - 1) & full) & full


def choose_group(free, home, open_groups, idle):
    # an idle lane in an unused group first (home preferred), else the home group, else
    # wait while the home group is unused, else the lowest unused group with room
    allowed = free & open_groups
    idle_allowed = allowed & idle
    if idle_allowed:
        if idle_allowed & (1 << home):
            return 1 << home
        return lowest(idle_allowed)
    if allowed & (1 << home):
        return 1 << home
    if free & (1 << home):
        return 0
    return lowest(allowed)


class Block:
    def __init__(self, lanes, stages=Stages(), admission=None):
        self.lanes_count = lanes
        self.group_size = (lanes + GROUPS - 1) // GROUPS
        self.stages = stages
        self.admission = admission or Admission.derived(stages, lanes=lanes)
        self.activity = []
        self.events = None

    def run(self, shapes, starts=None, limit=20000, pauses=None):
        # pauses: {(tile, beat): cycles} that the source waits before offering a payload beat or
        # a tile's header beat 0, counted from the cycle after the beat before it is accepted
        st = self.stages
        rule = self.admission
        lane_total = self.lanes_count
        size = self.group_size
        # idle lanes draw entries away from their home group only where two or three groups
        # have a fourth lane
        idle_groups = 0xF if lane_total % GROUPS >= 2 else 0
        self.activity = []
        starts = starts or [0] * len(shapes)
        tiles = [TileRecord(shape, n % SLOTS, starts[n]) for n, shape in enumerate(shapes)]
        segments = []
        base = 0
        for n, shape in enumerate(shapes):
            for s in range(ENTRIES):
                first, spans, fetch = shape.window[s]
                segments.append(Segment(n, n % SLOTS, s, shape.lane_planes[s], first_beat=base + first,
                                        spans=spans, fetch=fetch))
            base += shape.expected - 2
        lanes = [Lane() for _ in range(lane_total)]

        # burst port
        pauses = pauses or {}
        source_tile = 0
        source_beat = 0
        previous_accept = -1
        ready = True
        tiles_in_system = 0
        draining = 0
        releases = {}
        buffered = 0

        # admission registers
        work = 0
        newest = 0
        newest_row0 = 0
        countdown = 0
        prediction_held = 0
        stream = 0
        row0 = 0
        row0_pending = False
        header_sums = {}
        decoded = {}

        # stream and dispatch
        stream_position = 0
        low_beat = 0
        queue = []
        sub_ready = False
        row_groups = 0
        refill = [None] * GROUPS
        refill_place = [0] * GROUPS
        zero_count = [0] * codec.CHANNELS
        zero_send = [None] * codec.CHANNELS

        # group buses, zero queues, crossbar
        lane_priority = [0] * GROUPS
        group_queue = [[] for _ in range(GROUPS)]
        urgent = [None] * GROUPS
        zero_queue = [[] for _ in range(codec.CHANNELS)]
        zero_taken = [False] * codec.CHANNELS
        source_priority = [0] * codec.CHANNELS
        bank_write = [None] * codec.CHANNELS

        # output
        written = [[False] * codec.CHANNELS for _ in range(SLOTS * codec.ROWS)]
        read_pointer = 0
        issued = None
        macro = None
        row_register = None
        row_half = 0
        out_tile = 0

        cycle = 0
        while cycle < limit and out_tile < len(tiles):
            prediction = self.predict(countdown, work, newest, row0_pending, row0, stream)
            admit = rule.rule == "open" or (prediction <= rule.threshold and not draining
                                            and countdown + self.countdown_margin(work, newest + newest_row0) <= rule.threshold)
            # S has a margin too, because a row 0 that it admits can queue behind a later row
            if rule.stream_depth and stream + rule.stream_depth + rule.arbitration_margin > rule.threshold:
                admit = False

            # burst port
            take = None
            final_taken = False
            header1_planes = 0
            offer = 0
            if source_tile < len(tiles):
                offer = max(previous_accept + 1 + pauses.get((source_tile, source_beat), 0),
                            tiles[source_tile].offer if source_beat == 0 else 0)
            if source_tile < len(tiles) and cycle >= offer and ready:
                take = (source_tile, source_beat)
                record = tiles[source_tile]
                shape = record.shape
                record.accepted.append(cycle)
                previous_accept = cycle
                if source_beat == 0:
                    record.header1_offer = cycle + 1 + pauses.get((source_tile, 1), 0)
                    tiles_in_system += 1
                    header_sums[cycle + st.header_sum] = shape
                if source_beat == 1:
                    header1_planes = shape.header_planes[1]
                if source_beat <= shape.last_index:
                    buffered += 1
                final_taken = source_beat == shape.last_index
                if source_beat == shape.beats - 1:
                    record.last_accept = cycle
                    source_tile += 1
                    source_beat = 0
                else:
                    source_beat += 1

            # subblock stream, up to two entries in order
            sent = []
            if sub_ready:
                while len(sent) < 2 and stream_position < len(segments):
                    seg = segments[stream_position]
                    if seg.ready < 0:
                        seg.ready = self.entry_ready(tiles, seg)
                    if seg.ready < 0 or cycle < seg.ready:
                        break
                    distance = seg.first_beat - low_beat
                    if seg.fetch and distance != 0 and (distance != 1 or seg.spans):
                        break
                    sent.append(seg)
                    stream_position += 1
                    if seg.index == ENTRIES - 1:
                        buffered -= tiles[seg.tile].shape.last_index + 1

            # The aligner's beat window moves up one beat a cycle, and only while an entry waits in
            # its queue. An entry that comes after the stream ran dry can wait a cycle for the
            # window with its beats already in.
            if stream_position < len(segments):
                head = segments[stream_position]
                if head.queued < 0:
                    head.queued = self.entry_queued(tiles, head)
                if 0 <= head.queued <= cycle and head.first_beat != low_beat:
                    low_beat += 1

            # dispatch: lane state seen by the two entries at the queue head
            load = [None] * lane_total
            for g in range(GROUPS):
                if refill[g] is not None:
                    load[GROUPS * refill_place[g] + g] = refill[g]
            pick = [0] * GROUPS
            group_open = 0
            group_idle = 0
            for g in range(GROUPS):
                best = None
                for j in range(size):
                    k = GROUPS * j + g
                    if k >= lane_total or lanes[k].queued is not None or load[k] is not None:
                        continue
                    if best is None or (lanes[k].planes, j) < best:
                        best = (lanes[k].planes, j)
                    group_open |= 1 << g
                    if lanes[k].planes == 0:
                        group_idle |= 1 << g
                if best is not None:
                    pick[g] = best[1]
            dispatched = []
            groups = row_groups
            taken_groups = 0
            refill_next = [None] * GROUPS
            send_next = [None] * codec.CHANNELS
            for seg in queue[:2]:
                if seg.channel == 0:
                    groups = 0
                if seg.planes == 0:
                    if zero_count[seg.channel] >= ZERO_QUEUE or send_next[seg.channel] is not None:
                        break
                    send_next[seg.channel] = seg
                    dispatched.append(seg)
                    continue
                home = (seg.channel & 2) | ((seg.channel ^ seg.row) & 1)
                group = choose_group(~(groups | taken_groups) & 0xF, home, group_open, group_idle & idle_groups)
                if not group:
                    break
                groups |= group
                taken_groups |= group
                refill_next[group.bit_length() - 1] = seg
                dispatched.append(seg)

            # lanes
            lane_step = []
            active = 0
            for k, lane in enumerate(lanes):
                last_plane = lane.planes == 1
                advance = lane.current is not None and (not last_plane or lane.result is None)
                finish = advance and last_plane
                free = lane.current is None or finish
                take_queued = free and lane.queued is not None
                take_load = free and lane.queued is None and load[k] is not None
                lane_step.append((advance, finish, take_queued, take_load))
                active += int(advance)

            # group buses, the row the output waits for first, then round robin
            taken = [False] * lane_total
            incoming = [None] * GROUPS
            urgent_push = [False] * GROUPS
            grants = [0] * GROUPS
            for g in range(GROUPS):
                request = 0
                urgent_request = 0
                for j in range(size):
                    k = GROUPS * j + g
                    if k < lane_total and lanes[k].result is not None:
                        request |= 1 << j
                        if lanes[k].result.address == read_pointer:
                            urgent_request |= 1 << j
                if urgent[g] is None and urgent_request:
                    grant = lowest(urgent_request)
                    urgent_push[g] = True
                elif len(group_queue[g]) == GROUP_QUEUE:
                    grant = 0
                else:
                    grant = lowest(request & lane_priority[g]) or lowest(request)
                grants[g] = grant
                if grant:
                    k = GROUPS * (grant.bit_length() - 1) + g
                    taken[k] = True
                    incoming[g] = lanes[k].result

            # crossbar, one write per channel bank
            heads = [urgent[g] if urgent[g] is not None else
                     (group_queue[g][0] if group_queue[g] else None) for g in range(GROUPS)]
            writes = [None] * codec.CHANNELS
            write_grant = [0] * codec.CHANNELS
            for c in range(codec.CHANNELS):
                sources = [heads[g] if heads[g] is not None and heads[g].channel == c else None
                           for g in range(GROUPS)]
                sources.append(zero_queue[c][0] if zero_queue[c] else None)
                request = sum(1 << n for n, seg in enumerate(sources) if seg is not None)
                if not request:
                    continue
                urgent_request = sum(1 << n for n, seg in enumerate(sources)
                                     if seg is not None and seg.address == read_pointer)
                grant = (lowest(urgent_request) or lowest(request & source_priority[c])
                         or lowest(request))
                write_grant[c] = grant
                writes[c] = sources[grant.bit_length() - 1]

            # output: scoreboard, read issue, row register
            writing = [bank_write[c] is not None and bank_write[c].address == read_pointer
                       for c in range(codec.CHANNELS)]
            complete = all(written[read_pointer][c] or writing[c] for c in range(codec.CHANNELS))
            drain = row_register is not None and row_half == 1
            held = (int(issued is not None) + int(macro is not None)
                    + int(row_register is not None and not drain))
            issue = complete and held <= 1
            row_load = macro is not None and (row_register is None or drain)
            if row_register is not None:
                pixel = cycle + OUTPUT_DEPTH - 3
                record = tiles[out_tile]
                if row_register % codec.ROWS == 0 and row_half == 0:
                    record.first_pixel = pixel
                if row_register % codec.ROWS == codec.ROWS - 1 and row_half == 1:
                    record.last_pixel = pixel
                    releases[pixel + 1] = releases.get(pixel + 1, 0) + 1
                    out_tile += 1

            if self.events is not None:
                self.events += [("SUB", cycle, seg.slot, seg.index) for seg in sent]
                self.events += [("BW", cycle, c, bank_write[c].address)
                                for c in range(codec.CHANNELS) if bank_write[c] is not None]
                self.events += [("ADV", cycle, k, lanes[k].current.slot, lanes[k].current.index,
                                 lanes[k].planes) for k in range(lane_total) if lane_step[k][0]]
                if issue:
                    self.events.append(("ISS", cycle, read_pointer))
                self.events.append(("P", cycle, prediction, work, newest, countdown,
                                    row0_pending, row0, stream))

            # registers for the next cycle

            # admission
            decoded[cycle] = active
            header0 = header_sums.pop(cycle, None)
            added = header1_planes + (header0.header_planes[0] if header0 is not None else 0)
            reported = decoded.pop(cycle - st.active_report, 0)
            work = min(WORK_LIMIT, max(0, work + added - reported))
            if header0 is not None:
                newest = header0.header_planes[0] - header0.row0_planes
                newest_row0 = header0.row0_planes
            else:
                newest += header1_planes
            if final_taken:
                shape = tiles[take[0]].shape
                after = STREAM_AFTER_HEADER0 if take[1] == 0 else STREAM_AFTER_BEAT
                stream = min(STREAM_LIMIT, max(stream + ENTRIES // 2 - 1, after - 1))
                output_end = prediction_held + OUTPUT_BEATS - 2 + rule.output_margin
                if rule.rule == "derived" and shape.beats < shape.expected:
                    output_end += shape.spread
                elif rule.rule == "derived":
                    # the deepest row follows the tile's last stream cycle
                    output_end = max(output_end, stream + shape.deepest + OUTPUT_DEPTH)
                countdown = min(COUNTDOWN_LIMIT, output_end)
            else:
                countdown = max(countdown - 1, 0)
                stream = max(stream - 1, 0)
            prediction_held = prediction
            if take is not None and take[1] == tiles[take[0]].shape.row0_beat:
                row0_pending = False
                row0 = rule.row0_depth - 1
            else:
                if take is not None and take[1] == 0:
                    row0_pending = True
                row0 = max(row0 - 1, 0)

            # burst port
            released = releases.pop(cycle, 0)
            tiles_in_system -= released
            if rule.drain and final_taken and shape.beats < shape.expected:
                draining = tiles_in_system
            else:
                draining = max(0, draining - released)
            ready = self.burst_ready(tiles, source_tile, source_beat, take, cycle, admit, buffered,
                                     tiles_in_system)

            # dispatch
            queue = queue[len(dispatched):] + sent
            sub_ready = len(queue) <= DISPATCH_QUEUE - 2
            if dispatched:
                row_groups = groups
            refill = refill_next
            refill_place = pick
            for c in range(codec.CHANNELS):
                zero_count[c] += int(send_next[c] is not None) - int(zero_taken[c])

            # lanes
            for k, lane in enumerate(lanes):
                advance, finish, take_queued, take_load = lane_step[k]
                if finish:
                    lane.result = lane.current
                elif taken[k]:
                    lane.result = None
                if advance:
                    lane.planes -= 1
                if finish:
                    lane.current = None
                if take_queued:
                    lane.current = lane.queued
                    lane.planes = lane.current.planes
                    lane.queued = None
                elif take_load:
                    lane.current = load[k]
                    lane.planes = lane.current.planes
                if load[k] is not None and not take_load:
                    lane.queued = load[k]
            self.activity.append(active)

            # group buses, zero queues and bank write registers
            for g in range(GROUPS):
                popped = any(write_grant[c] == 1 << g for c in range(codec.CHANNELS))
                if popped and urgent[g] is not None:
                    urgent[g] = None
                elif popped:
                    group_queue[g].pop(0)
                if urgent_push[g]:
                    urgent[g] = incoming[g]
                elif incoming[g] is not None:
                    group_queue[g].append(incoming[g])
                    lane_priority[g] = above(grants[g], size)
            for c in range(codec.CHANNELS):
                popped = write_grant[c] == 1 << 4
                if popped:
                    zero_queue[c].pop(0)
                if zero_send[c] is not None:
                    zero_queue[c].append(zero_send[c])
                zero_taken[c] = popped
                if writes[c] is not None:
                    source_priority[c] = above(write_grant[c], 5)
            zero_send = send_next

            # output
            for c in range(codec.CHANNELS):
                if bank_write[c] is not None:
                    written[bank_write[c].address][c] = True
            if issue:
                written[read_pointer] = [False] * codec.CHANNELS
            if row_register is not None:
                row_half ^= 1
                if drain:
                    row_register = None
            if row_load:
                row_register = macro
                row_half = 0
                macro = None
            if issued is not None:
                macro = issued
            issued = read_pointer if issue else None
            if issue:
                read_pointer = (read_pointer + 1) % (SLOTS * codec.ROWS)
            bank_write = writes
            cycle += 1

        return tiles

    def entry_queued(self, tiles, seg):
        # first stream cycle of an entry from its row's arrival in the aligner, -1 while unknown
        st = self.stages
        record = tiles[seg.tile]
        shape = record.shape
        header = shape.header_beat[seg.index]
        if len(record.accepted) <= header:
            return -1
        when = record.accepted[header] + (st.header1_front if header else st.header0_front)
        # the beat count comes with header beat 0's read only when header beat 1 was offered at once
        if not header and shape.beats > 1 and record.header1_offer > record.accepted[0] + 1:
            if len(record.accepted) < 2:
                return -1
            when = max(when, record.accepted[1] + st.count_front)
        if seg.index == 0 and seg.tile >= SLOTS:
            previous = tiles[seg.tile - SLOTS].last_pixel
            if previous < 0:
                return -1
            when = max(when, previous + st.release)
        return when

    def entry_ready(self, tiles, seg):
        # earliest stream cycle of an entry once the beats it needs are in, -1 while unknown
        record = tiles[seg.tile]
        need = record.shape.need_beat[seg.index]
        if seg.queued < 0:
            seg.queued = self.entry_queued(tiles, seg)
        if seg.queued < 0 or len(record.accepted) <= need:
            return -1
        when = seg.queued
        if record.shape.lane_planes[seg.index] and need >= 2:
            when = max(when, record.accepted[need] + self.stages.payload_front)
        # beats past an early burst_last are read as zero beats, one a cycle after the cut
        first, spans, fetch = record.shape.window[seg.index]
        missing = 2 + first + spans - record.shape.beats
        if fetch and missing >= 0:
            if record.last_accept < 0:
                return -1
            when = max(when, record.last_accept + self.stages.payload_front + 1 + missing)
        return when

    def countdown_margin(self, work, newest):
        # the margin of F, which is wider while the lanes hold the tiles ahead of the newest
        rule = self.admission
        if max(work - newest, 0) > rule.busy_planes * self.lanes_count:
            return rule.countdown_margin
        return rule.arbitration_margin

    def predict(self, countdown, work, newest, row0_pending, row0, stream=0):
        # cycles from now to the first pixel beat of a tile whose last beat enters next cycle
        rule = self.admission
        lanes = self.lanes_count
        if rule.rule == "stated":
            return min(PREDICTION_LIMIT, max(countdown, -(-work // lanes) + rule.lane_margin))
        ahead = max(work - newest, 0)
        row0_term = rule.row0_depth + 1 if row0_pending else row0
        stream_term = stream + rule.stream_depth if rule.stream_depth else 0
        return min(PREDICTION_LIMIT,
                   max(countdown, -(-ahead // lanes) + rule.lane_margin, row0_term, stream_term))

    def burst_ready(self, tiles, source_tile, source_beat, take, cycle, admit, buffered,
                    tiles_in_system):
        # burst_ready of the next cycle; after a take the next beat must also be acceptable
        # as a new tile's first beat, because the beat taken may carry burst_last
        space = buffered <= BUFFER_BEATS - 2
        head_open = space and tiles_in_system <= TILE_LIMIT - 2
        if source_tile >= len(tiles) or source_beat == 0:
            if take is None:
                return head_open
            if take[1] == 0:
                return False
            # the port decides as if the tile's next expected beat could follow a cut
            return head_open and (take[1] + 1 != tiles[take[0]].shape.expected - 1 or admit)
        shape = tiles[source_tile].shape
        if source_beat == 1:
            if cycle < tiles[source_tile].header1_offer + self.stages.header_peek - 2:
                return False
            return space and (shape.expected != 2 or admit)
        gate = head_open if take is not None else space
        if source_beat >= shape.expected:
            return gate if take is not None else True
        return gate and (source_beat != shape.expected - 1 or admit)


# tiles for the cases

def worst_tile(rng):
    coefficients = []
    for s in range(ENTRIES):
        top = 1 << codec.PLANE_LIMIT[s % 4]
        coefficients.append([rng.choice((-1, 1)) * rng.randrange(1, top) for _ in range(8)])
    planes = [codec.PLANE_LIMIT[s % 4] for s in range(ENTRIES)]
    return codec.encode_tile(coefficients, planes)


def row0_tile(rng, channels=(0, 1, 2)):
    coefficients = [[0] * 8 for _ in range(ENTRIES)]
    planes = [0] * ENTRIES
    for channel in channels:
        top = 1 << codec.PLANE_LIMIT[channel]
        coefficients[channel] = [rng.choice((-1, 1)) * rng.randrange(1, top) for _ in range(8)]
        planes[channel] = codec.PLANE_LIMIT[channel]
    return codec.encode_tile(coefficients, planes)


def zero_tile():
    return codec.encode_tile([[0] * 8 for _ in range(ENTRIES)])


def pixel_tile(rng):
    pixels = [[tuple(rng.randrange(256) for _ in range(4)) for _ in range(8)] for _ in range(8)]
    return codec.encode_pixels(pixels, 1)


def sparse_tile(rng):
    coefficients = [[0] * 8 for _ in range(ENTRIES)]
    planes = [0] * ENTRIES
    for s in rng.sample(range(ENTRIES), rng.choice((1, 2, 4, 8, 16, 32))):
        planes[s] = rng.randint(1, codec.PLANE_LIMIT[s % 4])
        top = 1 << planes[s]
        coefficients[s] = [rng.choice((-1, 1)) * rng.randrange(top) if rng.random() < 0.8 else 0
                           for _ in range(8)]
    return codec.encode_tile(coefficients, planes)


@dataclass
class Case:
    name: str
    labels: list
    tiles: list
    sustained: bool = False
    starts: list = None


def cases(seed=1):
    rng = random.Random(seed)
    worst = [worst_tile(rng) for _ in range(48)]
    short = row0_tile(rng)
    single = row0_tile(rng, channels=(1,))
    zero = zero_tile()
    mixed = ["W"] * 6 + ["S"] + ["W"] * 3 + ["Z"] + ["W"] * 2 + ["S", "Z", "Z"] + ["W"] * 2
    pick = iter(worst)
    mixed_tiles = [next(pick) if label == "W" else short if label == "S" else zero
                   for label in mixed]
    return [
        Case("idle block, worst-case tile", ["W"], worst[:1]),
        Case("idle block, short tile, row 0 ends in its last beat", ["S"], [short]),
        Case("back-to-back worst-case tiles", ["W"] * 48, worst, sustained=True),
        Case("short and all-zero tiles behind worst-case tiles", mixed, mixed_tiles),
        Case("9-plane row 0 segment only, then header-only tile", ["A", "B"], [single, zero]),
    ]


def random_case(rng):
    tiles = []
    starts = []
    gap = 0
    for _ in range(20):
        draw = rng.random()
        if draw < 0.35:
            tiles.append(worst_tile(rng))
        elif draw < 0.5:
            tiles.append(pixel_tile(rng))
        elif draw < 0.7:
            tiles.append(sparse_tile(rng))
        elif draw < 0.8:
            tiles.append(zero_tile())
        else:
            channels = tuple(sorted(rng.sample(range(4), rng.randint(1, 4))))
            tiles.append(row0_tile(rng, channels))
        starts.append(gap if rng.random() < 0.2 else 0)
        gap += rng.choice((0, 0, 5, 10, 20))
    return Case("random", ["T"] * len(tiles), tiles, starts=starts)


def skewed_tile(rng):
    # precision piled on a few channels or rows, so that later rows outrun row 0
    draw = rng.random()
    planes = [0] * ENTRIES
    coefficients = [[0] * 8 for _ in range(ENTRIES)]
    for s in range(ENTRIES):
        row, channel = divmod(s, 4)
        top = codec.PLANE_LIMIT[channel]
        if draw < 0.3:
            count = top if rng.random() < 0.5 else 0
        elif draw < 0.5:
            heavy = channel >= 2 and rng.random() < 0.6
            count = 0 if row == 0 else (top if heavy else rng.choice((0, 1)))
        elif draw < 0.7:
            count = rng.choice((0, 0, 0, 1, top))
        else:
            count = rng.randint(0, top)
        planes[s] = count
        if count:
            low, high = 1 << (count - 1), 1 << count
            coefficients[s] = [rng.choice((-1, 1)) * rng.randrange(low, high) if rng.random() < 0.9 else 0
                               for _ in range(8)]
            coefficients[s][0] = rng.choice((-1, 1)) * rng.randrange(low, high)
    return codec.encode_tile(coefficients, planes)


def skewed_case(rng):
    tiles = [skewed_tile(rng) for _ in range(16)]
    if rng.random() < 0.5:
        tiles = [worst_tile(rng) for _ in range(rng.randint(1, 6))] + tiles
    return Case("skewed", ["T"] * len(tiles), tiles, starts=[0] * len(tiles))


# measurements

@dataclass
class Result:
    latencies: list
    rate: float = None
    utilization: float = None

    @property
    def worst(self):
        return max(999 if value is None else value for value in self.latencies)


def run_case(case, lanes, stages, admission):
    shapes = [shape_tile(label, tile.beats) for label, tile in zip(case.labels, case.tiles)]
    return Block(lanes, stages, admission).run(shapes, case.starts)


def measure(case, lanes, stages, admission):
    shapes = [shape_tile(label, tile.beats) for label, tile in zip(case.labels, case.tiles)]
    block = Block(lanes, stages, admission)
    tiles = block.run(shapes, case.starts)
    result = Result([t.latency for t in tiles])
    if case.sustained and tiles[-1].last_pixel > 0:
        first = len(tiles) // 3
        span = tiles[-1].last_pixel - tiles[first].last_pixel
        result.rate = span / (len(tiles) - 1 - first)
        window = block.activity[tiles[first].first_pixel:tiles[-1].first_pixel]
        result.utilization = sum(window) / (lanes * max(1, len(window)))
    return result


def rate_target(lanes):
    return max(272 / lanes, 16)


def rate_ok(result, lanes, case, goal=None):
    # one cycle of phase error over the measured window is allowed
    window = len(case.tiles) - 1 - len(case.tiles) // 3
    goal = rate_target(lanes) if goal is None else goal
    return result.rate is not None and result.rate <= goal + 1 / window


def back_end_rate(lanes, stages, case_list):
    # the rate that the back end reaches with no admission control
    for case in case_list:
        if case.sustained:
            return measure(case, lanes, stages, Admission("open", 0, 0)).rate
    return None


def evaluate(lanes, stages, admission, case_list, goal=None):
    worst = 0
    rate = None
    rate_pass = True
    for case in case_list:
        result = measure(case, lanes, stages, admission)
        worst = max(worst, result.worst)
        if case.sustained:
            rate = result.rate
            rate_pass = rate_ok(result, lanes, case, goal)
    return worst, rate, rate_pass


def admission_for(rule, stages, lanes, margin):
    if rule == "derived":
        return Admission.derived(stages, margin, lanes)
    return Admission(rule, 0 if margin is None else margin, 0)


def feasible_margins(lanes, stages, rule, case_list, margins, goal=None):
    good = []
    for margin in margins:
        admission = admission_for(rule, stages, lanes, margin)
        worst, rate, rate_pass = evaluate(lanes, stages, admission, case_list, goal)
        good.append((margin, worst, rate, worst <= LATENCY_LIMIT and rate_pass))
    return good


# reports

def describe(admission):
    if admission.rule == "stated":
        return f"rule stated: P = max(F, ceil(W / L) + D) with D {admission.lane_margin}"
    if admission.rule == "open":
        return "no admission control"
    return (f"rule derived, D {admission.lane_margin}, R loaded with "
            f"{admission.row0_depth - 1}, output margin {admission.output_margin}, "
            f"threshold {admission.threshold}")


def print_table(lanes, stages, admission):
    print(f"lanes {lanes}, {describe(admission)}")
    print(f"stage depths: {stages}")
    print(f"idle depth, beat completing a 9-plane segment to first pixel: "
          f"{idle_depth(stages, lanes)}")
    print(f"idle depth, beat completing row 0 to first pixel, worst order: "
          f"{row0_depth(stages, lanes)}")
    print()
    print(f"{'case':54} {'tiles':>5} {'worst':>5}  latency of every tile")
    for case in cases():
        result = measure(case, lanes, stages, admission)
        values = " ".join(f"{label}:{'hang' if value is None else value}"
                          for label, value in zip(case.labels, result.latencies))
        print(f"{case.name:54} {len(case.tiles):5} {result.worst:5}  {values}")
        if case.sustained and result.rate is None:
            print(f"{'':54} sustained rate not measured, the stream hangs")
        elif case.sustained:
            verdict = "meets" if rate_ok(result, lanes, case) else "misses"
            print(f"{'':54} {result.rate:.2f} cycles per worst-case tile over tiles 16 to 47, "
                  f"target {rate_target(lanes):.2f} ({verdict}), lane utilization "
                  f"{100 * result.utilization:.1f}%")
            sustained = sustained_rate(lanes, stages, admission)
            first, end = SUSTAINED_WINDOW
            print(f"{'':54} {'hang' if sustained is None else f'{sustained:.2f}'} cycles per worst-case "
                  f"tile over tiles {first} to {end - 1} of {SUSTAINED_TILES}")


def idle_depth(stages, lanes=16):
    # beat completing one 9-plane segment to its row's first pixel beat, idle block
    rng = random.Random(0)
    case = Case("single", ["A"], [row0_tile(rng, channels=(1,))])
    record = run_case(case, lanes, stages, Admission("open", 0, 0))[0]
    return record.first_pixel - record.accepted[record.shape.need_beat[1]]


SUSTAINED_TILES = 300
SUSTAINED_WINDOW = (60, 240)


def sustained_rate(lanes, stages, admission):
    # worst-case tiles without end, over a window that holds a whole number of dispatch periods
    shape = shape_tile("W", worst_tile(random.Random(1)).beats)
    tiles = Block(lanes, stages, admission).run([shape] * SUSTAINED_TILES, limit=40 * SUSTAINED_TILES)
    first, end = SUSTAINED_WINDOW
    if tiles[end - 1].last_pixel < 0:
        return None
    return (tiles[end - 1].last_pixel - tiles[first - 1].last_pixel) / (end - first)


def print_summary(stages, rule, margin):
    case_list = cases()
    short_names = ("idle W", "idle S", "W after W", "S, Z after W", "B after A")
    first, end = SUSTAINED_WINDOW
    print(describe(admission_for(rule, stages, 16, margin)))
    print(f"cycles/tile: tiles 16 to 47 of 48; sustained: tiles {first} to {end - 1} of {SUSTAINED_TILES}")
    print(f"{'lanes':>5} " + " ".join(f"{name:>12}" for name in short_names)
          + f" {'cycles/tile':>12} {'sustained':>10} {'target':>7}")
    for lanes in LANE_COUNTS:
        admission = admission_for(rule, stages, lanes, margin)
        worst = []
        rate = None
        for case in case_list:
            result = measure(case, lanes, stages, admission)
            worst.append(result.worst)
            if case.sustained:
                rate = result.rate
        rate_text = "hang" if rate is None else f"{rate:.2f}"
        sustained = sustained_rate(lanes, stages, admission)
        sustained_text = "hang" if sustained is None else f"{sustained:.2f}"
        print(f"{lanes:5} " + " ".join(f"{value:12}" for value in worst)
              + f" {rate_text:>12} {sustained_text:>10} {rate_target(lanes):7.2f}")


def print_derivation(stages, margins):
    case_list = cases()
    chosen = Admission.derived(stages)
    print(f"lane floor (9 - 1 + {after_lane()}): {lane_floor(stages)}, "
          f"chosen D {chosen.lane_margin}, row 0 depth {chosen.row0_depth}")
    print("a D passes when every case stays within 31 cycles and the rate is the target, or the "
          "back end's own rate where that is slower")
    print(f"{'lanes':>5} {'target':>7} {'back end':>8}  {'derived: D passing':19} "
          f"{'latency alone':14} {'stated: D passing':18} stated, best latency with the rate met")
    common = set(margins)
    for lanes in LANE_COUNTS:
        goal = max(rate_target(lanes), back_end_rate(lanes, stages, case_list))
        derived = feasible_margins(lanes, stages, "derived", case_list, margins, goal)
        stated = feasible_margins(lanes, stages, "stated", case_list, margins, goal)
        passing = [m for m, _, _, ok in derived if ok]
        bounded = [m for m, worst, _, _ in derived if worst <= LATENCY_LIMIT]
        common &= set(passing)
        stated_passing = [m for m, _, _, ok in stated if ok]
        rate_met = [(worst, m) for m, worst, rate, _ in stated
                    if rate is not None and rate <= goal + 0.05]
        best = f"{min(rate_met)[0]} cycles at D {min(rate_met)[1]}" if rate_met else "rate never met"
        print(f"{lanes:5} {rate_target(lanes):7.2f} {goal:8.2f}  {span_text(passing) or 'none':19} "
              f"{span_text(bounded) or 'none':14} {span_text(stated_passing) or 'none':18} {best}")
    print(f"D passing at every lane count: {span_text(sorted(common)) or 'none'}")


def span_text(values):
    if not values:
        return ""
    return f"{min(values)}..{max(values)}" if len(values) > 1 else str(values[0])


def print_random(stages, count, seed, lane_counts, margin, kind="random"):
    make = random_case if kind == "random" else skewed_case
    length = "20 tiles" if kind == "random" else "16 to 22 tiles"
    print(f"{kind} streams: {count} per lane count, {length} each, seed {seed}")
    for lanes in lane_counts:
        rng = random.Random(seed * 1000 + lanes)
        admission = Admission.derived(stages, margin, lanes)
        worst = 0
        over = 0
        for _ in range(count):
            latency = measure(make(rng), lanes, stages, admission).worst
            worst = max(worst, latency)
            over += latency > LATENCY_LIMIT
        print(f"lanes {lanes:2}: worst latency {worst}, streams above {LATENCY_LIMIT}: {over}")


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=16, choices=LANE_COUNTS)
    parser.add_argument("--summary", action="store_true",
                        help="worst latency of each case at every lane count")
    parser.add_argument("--rule", choices=("derived", "stated", "open"), default="derived")
    parser.add_argument("--margin", type=int, help="lane margin D")
    parser.add_argument("--derive", action="store_true",
                        help="sweep D for both rules at every lane count")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="N random streams per lane count")
    parser.add_argument("--skewed", type=int, default=0, metavar="N",
                        help="N streams of skewed tiles per lane count")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    stages = Stages()
    if args.derive:
        print_derivation(stages, range(0, 31))
        return
    if args.random:
        print_random(stages, args.random, args.seed, LANE_COUNTS, args.margin)
        return
    if args.skewed:
        print_random(stages, args.skewed, args.seed, LANE_COUNTS, args.margin, "skewed")
        return
    if args.summary:
        print_summary(stages, args.rule, args.margin)
        return
    print_table(args.lanes, stages, admission_for(args.rule, stages, args.lanes, args.margin))


if __name__ == "__main__":
    main()
