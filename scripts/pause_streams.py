import argparse
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fbd_codec as codec
from model import fbd_cycle as cycle_model

# bench cycle in which the first beat is offered when it has no pause
FIRST_OFFER = 21
PAUSES = (1, 2, 3, 4, 5, 7, 9, 14)


def random_tile(rng):
    draw = rng.random()
    if draw < 0.3:
        return cycle_model.zero_tile()
    if draw < 0.45:
        return cycle_model.worst_tile(rng)
    if draw < 0.65:
        return cycle_model.sparse_tile(rng)
    if draw < 0.85:
        return cycle_model.skewed_tile(rng)
    channels = tuple(sorted(rng.sample(range(codec.CHANNELS), rng.randint(1, codec.CHANNELS))))
    return cycle_model.row0_tile(rng, channels)


class Cut:
    def __init__(self, beats):
        self.beats = beats
        self.last = [False] * (len(beats) - 1) + [True]


def frame(rng, tiles):
    # The first tile is never cut to header beat 0. Its burst_last would load F with the row spread
    # of registers that no tile has written, which is unknown in simulation.
    framed = []
    for tile in tiles:
        beats = list(tile.beats)
        draw = rng.random()
        if draw < 0.15 and len(beats) > (2 if framed else 3):
            beats = beats[:rng.randint(1 if framed else 2, len(beats) - 1)]
        elif draw < 0.25:
            beats += [rng.getrandbits(codec.BEAT_BITS) for _ in range(rng.randint(1, 3))]
        framed.append(Cut(beats))
    return framed


def random_stream(rng, framing=False):
    # header beat 1 is paused in half of the tiles, every other beat in one of ten
    tiles = [random_tile(rng) for _ in range(rng.randint(2, 5))]
    if framing:
        tiles = frame(rng, tiles)
    pauses = {}
    for n, tile in enumerate(tiles):
        for k in range(len(tile.beats)):
            if rng.random() < (0.5 if k == 1 else 0.1):
                pauses[(n, k)] = rng.choice(PAUSES)
    return tiles, pauses


def write_stimulus(tiles, pauses, folder):
    with open(os.path.join(folder, "burst.hex"), "w") as handle:
        for n, tile in enumerate(tiles):
            for k, (beat, last) in enumerate(zip(tile.beats, tile.last)):
                handle.write(f"{pauses.get((n, k), 0) << 260 | int(last) << 256 | beat:067x}\n")
    with open(os.path.join(folder, "pixel.hex"), "w") as handle:
        for tile in tiles:
            for k, beat in enumerate(codec.decode_tile(tile.beats, 1, 0).beats):
                handle.write(f"{int(k == 15) << 128 | beat:033x}\n")


def build(lanes, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    cells = os.path.join(folder, "cells.v")
    subprocess.run(["sh", os.path.join(ROOT, "scripts", "cell_models.sh"), cells] + files, check=True,
                   stdout=subprocess.DEVNULL)
    bench = os.path.join(folder, "lane_pair.vvp")
    model_folder = os.path.join(ROOT, "tb", "models")
    models = sorted(os.path.join(model_folder, name) for name in os.listdir(model_folder) if name.endswith(".sv"))
    with open(os.path.join(folder, "compile.log"), "w") as log:
        subprocess.run(["iverilog", "-g2012", "-s", "fbd_lane_pair_tb", "-P", f"fbd_lane_pair_tb.LANES={lanes}",
                        "-o", bench] + files + models + [cells, os.path.join(ROOT, "tb", "fbd_lane_pair_tb.sv")],
                       check=True, stdout=log, stderr=subprocess.STDOUT)
    return bench


def simulate(bench, tiles, folder):
    beats = sum(len(tile.beats) for tile in tiles)
    result = subprocess.run(["vvp", "-n", bench, f"+burst={folder}/burst.hex", f"+pixel={folder}/pixel.hex",
                             f"+beats={beats}", f"+tiles={len(tiles)}", "+accepts"],
                            capture_output=True, text=True, timeout=120)
    log = result.stdout
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(log)
    accepted = [int(c) - FIRST_OFFER for c in re.findall(r"^beat \d+ accepted in cycle (\d+)", log, re.M)]
    first = [int(c) - FIRST_OFFER for c in re.findall(r"^tile \d+: .* first pixel beat in cycle (\d+)", log, re.M)]
    verdict = "done" if re.search(r"^PAIR DONE", log, re.M) else "no verdict"
    if re.search(r"PAIR FAIL", log):
        verdict = "a pixel beat differs"
    if re.search(r"^ERROR", log + result.stderr, re.M):
        verdict = "an assertion failed"
    return accepted, first, verdict


def compare(lanes, tiles, pauses, rtl):
    shapes = [cycle_model.shape_tile("T", tile.beats) for tile in tiles]
    records = cycle_model.Block(lanes).run(shapes, pauses=pauses)
    accepted = [cycle for record in records for cycle in record.accepted]
    first = [record.first_pixel for record in records]
    rtl_accepted, rtl_first, verdict = rtl
    if verdict != "done":
        return f"the bench reports {verdict}"
    for k, (model_cycle, rtl_cycle) in enumerate(zip(accepted, rtl_accepted)):
        if model_cycle != rtl_cycle:
            return f"beat {k} accepted in cycle {rtl_cycle} by the RTL, {model_cycle} by the model"
    if len(accepted) != len(rtl_accepted):
        return f"{len(rtl_accepted)} beats accepted by the RTL, {len(accepted)} by the model"
    for n, (model_cycle, rtl_cycle) in enumerate(zip(first, rtl_first)):
        if model_cycle != rtl_cycle:
            return f"tile {n} first pixel beat in cycle {rtl_cycle} by the RTL, {model_cycle} by the model"
    return None


def last_accepts(tiles, accepted):
    ends = []
    position = 0
    for tile in tiles:
        position += len(tile.beats)
        ends.append(accepted[position - 1])
    return ends


def pause_text(pauses):
    return " ".join(f"{tile}.{beat}:{cycles}" for (tile, beat), cycles in sorted(pauses.items())) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[12, 13, 14, 15])
    parser.add_argument("--streams", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "pause_streams"))
    parser.add_argument("--framing", action="store_true", help="cut or extend some tiles with burst_last")
    args = parser.parse_args()

    differing = 0
    for lanes in args.lanes:
        folder = os.path.join(args.out, str(lanes))
        bench = build(lanes, folder)
        rng = random.Random(args.seed * 1000 + lanes)
        worst = 0
        paused_header1 = 0
        agreed = 0
        for n in range(args.streams):
            tiles, pauses = random_stream(rng, args.framing)
            run = os.path.join(folder, f"stream{n}")
            os.makedirs(run, exist_ok=True)
            write_stimulus(tiles, pauses, run)
            rtl = simulate(bench, tiles, run)
            difference = compare(lanes, tiles, pauses, rtl)
            paused_header1 += sum(1 for (_, beat) in pauses if beat == 1)
            if difference:
                differing += 1
                print(f"lanes {lanes} stream {n}: {len(tiles)} tiles, pauses {pause_text(pauses)}: {difference}")
            else:
                agreed += 1
                worst = max([worst] + [first - tile_last for first, tile_last in
                                       zip(rtl[1], last_accepts(tiles, rtl[0]))])
        print(f"lanes {lanes}: {agreed} of {args.streams} streams agree on every beat's acceptance and every "
              f"tile's first pixel beat, {paused_header1} header beats 1 paused, worst latency {worst}")
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    main()
