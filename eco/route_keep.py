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
# nets that its markers (MARKERS, the router's report) name, the nets of the cells within ECO_CLEAR_UM
# of each marker and the nets with a wire within ECO_CLEAR_UM of it routed again. Macros count as
# neighbours of neither. eco/route_keep.sh runs the script so, at most
# ECO_ROUTE_RUNS times.
import os
import sys

import odb
from openroad import Design, Tech

# run from the project's root
sys.path.insert(0, "eco")
import route_log  # noqa: E402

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
    try:
        entries = route_log.markers(open(setting("MARKERS")).read())
    except ValueError as error:
        fail(f"{setting('MARKERS')}: {error}")
    for box, names in entries:
        marker_boxes.append([value * dbu for value in box])
        for name in names:
            net = block.findNet(name)
            if net is not None and not net.isSpecial():
                marker_nets.add(name)

# neighbours by a grid of 5 um squares. A macro is no neighbour: its pins are wired from its left edge
# alone, over 17 um or more from most of its outline, and its write-data pins hold the base revision's
# thinnest hold margins, which new wires would change; a marker over a bank memory would otherwise route
# again every net of that macro.
reach = float(setting("ECO_CLEAR_UM")) * dbu
square = 5 * dbu
grid = {}
for inst in insts:
    if inst.getMaster().isBlock():
        continue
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
# Around a marker the wires in the way belong mostly to nets whose cells lie elsewhere, above all on
# the upper layers: the nets with a wire shape within ECO_CLEAR_UM of a marker are routed again too, since
# clearing only the nets of the cells near it leaves the wires in the way in place.
near_marker = set()
if marker_boxes:
    reach_boxes = [(xa - reach, ya - reach, xb + reach, yb + reach) for xa, ya, xb, yb in marker_boxes]

    def meets(box):
        return any(box.xMax() >= x0 and box.xMin() <= x1 and box.yMax() >= y0 and box.yMin() <= y1
                   for x0, y0, x1, y1 in reach_boxes)

    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getName() in nets:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while net.getName() not in near_marker and paths.getNextPath(path):
            while paths.getNextShape(shape):
                if meets(shape.shape.getBox()):
                    nets[net.getName()] = net
                    near_marker.add(net.getName())
                    break
destroyed = 0
for net in nets.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        destroyed += 1
unrouted = sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is None
               and net.getITermCount() + net.getBTermCount() > 1)
print(f"route keep: {len(changed)} cells new, moved, turned or of another footprint since {setting('BEFORE')}, {len(named)} named by the router "
      f"before, {len(marker_boxes)} markers naming {len(marker_nets)} nets with {len(near_marker)} other nets' wires near them; wires of {destroyed} nets on {len(cleared_insts)} cells within {setting('ECO_CLEAR_UM')} um are routed again; "
      f"{unrouted} nets to route in all")

must(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
     f"-clock {setting('MIN_CLOCK_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
must("source eco/route_common.tcl")

# the route with its antenna rounds; on DRT-1231 the pins go to PINS and the script stops with status 3
message = tcl(f"eco_route {reports}")
if message is not None:
    if "DRT-1231" not in message:
        fail(f"detailed_route: {message}")
    # the error's text goes to the log only, so the pins are read there
    sys.stdout.flush()
    known = open(setting("PINS")).read().split() if os.path.isfile(setting("PINS")) else []
    try:
        new = route_log.new_pins(open(setting("LOG")).read(), known)
    except ValueError as error:
        fail(f"the router stopped with DRT-1231, and {setting('LOG')}: {error}")
    with open(setting("PINS"), "a") as file:
        file.writelines(pin + "\n" for pin in new)
    print(f"route keep: the router stopped with DRT-1231 on {', '.join(new)}; written to {setting('PINS')}", flush=True)
    sys.exit(3)
must(f"write_db {setting('OUTPUT')}")
must(f"eco_route_timing {reports}")
