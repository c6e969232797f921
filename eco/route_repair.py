# Repair of an ECO on its own routed extraction, as the flow's route repair does for the base.
#
# The apply stage judges the changed nets with lumped wire loads, so the routed extraction can read
# setup, hold and slew misses that it did not see. Here the ECO's new loads on a base tie net (which also
# drives the macros' tie pins) get tie cells of their own, and the cells of the
# ECO, with the drivers of the nets they read, are repaired for setup and hold on the extraction; the
# base cells on setup paths through the ECO that stay under the margin may then be sized as well.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session, fail, plain, setting, signal  # noqa: E402

session = Session("6_4_repair")
block = session.block
dbu = session.dbu
eco = setting("ECO_NAME")

# the revision before: its cell names, the loads of its nets and its fill, which the snap reuses
before = odb.dbDatabase.create()
if odb.read_db(before, setting("BASE")) is None:
    fail(f"cannot read {setting('BASE')}")
base_block = before.getChip().getBlock()
base_names = {inst.getName() for inst in base_block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"}
base_loads = {net.getName(): {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
              for net in base_block.getNets() if not net.isSpecial()}
session.fill = {}
for inst in base_block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        box = inst.getBBox()
        session.fill.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getOrient()))
for cells in session.fill.values():
    cells.sort()
# The cells of the routed database read stay locked in legalization (the session's base_insts), apart from
# the flops moved below and the wider cells without room; new cells move, so that the second route
# changes little of the first.
read = set(session.base_insts)
read_masters = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}

session.parasitics(set())

# tie cells of their own for new loads on a base tie net that the apply stage left (none where it gave
# them their own)
ties, tied = session.own_ties(base_loads, f"{eco}_repair_tie")
print(f"route repair: {tied} new loads of tie nets on {len(ties)} tie cells of their own")

# On a clock leaf where a new flop's clock pin reads more than ECO_CLOCK_SLEW (ps, slow corner) on the
# extraction, each new flop further than ECO_CLOCK_UM from every other sink of the leaf moves to the
# nearest of them, since the clock tree is frozen. Flops under the setting stay where their logic placed
# them, so that the logic around them is not crowded.
reach = float(setting("ECO_CLOCK_UM", "5")) * dbu
slow_leaves = set()
for inst in block.getInsts():
    if inst.getName() in base_names or not inst.getMaster().isSequential() or inst.findITerm("CLK") is None:
        continue
    slew = session.value(f"get_property [get_pins {{{inst.getName()}/CLK}}] slew_max")
    if slew == "":
        fail(f"no slew at {plain(inst.getName())}/CLK")
    if float(slew) > float(setting("ECO_CLOCK_SLEW")):
        slow_leaves.add(inst.findITerm("CLK").getNet().getName())
print(f"route repair: {len(slow_leaves)} clock leaves with a new flop over {setting('ECO_CLOCK_SLEW')} ps of slew")
moved = 0
for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
    if inst.getName() in base_names or not inst.getMaster().isSequential() or inst.findITerm("CLK") is None:
        continue
    leaf = inst.findITerm("CLK").getNet()
    if leaf.getName() not in slow_leaves:
        continue
    sinks = [iterm.getInst() for iterm in leaf.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getName() in base_names]
    if not sinks:
        continue
    x, y = inst.getLocation()
    nearest = min(sinks, key=lambda other: abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y))
    if abs(nearest.getLocation()[0] - x) + abs(nearest.getLocation()[1] - y) > reach:
        inst.setLocation(*nearest.getLocation())
        session.base_insts.discard(inst.getName())
        moved += 1
print(f"route repair: {moved} new flops moved beside a sink of their clock leaf")
session.legalize()
session.lumped_loads()

# repair on the extraction: the ECO's cells and nets, and hold buffers ahead of their loads; base cells
# that drive the ECO's cells may be sized, without buffers
eco_insts = {inst.getName() for inst in block.getInsts() if inst.getName() not in base_names
             and inst.getMaster().getType() != "CORE_SPACER"}
free_nets = set()
drivers = set()
loads = set()
for inst in block.getInsts():
    if inst.getName() not in eco_insts:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or not signal(iterm):
            continue
        if iterm.isOutputSignal():
            free_nets.add(net.getName())
            loads.update(other.getInst().getName() for other in net.getITerms() if other.isInputSignal())
        else:
            source = next((other for other in net.getITerms() if other.isOutputSignal()), None)
            if source is not None and not source.getInst().getMaster().isSequential() \
                    and not source.getInst().getMaster().isBlock() and net.getSigType() != "CLOCK":
                drivers.add(source.getInst().getName())


