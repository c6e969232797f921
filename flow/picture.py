import os
import re
import sys

import numpy
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png import write_png  # noqa: E402

setting = os.environ.get

tech = Tech()
design = Design(tech)
design.readDb(setting("INPUT"))
block = design.getBlock()
die = block.getDieArea()
scale = float(setting("PICTURE_PIXELS_PER_UM", "8")) / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

palette = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (188, 189, 34), (23, 190, 207), (255, 187, 120), (152, 223, 138), (174, 199, 232),
           (90, 90, 160), (160, 200, 60), (250, 220, 60)]
lane_pattern = re.compile(setting("LANE_PATTERN"))
groups = int(setting("LANE_GROUPS"))
interleaved = setting("LANE_GROUPING") == "interleaved"
lane_count = len({match.group(1) for match in (lane_pattern.match(inst.getName().replace("\\", ""))
                                               for inst in block.getInsts()) if match})


def fill(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(int((box.xMax() - die.xMin()) * scale), x0 + 1)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(int((die.yMax() - box.yMin()) * scale), y0 + 1)
    image[y0:y1, x0:x1] = color


def frame(box, color):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = min(int((box.xMax() - die.xMin()) * scale), width - 1)
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = min(int((die.yMax() - box.yMin()) * scale), height - 1)
    image[y0, x0:x1 + 1] = color
    image[y1, x0:x1 + 1] = color
    image[y0:y1 + 1, x0] = color
    image[y0:y1 + 1, x1] = color


# standard cells by unit: lanes by group, other units by the first part of their name
units = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
        continue
    name = inst.getName().replace("\\", "")
    match = lane_pattern.match(name)
    if match:
        lane = int(match.group(1))
        color = palette[lane % groups if interleaved else lane * groups // lane_count]
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or "." not in name:
        color = (200, 200, 200)
    else:
        unit = name.split(".")[0]
        color = units.setdefault(unit, palette[4 + len(units) % (len(palette) - 4)])
    fill(inst.getBBox(), color)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (70, 70, 70))
        frame(inst.getTransformedHalo() if inst.getHalo() else inst.getBBox(), (0, 0, 0))

for region in block.getRegions():
    for box in region.getBoundaries():
        frame(box, (0, 0, 0))

frame(block.getCoreArea(), (0, 0, 0))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, (255, 0, 0))

write_png(setting("OUTPUT"), image)
print("units:", ", ".join(f"{unit} {color}" for unit, color in units.items()))
