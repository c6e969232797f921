import json
import os
import sys

import numpy

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session, centre, distance, driver, fail, output_net, plain, setting, signal  # noqa: E402

session = Session("6_1_eco")
tcl = session.tcl
connect = session.connect
block = session.block
database = block.getDataBase()
dbu = session.dbu
touched = session.touched
with open(setting("PATCH")) as file:
    patch = json.load(file)

# the base's own setup slack at cell outputs and flop inputs, against which repair's changes to base cells
# are put back
session.parasitics(set())
base_timing = os.path.join(session.folder, "6_1_eco_base_slack.txt")
tcl("set eco_file [open " + base_timing + " w]\n"
    "foreach pin [concat [get_pins -hierarchical -filter \"direction == output\" *] [get_pins -hierarchical */D]] {\n"
    "  puts $eco_file \"[get_full_name $pin] [get_property $pin slack_max]\"\n"
    "}\n"
    "close $eco_file")
print("base before the patch:")
tcl("report_worst_slack -max -digits 1")
tcl("report_worst_slack -min -digits 1")
base_pin_slack = {}
with open(base_timing) as file:
    for line in file:
        name, value = line.rsplit(None, 1)
        try:
            base_pin_slack[plain(name)] = float(value)
        except ValueError:
            pass

insts = {plain(inst.getName()): inst for inst in block.getInsts()}
nets = {plain(net.getName()): net for net in block.getNets()}


def find_net(name):
    if name not in nets:
        fail(f"no net {name} in the database")
    return nets[name]


def find_inst(name):
    if name not in insts:
        fail(f"no instance {name} in the database")
    return insts[name]


# the database keeps brackets of escaped Verilog names escaped, as the netlist reader stores them
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_master(name):
    master = database.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


