import glob
import os
import random
import sys

from model import fbd_codec as codec

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def random_pixels(rng):
    return [[tuple(rng.randrange(256) for _ in range(4)) for _ in range(8)] for _ in range(8)]


def expected_beats(pixels, pixel_format):
    order = codec.FORMAT_ORDER[pixel_format]
    beats = []
    for row in range(8):
        for half in range(2):
            word = 0
            for k in range(4):
                pixel = dict(zip("RGBA", pixels[row][4 * half + k]))
                for byte, name in enumerate(order):
                    word |= pixel[name] << (32 * k + 8 * byte)
            beats.append(word)
    return beats


def round_trip(rng, count):
    for n in range(count):
        pixels = random_pixels(rng)
        transform = rng.randrange(2)
        pixel_format = rng.randrange(4)
        extra = [rng.choice((0, 0, 1, 3)) for _ in range(codec.SUBBLOCKS)]
        padding = [rng.choice((0, 0, 2, 8)) for _ in range(codec.SUBBLOCKS)]
        tile = codec.encode_pixels(pixels, transform, extra, padding)
        decoded = codec.decode_tile(tile.beats, transform, pixel_format)
        check(decoded.pixels == pixels, f"round trip {n}: pixels differ")
        check(decoded.flags == 0, f"round trip {n}: flags {codec.flag_text(decoded.flags)}")
        check(decoded.beats == expected_beats(pixels, pixel_format), f"round trip {n}: beat layout")
        check(len(tile.beats) == decoded.expected_beats, f"round trip {n}: beat count")


def byte_orders():
    pixel = (0x11, 0x22, 0x33, 0x44)
    wanted = (0x44332211, 0x44112233, 0x33221144, 0x11223344)
    for pixel_format, word in enumerate(wanted):
        check(codec.pack_pixel(pixel, pixel_format) == word, f"FORMAT {pixel_format} byte order")


def lossless_transform():
    for red in range(0, 256, 5):
        for green in range(0, 256, 3):
            for blue in range(0, 256, 7):
                y, co, cg = codec.forward_ycocg(red, green, blue)
                if not (0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255):
                    check(False, f"YCoCg range at {red} {green} {blue}")
                    return
                if codec.inverse_ycocg(y, co, cg) != (red, green, blue):
                    check(False, f"YCoCg inverse at {red} {green} {blue}")
                    return


def narrow_datapath(rng):
    # the low 8 bits of every result survive any datapath of 9 bits or more
    def wrap(value):
        value &= 0x1FF
        return value - 0x200 if value & 0x100 else value

    for _ in range(2000):
        channels = [rng.randrange(-1022, 1023) for _ in range(3)]
        y, co, cg = (wrap(v) for v in channels)
        t = wrap(y - (cg >> 1))
        green = wrap(cg + t)
        blue = wrap(t - (co >> 1))
        red = wrap(blue + co)
        wide = codec.inverse_ycocg(*channels)
        if tuple(v & 0xFF for v in (red, green, blue)) != tuple(v & 0xFF for v in wide):
            check(False, f"9-bit datapath differs at {channels}")
            return


def worst_case(rng):
    coefficients = [[rng.choice((-1, 1)) * rng.randrange(1, 1 << codec.PLANE_LIMIT[s % 4])
                     for _ in range(8)] for s in range(codec.SUBBLOCKS)]
    planes = [codec.PLANE_LIMIT[s % 4] for s in range(codec.SUBBLOCKS)]
    tile = codec.encode_tile(coefficients, planes)
    subblocks, total = codec.parse_headers(tile.beats[:2])
    check(total == 2432, f"worst-case payload {total} bits")
    check(len(tile.beats) == 12, f"worst-case tile {len(tile.beats)} beats")
    check(sum(sub.lane_planes for sub in subblocks) == 272, "worst-case lane-cycles")
    decoded = codec.decode_tile(tile.beats)
    check(decoded.coefficients == coefficients, "worst-case coefficients")
    return tile


def windows(tile, label):
    # a lane sees only 80 bits from the segment offset
    decoded = codec.decode_tile(tile.beats)
    final = min(len(tile.beats), decoded.expected_beats)
    payload_bits = codec.BEAT_BITS * max(0, final - 2)
    for sub in decoded.subblocks:
        if not sub.lane_planes:
            continue
        word = codec.segment_window(tile.beats, sub, payload_bits)
        values, used = codec.decode_segment(lambda k: (word >> k) & 1, 0, sub.lane_planes)
        check(values == decoded.coefficients[sub.index], f"{label}: window of subblock {sub.index}")
        check(used <= codec.WINDOW_BITS, f"{label}: subblock {sub.index} reads {used} bits")


