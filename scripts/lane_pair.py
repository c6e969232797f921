import argparse
import os
import sys

sys.path.insert(0, os.getcwd())

from model import fbd_codec as codec
from model import fbd_cycle as cycle_model
from model import selftest


def tiles(pair):
    made = selftest.lane_pair_tiles(pair)
    if selftest.failures:
        sys.exit(f"lane pair {pair}: {selftest.failures[0]}")
    return made


def write(pair, out):
    made = tiles(pair)
    pauses = selftest.lane_pair_pauses(pair)
    with open(os.path.join(out, "burst.hex"), "w") as handle:
        for n, tile in enumerate(made):
            for k, (beat, last) in enumerate(zip(tile.beats, tile.last)):
                pause = pauses.get((n, k), 0)
                if not 0 <= pause <= 255:
                    sys.exit(f"lane pair {pair}: pause {pause} before beat {k} of tile {n}")
                handle.write(f"{pause << 260 | int(last) << 256 | beat:067x}\n")
    with open(os.path.join(out, "pixel.hex"), "w") as handle:
        for tile in made:
            for k, beat in enumerate(codec.decode_tile(tile.beats, 1, 0).beats):
                handle.write(f"{int(k == 15) << 128 | beat:033x}\n")
    print(f"tiles {len(made)} beats {sum(len(tile.beats) for tile in made)}")


def expect(pair, lanes, field):
    shapes = [cycle_model.shape_tile("T", tile.beats) for tile in tiles(pair)]
    records = cycle_model.Block(lanes).run(shapes, pauses=selftest.lane_pair_pauses(pair))
    print(" ".join(str(getattr(record, field)) for record in records))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("count", "write", "expect", "accepted"))
    parser.add_argument("--pair", type=int, default=0)
    parser.add_argument("--out", default=".")
    parser.add_argument("--lanes", type=int, default=12)
    args = parser.parse_args()
    if args.command == "count":
        print(len(selftest.LANE_PAIRS))
    elif args.command == "write":
        write(args.pair, args.out)
    elif args.command == "expect":
        expect(args.pair, args.lanes, "latency")
    else:
        expect(args.pair, args.lanes, "last_accept")


if __name__ == "__main__":
    main()
