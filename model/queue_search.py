import argparse
import dataclasses
import os
import random
import sys
import time

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import fbd_codec as codec
from model import fbd_cycle as cycle_model

# Streams of one or two tiles with deep and light segments between header-only tiles, which
# make later rows' results queue ahead of earlier rows in the group buses and the crossbar.
# Each start climbs on the plane counts of its tiles and on the source's pauses.

PAUSE_LIMIT = 6


def tile_beats(planes, seed):
    rng = random.Random(seed)
    coefficients = [[0] * 8 for _ in range(codec.SUBBLOCKS)]
    for s, count in enumerate(planes):
        if count:
            low, high = 1 << (count - 1), 1 << count
            values = [rng.choice((-1, 1)) * rng.randrange(1, high) if rng.random() < 0.7 else 0
                      for _ in range(8)]
            values[0] = rng.choice((-1, 1)) * rng.randrange(low, high)
            coefficients[s] = values
    return codec.encode_tile(coefficients, list(planes)).beats


@dataclasses.dataclass
class Stream:
    lead: int
    bodies: list
    tail: list
    pauses: dict

    def tiles(self):
        return [[0] * codec.SUBBLOCKS] * self.lead + self.bodies + [self.tail]


def first_stream(rng):
    bodies = []
    for _ in range(rng.choice((1, 2))):
        heavy_rows = rng.choice((2, 3, 4, 8))
        planes = []
        for s in range(codec.SUBBLOCKS):
            top = codec.PLANE_LIMIT[s % 4]
            if s // 4 < heavy_rows:
                planes.append(rng.choice((top - 1, top, top, 0)))
            else:
                planes.append(rng.choice((0, 0, 1, 1, 2, top)))
        bodies.append(planes)
    return Stream(rng.choice((0, 1, 2)), bodies, [0] * codec.SUBBLOCKS, {})


def mutate(stream, rng):
    bodies = [list(planes) for planes in stream.bodies]
    tail = list(stream.tail)
    pauses = dict(stream.pauses)
    for _ in range(rng.choice((1, 2, 3))):
        if rng.random() < 0.2:
            tile = rng.randrange(stream.lead + len(bodies) + 1)
            key = (tile, rng.choice((0, 1)))
            pauses[key] = rng.randint(0, PAUSE_LIMIT)
            continue
        planes = rng.choice(bodies + [tail])
        s = rng.randrange(codec.SUBBLOCKS)
        top = codec.PLANE_LIMIT[s % 4]
        planes[s] = rng.choice((0, 0, 1, 2, top, rng.randint(0, top)))
    return Stream(stream.lead, bodies, tail, pauses)


class Evaluator:
    def __init__(self, lanes, admission):
        self.lanes = lanes
        self.admission = admission
        self.shapes = {}
        self.runs = 0

    def shape(self, planes):
        key = tuple(planes)
        if key not in self.shapes:
            seed = sum(count << (4 * s) for s, count in enumerate(planes))
            self.shapes[key] = cycle_model.shape_tile("T", tile_beats(planes, seed))
        return self.shapes[key]

    def records(self, stream):
        shapes = [self.shape(planes) for planes in stream.tiles()]
        block = cycle_model.Block(self.lanes, admission=self.admission)
        self.runs += 1
        return block.run(shapes, pauses=stream.pauses)

    def score(self, stream):
        return max(999 if record.latency is None else record.latency for record in self.records(stream))


def search(evaluator, seed, starts, steps):
    rng = random.Random(seed)
    best = None
    for _ in range(starts):
        stream = first_stream(rng)
        score = evaluator.score(stream)
        for _ in range(steps):
            candidate = mutate(stream, rng)
            value = evaluator.score(candidate)
            if value >= score:
                stream, score = candidate, value
        if best is None or score > best[0]:
            best = (score, stream)
    return best


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", type=int, default=25)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--countdown-margin", type=int, help="margin of F")
    parser.add_argument("--busy-planes", type=int, help="backlog per lane above which F takes its own margin")
    args = parser.parse_args(argv)

    admission = cycle_model.Admission.derived(cycle_model.Stages(), lanes=args.lanes)
    if args.countdown_margin is not None:
        admission = dataclasses.replace(admission, countdown_margin=args.countdown_margin)
    if args.busy_planes is not None:
        admission = dataclasses.replace(admission, busy_planes=args.busy_planes)
    evaluator = Evaluator(args.lanes, admission)
    started = time.time()
    score, stream = search(evaluator, args.seed, args.starts, args.steps)
    print(f"seed {args.seed}, {evaluator.runs} model runs, {time.time() - started:.0f} s, lanes {args.lanes}, "
          f"margins of F and S {admission.countdown_margin} and {admission.arbitration_margin}, "
          f"F's own margin above {admission.busy_planes} planes per lane")
    print(f"worst latency {score} cycles")
    for n, (planes, record) in enumerate(zip(stream.tiles(), evaluator.records(stream))):
        print(f"tile {n}: planes {''.join(f'{count:x}' for count in planes)} accepted {record.accepted} "
              f"first pixel {record.first_pixel} latency {record.latency}")
    print(f"pauses {sorted(stream.pauses.items())}")
    return 0 if score <= cycle_model.LATENCY_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