HEADER_ONLY = ((0,) * codec.SUBBLOCKS, (0,) * codec.SUBBLOCKS)
HEAVY_ROW0 = ((8, 8, 9, 7, 7, 8, 9, 0, 1, 9, 8, 0, 8, 1, 0, 0, 2, 2, 2, 0, 2, 1, 2, 0, 8, 1, 2, 8, 2, 9, 0, 1),
              (68, 71, 77, 62, 62, 72, 77, 0, 13, 79, 70, 0, 69, 15, 0, 0, 21, 20, 21, 0, 23, 15, 23, 0, 70, 15,
               23, 72, 23, 78, 0, 12))
SINGLE_PLANES = ((8, 9, 9, 1, 1, 9, 1, 8, 1, 1, 9, 8, 8, 1, 1, 8, 1, 9, 1, 8, 1, 1, 1, 1, 8, 1, 1, 8, 1, 9, 1, 1),
                 (69, 78, 76, 14, 11, 78, 12, 67, 15, 14, 77, 67, 68, 11, 12, 69, 11, 75, 12, 70, 15, 13, 13, 11,
                  67, 14, 15, 66, 14, 75, 10, 11))
WORST_CASE = ((8, 9, 9, 8) * 8, (72, 80, 80, 72) * 8)

# tiles sent back to back from an idle block, as plane counts and coded lengths (the constant for
# p = 15) of each tile; in the first two pairs the second row 0 decodes while the first tile's last
# rows are still being written, in the next four a tile with a full row 0 follows a header-only
# tile and precedes another, in the last three with the first tile's header beat 1 offered late,
# and in the last pair the second tile's header beat 1 comes late enough that its row 0 finds the
# aligner's window a beat behind
LANE_PAIRS = (
    (((7, 8, 3, 8, 0, 9, 0, 0, 4, 0, 5, 1, 0, 0, 9, 8, 0, 2, 9, 1, 3, 5, 0, 3, 8, 0, 0, 0, 3, 5, 9, 0),
      (62, 71, 30, 70, 0, 79, 0, 0, 40, 0, 47, 13, 0, 0, 79, 68, 0, 21, 78, 13, 32, 47, 0, 31, 69, 0, 0, 0,
       29, 44, 79, 0)),
     ((0, 0, 9, 8, 3, 0, 6, 4, 3, 9, 9, 3, 8, 9, 4, 3, 2, 0, 3, 4, 0, 1, 0, 0, 3, 9, 6, 15, 8, 2, 9, 8),
      (0, 0, 78, 70, 31, 0, 55, 38, 30, 78, 79, 31, 69, 76, 38, 29, 21, 0, 29, 40, 0, 14, 0, 0, 31, 78, 54, 0,
       72, 22, 77, 71))),
    (((6, 9, 4, 3, 6, 0, 0, 4, 1, 9, 6, 15, 7, 0, 9, 5, 3, 8, 9, 0, 5, 7, 7, 6, 0, 9, 3, 4, 8, 4, 0, 0),
      (54, 74, 38, 26, 55, 0, 0, 34, 11, 75, 52, 51, 59, 0, 77, 47, 27, 68, 79, 0, 41, 60, 62, 52, 0, 74, 28, 39,
       68, 36, 0, 0)),
     ((0, 6, 0, 4, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 5, 3, 0, 0, 15, 0, 0, 9, 0, 0, 0, 0, 1, 0, 0, 0, 0),
      (0, 56, 0, 33, 0, 14, 0, 0, 0, 0, 0, 0, 0, 0, 0, 41, 32, 0, 0, 162, 0, 0, 80, 0, 0, 0, 0, 12, 0, 0, 0, 0))),
    (HEADER_ONLY, HEAVY_ROW0, HEADER_ONLY),
    (HEADER_ONLY, SINGLE_PLANES, HEADER_ONLY),
    (HEADER_ONLY, SINGLE_PLANES, HEADER_ONLY),
    (HEADER_ONLY, SINGLE_PLANES, HEADER_ONLY),
    (WORST_CASE, WORST_CASE),
)

# source pauses of a pair as Block.run takes them, {(tile, beat): cycles}
LANE_PAIR_PAUSES = {
    3: {(0, 1): 2},
    4: {(0, 1): 3},
    5: {(0, 1): 4},
    6: {(1, 1): 8},
}


