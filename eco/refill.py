# The fill of the revision before an ECO goes back wherever no cell of the ECO's layout covers it, under
# its own name, master and place, so that the final stage's filler placement only fills the gaps that the
# ECO opened. The filler placer names a cell by its row and site, so placed afresh after an ECO it shifts
# the fill of every row that the ECO touched and renames it: on ECO 1's apply stage that changed 5,734
# fill cells, against the limit of 1,500 instances for the whole ECO.
import bisect
import os
import sys

import odb


def fail(message):
    sys.exit(f"refill: {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return database


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


base_path, input_path, output_path = (os.environ.get(key) for key in ("BASE", "INPUT", "OUTPUT"))
if not (base_path and input_path and output_path):
    fail("BASE, INPUT and OUTPUT name the revision before, the ECO's routed database and the result")
base = load(base_path).getChip().getBlock()
database = load(input_path)
block = database.getChip().getBlock()

# the spans that the ECO's cells take, by the lower edge of each row they cover
rows = sorted({row.getOrigin()[1] for row in block.getRows()})
height = min(row.getSite().getHeight() for row in block.getRows())
taken = {}
left_fill = 0
for inst in block.getInsts():
    if is_fill(inst):
        left_fill += 1
        continue
    box = inst.getBBox()
    for y in rows[bisect.bisect_left(rows, box.yMin() - height + 1):bisect.bisect_left(rows, box.yMax())]:
        taken.setdefault(y, []).append((box.xMin(), box.xMax()))
if left_fill:
    fail(f"the input still has {left_fill} fill cells; it should have none before the fill goes back")
for spans in taken.values():
    spans.sort()
starts = {y: [span[0] for span in spans] for y, spans in taken.items()}
widest = {y: max(span[1] - span[0] for span in spans) for y, spans in taken.items()}


def free(box):
    spans = taken.get(box.yMin(), [])
    first = bisect.bisect_left(starts.get(box.yMin(), []), box.xMin() - widest.get(box.yMin(), 0))
    for x_min, x_max in spans[first:]:
        if x_min >= box.xMax():
            break
        if x_max > box.xMin():
            return False
    return True


restored = 0
covered = 0
for inst in base.getInsts():
    if not is_fill(inst):
        continue
    box = inst.getBBox()
    if not free(box):
        covered += 1
        continue
    master = database.findMaster(inst.getMaster().getName())
    if master is None:
        fail(f"no master {inst.getMaster().getName()}")
    if block.findInst(inst.getName()) is not None:
        fail(f"a cell of the ECO is named {inst.getName()}, as a fill cell of the revision before")
    copy = odb.dbInst_create(block, master, inst.getName())
    copy.setOrient(inst.getOrient())
    copy.setLocation(*inst.getLocation())
    copy.setPlacementStatus(inst.getPlacementStatus())
    restored += 1
print(f"refill: {restored} fill cells of the revision before restored in place, {covered} covered by the ECO's cells")
if restored == 0:
    fail("no fill cell was restored")
odb.write_db(database, output_path)
