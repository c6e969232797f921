import argparse
import os
import random
import sys

sys.path.insert(0, os.getcwd())

from model import fbd_codec as codec
from model import fbd_cycle as cycle_model
from model import selftest
from model.rate_search import RATE_LIMIT, TILES, WINDOW
from scripts.pause_streams import write_stimulus

# plane counts and coded lengths of each kind of tile, and its beat count
EMPTY = (0,) * codec.SUBBLOCKS


def worst_but(subblock, planes):
    # the worst-case tile with one subblock at fewer planes, coded length 8p + 8
    counts, lengths = (list(field) for field in selftest.WORST_CASE)
    counts[subblock], lengths[subblock] = planes, 8 * planes + 8
    return (tuple(counts), tuple(lengths))


KINDS = {
    "W": (selftest.WORST_CASE, 12),
    "S": (((8, 9, 9) + EMPTY[3:], (72, 80, 80) + EMPTY[3:]), 3),
    "N": (((0, 9) + EMPTY[2:], (0, 80) + EMPTY[2:]), 3),
    "H": (selftest.HEADER_ONLY, 2),
    "R": ((EMPTY[:4] + (8, 9, 9, 8) + EMPTY[8:], EMPTY[:4] + (72, 80, 80, 72) + EMPTY[8:]), 4),
    # Ws-p: the worst-case tile with p planes in subblock s
    "W0-7": (worst_but(0, 7), 12),
    "W5-3": (worst_but(5, 3), 12),
    "W1-4": (worst_but(1, 4), 12),
}

PATTERNS = ("S", "W", "W,S", "S,W,W", "H,W,W,W", "S,S,W", "N,W,W", "H,S,W", "R", "W,W0-7,W5-3", "W1-4")


def kind_tile(kind, rng):
    # every coefficient nonzero, the first one setting the top plane
    (planes, lengths), beats = KINDS[kind]
    coefficients = []
    for count in planes:
        if not count:
            coefficients.append([0] * 8)
            continue
        magnitudes = [rng.randrange(1 << (count - 1), 1 << count)]
        magnitudes += [rng.randrange(1, 1 << count) for _ in range(7)]
        coefficients.append([rng.choice((-1, 1)) * m for m in magnitudes])
    tile = codec.encode_tile(coefficients, planes)

    fields = [codec.header_fields(tile.beats, s) for s in range(codec.SUBBLOCKS)]
    if fields != list(zip(planes, lengths)):
        sys.exit(f"tile {kind}: header fields {fields}")
    if len(tile.beats) != beats:
        sys.exit(f"tile {kind}: {len(tile.beats)} beats, not {beats}")
    return tile


def stream(pattern):
    kinds = pattern.split(",")
    if not kinds or any(kind not in KINDS for kind in kinds):
        sys.exit(f"pattern {pattern}: tiles are {', '.join(KINDS)}")
    rng = random.Random(5)
    made = {kind: kind_tile(kind, rng) for kind in sorted(set(kinds))}
    return [(kind, made[kind]) for kind in (kinds * TILES)[:TILES]]


def write(pattern, out):
    tiles = [tile for _, tile in stream(pattern)]
    write_stimulus(tiles, {}, out)
    print(f"tiles {len(tiles)} beats {sum(len(tile.beats) for tile in tiles)}")


def expect(pattern, lanes):
    shapes = [cycle_model.shape_tile(kind, tile.beats) for kind, tile in stream(pattern)]
    records = cycle_model.Block(lanes).run(shapes)
    ends = [record.last_pixel for record in records]
    if len(ends) != TILES or min(ends) < 0:
        sys.exit(f"pattern {pattern}: the model did not finish {TILES} tiles at {lanes} lanes")
    first, last = WINDOW
    print(ends[first - 1], ends[last - 1])


def limit(lanes):
    if lanes not in RATE_LIMIT:
        sys.exit(f"no rate limit for {lanes} lanes")
    cycles = RATE_LIMIT[lanes] * (WINDOW[1] - WINDOW[0])
    if cycles.denominator != 1:
        sys.exit(f"the limit at {lanes} lanes is not a whole number of cycles over the window")
    print(cycles.numerator)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("patterns", "window", "write", "expect", "limit"))
    parser.add_argument("--pattern", default="S")
    parser.add_argument("--out", default=".")
    parser.add_argument("--lanes", type=int, default=12)
    args = parser.parse_args()
    if args.command == "patterns":
        print(" ".join(PATTERNS))
    elif args.command == "window":
        print(*WINDOW)
    elif args.command == "write":
        write(args.pattern, args.out)
    elif args.command == "expect":
        expect(args.pattern, args.lanes)
    else:
        limit(args.lanes)


if __name__ == "__main__":
    main()
