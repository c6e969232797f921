import argparse
import os
import random
import sys
from fractions import Fraction

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fbd_codec as codec
from model import fbd_cycle as cycle_model
from model.queue_search import tile_beats

# Streams that repeat a pattern of one to four tiles back to back, climbing on the plane counts
# of the pattern's tiles towards the largest excess of the rate over the worst-case tiles' own.
# The back end's own rate without admission control is printed beside it.

TILES = 144
WINDOW = (24, 144)
PATTERN_LIMIT = 4

# worst-case tiles back to back, cycles a tile (interface, section Latency and throughput)
RATE_LIMIT = {12: Fraction(272, 12), 13: Fraction(68, 3), 14: Fraction(68, 3), 15: Fraction(43, 2)}


def worst_planes():
    return [codec.PLANE_LIMIT[s % 4] for s in range(codec.SUBBLOCKS)]


def row_planes(rows):
    return [codec.PLANE_LIMIT[s % 4] if s // 4 in rows else 0 for s in range(codec.SUBBLOCKS)]


def rate(pattern, lanes, shapes, admission=None):
    keys = [tuple(planes) for planes in pattern]
    for key in keys:
        if key not in shapes:
            shapes[key] = cycle_model.shape_tile("T", tile_beats(key, 1))
    stream = [shapes[keys[n % len(keys)]] for n in range(TILES)]
    records = cycle_model.Block(lanes, cycle_model.Stages(), admission).run(stream, limit=60 * TILES)
    first, last = WINDOW
    if records[last - 1].last_pixel < 0:
        return None
    return Fraction(records[last - 1].last_pixel - records[first - 1].last_pixel, last - first)


def mutate(pattern, rng):
    pattern = [list(planes) for planes in pattern]
    tile = rng.randrange(len(pattern))
    choice = rng.random()
    if choice < 0.4:
        s = rng.randrange(codec.SUBBLOCKS)
        pattern[tile][s] = rng.randrange(codec.PLANE_LIMIT[s % 4] + 1)
    elif choice < 0.55:
        row = rng.randrange(codec.ROWS)
        top = rng.random() < 0.5
        for s in range(4 * row, 4 * row + 4):
            pattern[tile][s] = codec.PLANE_LIMIT[s % 4] if top else 0
    elif choice < 0.7:
        pattern[tile] = rng.choice((worst_planes(), [0] * codec.SUBBLOCKS,
                                    row_planes({0}), row_planes({rng.randrange(codec.ROWS)})))
    elif choice < 0.8 and len(pattern) < PATTERN_LIMIT:
        pattern.insert(tile, rng.choice((worst_planes(), [0] * codec.SUBBLOCKS, row_planes({0}))))
    elif choice < 0.9 and len(pattern) > 1:
        del pattern[tile]
    else:
        rng.shuffle(pattern)
    return pattern


def first_pattern(rng):
    length = rng.randrange(1, PATTERN_LIMIT + 1)
    pattern = []
    for _ in range(length):
        kind = rng.random()
        if kind < 0.4:
            pattern.append(worst_planes())
        elif kind < 0.6:
            pattern.append(row_planes({0}))
        elif kind < 0.7:
            pattern.append([0] * codec.SUBBLOCKS)
        else:
            pattern.append([rng.randrange(top + 1) if rng.random() < 0.6 else 0
                            for top in (codec.PLANE_LIMIT[s % 4] for s in range(codec.SUBBLOCKS))])
    return pattern


OPEN = cycle_model.Admission("open", 0, 0)


def excess(pattern, lanes, shapes):
    # rate under admission control against the worst-case tiles' rate
    ruled = rate(pattern, lanes, shapes)
    if ruled is None:
        return None
    return ruled - RATE_LIMIT[lanes]


def search(lanes, seed, starts, steps):
    rng = random.Random(seed * 1000 + lanes)
    shapes = {}
    worst = (None, None)
    for _ in range(starts):
        pattern = first_pattern(rng)
        score = excess(pattern, lanes, shapes)
        for _ in range(steps):
            if score is None:
                break
            trial = mutate(pattern, rng)
            trial_score = excess(trial, lanes, shapes)
            if trial_score is None or trial_score >= score:
                pattern, score = trial, trial_score
        if score is None:
            return None, pattern
        if worst[0] is None or score > worst[0]:
            worst = (score, pattern)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=12, choices=sorted(RATE_LIMIT))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", type=int, default=20)
    parser.add_argument("--steps", type=int, default=100)
    args = parser.parse_args()

    score, pattern = search(args.lanes, args.seed, args.starts, args.steps)
    if score is None:
        print(f"lanes {args.lanes}, seed {args.seed}: a stream did not finish")
        print(f"pattern: {pattern}")
        sys.exit(1)
    shapes = {}
    ruled = rate(pattern, args.lanes, shapes)
    alone = rate(pattern, args.lanes, shapes, OPEN)
    print(f"lanes {args.lanes}, seed {args.seed}: worst excess {float(score):+.2f} cycles a tile, "
          f"rate {float(ruled):.2f}, back end alone {float(alone):.2f}, "
          f"limit {float(RATE_LIMIT[args.lanes]):.2f}")
    for planes in pattern:
        print(f"  {planes}")
    sys.exit(1 if score > 0 else 0)


if __name__ == "__main__":
    main()
