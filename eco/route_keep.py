# Detailed route of an ECO stage that keeps the wires of the routed database before it, except on the
# nets of each cell that is new, moved, turned or resized to another footprint since the database BEFORE,
# and of each cell within ECO_CLEAR_UM of one. The router takes those nets again along their guides, which the stage's
# incremental global route made; then antennas, extraction and the stage's timing, for the record.
#
# ECO 1's second route, with every signal wire removed, had not converged after 38 iterations (111
# violations on M5 to M7), where the first had converged after 32. ECO 1's first route that kept the
# untouched wires stopped with DRT-1231 on a base flop's scan enable pin next to new cells, whose old
# wire it kept. Here the neighbours' nets are routed again as well. Should the router still name a pin in
# DRT-1231, the pin is written to PINS and the script stops with status 3; the next run clears that
# cell's nets and its neighbours' too. The router prints the pins to the log LOG, which this script's
# output is appended to. A route that ends with violations is taken again from its own result, with the
# nets that its markers (MARKERS, the router's report) name, and the nets of the cells within
# ECO_CLEAR_UM of each marker, routed again. eco/route_keep.sh runs the script so, at most
# ECO_ROUTE_RUNS times.
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get


def fail(message):
    sys.exit(f"route keep: {message}")


tech = Tech()
design = Design(tech)


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::route_message") != "0":
        return design.evalTclString("set ::route_message")
    return None


def must(command):
    message = tcl(command)
    if message is not None:
        fail(f"{command.split()[0]}: {message}")


for key in ("INPUT", "OUTPUT", "BEFORE", "BUILD_DIR", "PINS", "LOG", "ECO_CLEAR_UM"):
    if not setting(key):
        fail(f"{key} is not set")
if not os.path.isfile(setting("BEFORE")):
    fail(f"no database {setting('BEFORE')}")