def tcl(command):
    session.tcl(command)


tcl("report_worst_slack -max -digits 1")
tcl("report_worst_slack -min -digits 1")
# A base net that drives new loads of the ECO is free for slew and capacitance repair with its driver and
# loads, since the resizer buffers only ahead of free loads: a held base driver whose loads are mostly
# new would keep its slew miss.
grown = set()
grown_drivers = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() == "CLOCK" or net.getName() in free_nets:
        continue
    source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if source is None or source.getInst().getMaster().isBlock() or source.getInst().getName() not in base_names:
        continue
    if any((iterm.getInst().getName(), iterm.getMTerm().getName()) not in base_loads.get(net.getName(), set())
           for iterm in net.getITerms() if iterm.isInputSignal()):
        grown.add(net.getName())
        grown_drivers.update(iterm.getInst().getName() for iterm in net.getITerms())
print(f"route repair: {len(grown)} base nets with new loads are free for slew repair")
# A base net that the extraction reads over its slew or capacitance limit is free too, with its driver
# and loads: a route that lays base wires anew can take a net that stood at its limit over it.
report = session.value("utl::teeStringBegin; report_check_types -max_slew -max_capacitance -violators; "
                       "utl::teeStringEnd")
over = set()
by_plain = {plain(inst.getName()): inst for inst in block.getInsts()}
for line in report.splitlines():
    fields = line.split()
    if not fields or "(VIOLATED)" not in line:
        continue
    if len(fields) != 5 or fields[4] != "(VIOLATED)":
        fail(f"route repair: unparsed line of the electrical report: {line}")
    name = fields[0]
    if "/" in name:
        inst_name, _, term = name.rpartition("/")
        inst = by_plain.get(plain(inst_name))
        iterm = inst.findITerm(term) if inst is not None else None
        net = iterm.getNet() if iterm is not None else None
    else:
        bterm = block.findBTerm(plain(name))
        net = bterm.getNet() if bterm is not None else None
    if net is None:
        fail(f"route repair: no net on {name} of the electrical report")
    if net.isSpecial() or net.getSigType() == "CLOCK" or net.getName() in free_nets | grown:
        continue
    over.add(net.getName())
    grown_drivers.update(iterm.getInst().getName() for iterm in net.getITerms())
grown |= over
print(f"route repair: {len(over)} more base nets over a slew or capacitance limit are free for slew repair")
session.hold_still(eco_insts | loads | grown_drivers, free_nets | grown)
before_design = session.new_insts()
tcl(f"repair_design -slew_margin {setting('ROUTE_SLEW_MARGIN')} -cap_margin {setting('ROUTE_CAP_MARGIN')}")
# A buffer of the slew repair more than ECO_BUFFER_UM from the middle of its loads (median x and y) goes
# there; the resizer puts it beside the driver. Where driver and loads lie on both sides of a memory,
# a buffer beside the driver makes both its input and its output net cross the memory, where the grid
# straps on M6 leave few tracks.
buffer_reach = float(setting("ECO_BUFFER_UM", "5")) * dbu
centred = 0
for name in sorted(session.new_insts() - before_design):
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().getName().startswith("BUF"):
        continue
    output = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    sinks = [iterm.getInst() for iterm in output.getNet().getITerms()
             if iterm.isInputSignal()] if output is not None and output.getNet() is not None else []
    if not sinks:
        continue
    xs = sorted(sink.getLocation()[0] for sink in sinks)
    ys = sorted(sink.getLocation()[1] for sink in sinks)
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    if abs(x - inst.getLocation()[0]) + abs(y - inst.getLocation()[1]) > buffer_reach:
        inst.setLocation(x, y)
        centred += 1
print(f"route repair: {centred} buffers of the slew repair moved to the middle of their loads")
if centred:
    session.legalize()
    session.lumped_loads()


def repair_setup():
    """Setup repair of the ECO's cells with buffers, then with the base cells that drive them sized only."""
    session.hold_still(session.new_insts() | eco_insts, free_nets)
    tcl(f"repair_timing -setup -setup_margin {setting('ROUTE_SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
        "-skip_pin_swap -skip_gate_cloning")
    session.hold_still(session.new_insts() | eco_insts | drivers, free_nets)
    tcl(f"repair_timing -setup -setup_margin {setting('ROUTE_SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
        "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp")


repair_setup()