# the loads of the base's tie nets, whose new loads get tie cells of their own below
tie_loads = {net.getName(): {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
             for net in block.getNets() if not net.isSpecial() and any(
                 iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE")
                 for iterm in net.getITerms())}

# new nets, gates and flops
for name in patch["nets"]:
    if name in nets:
        fail(f"net {name} exists already")
    nets[name] = odb.dbNet_create(block, database_name(name))
    touched.add(nets[name].getName())
added = []
for record in patch["cells"]:
    inst = odb.dbInst_create(block, find_master(record["master"]), database_name(record["name"]))
    insts[record["name"]] = inst
    added.append(inst)
    for pin, net in record["pins"].items():
        connect(inst, pin, find_net(net))
scan_master = find_master(setting("SCAN_FLOP"))
new_flops = []
for record in patch["flops"]:
    inst = odb.dbInst_create(block, scan_master, database_name(record["name"]))
    insts[record["name"]] = inst
    added.append(inst)
    new_flops.append((inst, record))
    connect(inst, "D", find_net(record["D"]))
    connect(inst, "QN", find_net(record["QN"]))

# changed next-state functions and outputs
dead = []
for record in patch["connect"]:
    dead.append(connect(find_inst(record["inst"]), record["pin"], find_net(record["net"])))
for record in patch["ports"]:
    bterm = block.findBTerm(record["port"])
    dead.append(bterm.getNet())
    bterm.disconnect()
    bterm.connect(find_net(record["net"]))
    touched.update({dead[-1].getName(), record["net"]})


# gates that drive nothing any more go, up to the first cell that still has a load
gone = []


# the stack holds names, because two removed gates can share an input net that the first one's
# sweep destroys
def sweep(name):
    stack = [name]
    removed = 0
    while stack:
        net = nets.get(stack.pop())
        if net is None or net.isSpecial() or net.getBTerms():
            continue
        if any(iterm.isInputSignal() for iterm in net.getITerms()):
            continue
        source = driver(net)
        if source is not None:
            inst = source.getInst()
            master = inst.getMaster()
            inputs = [iterm for iterm in inst.getITerms() if signal(iterm) and iterm.isInputSignal()]
            outputs = [iterm for iterm in inst.getITerms() if signal(iterm) and iterm.isOutputSignal()]
            if master.isBlock() or master.isSequential() or not inputs:
                continue
            if any(iterm.getNet() is not None and (iterm.getNet().getBTerms() or any(
                    load.isInputSignal() for load in iterm.getNet().getITerms())) for iterm in outputs):
                continue
            upstream = [iterm.getNet() for iterm in inputs if iterm.getNet() is not None]
            touched.update(other.getName() for other in upstream)
            gone.append(plain(inst.getName()))
            insts.pop(plain(inst.getName()), None)
            odb.dbInst_destroy(inst)
            removed += 1
            stack.extend(plain(other.getName()) for other in upstream)
        nets.pop(plain(net.getName()), None)
        touched.add(net.getName())
        odb.dbNet_destroy(net)
    return removed


# Gates whose loads the patch took stay where they are, unloaded, as spares: removed, each left a gap that
# the final stage filled with new fill cells, which count against the ECO's limit of instances, and the
# nets they read would be routed again. ECO_SWEEP = 1 removes them.
if setting("ECO_SWEEP", "0") == "1":
    swept = sum(sweep(name) for name in dict.fromkeys(plain(net.getName()) for net in dead if net is not None))
else:
    swept = 0
    print(f"eco apply: {sum(1 for net in dead if net is not None)} nets left without loads, their gates kept in place")

# first placement of new cells at the middle of the drivers of their inputs and the loads of their
# outputs, settled over a few rounds; the other loads of a base net are left out, because they pulled new
# cells away from the driver and lengthened the base net (177 of 206 base nets then lost 10 ps or more)
def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not signal(iterm) or net.isSpecial() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced() and other.isOutputSignal() != iterm.isOutputSignal():
                if other.getInst().getMaster().isBlock():
                    box = other.getBBox()
                    points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
                else:
                    points.append(centre(other.getInst()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


core = block.getCoreArea()
for inst in added:
    inst.setLocation(core.xMin(), core.yMin())
placed = set()


# A cell whose middle of neighbours falls on a macro or its halo leaves it by the side with the least wire
# to its neighbours, rather than by the nearest side, which the legalizer would take. A macro's pins count
# where they are, not at its middle. On ECO 1 the bank write logic for plane_banks.macro[6], whose pins all
# lie on its east edge, settled over the memory and was legalized to both sides in turn (an inverter west at
# x 185.4 um, the OA211 it drives east at 198.5 um, the OA21 that one drives west at 187.4 um), and 61 nets
# took M6 guides across the memory (19 in the base), where the grid straps leave four or five tracks in
# 1.08 um. With this rule, 38 did in the same trial on the base's global route (27 with the macro
# adjustment of eco/eco.mk).
halo = float(setting("MACRO_HALO", "0")) * dbu
macro_boxes = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
               for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]


def wire(point, width, height, points):
    return sum(abs(point[0] + width / 2 - x) + abs(point[1] + height / 2 - y) for x, y in points)


# one cell to the middle of its neighbours, inside the core and off the macros
def settle_one(inst):
    points = neighbours(inst)
    if not points:
        return
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    x = sum(point[0] for point in points) / len(points) - width / 2
    y = sum(point[1] for point in points) / len(points) - height / 2
    for x_min, y_min, x_max, y_max in macro_boxes:
        if x < x_max and x + width > x_min and y < y_max and y + height > y_min:
            exits = [(x_min - width, y), (x_max, y), (x, y_min - height), (x, y_max)]
            x, y = min(exits, key=lambda point: (wire(point, width, height, points), abs(point[0] - x) + abs(point[1] - y)))
            break
    x = min(max(x, core.xMin()), core.xMax() - width)
    y = min(max(y, core.yMin()), core.yMax() - height)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
    placed.add(inst.getName())


def settle(cells):
    for _ in range(8):
        for inst in cells:
            settle_one(inst)


settle(added)
unplaced = [plain(inst.getName()) for inst in added if inst.getName() not in placed]
if unplaced:
    fail(f"new cells with no placed neighbour: {unplaced[:5]}")

# clock and scan enable of the nearest base flop of the same source and unit
for inst, record in new_flops:
    references = [find_inst(name) for name in record["references"]]
    nearest = min(references, key=lambda other: distance(centre(other), centre(inst)))
    connect(inst, "CLK", nearest.findITerm("CLK").getNet())
    connect(inst, "SE", nearest.findITerm("SE").getNet())
    record["leaf"] = nearest.findITerm("CLK").getNet().getName()
    record["reference"] = plain(nearest.getName())

# A new flop farther than ECO_CLOCK_FAR_UM from every base sink of the clock leaf it joined goes beside the
# nearest of them, since the clock tree is frozen, and the other new cells settle again around it before
# the scan stitching, so that the first route carries its data and scan nets: a flop moved only after the
# first route takes its scan links and data nets with it, across whatever lies between, such as a bank
# memory whose grid leaves few tracks on M6. The route repair still moves a new flop whose clock slew
# is over the limit on the extraction.
clock_far = float(setting("ECO_CLOCK_FAR_UM")) * dbu
new_names = {inst.getName() for inst, _record in new_flops}
pinned = set()
for inst, record in new_flops:
    sinks = [iterm.getInst() for iterm in inst.findITerm("CLK").getNet().getITerms()
             if iterm.isInputSignal() and iterm.getInst().getName() not in new_names]
    nearest = min(sinks, key=lambda other: distance(centre(other), centre(inst)))
    record["clock_um"] = distance(centre(nearest), centre(inst)) / dbu
    if record["clock_um"] > clock_far / dbu:
        inst.setLocation(*nearest.getLocation())
        pinned.add(inst.getName())
        record["clock_sink"] = plain(nearest.getName())
if pinned:
    settle([inst for inst in added if inst.getName() not in pinned])
ties, tied = session.own_ties(tie_loads, f"{setting('ECO_NAME')}_tie")
print(f"eco apply: {tied} new loads of tie nets on {len(ties)} tie cells of their own")

# scan chains from the record of the revision before, checked against the connectivity
with open(setting("CHAINS")) as file:
    chain_record = json.load(file)
chains = []
for entry in chain_record["chains"]:
    chains.append([find_inst(name) for name in entry["flops"]])


def scan_source(inst):
    net = inst.findITerm("SI").getNet()
    for _ in range(100):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        other = source.getInst()
        if other.findITerm("SI") is not None:
            return other
        inputs = [iterm for iterm in other.getITerms() if signal(iterm) and iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


for index, members in enumerate(chains):
    for previous, inst in zip(members, members[1:]):
        if scan_source(inst) != previous:
            fail(f"chain {index}: {plain(inst.getName())} does not shift from {plain(previous.getName())}")


def functional_loads(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
            continue
        other = iterm.getInst()
        outputs = [item for item in other.getITerms() if signal(item) and item.isOutputSignal()]
        inputs = [item for item in other.getITerms() if signal(item) and item.isInputSignal()]
        if other.findITerm("SI") is None and len(inputs) == 1 and len(outputs) == 1 and depth < 20:
            found.extend(functional_loads(outputs[0].getNet(), depth + 1) if outputs[0].getNet() else [])
        else:
            found.append(iterm)
    return found


# a flop whose only load is the D pin of one flop must shift straight into it, as a synchronizer stage does
def follower(inst):
    loads = functional_loads(output_net(inst))
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and loads[0].getInst().findITerm("SI") is not None:
        return loads[0].getInst()
    return None


def insertion_cost(members, position, unit):
    points = [centre(inst) for inst in unit]
    inside = sum(distance(first, second) for first, second in zip(points, points[1:]))
    first, second = centre(members[position]), centre(members[position + 1])
    return distance(first, points[0]) + inside + distance(points[-1], second) - distance(first, second)


links = set()


def insert(members, position, unit):
    following = members[position + 1]
    scan_input = following.findITerm("SI")
    net = scan_input.getNet()
    scan_input.disconnect()
    for inst in unit:
        connect(inst, "SI", net)
        links.add(net.getName())
        net = output_net(inst)
    scan_input.connect(net)
    touched.add(net.getName())
    links.add(net.getName())
    members[position + 1:position + 1] = unit


def take_out(members, inst):
    position = members.index(inst)
    following = members[position + 1]
    net = inst.findITerm("SI").getNet()
    inst.findITerm("SI").disconnect()
    connect(following, "SI", net)
    links.add(net.getName())
    members.remove(inst)


domain_of = {}
for index, entry in enumerate(chain_record["chains"]):
    for name in entry["flops"]:
        domain_of[name] = entry["domain"]
register_chain = next(index for index, entry in enumerate(chain_record["chains"]) if entry["domain"] == "register")
core_chains = [index for index, entry in enumerate(chain_record["chains"]) if entry["domain"] == "core"]

# removed registers leave their chain
for name in patch["remove"]:
    inst = find_inst(name)
    for members in chains:
        if inst in members:
            take_out(members, inst)
    if functional_loads(output_net(inst)):
        fail(f"removed register {name} still has loads")
    nets_out = [plain(net.getName()) for net in (output_net(inst), inst.findITerm("D").getNet()) if net]
    gone.append(plain(inst.getName()))
    odb.dbInst_destroy(inst)
    touched.update(nets[name].getName() for name in nets_out if name in nets)
    swept += sum(sweep(name) for name in dict.fromkeys(nets_out))

# New flops join by location, synchronizer stages as one unit: each unit at the link of any chain of its
# domain where it adds the least scan wire. The core chains are then balanced to within one flop (below),
# so that a chain far from the new flops takes base flops from a neighbour instead of a link to them. The core chains each cover
# one region of the die: when every new flop had to go to one of the shortest chains, ECO 1's 40 new flops
# added 1,549 um of scan wire, with links of up to 349 um (a trial on the base's global route).
new_set = {inst.getName() for inst, _record in new_flops}
leading = {}
for inst, _record in new_flops:
    target = follower(inst)
    if target is not None:
        leading[target.getName()] = inst
followers = {}


def follows(first, second):
    if first.getName() not in followers:
        found = follower(first)
        followers[first.getName()] = found.getName() if found is not None else None
    return followers[first.getName()] == second.getName()


def free_links(members):
    return [position for position in range(len(members) - 1) if not follows(members[position], members[position + 1])]


placements = []
for inst, record in sorted(new_flops, key=lambda item: item[0].getName()):
    target = follower(inst)
    if target is not None and target.getName() in new_set:
        continue
    unit = [inst]
    while unit[0].getName() in leading:
        unit.insert(0, leading[unit[0].getName()])
    if target is not None:
        # a new first stage ahead of a base flop shifts straight into it
        members = next(members for members in chains if target in members)
        position = members.index(target) - 1
        insert(members, position, unit)
        placements.append((unit, chains.index(members), 0.0))
        continue
    domain = domain_of[record["reference"]]
    options = [register_chain] if domain == "register" else core_chains
    cost, index, position = min((insertion_cost(chains[index], position, unit), index, position)
                                for index in options for position in free_links(chains[index]))
    insert(chains[index], position, unit)
    placements.append((unit, index, cost / dbu))


# the cheapest move of one flop from chain source to chain target: (cost, flop, link of the target)
def cheapest_move(source, target):
    members = chains[source]
    points = numpy.array([centre(inst) for inst in members])
    movable = [position for position in range(1, len(members) - 1)
               if not follows(members[position - 1], members[position]) and not follows(members[position], members[position + 1])]
    links = free_links(chains[target])
    if not movable or not links:
        return None
    here = points[movable]
    saved = (numpy.abs(points[[position - 1 for position in movable]] - here).sum(1)
             + numpy.abs(points[[position + 1 for position in movable]] - here).sum(1)
             - numpy.abs(points[[position - 1 for position in movable]] - points[[position + 1 for position in movable]]).sum(1))
    others = numpy.array([centre(inst) for inst in chains[target]])
    first, second = others[links], others[[link + 1 for link in links]]
    cost = (numpy.abs(first[None, :, :] - here[:, None, :]).sum(2) + numpy.abs(second[None, :, :] - here[:, None, :]).sum(2)
            - numpy.abs(first - second).sum(1)[None, :] - saved[:, None])
    row, column = numpy.unravel_index(numpy.argmin(cost), cost.shape)
    return float(cost[row, column]), members[movable[row]], links[column]


# A flop goes from a chain to one at least two shorter along the cheapest path of single moves between the
# core chains, each hop's cost the cheapest move of one flop between the two (a move that shortens the scan
# wire counts as free), so that flops pass through the chains between them; a move straight between the
# two had cost up to 210 um in the trial above.
moves = []
known = {}


def move_cost(source, target):
    if (source, target) not in known:
        known[(source, target)] = cheapest_move(source, target)
    move = known[(source, target)]
    return float("inf") if move is None else max(move[0], 0.0)


while True:
    lengths = {index: len(chains[index]) for index in core_chains}
    if max(lengths.values()) - min(lengths.values()) <= 1:
        break
    cost = {(source, target): 0.0 if source == target else move_cost(source, target)
            for source in core_chains for target in core_chains}
    path = {(source, target): [source, target] for source in core_chains for target in core_chains}
    for middle in core_chains:
        for source in core_chains:
            for target in core_chains:
                if cost[(source, middle)] + cost[(middle, target)] < cost[(source, target)]:
                    cost[(source, target)] = cost[(source, middle)] + cost[(middle, target)]
                    path[(source, target)] = path[(source, middle)] + path[(middle, target)][1:]
    options = [(cost[(source, target)], source, target) for source in core_chains for target in core_chains
               if lengths[source] - lengths[target] >= 2 and cost[(source, target)] < float("inf")]
    if not options:
        fail(f"no flop can move between the core chains of lengths {sorted(lengths.values())}")
    _cost, source, target = min(options)
    hops = path[(source, target)]
    for first, second in zip(hops, hops[1:]):
        move = cheapest_move(first, second)
        if move is None:
            fail(f"no flop can move from chain {first} to chain {second}")
        hop_cost, inst, link = move
        take_out(chains[first], inst)
        insert(chains[second], link, [inst])
        known = {pair: entry for pair, entry in known.items() if first not in pair and second not in pair}
        moves.append((plain(inst.getName()), first, second, hop_cost / dbu))


session.legalize()

# At its legal place each new flop takes the clock leaf and scan enable of the nearest base flop of the
# same source and unit whose leaf has fewer than ECO_LEAF_NEW new flops yet, the flops nearest to a
# reference first. Joined before legalization, many new flops can go on one leaf and then be spread far
# from its sinks, and the leaf's clock slew grows over the limit.
leaf_cap = int(setting("ECO_LEAF_NEW"))
taken = {}
order = sorted(new_flops, key=lambda item: (min(distance(centre(find_inst(name)), centre(item[0]))
                                                for name in item[1]["references"]), item[0].getName()))
for inst, record in order:
    references = sorted((find_inst(name) for name in record["references"]),
                        key=lambda other: (distance(centre(other), centre(inst)), other.getName()))
    chosen = next((other for other in references
                   if taken.get(other.findITerm("CLK").getNet().getName(), 0) < leaf_cap), None)
    if chosen is None:
        fail(f"every clock leaf of the references of {plain(inst.getName())} has {leaf_cap} new flops")
    leaf = chosen.findITerm("CLK").getNet()
    taken[leaf.getName()] = taken.get(leaf.getName(), 0) + 1
    if inst.findITerm("CLK").getNet() != leaf:
        connect(inst, "CLK", leaf)
    if inst.findITerm("SE").getNet() != chosen.findITerm("SE").getNet():
        connect(inst, "SE", chosen.findITerm("SE").getNet())
    record["leaf"] = leaf.getName()
    record["reference"] = plain(chosen.getName())
    record["clock_um"] = min(distance(centre(iterm.getInst()), centre(inst)) for iterm in leaf.getITerms()
                             if iterm.isInputSignal() and iterm.getInst().getName() not in new_names) / dbu
session.parasitics(set())

# A base net that feeds new logic keeps one buffer at its driver (named ecoN_isolation_K) only where its
# base paths are under ECO_ISOLATION_SLACK with the new loads on and the buffer lifts them by at least
# ECO_ISOLATION_GAIN. Both are read at the base loads, one net at a time, because the driver's own slack
# includes the new paths, which are not repaired yet (a trial buffered 340 nets on the driver's slack).
prefix = setting("ECO_NAME")
buffer_master = find_master(setting("ECO_BUFFER"))
isolation_slack = float(setting("ECO_ISOLATION_SLACK"))
isolation_gain = float(setting("ECO_ISOLATION_GAIN"))
new_names = {inst.getName() for inst in added}
new_nets = {nets[name].getName() for name in patch["nets"]}
session.tcl("proc eco_worst_slack {objects} {\n"
            "  set worst INF\n"
            "  foreach object $objects {\n"
            "    set slack [get_property $object slack_max]\n"
            "    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }\n"
            "  }\n"
            "  return $worst\n"
            "}")


def worst_slack(pins, ports=()):
    objects = []
    if pins:
        objects.append(f"[get_pins [list {' '.join('{' + pin + '}' for pin in pins)}]]")
    if ports:
        objects.append(f"[get_ports [list {' '.join('{' + port + '}' for port in ports)}]]")
    if not objects:
        return float("inf")
    return float(session.value(f"eco_worst_slack [concat {' '.join(objects)}]"))


def base_slack(net):
    return worst_slack([f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                        if iterm.isInputSignal() and iterm.getInst().getName() not in new_names],
                       [bterm.getName() for bterm in net.getBTerms()])


shared = []
for net in list(block.getNets()):
    if net.getName() in new_nets or net.isSpecial() or net.getSigType() == "CLOCK":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() in new_names
             and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
    source = driver(net)
    if loads and source is not None and any(item.isInputSignal() for item in source.getInst().getITerms()):
        shared.append((net, source, loads))
# paths through new cells are cut while the base paths are read, so that only base paths count
new_cells = f"[get_cells [list {' '.join('{' + inst.getName() + '}' for inst in added)}]]"
tcl(f"set_disable_timing {new_cells}")
anchored = []
isolation_lines = []
under = 0
for net, source, loads in shared:
    slack = base_slack(net)
    if slack >= isolation_slack:
        continue
    under += 1
    name = f"{prefix}_isolation_{len(anchored)}"
    buffer = odb.dbInst_create(block, buffer_master, name)
    output = odb.dbNet_create(block, f"{name}_net")
    connect(buffer, "A", net)
    connect(buffer, "Y", output)
    for load in loads:
        connect(load.getInst(), load.getMTerm().getName(), output)
    x, y = centre(source.getInst())
    buffer.setLocation(int(x - buffer_master.getWidth() / 2), int(y - buffer_master.getHeight() / 2))
    buffer.setPlacementStatus("PLACED")
    new_names.add(name)
    session.lumped_loads([net, output])
    isolated = base_slack(net)
    if isolated - slack >= isolation_gain:
        anchored.append(buffer)
        isolation_lines.append(f"{plain(net.getName())} {slack:.1f} ps with the new loads, {isolated:.1f} ps isolated")
        continue
    for load in loads:
        connect(load.getInst(), load.getMTerm().getName(), net)
    new_names.discard(name)
    odb.dbInst_destroy(buffer)
    odb.dbNet_destroy(output)
    session.lumped_loads([net])
tcl(f"unset_disable_timing {new_cells}")
session.legalize()
session.lumped_loads()
print(f"isolation: {len(shared)} base nets feed new logic, {under} under {isolation_slack:g} ps with the new loads on, "
      f"{len(anchored)} of them gain {isolation_gain:g} ps or more from a buffer")


# repair limited to what the change touched: new cells and changed nets first, then sizes alone on the
# drivers of changed nets; clock and scan enable nets stay as they are, because the trees are frozen
held_nets = set()
for inst, _record in new_flops:
    held_nets.update(inst.findITerm(pin).getNet().getName() for pin in ("CLK", "SE"))
free_nets = {name for name in touched if name not in held_nets}
drivers = set()
for net in block.getNets():
    if net.getName() in free_nets and net.getSigType() != "CLOCK":
        source = driver(net)
        if source is not None and not source.getInst().getMaster().isSequential():
            drivers.add(source.getInst().getName())
tcl("report_worst_slack -max -digits 1")
tcl("report_worst_slack -min -digits 1")
# buffers go ahead of load pins, which the resizer refuses on a held cell (RSZ-3006, RSZ-3009)
loads = {iterm.getInst().getName() for net in block.getNets() if net.getName() in free_nets
         for iterm in net.getITerms() if iterm.isInputSignal()}
session.hold_still(session.new_insts() | loads, free_nets)
tcl("repair_design")
# the new cells are sized first, since a changed base cell counts against the instance limit and a new
# one does not; pin swaps and clones would reconnect held base nets (ODB-0373)
session.hold_still(session.new_insts(), free_nets)
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
    "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal")
session.hold_still(session.new_insts() | loads, free_nets)
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
    "-skip_pin_swap -skip_gate_cloning")
session.hold_still(session.new_insts() | drivers, free_nets)
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
    "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp")

# A base cell that repair made wider keeps the new size only where its row has room at the same place,
# because its neighbours are locked. Every other base cell that repair changed goes back to its own
# master wherever the paths through it and its drivers keep SETUP_MARGIN, or their own slack in the base
# where that was less, since each changed base cell counts against the instance limit.
bin_size = 5 * dbu
occupied = {}
for inst in block.getInsts():
    if inst.isPlaced() and inst.getName() in session.base_insts:
        box = inst.getBBox()
        halo = inst.getHalo() if inst.getMaster().isBlock() else None
        grow = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo else (0, 0, 0, 0)
        area = (box.xMin() - grow[0], box.yMin() - grow[1], box.xMax() + grow[2], box.yMax() + grow[3])
        for column in range(area[0] // bin_size, area[2] // bin_size + 1):
            for line in range(area[1] // bin_size, area[3] // bin_size + 1):
                occupied.setdefault((column, line), []).append((area, inst))
blocked = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
           for box in (blockage.getBBox() for blockage in block.getBlockages())]
rows = [row.getBBox() for row in block.getRows()]


def inside(area, box):
    return box.xMin() <= area[0] and area[2] <= box.xMax() and box.yMin() <= area[1] and area[3] <= box.yMax()


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def room(inst):
    box = inst.getBBox()
    area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if not any(inside(area, row) for row in rows) or any(overlap(area, other) for other in blocked):
        return False
    group = inst.getGroup()
    region = group.getRegion() if group is not None else None
    if region is not None and not any(inside(area, boundary) for boundary in region.getBoundaries()):
        return False
    for column in range(area[0] // bin_size, area[2] // bin_size + 1):
        for line in range(area[1] // bin_size, area[3] // bin_size + 1):
            if any(other != inst and overlap(area, other_area) for other_area, other in occupied.get((column, line), ())):
                return False
    return True


# the cell's outputs and flop input, and the outputs that drive it
def near_pins(inst):
    pins = []
    for iterm in inst.getITerms():
        if not signal(iterm) or iterm.getNet() is None:
            continue
        if iterm.isOutputSignal() or iterm.getMTerm().getName() == "D":
            pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        source = driver(iterm.getNet()) if iterm.isInputSignal() else None
        if source is not None:
            pins.append(f"{source.getInst().getName()}/{source.getMTerm().getName()}")
    return pins


# how far the pins are under the margin, or under their own slack in the base less ECO_ISOLATION_GAIN
# where that was less, but never under zero unless the base was
def shortfall(pins, slacks):
    worst = float("inf")
    for pin, slack in zip(pins, slacks):
        base = base_pin_slack.get(plain(pin), margin)
        worst = min(worst, slack - min(margin, max(base - isolation_gain, min(base, 0.0))))
    return worst


def put_back(inst):
    repaired = inst.getMaster()
    inst.setDoNotTouch(False)
    inst.swapMaster(session.base_masters[inst.getName()])
    return repaired


margin = float(setting("SETUP_MARGIN"))
changed_base = [inst for inst in block.getInsts() if inst.getName() in session.base_masters
                and inst.getMaster().getName() != session.base_masters[inst.getName()].getName()]
no_room = 0
for inst in changed_base:
    if inst.getMaster().getWidth() > session.base_masters[inst.getName()].getWidth() and not room(inst):
        put_back(inst)
        no_room += 1
put_backs = 0
economy = []
for inst in changed_base:
    if inst.getMaster().getName() == session.base_masters[inst.getName()].getName():
        continue
    pins = near_pins(inst)
    before = [worst_slack([pin]) for pin in pins]
    repaired = put_back(inst)
    after = [worst_slack([pin]) for pin in pins]
    loss = max((first - second for first, second in zip(before, after)), default=0.0)
    economy.append((shortfall(pins, after), loss, min(before, default=float("inf"))))
    if shortfall(pins, after) < 0 and loss > 0.1:
        inst.swapMaster(repaired)
    else:
        put_backs += 1
print(f"base cells changed by repair: {len(changed_base)}, {no_room} wider ones without room at their place, "
      f"{put_backs} put back with the margin kept; slack at the kept " +
      " ".join(f"{sum(1 for short, loss, slack in economy if short < 0 and loss > 0.1 and slack < limit)}<{limit}"
               for limit in (0, 10, 20, 30)))

# the new cells are sized once more for what the base cells gave back
if no_room or put_backs:
    session.hold_still(session.new_insts(), free_nets)
    tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
        "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal")
session.hold_still(session.new_insts() | loads, free_nets)
tcl(f"repair_timing -hold -hold_margin {setting('HOLD_MARGIN')}")
session.release()
changed = session.finish()
repair_cells = len(session.new_insts()) - len(added) - len(anchored) - len(ties)
resized = sum(1 for inst in block.getInsts() if inst.getName() in session.base_masters
              and inst.getMaster().getName() != session.base_masters[inst.getName()].getName())

# records
records = []
for index, (entry, members) in enumerate(zip(chain_record["chains"], chains)):
    port_in = block.findBTerm(entry["scan_in"]).getBBox()
    port_out = block.findBTerm(entry["scan_out"]).getBBox()
    points = [((port_in.xMin() + port_in.xMax()) / 2, (port_in.yMin() + port_in.yMax()) / 2)]
    points += [centre(inst) for inst in members]
    points.append(((port_out.xMin() + port_out.xMax()) / 2, (port_out.yMin() + port_out.yMax()) / 2))
    wire = sum(distance(first, second) for first, second in zip(points, points[1:])) / dbu
    inversions = sum(1 for inst in members if any(
        iterm.getMTerm().getName() == "QN" and iterm.getNet() is not None for iterm in inst.getITerms()))
    records.append(dict(entry, length=len(members), inversions=inversions, wire_um=round(wire, 1),
                        flops=[plain(inst.getName()) for inst in members]))
with open(os.path.join(session.folder, "3_2_scan_chains.json"), "w") as file:
    json.dump({"scan_enable": chain_record["scan_enable"], "chains": records}, file, indent=1)
    file.write("\n")

# nets left without extraction, and the scan links that the shift-mode stage checks for hold
with open(os.path.join(session.folder, "6_1_eco_nets.json"), "w") as file:
    json.dump({"changed": sorted(set(changed) | touched), "links": sorted(links)}, file, indent=1)
    file.write("\n")

with open(os.path.join(session.reports, "6_1_eco.txt"), "w") as file:
    file.write(f"gates added {len(patch['cells'])}, flops added {len(new_flops)}, registers removed "
               f"{len(patch['remove'])}, pins reconnected {len(patch['connect']) + len(patch['ports'])}, "
               f"gates swept {swept}, tie cells {len(ties)} for {tied} loads, isolation buffers {len(anchored)}, "
               f"repair cells {repair_cells}, "
               f"base cells resized {resized}, nets rerouted {len(changed)}\n")
    file.write("".join(f"isolated {line}\n" for line in isolation_lines))
    for inst, record in new_flops:
        moved = f", moved beside {record['clock_sink']}" if "clock_sink" in record else ""
        file.write(f"flop {record['name']} on {plain(record['leaf'])} with {record['reference']}, "
                   f"{record['clock_um']:.1f} um from the leaf's nearest base sink when placed{moved}\n")
    for unit, index, cost in placements:
        file.write(f"chain {index} takes {' '.join(plain(inst.getName()) for inst in unit)}, {cost:.1f} um more\n")
    for name, source, target, cost in moves:
        file.write(f"chain {source} gives {name} to chain {target} for balance, {cost:.1f} um more\n")
    file.write("chain lengths " + " ".join(str(len(members)) for members in chains) + "\n")
    # the names that the sign-off configuration's [frozen] except takes
    file.write("new flops " + json.dumps([record["name"] for _inst, record in new_flops]) + "\n")
    file.write("removed cells " + json.dumps(gone) + "\n")
print(open(os.path.join(session.reports, "6_1_eco.txt")).read())
