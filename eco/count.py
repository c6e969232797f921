import os
import sys

import odb

if len(sys.argv) != 4:
    sys.exit("usage: count.py BASE_ODB ECO_ODB MAX_INSTANCES")
base_path, eco_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"count: no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"count: cannot read {path}")
    return {inst.getName(): inst for inst in database.getChip().getBlock().getInsts()}


def kind(inst):
    master = inst.getMaster()
    kind_name = master.getType()
    if master.isBlock():
        return "macro"
    if kind_name == "CORE_SPACER":
        return "fill"
    if kind_name == "CORE_WELLTAP":
        return "tap"
    if master.isSequential():
        return "clock gate" if master.getName().startswith("ICG") else "flop"
    if kind_name.startswith("CORE_TIE"):
        return "tie"
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    if len(signals) == 2 and master.getName().startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer or inverter"
    return "logic"


base = load(base_path)
eco = load(eco_path)
counts = {}


def tally(change, inst):
    key = (change, kind(inst))
    counts[key] = counts.get(key, 0) + 1


for name, inst in eco.items():
    old = base.get(name)
    if old is None:
        tally("added", inst)
        continue
    if old.getMaster().getName() != inst.getMaster().getName():
        tally("resized", inst)
    if old.getLocation() != inst.getLocation() or old.getOrient() != inst.getOrient():
        tally("moved", inst)
for name, inst in base.items():
    if name not in eco:
        tally("removed", inst)

kinds = sorted({key[1] for key in counts})
changes = ["added", "moved", "resized", "removed"]
print(f"{'kind':<20}" + "".join(f"{change:>10}" for change in changes))
for kind_name in kinds:
    print(f"{kind_name:<20}" + "".join(f"{counts.get((change, kind_name), 0):>10}" for change in changes))
print(f"{'all':<20}" + "".join(f"{sum(counts.get((change, k), 0) for k in kinds):>10}" for change in changes))
total = sum(value for (change, _kind), value in counts.items() if change in ("added", "moved", "resized"))
print(f"instances added, moved or resized: {total} of at most {limit} (fill included)")
if total > limit:
    sys.exit(f"count: {total} instances added, moved or resized, over the limit of {limit}")