def lane_pair_tiles(pair):
    # coefficient 0 sets the top plane, the others fill the rest of the nonzero count
    rng = random.Random(3)
    tiles = []
    for planes, lengths in LANE_PAIRS[pair]:
        coefficients = [[0] * 8 for _ in range(codec.SUBBLOCKS)]
        headers = [None] * codec.SUBBLOCKS
        for s, (count, length) in enumerate(zip(planes, lengths)):
            if count == codec.CONSTANT_CODE:
                headers[s] = (count, length)
            elif count:
                magnitudes = [rng.randrange(1 << (count - 1), 1 << count)]
                magnitudes += [rng.randrange(1, 1 << count) for _ in range(length - 8 * count - 1)]
                coefficients[s][:len(magnitudes)] = [rng.choice((-1, 1)) * m for m in magnitudes]
        tile = codec.encode_tile(coefficients, planes, headers=headers)
        fields = [codec.header_fields(tile.beats, s) for s in range(codec.SUBBLOCKS)]
        check(all(field == (count, length) or field[0] == count == codec.CONSTANT_CODE
                  for field, count, length in zip(fields, planes, lengths)), f"lane pair {pair}: header fields")
        tiles.append(tile)
    return tiles


def lane_pair_pauses(pair):
    return LANE_PAIR_PAUSES.get(pair, {})


def lane_pair_latency():
    from model import fbd_cycle as cycle_model

    for pair in range(len(LANE_PAIRS)):
        shapes = [cycle_model.shape_tile("T", tile.beats) for tile in lane_pair_tiles(pair)]
        pauses = lane_pair_pauses(pair)
        # the testbench covers the built count of 12
        for lanes in cycle_model.LANE_COUNTS[1:]:
            latencies = [record.latency for record in cycle_model.Block(lanes).run(shapes, pauses=pauses)]
            check(all(value is not None and value <= cycle_model.LATENCY_LIMIT for value in latencies),
                  f"lane pair {pair} at {lanes} lanes: latencies {latencies}")


def error_rules(rng):
    pixels = random_pixels(rng)
    coefficients = codec.pixels_to_coefficients(pixels, 1)
    clean = codec.encode_tile(coefficients)
    reference = codec.decode_tile(clean.beats)

    # invalid plane count: zeros, and its length still moves later segments
    headers = [None] * codec.SUBBLOCKS
    headers[6] = (12, 50)
    headers[4] = (9, 30)
    tile = codec.encode_tile(coefficients, headers=headers)
    decoded = codec.decode_tile(tile.beats)
    check(decoded.flags == codec.FLAG_HEADER, "HEADER flag")
    check(decoded.coefficients[6] == [0] * 8 and decoded.coefficients[4] == [0] * 8,
          "HEADER subblocks decode as zero")
    check(decoded.coefficients[7] == coefficients[7], "HEADER length advances the offsets")

    # constant code: zeros, no payload whatever bits 11:4 hold
    headers = [None] * codec.SUBBLOCKS
    headers[11] = (15, 0xFF)
    tile = codec.encode_tile(coefficients, headers=headers)
    decoded = codec.decode_tile(tile.beats)
    check(decoded.flags == codec.FLAG_RESERVED, "RESERVED flag")
    check(decoded.subblocks[12].offset == decoded.subblocks[11].offset, "RESERVED has no payload")
    check(decoded.coefficients[12] == coefficients[12], "RESERVED keeps later segments")

    # coded length out of range: decoded as if right, later offsets use the coded length
    natural = len(codec.encode_segment(coefficients[9], codec.minimum_planes(coefficients[9])))
    lengths = [None] * codec.SUBBLOCKS
    lengths[9] = natural + 20
    tile = codec.encode_tile(coefficients, lengths=lengths)
    decoded = codec.decode_tile(tile.beats)
    check(decoded.flags == codec.FLAG_LENGTH, "LENGTH flag")
    check(decoded.pixels == reference.pixels, "LENGTH with padding decodes the same pixels")
    lengths = [None] * 32
    lengths[0] = 0
    tile = codec.encode_tile(coefficients, [0] + [codec.minimum_planes(c) for c in coefficients[1:]],
                             lengths)
    check(codec.decode_tile(tile.beats).flags == 0, "p = 0 with length 0 is legal")
    lengths[0] = 9
    tile = codec.encode_tile(coefficients, [0] + [codec.minimum_planes(c) for c in coefficients[1:]],
                             lengths)
    check(codec.decode_tile(tile.beats).flags == codec.FLAG_LENGTH, "p = 0 with length 9")

    # early burst_last: missing payload reads as zero
    cut = 5
    early = codec.decode_tile(clean.beats[:cut])
    zeroed = codec.decode_tile(clean.beats[:cut] + [0] * (len(clean.beats) - cut))
    check(early.flags == codec.FLAG_FRAMING, "FRAMING flag, early")
    check(early.pixels == zeroed.pixels, "FRAMING early reads missing bits as zero")
    only_header = codec.decode_tile(clean.beats[:1])
    check(only_header.flags & codec.FLAG_FRAMING, "FRAMING on header beat 0")

    # late burst_last: extra beats dropped
    late = codec.decode_tile(clean.beats + [rng.getrandbits(256), rng.getrandbits(256)])
    check(late.flags == codec.FLAG_FRAMING, "FRAMING flag, late")
    check(late.pixels == reference.pixels, "FRAMING late drops the extra beats")

    # a legal-length segment that ends on the beat boundary reads on past the final beat
    fields = [(0, 8)] * 24 + [(8, 64)] + [(0, 0)] * 7
    values = [rng.choice((-1, 1)) * rng.randrange(1, 256) for _ in range(8)]
    stream = [0] * 192 + codec.encode_segment(values, 8)[:64]
    short_end = codec.assemble_tile(fields, stream)
    check(len(short_end.beats) == 3, "boundary tile has one payload beat")
    padded = codec.decode_tile(short_end.beats)
    extra = codec.decode_tile(short_end.beats + [(1 << 256) - 1])
    check(padded.flags == 0 and extra.flags == codec.FLAG_FRAMING, "boundary tile flags")
    check(extra.coefficients == padded.coefficients, "bits past the final beat read as zero")

    # later tiles stay in step
    stream = clean.beats[:cut] + clean.beats
    last = [False] * (cut - 1) + [True] + clean.last
    tiles, rest = codec.split_tiles(stream, last)
    check(len(tiles) == 2 and not rest, "split at burst_last")
    check(codec.decode_tile(tiles[1]).pixels == reference.pixels, "tile after early end")


