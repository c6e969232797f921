import os
import re
import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

setting = os.environ.get

# routed track use per tile: signal wire length on each routing layer over the tracks the tile holds

tech = Tech()
design = Design(tech)
design.readDb(setting("INPUT"))
block = design.getBlock()
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()
tile = float(setting("CONGESTION_TILE_UM", "5.4")) * micron
columns = int(die.dx() / tile) + 1
rows = int(die.dy() / tile) + 1
layers = [layer.getName() for layer in block.getTech().getLayers()
          if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 2 and layer.getRoutingLevel() <= 7]
used = {name: numpy.zeros((rows, columns)) for name in layers}

# the routed signal segments of the DEF written with the database: LAYER ( x y ) ( x y ), * for a repeat
segment = re.compile(r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)")
in_nets = False
with open(os.path.splitext(setting("INPUT"))[0] + ".def") as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = segment.search(line)
        if not match or match.group(1) not in used:
            continue
        x0, y0 = int(match.group(2)), int(match.group(3))
        x1 = x0 if match.group(4) == "*" else int(match.group(4))
        y1 = y0 if match.group(5) == "*" else int(match.group(5))
        column = min(int(((x0 + x1) / 2 - die.xMin()) / tile), columns - 1)
        row = min(int(((y0 + y1) / 2 - die.yMin()) / tile), rows - 1)
        used[match.group(1)][row, column] += abs(x1 - x0) + abs(y1 - y0)
if not in_nets:
    sys.exit("congestion: the DEF has no NETS section")

share = numpy.zeros((rows, columns))
for name in layers:
    layer = block.getTech().findLayer(name)
    tracks = tile / layer.getPitch()
    share = numpy.maximum(share, used[name] / (tracks * tile))

# white to yellow to red at full use, one block of pixels a tile
pixels = int(setting("CONGESTION_PIXELS_PER_TILE", "8"))
level = numpy.clip(share, 0.0, 1.0)[::-1]
image = numpy.full((rows * pixels, columns * pixels, 3), 255, dtype=numpy.uint8)
colour = numpy.stack([numpy.full_like(level, 255), 255 * (1 - numpy.clip(level * 2 - 1, 0, 1)),
                      255 * (1 - numpy.clip(level * 2, 0, 1))], axis=-1).astype(numpy.uint8)
image[:] = numpy.kron(colour, numpy.ones((pixels, pixels, 1), dtype=numpy.uint8))
scale = pixels / tile
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
        y0, y1 = int((die.yMax() - box.yMax()) * scale), int((die.yMax() - box.yMin()) * scale)
        image[y0:y1, x0:x1] = numpy.maximum(image[y0:y1, x0:x1] // 2, 60)
write_png(setting("OUTPUT"), image)

for name in layers:
    layer = block.getTech().findLayer(name)
    print(f"{name}: {used[name].sum() / micron:.0f} um of wire, highest tile use "
          f"{(used[name] / (tile / layer.getPitch() * tile)).max() * 100:.0f}%")
print(f"tiles above 80% on some layer: {(share > 0.8).sum()} of {share.size}")
