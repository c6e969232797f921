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

LIMIT = codec.PLANE_LIMIT


# tile shapes: 32 (p, length) fields, and the framing of the burst

@dataclasses.dataclass
class Draw:
    fields: list
    framing: int = 0
    gap: int = 0

    def beats(self):
        bits = [1] * sum(length for p, length in self.fields if p != codec.CONSTANT_CODE)
        beats = list(codec.assemble_tile(self.fields, bits).beats)
        if self.framing < 0:
            beats = beats[:max(1, len(beats) + self.framing)]
        return beats + [0] * max(0, self.framing)

    def cut(self):
        return self.framing < 0

    def text(self):
        planes = "".join("0123456789abcdef"[p] for p, _ in self.fields)
        extra = sum(length - 8 * p for p, length in self.fields if p and p != codec.CONSTANT_CODE)
        framing = f" framing {self.framing:+d}" if self.framing else ""
        return f"gap {self.gap:2d} planes {planes} extra bits {extra}{framing}"


def subblock(rng, s, planes=None):
    if planes is None:
        planes = rng.randint(0, LIMIT[s % 4])
    if planes == 0:
        return (0, rng.choice((0, 0, 0, 8)))
    if rng.random() < 0.05:
        return (planes, rng.choice((8 * planes - 1, 8 * planes + 9, 127)))
    return (planes, 8 * planes + rng.choice((0, 8, rng.randint(0, 8))))


def random_fields(rng):
    kind = rng.random()
    fields = []
    for s in range(codec.SUBBLOCKS):
        row, channel = divmod(s, 4)
        if kind < 0.15:
            fields.append(subblock(rng, s, LIMIT[channel]))
        elif kind < 0.3:
            fields.append(subblock(rng, s, 0))
        elif kind < 0.5:
            full = row == 0 and rng.random() < 0.7
            fields.append(subblock(rng, s, LIMIT[channel] if full else 0))
        elif kind < 0.7:
            fields.append(subblock(rng, s, rng.choice((0, LIMIT[channel]))))
        elif kind < 0.85:
            fields.append(subblock(rng, s, 0 if rng.random() < 0.8 else None))
        else:
            fields.append(subblock(rng, s))
    return fields


def random_draw(rng):
    framing = 0
    draw = rng.random()
    if draw < 0.1:
        framing = -rng.randint(1, 4)
    elif draw < 0.15:
        framing = rng.randint(1, 3)
    return Draw(random_fields(rng), framing, rng.choice((0, 0, 0, 1, 3, 8, 20)))


def mutate(rng, stream):
    stream = [Draw(list(d.fields), d.framing, d.gap) for d in stream]
    index = rng.randrange(len(stream))
    target = stream[index]
    op = rng.random()
    if op < 0.35:
        s = rng.randrange(codec.SUBBLOCKS)
        target.fields[s] = subblock(rng, s)
    elif op < 0.5:
        row = rng.randrange(codec.ROWS)
        for channel in range(4):
            s = 4 * row + channel
            target.fields[s] = subblock(rng, s, rng.choice((0, LIMIT[channel], None)))
    elif op < 0.62:
        target.gap = max(0, target.gap + rng.choice((-8, -2, -1, 1, 2, 8)))
    elif op < 0.72:
        target.framing = rng.choice((0, 0, -1, -2, -3, 1, 2))
    elif op < 0.8 and len(stream) < 12:
        stream.insert(index, random_draw(rng))
    elif op < 0.88 and len(stream) > 2:
        stream.pop(index)
    else:
        other = rng.randrange(len(stream))
        stream[index], stream[other] = stream[other], stream[index]
    return stream


# one stream through the cycle model at a given rule

def evaluate(stream, lanes, admission):
    shapes = [cycle_model.shape_tile("T", d.beats()) for d in stream]
    starts = []
    offer = 0
    for d in stream:
        offer += d.gap
        starts.append(offer)
    records = cycle_model.Block(lanes, cycle_model.Stages(), admission).run(shapes, starts)
    worst = 0
    for d, record in zip(stream, records):
        if d.cut():
            continue
        worst = max(worst, 999 if record.latency is None else record.latency)
    return worst, records


def search(seed, evaluations, lanes, admission, restart_steps=150):
    rng = random.Random(seed)
    best = None
    done = 0
    while done < evaluations:
        stream = [random_draw(rng) for _ in range(rng.randint(2, 8))]
        score = evaluate(stream, lanes, admission)[0]
        done += 1
        for _ in range(restart_steps):
            candidate = mutate(rng, stream)
            value = evaluate(candidate, lanes, admission)[0]
            done += 1
            if value >= score:
                stream, score = candidate, value
            if done >= evaluations:
                break
        if best is None or score > best[0]:
            best = (score, stream)
    return best


def admission_from(args):
    admission = cycle_model.Admission.derived(cycle_model.Stages(), lanes=args.lanes)
    changes = {}
    if args.stream_depth is not None:
        changes["stream_depth"] = args.stream_depth
    if args.arbitration_margin is not None:
        changes["arbitration_margin"] = args.arbitration_margin
    if args.countdown_margin is not None:
        changes["countdown_margin"] = args.countdown_margin
    if args.busy_planes is not None:
        changes["busy_planes"] = args.busy_planes
    if args.drain is not None:
        changes["drain"] = bool(args.drain)
    return dataclasses.replace(admission, **changes)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--evaluations", type=int, default=4000,
                        help="model runs in all, which bounds the run time")
    parser.add_argument("--lanes", type=int, default=12)
    parser.add_argument("--stream-depth", type=int, help="0 turns the stream term off")
    parser.add_argument("--arbitration-margin", type=int, help="margin of S")
    parser.add_argument("--countdown-margin", type=int, help="margin of F")
    parser.add_argument("--busy-planes", type=int, help="backlog per lane above which F takes its own margin")
    parser.add_argument("--drain", type=int, choices=(0, 1))
    args = parser.parse_args(argv)

    admission = admission_from(args)
    started = time.time()
    score, stream = search(args.seed, args.evaluations, args.lanes, admission)
    _, records = evaluate(stream, args.lanes, admission)
    print(f"seed {args.seed}, {args.evaluations} model runs, {time.time() - started:.0f} s, "
          f"lanes {args.lanes}, {cycle_model.describe(admission)}, stream depth "
          f"{admission.stream_depth}, margins of F and S {admission.countdown_margin} and "
          f"{admission.arbitration_margin}, F's own margin above {admission.busy_planes} planes per lane, "
          f"drain after a cut tile {admission.drain}")
    print(f"worst latency {score} cycles")
    for n, (d, record) in enumerate(zip(stream, records)):
        latency = "cut" if d.cut() else record.latency
        print(f"tile {n}: {d.text()} accepted {record.accepted} first pixel "
              f"{record.first_pixel} latency {latency}")
    print("fields " + repr([(d.fields, d.framing, d.gap) for d in stream]))
    return 0 if score <= cycle_model.LATENCY_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