def committed_vectors():
    names = sorted(os.path.basename(path)[:-len(".tiles.hex")]
                   for path in glob.glob(os.path.join(CASES, "*.tiles.hex")))
    check(names, "no vectors in tests/cases")
    for name in names:
        words = {}
        for suffix in ("burst", "pixel", "tiles"):
            with open(os.path.join(CASES, f"{name}.{suffix}.hex")) as handle:
                words[suffix] = [int(line, 16) for line in handle
                                 if line.strip() and not line.startswith("//")]
        burst = words["burst"]
        beats = [w & ((1 << 256) - 1) for w in burst]
        last = [bool(w >> 256) for w in burst]
        tiles, rest = codec.split_tiles(beats, last)
        descriptors = words["tiles"][1:]
        check(words["tiles"][0] == len(tiles) == len(descriptors) and not rest,
              f"{name}: tile count")
        produced = []
        for tile, descriptor in zip(tiles, descriptors):
            decoded = codec.decode_tile(tile, (descriptor >> 1) & 1, (descriptor >> 2) & 3)
            check(decoded.flags == descriptor & 0xF0, f"{name}: flags")
            check(len(tile) == descriptor >> 8, f"{name}: beat count")
            produced += [b | (int(k == 15) << 128) for k, b in enumerate(decoded.beats)]
        check(produced == words["pixel"], f"{name}: pixel beats")


def main():
    rng = random.Random(7)
    round_trip(rng, 300)
    byte_orders()
    lossless_transform()
    lane_pair_latency()
    narrow_datapath(rng)
    worst = worst_case(rng)
    windows(worst, "worst-case")
    for n in range(20):
        tile = codec.encode_pixels(random_pixels(rng), 1)
        lengths = [rng.choice((None, None, 3, 40, 90)) for _ in range(codec.SUBBLOCKS)]
        planes = [codec.PLANE_LIMIT[s % 4] for s in range(codec.SUBBLOCKS)]
        windows(tile, f"random {n}")
        windows(codec.encode_tile(codec.decode_tile(tile.beats).coefficients, planes, lengths),
                f"length error {n}")
    error_rules(rng)
    committed_vectors()
    for message in failures[:20]:
        print(f"FAIL {message}")
    if failures:
        print(f"selftest: {len(failures)} failures")
        sys.exit(1)
    print("selftest: pass")


if __name__ == "__main__":
    main()
