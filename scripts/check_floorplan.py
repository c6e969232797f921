import re
import sys
from pathlib import Path

import odb

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
MIN_HALO_UM = 2.0
MIN_ROW_UM = 14.0
ROUTING_LAYERS = ("M2", "M7")
PIN_EDGES = [(re.compile(r"burst_"), "west"), (re.compile(r"pixel_"), "east"),
             (re.compile(r"reg_|scan_|clk$|rst_n$"), "south")]
MACRO_QUARTERS = {"fakeregfile_64x64": "west", "fakeregfile_32x46": "east"}

if len(sys.argv) != 4:
    sys.exit("usage: check_floorplan.py SETTINGS FLOORPLAN_ODB PLACED_ODB")
settings_path, floorplan_path, placed_path = (Path(argument) for argument in sys.argv[1:])
for path in (settings_path, floorplan_path, placed_path):
    if not path.is_file():
        sys.exit(f"check_floorplan: cannot read {path}")
settings = dict(re.findall(r"^([A-Z_0-9]+) *= *(.*?) *$", settings_path.read_text(), re.MULTILINE))

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), str(path))
    if database is None or database.getChip() is None:
        sys.exit(f"check_floorplan: cannot load {path}")
    return database.getChip().getBlock()

# flow settings
for key, expected in (("CORE_UTILIZATION", UTILIZATION_PCT), ("ASPECT_RATIO", ASPECT)):
    check(f"setting {key}", key in settings and float(settings[key]) == expected,
          f"{settings.get(key, 'missing')} (target {expected:g})")
layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
check("setting routing layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]} (target M2 to M7)")

# utilization at the floorplan: cells, taps and macros over the core
block = load(floorplan_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * area / (core.dx() * core.dy())
check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
      f"{utilization:.2f}% (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")

block = load(placed_path)
die = block.getDieArea()
core = block.getCoreArea()
aspect = die.dx() / die.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
      f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.3f}:1 west to east")

# keep-outs: a halo on every side, no cell or row inside it, no short row
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check("macros present", len(macros) == 12, f"{len(macros)} macros")
halos = {inst.getName(): min(inst.getHalo().xMin(), inst.getHalo().yMin(), inst.getHalo().xMax(),
                             inst.getHalo().yMax()) / dbu if inst.getHalo() else 0.0 for inst in macros}
narrow = [name for name, halo in halos.items() if halo < MIN_HALO_UM]
check("halos", macros and not narrow, f"narrowest {min(halos.values(), default=0):.2f} um (at least "
      f"{MIN_HALO_UM:g}), {len(narrow)} narrower {narrow[:3]}")
keep_outs = [inst.getTransformedHalo() if inst.getHalo() else inst.getBBox() for inst in macros]
intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
             and inst.getPlacementStatus() != "UNPLACED"
             and any(overlap(inst.getBBox(), box) for box in keep_outs)]
check("cells outside keep-outs", not intruders, f"{len(intruders)} inside {intruders[:3]}")
rows_inside = [row.getName() for row in block.getRows() if any(overlap(row.getBBox(), box) for box in keep_outs)]
check("rows outside keep-outs", not rows_inside, f"{len(rows_inside)} rows inside")
short_rows = [row.getName() for row in block.getRows() if row.getBBox().dx() < MIN_ROW_UM * dbu]
check("row length", not short_rows, f"{len(short_rows)} rows under {MIN_ROW_UM:g} um")

# macro quarters and orientation: signal pins face the partner column across a channel
outside = []
for inst in macros:
    quarter = MACRO_QUARTERS.get(inst.getMaster().getName())
    box = inst.getBBox()
    if not (quarter == "west" and box.xMax() <= core.xMin() + core.dx() // 4
            or quarter == "east" and box.xMin() >= core.xMax() - core.dx() // 4):
        outside.append(inst.getName())
check("macro quarters", not outside, f"burst buffer west, plane banks east, {len(outside)} elsewhere {outside[:3]}")


def pin_side(inst):
    box = inst.getBBox()
    centres = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            centres.append(x)
    if not centres:
        return None
    mean = sum(centres) / len(centres)
    return "east" if mean > (box.xMin() + box.xMax()) / 2 else "west"


sides = {inst.getName(): pin_side(inst) for inst in macros}
for inst in macros:
    side = sides[inst.getName()]
    box = inst.getBBox()
    partners = [other for other in macros if other.getMaster() == inst.getMaster() and other != inst
                and other.getBBox().yMin() < box.yMax() and other.getBBox().yMax() > box.yMin()
                and (other.getBBox().xMin() > box.xMax() if side == "east" else other.getBBox().xMax() < box.xMin())
                and sides[other.getName()] == ("west" if side == "east" else "east")]
    check(f"orientation {inst.getName()}", bool(partners),
          f"{inst.getOrient()}, pins {side}" + (f", facing {partners[0].getName()}" if partners else ", facing no macro"))

# pin sides and layers
low, high = (block.getTech().findLayer(name).getRoutingLevel() for name in ROUTING_LAYERS)
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = next((edge for pattern, edge in PIN_EDGES if pattern.match(name)), None)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    touches = {"west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax(),
               "south": lambda box: box.yMin() == die.yMin()}
    good = edge is not None and boxes and all(touches[edge](box) for box in boxes) \
        and all(low <= box.getTechLayer().getRoutingLevel() <= high for box in boxes)
    if not good:
        misplaced.append(name)
check("pin sides and layers", not misplaced, f"{len(misplaced)} misplaced {misplaced[:5]}")

passed = sum(results)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