# An input of a cell that the repair may change, on a net that the last of a chain of base buffers drives,
# moves to the net of an earlier buffer of that chain when its setup slack is under the margin: every net
# of the chain carries the same value. The tap is the earliest net of the chain with a pin within
# ECO_TAP_UM of the cell, so that its wire grows little. A base flop with hundreds of loads drives them
# through a long chain of buffers, and a patch that reads the end of the chain inherits its delay.
tap_reach = float(setting("ECO_TAP_UM", "10")) * dbu
tap_gain = float(setting("ECO_TAP_GAIN", "20"))


def arrival(pin):
    values = [session.value(f"get_property [get_pins {{{pin}}}] arrival_max_{edge}") for edge in ("rise", "fall")]
    values = [float(value) for value in values if value not in ("", "INF", "-INF")]
    return max(values) if values else None


def chain_nets(net):
    """The nets of the buffer chain that ends in net, from the net itself back to the chain's head."""
    nets = [net]
    while True:
        source = next((iterm for iterm in nets[-1].getITerms() if iterm.isOutputSignal()), None)
        if source is None or source.getInst().getName() not in base_names \
                or not source.getInst().getMaster().getName().startswith("BUF"):
            return nets
        upstream = next((iterm.getNet() for iterm in source.getInst().getITerms()
                         if iterm.isInputSignal() and iterm.getNet() is not None), None)
        if upstream is None or upstream.isSpecial() or upstream.getSigType() == "CLOCK" or upstream in nets:
            return nets
        nets.append(upstream)


# the worst setup paths under the margin, one path to an endpoint, a line of pins each
tcl("proc eco_paths {margin} { set paths {}; "
    "foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 "
    "-slack_max $margin] { set pins {}; foreach point [get_property $path_end points] { "
    "lappend pins [get_full_name [get_property $point pin]] }; lappend paths [join $pins { }] }; "
    "return [join $paths \\n] }")


def path_pins(margin):
    return [line.split() for line in session.value(f"eco_paths {margin}").split("\n")]


