"""Counts a layout's hold cells by the class of the endpoints they delay.

    openroad -python scripts/hold_cells.py ODB

A hold cell is an instance that a hold repair inserted (its name starts with "hold"). Each is
followed forward through other hold cells, buffers and inverters to the pins it delays, and counted once under the class of
each: a macro's pin (by pin name), a flop's scan input (SI), or a flop's data input (D) by unit.
Prints count and area by cell and by class. A layout with no hold cell fails.
"""
import re
import sys
from collections import Counter

from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit(__doc__)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu2 = block.getDbUnitsPerMicron() ** 2


def is_hold(inst):
    return inst.getName().startswith("hold")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu2


def is_buffer(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    pins = [it for it in inst.getITerms() if it.getSigType() not in ("POWER", "GROUND")]
    return len([it for it in pins if it.isInputSignal()]) == 1 and len([it for it in pins if it.isOutputSignal()]) == 1


def endpoints(inst, seen):
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if not load.isInputSignal():
                continue
            target = load.getInst()
            if is_hold(target):
                if target.getName() not in seen:
                    seen.add(target.getName())
                    found.extend(endpoints(target, seen))
            elif is_buffer(target):
                # through buffers and inverters that other repairs placed, to the pins that are delayed
                found.extend(endpoints(target, set()))
            else:
                found.append(load)
    return found


def unit(name):
    return re.sub(r"\[[0-9]+\]", "", name.replace("\\", "").split(".")[0])


def classify(load):
    target = load.getInst()
    pin = load.getMTerm().getName()
    if target.getMaster().isBlock():
        return f"macro {target.getMaster().getName()} {re.sub(r'\[[0-9]+\]$', '', pin)}"
    if pin == "SI":
        return "flop SI (scan chain)"
    if target.getMaster().isSequential() or target.findITerm("CLK") is not None:
        return f"flop {pin} in {unit(target.getName())}"
    return f"gate in {unit(target.getName())}"


cells = [inst for inst in block.getInsts() if is_hold(inst)]
if not cells:
    sys.exit("hold_cells: no hold cell in the layout")
by_master = Counter()
area_by_master = Counter()
for inst in cells:
    by_master[inst.getMaster().getName()] += 1
    area_by_master[inst.getMaster().getName()] += area(inst)
by_class = Counter()
cells_by_class = Counter()
for inst in cells:
    # a cell that feeds other hold cells is counted with the chain's first cell
    driver = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
    fed_by_hold = any(
        source.isOutputSignal() and is_hold(source.getInst())
        for it in driver for source in it.getNet().getITerms())
    if fed_by_hold:
        continue
    seen = {inst.getName()}
    loads = endpoints(inst, seen)
    classes = Counter(classify(load) for load in loads)
    for name in classes:
        by_class[name] += 1
    top = classes.most_common(1)[0][0] if classes else "no endpoint"
    cells_by_class[top] += len(seen)
total_area = sum(area_by_master.values())
print(f"hold cells: {len(cells)}, {total_area:.1f} um2")
for name, count in by_master.most_common():
    print(f"  {name:28s} {count:6d} {area_by_master[name]:8.1f} um2")
print("cells by the class of the endpoints that their chain mostly delays:")
for name, count in cells_by_class.most_common():
    print(f"  {name:48s} {count:6d}")
