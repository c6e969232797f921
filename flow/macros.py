import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get

tech = Tech()
design = Design(tech)
design.readDb(setting("INPUT"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()


def to_dbu(microns):
    return int(round(float(microns) * dbu))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def instances_of(master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: natural(inst.getName()))


# macros sit on the site and M5 track grid in x, and on the row and M4 track grid in y,
# so that their M4 pins line up with the router's tracks
x_grid = to_dbu(0.432)
y_grid = to_dbu(2.16)
halo = to_dbu(setting("MACRO_HALO"))


def snap(value, grid):
    return -(-value // grid) * grid


def snap_down(value, grid):
    return value // grid * grid


def place(inst, x, y, pins_east):
    inst.setOrient("MY" if pins_east else "R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getMaster().getName()} at "
          f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {inst.getOrient()}")


def column(master, count):
    pitch = snap(master.getHeight() + 2 * halo, y_grid)
    height = pitch * (count - 1) + master.getHeight()
    return snap((core.yMin() + core.yMax() - height) // 2, y_grid), pitch


# burst buffer: west quarter, two columns of two facing each other across the write and read channel
burst = instances_of("fakeregfile_64x64")
banks = instances_of("fakeregfile_32x46")
if len(burst) != 4 or len(banks) != 8:
    sys.exit(f"macros: found {len(burst)} burst buffer and {len(banks)} plane bank macros, expected 4 and 8")

master = burst[0].getMaster()
west_x = snap(core.xMin(), x_grid)
east_x = snap(west_x + master.getWidth() + to_dbu(setting("BURST_CHANNEL")), x_grid)
bottom, pitch = column(master, 2)
for index, inst in enumerate(burst):
    side, row = divmod(index, 2)
    place(inst, east_x if side else west_x, bottom + row * pitch, pins_east=side == 0)
burst_east = east_x + master.getWidth()

# plane banks: east quarter, one row per channel, the coefficient pair facing each other across
# the crossbar channel, with the output logic between the eastern column and the east edge
master = banks[0].getMaster()
east_x = snap_down(core.xMax() - to_dbu(setting("OUTPUT_STRIP")) - master.getWidth(), x_grid)
west_x = snap_down(east_x - to_dbu(setting("BANK_CHANNEL")) - master.getWidth(), x_grid)
bottom, pitch = column(master, 4)
for index, inst in enumerate(banks):
    row, side = divmod(index, 2)
    place(inst, east_x if side else west_x, bottom + row * pitch, pins_east=side == 0)
bank_west = west_x

# lanes: a 4 x 4 grid of regions west of the banks, one row of lanes per group
# The placers keep every other cell out of a region, so the grid is sized for the lanes' own cell
# area at the region density and leaves a gap for the crossbar beside the banks.
lane_pattern = re.compile(setting("LANE_PATTERN"))
lanes = {}
for inst in block.getInsts():
    match = lane_pattern.match(inst.getName().replace("\\", ""))
    if match:
        lanes.setdefault(int(match.group(1)), []).append(inst)
if not lanes:
    sys.exit(f"macros: no instance matches the lane pattern {lane_pattern.pattern}")
# group g feeds bank write group bus g; with interleaved grouping it holds lanes g, g + 4, g + 8 and so on
groups = int(setting("LANE_GROUPS"))
columns = -(-len(lanes) // groups)
interleaved = setting("LANE_GROUPING") == "interleaved"
lane_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for members in lanes.values() for inst in members)
grid_east = snap_down(bank_west - halo - to_dbu(setting("LANE_GRID_EAST_GAP")), x_grid)
grid_width = snap(int(lane_area / float(setting("LANE_REGION_DENSITY")) / core.dy()), x_grid)
grid_west = max(grid_east - grid_width, burst_east + halo)
width = (grid_east - grid_west) // columns
height = core.dy() // groups
for lane, members in sorted(lanes.items()):
    position, group = divmod(lane, groups) if interleaved else reversed(divmod(lane, columns))
    x = grid_west + position * width
    y = core.yMin() + group * height
    region = odb.dbRegion_create(block, f"lane_{lane}")
    region.setRegionType(setting("LANE_REGION_TYPE"))
    odb.dbBox_create(region, x, y, x + width, y + height)
    cells = odb.dbGroup_create(region, f"lane_{lane}")
    for inst in members:
        cells.addInst(inst)
    print(f"lane {lane}: group {group}, {len(members)} cells in "
          f"({x / dbu:.2f}, {y / dbu:.2f}) ({(x + width) / dbu:.2f}, {(y + height) / dbu:.2f})")

design.writeDb(setting("OUTPUT"))