margin_setup = float(setting("ROUTE_SETUP_MARGIN"))
taps = 0
for _ in range(3):
    moved_now = 0
    for pin in sorted({pin for pins in path_pins(margin_setup) for pin in pins}):
        name, _, term = pin.rpartition("/")
        inst = block.findInst(name)
        iterm = inst.findITerm(term) if inst is not None else None
        if iterm is None or inst.getMaster().isSequential() or inst.getMaster().isBlock() or not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or net.isSpecial() or not signal(iterm):
            continue
        slack = session.value(f"get_property [get_pins {{{name}/{term}}}] slack_max")
        if slack in ("", "INF") or float(slack) >= margin_setup:
            continue
        nets = chain_nets(net)
        if len(nets) < 3:
            continue
        x, y = inst.getLocation()
        best = None
        for candidate in nets[2:]:
            near = min((abs((other.getBBox().xMin() + other.getBBox().xMax()) // 2 - x)
                        + abs((other.getBBox().yMin() + other.getBBox().yMax()) // 2 - y)
                        for other in candidate.getITerms()), default=None)
            if near is not None and near <= tap_reach:
                best = candidate
        if best is None:
            continue
        source = next(other for other in best.getITerms() if other.isOutputSignal())
        current = next(other for other in net.getITerms() if other.isOutputSignal())
        before_arrival = arrival(f"{current.getInst().getName()}/{current.getMTerm().getName()}")
        tap_arrival = arrival(f"{source.getInst().getName()}/{source.getMTerm().getName()}")
        if before_arrival is None or tap_arrival is None or before_arrival - tap_arrival < tap_gain:
            continue
        # the repair before held these nets and the cell; the connection changes them
        for held in (net, best):
            held.setDoNotTouch(False)
        inst.setDoNotTouch(False)
        session.connect(inst, term, best)
        moved_now += 1
        print(f"route repair: {plain(name)}/{term} (slack {float(slack):.1f} ps) moves from {plain(net.getName())} "
              f"to {plain(best.getName())}, {before_arrival - tap_arrival:.1f} ps earlier")
    taps += moved_now
    if not moved_now:
        break
print(f"route repair: {taps} inputs moved to earlier nets of their buffer chains")
if taps:
    tcl("report_worst_slack -max -digits 1")
    # the setup repair again, on the paths that the taps leave worst
    repair_setup()
    tcl("report_worst_slack -max -digits 1")

# The base cells on a path that is still under the margin and runs through a cell of the ECO may be sized
# as well (other sizes and threshold voltages of the same function, no buffers), since the repair above
# sizes only the ECO's cells and the base cells that drive them, and a path through the ECO can have
# most of its delay in base cells after them.
def path_base_cells(margin):
    """The base logic cells on the paths under margin that run through a cell of the ECO."""
    ours = eco_insts | session.new_insts()
    cells = set()
    for pins in path_pins(margin):
        names = [pin.rpartition("/")[0] for pin in pins]
        if not any(name in ours for name in names):
            continue
        for name in names:
            inst = block.findInst(name)
            if inst is None or name in ours or name not in base_names or inst.getMaster().isSequential() \
                    or inst.getMaster().isBlock() or inst.getMaster().getName().startswith("TIE") \
                    or any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                           for iterm in inst.getITerms()):
                continue
            cells.add(name)
    return cells


on_paths = path_base_cells(margin_setup)
print(f"route repair: {len(on_paths)} base cells on paths through the ECO under {margin_setup:g} ps free for sizing")
if on_paths:
    masters_before = {name: block.findInst(name).getMaster().getName() for name in on_paths}
    session.hold_still(session.new_insts() | eco_insts | drivers | on_paths, free_nets)
    tcl(f"repair_timing -setup -setup_margin {setting('ROUTE_SETUP_MARGIN')} -repair_tns {setting('TNS_END_PERCENT')} "
        "-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp")
    for name in sorted(on_paths):
        master = block.findInst(name).getMaster().getName()
        if master != masters_before[name]:
            print(f"route repair: {plain(name)} sized from {masters_before[name]} to {master}")
    tcl("report_worst_slack -max -digits 1")

# A cell made wider than in the database read that overlaps its locked neighbours moves instead, to whole
# fill cells nearby; a base cell so counts as moved and resized. Giving it back its size would undo the
# repair on its path. Checked after setup repair and again before the last legalization.
def free_wider():
    placed = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        placed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
    count = 0
    for inst in block.getInsts():
        name = inst.getName()
        if name not in session.base_insts or read_masters.get(name) == inst.getMaster().getName():
            continue
        box = inst.getBBox()
        if any(other != name and x_min < box.xMax() and x_max > box.xMin()
               for x_min, x_max, other in placed.get(box.yMin(), []) if other in session.base_insts):
            session.base_insts.discard(name)
            count += 1
    return count


back = free_wider()
print(f"route repair: {back} wider cells without room at their place move")
session.hold_still(session.new_insts() | eco_insts | loads, free_nets)
tcl(f"repair_timing -hold -setup_margin {setting('ROUTE_SETUP_MARGIN')} -hold_margin {setting('ROUTE_HOLD_MARGIN')}")

# Scan inputs of the ECO's flops that are still under the hold margin get buffers one at a time, since the
# resizer does not buffer the held base net that feeds them.
margin = float(setting("ROUTE_HOLD_MARGIN"))
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)
scan_buffers = 0
for inst in sorted(block.getInsts(), key=lambda item: item.getName()):
    if inst.getName() not in eco_insts or inst.findITerm("SI") is None:
        continue
    pin = f"{inst.getName()}/SI"
    for _ in range(8):
        slack = session.value(f"get_property [find_timing_paths -to [get_pins {{{pin}}}] -path_delay min] slack")
        if slack == "" or float(slack) >= margin:
            break
        # a name that starts with a letter, and one of its own for the net, as in eco/shift_hold.py: the
        # stage's name (6_4_repair) starts with a digit, and one name for both is declared twice in
        # the netlist
        name = f"{eco}_repair_hold_{scan_buffers}"
        tcl(f"insert_buffer -buffer_cell {setting('ECO_BUFFER')} -load_pins [get_pins {{{pin}}}] "
            f"-buffer_name {name} -net_name {name}_net")
        session.touched.add(f"{name}_net")
        session.lumped_loads()
        scan_buffers += 1
print(f"route repair: {scan_buffers} hold buffers at scan inputs of the ECO's flops")
print(f"route repair: {free_wider()} more wider cells without room at their place move")
session.release()
changed = session.finish()
added = sorted(name for name in session.new_insts() - eco_insts if name not in read)
resized = sum(1 for inst in block.getInsts() if inst.getName() in base_names
              and inst.getMaster().getName() != base_block.findInst(inst.getName()).getMaster().getName())
with open(os.path.join(session.reports, "6_4_repair.txt"), "w") as file:
    file.write(f"tie cells {len(ties)} for {tied} loads, cells added {len(added)}, base cells resized since the "
               f"revision before {resized}, nets rerouted {len(changed)}\n")
    file.write("".join(f"added {plain(name)}\n" for name in added))
print(open(os.path.join(session.reports, "6_4_repair.txt")).readline())
