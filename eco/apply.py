import json
import os
import sys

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


swept = sum(sweep(name) for name in dict.fromkeys(plain(net.getName()) for net in dead if net is not None))

# first placement of new cells at the middle of what they connect to, settled over a few rounds
def neighbours(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or not signal(iterm) or net.isSpecial() or iterm.getMTerm().getName() in ("CLK", "SE", "SI"):
            continue
        for other in net.getITerms():
            if other.getInst() != inst and other.getInst().isPlaced():
                points.append(centre(other.getInst()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


core = block.getCoreArea()
for inst in added:
    inst.setLocation(core.xMin(), core.yMin())
placed = set()
for _ in range(8):
    for inst in added:
        points = neighbours(inst)
        if not points:
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        master = inst.getMaster()
        x = min(max(x - master.getWidth() / 2, core.xMin()), core.xMax() - master.getWidth())
        y = min(max(y - master.getHeight() / 2, core.yMin()), core.yMax() - master.getHeight())
        inst.setLocation(int(x), int(y))
        inst.setPlacementStatus("PLACED")
        placed.add(inst.getName())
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


def open_links(members):
    return [position for position in range(len(members) - 1) if follower(members[position]) != members[position + 1]]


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

# new flops join by location, synchronizer stages as one unit, core chains kept balanced
new_set = {inst.getName() for inst, _record in new_flops}
leading = {}
for inst, _record in new_flops:
    target = follower(inst)
    if target is not None:
        leading[target.getName()] = inst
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
    if domain == "core":
        shortest = min(len(chains[index]) for index in core_chains)
        options = [index for index in core_chains if len(chains[index]) == shortest]
    cost, index, position = min((insertion_cost(chains[index], position, unit), index, position)
                                for index in options for position in open_links(chains[index]))
    insert(chains[index], position, unit)
    placements.append((unit, index, cost / dbu))

moves = []
while True:
    lengths = {index: len(chains[index]) for index in core_chains}
    longest = max(lengths, key=lambda index: (lengths[index], -index))
    shortest = min(lengths, key=lambda index: (lengths[index], index))
    if lengths[longest] - lengths[shortest] <= 1:
        break
    members = chains[longest]
    best = None
    for position in range(1, len(members) - 1):
        inst = members[position]
        if follower(members[position - 1]) == inst or follower(inst) == members[position + 1]:
            continue
        saved = (distance(centre(members[position - 1]), centre(inst)) + distance(centre(inst), centre(members[position + 1]))
                 - distance(centre(members[position - 1]), centre(members[position + 1])))
        for target in open_links(chains[shortest]):
            cost = insertion_cost(chains[shortest], target, [inst]) - saved
            if best is None or cost < best[0]:
                best = (cost, inst, target)
    if best is None:
        fail(f"no flop of chain {longest} can move to chain {shortest}")
    take_out(members, best[1])
    insert(chains[shortest], best[2], [best[1]])
    moves.append((plain(best[1].getName()), longest, shortest, best[0] / dbu))


session.legalize()
session.parasitics(set())

# base nets that feed new logic and have little setup slack get one buffer at their driver, so that
# base paths see a pin and a stub instead of the wire to the new cells (a trial lost 14 ps on a base
# path through such a net without it); slack is read with the new loads on, before repair
prefix = setting("ECO_NAME")
buffer_master = find_master(setting("ECO_BUFFER"))
isolation_slack = float(setting("ECO_ISOLATION_SLACK"))
new_names = {inst.getName() for inst in added}
new_nets = {nets[name].getName() for name in patch["nets"]}
anchored = []
for net in list(block.getNets()):
    if net.getName() in new_nets or net.isSpecial() or net.getSigType() == "CLOCK":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst().getName() in new_names
             and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
    source = driver(net)
    if not loads or source is None or not any(item.isInputSignal() for item in source.getInst().getITerms()):
        continue
    slack = session.value(f"get_property [get_pins {{{source.getInst().getName()}/{source.getMTerm().getName()}}}] "
                          "slack_max")
    if slack == "" or float(slack) >= isolation_slack:
        continue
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
    anchored.append(buffer)
session.legalize()
session.lumped_loads()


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
# pin swaps and clones would reconnect held base nets (ODB-0373)
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
    "-skip_pin_swap -skip_gate_cloning")
session.hold_still(session.new_insts() | drivers, free_nets)
tcl(f"repair_timing -setup -setup_margin {setting('SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
    "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp")

# a base cell keeps its width, since a wider one would push a locked neighbour aside
reverted = 0
for inst in block.getInsts():
    master = session.base_masters.get(inst.getName())
    if master is not None and inst.getMaster().getWidth() != master.getWidth():
        inst.setDoNotTouch(False)
        inst.swapMaster(master)
        reverted += 1
print(f"base cells kept at their width: {reverted}")
session.hold_still(session.new_insts() | loads, free_nets)
tcl(f"repair_timing -hold -hold_margin {setting('HOLD_MARGIN')}")
session.release()
changed = session.finish()
repair_cells = len(session.new_insts()) - len(added) - len(anchored)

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
               f"gates swept {swept}, isolation buffers {len(anchored)}, repair cells {repair_cells}, "
               f"nets rerouted {len(changed)}\n")
    for inst, record in new_flops:
        file.write(f"flop {record['name']} on {plain(record['leaf'])} with {record['reference']}\n")
    for unit, index, cost in placements:
        file.write(f"chain {index} takes {' '.join(plain(inst.getName()) for inst in unit)}, {cost:.1f} um more\n")
    for name, source, target, cost in moves:
        file.write(f"chain {source} gives {name} to chain {target} for balance, {cost:.1f} um more\n")
    file.write("chain lengths " + " ".join(str(len(members)) for members in chains) + "\n")
    # the names that the sign-off configuration's [frozen] except takes
    file.write("new flops " + json.dumps([record["name"] for _inst, record in new_flops]) + "\n")
    file.write("removed cells " + json.dumps(gone) + "\n")
print(open(os.path.join(session.reports, "6_1_eco.txt")).read())