must("set ::clock_tree_built 1")
must("source flow/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
reports = os.path.join(setting("BUILD_DIR"), "reports")
os.makedirs(reports, exist_ok=True)

before = odb.dbDatabase.create()
if odb.read_db(before, setting("BEFORE")) is None or before.getChip() is None:
    fail(f"cannot read {setting('BEFORE')}")

# A cell is changed for the router where its place, orientation or the outline and pin shapes of its
# master differ. A swap between threshold flavours (L, SL) keeps the layout of every pin, so the wires to
# such a cell stay.
footprints = {}


def footprint(master):
    if master.getName() not in footprints:
        pins = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    pins.append((mterm.getName(), box.getTechLayer().getName() if box.getTechLayer() else "",
                                 box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for box in master.getObstructions():
            pins.append(("", box.getTechLayer().getName() if box.getTechLayer() else "",
                         box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        footprints[master.getName()] = (master.getWidth(), master.getHeight(), tuple(sorted(pins)))
    return footprints[master.getName()]


old = {inst.getName(): (footprint(inst.getMaster()), inst.getLocation(), inst.getOrient())
       for inst in before.getChip().getBlock().getInsts() if inst.getMaster().getType() != "CORE_SPACER"}

insts = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
changed = [inst for inst in insts
           if old.get(inst.getName()) != (footprint(inst.getMaster()), inst.getLocation(), inst.getOrient())]

# pins the router named in an earlier run of this stage
named = []
if os.path.isfile(setting("PINS")):
    for line in open(setting("PINS")):
        line = line.strip()
        if not line:
            continue
        name = line.rsplit("/", 1)[0]
        inst = block.findInst(name) or next((cell for cell in block.getInsts()
                                             if cell.getName().replace("\\", "") == name.replace("\\", "")), None)
        if inst is None:
            fail(f"{setting('PINS')} names {line}, whose cell the database lacks")
        named.append(inst)

# the markers of the run before: the signal nets they name, and their boxes
marker_nets = set()
marker_boxes = []
if setting("MARKERS"):
    text = open(setting("MARKERS")).read()
    blocks = text.split("violation type:")[1:]
    if not blocks:
        fail(f"{setting('MARKERS')} has no violation")
    for entry in blocks:
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", entry)
        if box is None:
            fail(f"a marker in {setting('MARKERS')} has no box: {entry[:200]!r}")
        marker_boxes.append([float(value) * dbu for value in box.groups()])
        for name in re.findall(r"net:(\S+)", entry):
            net = block.findNet(name)
            if net is not None and not net.isSpecial():
                marker_nets.add(name)

# neighbours by a grid of 5 um squares
reach = float(setting("ECO_CLEAR_UM")) * dbu
square = 5 * dbu
grid = {}
for inst in insts:
    box = inst.getBBox()
    for gx in range(box.xMin() // square, box.xMax() // square + 1):
        for gy in range(box.yMin() // square, box.yMax() // square + 1):
            grid.setdefault((gx, gy), []).append(inst)
cleared_insts = set()
areas = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (inst.getBBox() for inst in changed + named)]
for xa, ya, xb, yb in areas + marker_boxes:
    x0, y0, x1, y1 = xa - reach, ya - reach, xb + reach, yb + reach
    for gx in range(int(x0 // square), int(x1 // square) + 1):
        for gy in range(int(y0 // square), int(y1 // square) + 1):
            for other in grid.get((gx, gy), ()):
                near = other.getBBox()
                if near.xMax() >= x0 and near.xMin() <= x1 and near.yMax() >= y0 and near.yMin() <= y1:
                    cleared_insts.add(other.getName())

nets = {name: block.findNet(name) for name in marker_nets}
for name in cleared_insts:
    for iterm in block.findInst(name).getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and iterm.getSigType() not in ("POWER", "GROUND"):
            nets[net.getName()] = net
destroyed = 0
for net in nets.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
unrouted = sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is None
               and net.getITermCount() + net.getBTermCount() > 1)
print(f"route keep: {len(changed)} cells new, moved, turned or of another footprint since {setting('BEFORE')}, {len(named)} named by the router "
      f"before, {len(marker_boxes)} markers naming {len(marker_nets)} nets; wires of {destroyed} nets on {len(cleared_insts)} cells within {setting('ECO_CLEAR_UM')} um are routed again; "
      f"{unrouted} nets to route in all")

must(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
     f"-clock {setting('MIN_CLOCK_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
# the reports keep the names of the flow's first ECO route
route = f"detailed_route -output_drc {reports}/6_3_route_drc.rpt -droute_end_iter {setting('DRT_END_ITERATION')} -verbose 1"


def detailed_route():
    message = tcl(route)
    if message is None:
        return
    if "DRT-1231" not in message:
        fail(f"detailed_route: {message}")
    # the error's text goes to the log only, so the pins are read there
    sys.stdout.flush()
    pins = re.findall(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point", open(setting("LOG")).read())
    known = set(open(setting("PINS")).read().split()) if os.path.isfile(setting("PINS")) else set()
    new = [pin for pin in dict.fromkeys(pins) if pin not in known]
    if not new:
        fail(f"the router stopped with DRT-1231, and {setting('LOG')} names no pin that {setting('PINS')} lacks")
    with open(setting("PINS"), "a") as file:
        file.writelines(pin + "\n" for pin in new)
    print(f"route keep: the router stopped with DRT-1231 on {', '.join(new)}; written to {setting('PINS')}", flush=True)
    sys.exit(3)


detailed_route()
for _ in range(int(setting("ANTENNA_ROUNDS"))):
    must("set ::route_antennas [check_antennas]")
    if design.evalTclString("set ::route_antennas") == "0":
        break
    must(f"repair_antennas -ratio_margin {setting('ANTENNA_MARGIN')}")
    detailed_route()
must(f"check_antennas -report_file {reports}/6_3_route_antennas.txt")
must("check_placement -verbose")
must(f"write_db {setting('OUTPUT')}")

# timing on the routed wires, extracted with the rules that sign-off uses
must("define_process_corner -ext_model_index 0 rules")
must(f"extract_parasitics -ext_model_file {setting('RCX_RULES')}")
must(f"write_spef {reports}/6_3_routed.spef")
must("foreach corner $corner_names { read_spef -corner $corner " + f"{reports}/6_3_routed.spef" + " }")
must("source flow/reports.tcl")
must(f"report_stage {reports} 6_3_route")
