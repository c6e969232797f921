import bisect
import os
import re
import sys

import odb
from openroad import Design, Tech

setting = os.environ.get


def fail(message):
    sys.exit(f"eco: {message}")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def output_net(inst):
    return next(iterm.getNet() for iterm in inst.getITerms() if signal(iterm) and iterm.isOutputSignal())


def pins_of(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    return frozenset(pins | {(bterm.getName(), "") for bterm in net.getBTerms()})


class Session:
    """One OpenROAD session on a routed database, with the router following every change."""

    def __init__(self, stage):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.stage = stage
        self.folder = setting("BUILD_DIR")
        self.reports = os.path.join(self.folder, "reports")
        os.makedirs(self.reports, exist_ok=True)
        self.tcl("set ::clock_tree_built 1")
        self.tcl("source flow/load.tcl")
        self.tcl("source flow/regions.tcl")
        self.block = self.design.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.touched = set()
        self.extracted = set()

        self.tcl(f"set_dont_use {{{setting('PLACE_DONT_USE')}}}")
        self.tcl(f"set_routing_layers -signal {setting('MIN_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')} "
                 f"-clock {setting('MIN_CLOCK_ROUTING_LAYER')}-{setting('MAX_ROUTING_LAYER')}")
        self.tcl(f"set_wire_rc -clock -layer {setting('CTS_WIRE_LAYER')}")
        adjustments = setting("GRT_LAYER_ADJUSTMENTS").split()
        for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
            self.tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
        # ECO_MACRO_ADJUSTMENTS (layer and fraction pairs) lowers the global router's capacity over every
        # macro, set before the incremental global route starts
        adjustments = setting("ECO_MACRO_ADJUSTMENTS", "").split()
        for inst in self.block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            box = inst.getBBox()
            area = " ".join(f"{value / self.dbu:g}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for layer, adjustment in zip(adjustments[::2], adjustments[1::2]):
                self.tcl(f"set_global_routing_region_adjustment {{{area}}} -layer {layer} -adjustment {adjustment}")

        # fill goes back in the final stage; the router follows every change from here on
        self.fill = {}
        for inst in self.block.getInsts():
            if inst.getMaster().getType() == "CORE_SPACER":
                box = inst.getBBox()
                self.fill.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getOrient()))
        for cells in self.fill.values():
            cells.sort()
        self.tcl("remove_fillers")
        self.before = {net.getName(): pins_of(net) for net in self.block.getNets() if not net.isSpecial()}
        self.base_insts = {inst.getName() for inst in self.block.getInsts()}
        self.base_masters = {inst.getName(): inst.getMaster() for inst in self.block.getInsts()}
        self.tcl("global_route -start_incremental")

    def tcl(self, command):
        if self.design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
            fail(f"{command.split()[0]}: {self.design.evalTclString('set ::eco_message')}")

    def value(self, command):
        self.tcl(f"set ::eco_value [{command}]")
        return self.design.evalTclString("set ::eco_value")

    def connect(self, inst, pin, net):
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{plain(inst.getName())} has no pin {pin}")
        old = iterm.getNet()
        if old is not None:
            iterm.disconnect()
            self.touched.add(old.getName())
        iterm.connect(net)
        self.touched.add(net.getName())
        return old

    # legalization moves only cells of this stage; the others stay locked where they are
    def legalize(self):
        locked = []
        for inst in self.block.getInsts():
            if inst.getPlacementStatus() == "PLACED" and inst.getName() in self.base_insts:
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        self.tcl("join_regions")
        self.tcl("detailed_placement")
        snapped = self.snap()
        # cells that found no slot are legalized again around the ones that did
        for inst in snapped:
            inst.setPlacementStatus("LOCKED")
        self.tcl("detailed_placement")
        for inst in locked + snapped:
            inst.setPlacementStatus("PLACED")

    # Each moving cell goes to the nearest run of whole fill cells of the database read whose width is its
    # own, so that the final stage puts that fill back unchanged around it. The filler placer names fill by
    # its row and site: a cell that covered part of a fill cell changed the fill beside it, and one pass of
    # the filler placer after ECO 1's apply stage changed 2,406 fill cells with the old fill put back in
    # place first, over the limit of 1,500 instances for the whole ECO.
    def snap(self):
        rows = int(setting("ECO_SNAP_ROWS", "6"))
        reach = float(setting("ECO_SNAP_UM", "10")) * self.dbu
        heights = sorted(self.fill)
        taken = {}
        moving = []
        for inst in self.block.getInsts():
            if inst.getMaster().getType() == "CORE_SPACER":
                continue
            if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().isBlock():
                moving.append(inst)
                continue
            box = inst.getBBox()
            for y in heights[bisect.bisect_left(heights, box.yMin()):bisect.bisect_left(heights, box.yMax())]:
                taken.setdefault(y, []).append((box.xMin(), box.xMax()))
        # fill cells that no fixed or locked cell covers
        free = {}
        for y, cells in self.fill.items():
            spans = sorted(taken.get(y, []))
            row = []
            index = 0
            for x_min, x_max, orient in cells:
                while index < len(spans) and spans[index][1] <= x_min:
                    index += 1
                if not any(a < x_max and b > x_min for a, b in spans[index:index + 4]):
                    row.append([x_min, x_max, orient, False])
            free[y] = row
        starts = {y: [cell[0] for cell in row] for y, row in free.items()}
        regions = {}
        for region in self.block.getRegions():
            for group in region.getGroups():
                regions[group.getName()] = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                            for box in region.getBoundaries()]

        snapped = []
        moving.sort(key=lambda inst: (-inst.getMaster().getWidth(), inst.getName()))
        for inst in moving:
            width = inst.getMaster().getWidth()
            height = inst.getMaster().getHeight()
            x, y = inst.getLocation()
            group = inst.getGroup()
            boxes = regions.get(group.getName()) if group is not None else None
            place = bisect.bisect_left(heights, y)
            best = None
            for row_y in heights[max(0, place - rows):place + rows + 1]:
                row = free[row_y]
                first = bisect.bisect_left(starts[row_y], x - reach)
                for start in range(first, len(row)):
                    if row[start][0] > x + reach:
                        break
                    cost = abs(row[start][0] - x) + abs(row_y - y)
                    if best is not None and cost >= best[0]:
                        continue
                    total = 0
                    end = start
                    while end < len(row) and not row[end][3] and total < width \
                            and (end == start or row[end][0] == row[end - 1][1]):
                        total += row[end][1] - row[end][0]
                        end += 1
                    if total != width:
                        continue
                    if boxes and not any(x0 <= row[start][0] and row[start][0] + width <= x1 and y0 <= row_y
                                         and row_y + height <= y1 for x0, y0, x1, y1 in boxes):
                        continue
                    best = (cost, row_y, start, end)
            if best is None:
                continue
            _cost, row_y, start, end = best
            for cell in free[row_y][start:end]:
                cell[3] = True
            inst.setOrient(free[row_y][start][2])
            inst.setLocation(free[row_y][start][0], row_y)
            snapped.append(inst)
        print(f"eco snap: {len(snapped)} of {len(moving)} moving cells on whole fill cells of the database read")
        return snapped

    # signoff's extraction for the nets that the ECO left alone, a lumped wire load from the pins' span for the rest
    # No estimate_parasitics here, because the resizer would then estimate every net again and drop the extraction.
    def parasitics(self, changed):
        self.extracted = {plain(net.getName()) for net in self.block.getNets()
                          if net.getName() not in changed and net.getName() not in self.touched}
        for corner, kit_corner in (("slow", "SS"), ("fast", "FF")):
            source = os.path.join(setting("PARASITICS"), f"{kit_corner}.spef")
            target = os.path.join(self.folder, f"{self.stage}_{kit_corner}.spef")
            dropped = 0
            with open(source) as spef, open(target, "w") as out:
                index = {}
                keep = True
                for line in spef:
                    if line.startswith("*") and re.match(r"\*\d+ ", line):
                        number, name = line.split(None, 1)
                        index[number] = plain(name.strip())
                    elif line.startswith("*D_NET"):
                        name = line.split()[1]
                        keep = plain(index.get(name, name)) in self.extracted
                        dropped += 0 if keep else 1
                    if keep:
                        out.write(line)
                    if line.startswith("*END"):
                        keep = True
            print(f"parasitics {corner}: {dropped} changed or removed nets left out of the extraction")
            self.tcl(f"read_spef -corner {corner} {target}")
        self.lumped_loads()

    def lumped_loads(self, nets=None):
        with open(os.path.join(setting("PLATFORM_DIR"), "setRC.tcl")) as file:
            text = file.read()
        signal_cap = float(re.search(r"set_wire_rc -signal .*-capacitance (\S+)", text).group(1))
        clock_cap = float(re.search(rf"set_layer_rc -layer {setting('CTS_WIRE_LAYER')} .*-capacitance (\S+)",
                                    text).group(1))
        count = 0
        for net in self.block.getNets() if nets is None else nets:
            if net.isSpecial() or plain(net.getName()) in self.extracted:
                continue
            boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
            if len(boxes) < 2:
                continue
            xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
            ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / self.dbu
            cap = clock_cap if net.getSigType() == "CLOCK" else signal_cap
            self.tcl(f"set_load {span * cap:.4f} [sta::find_net {{{net.getName()}}}]")
            count += 1
        if nets is None:
            print(f"lumped wire loads on {count} nets")

    # repair may change only the cells and nets named free and the nets it made itself; clock nets stay
    # as they are in any case
    def hold_still(self, free_insts, free_nets):
        for inst in self.block.getInsts():
            inst.setDoNotTouch(inst.getName() not in free_insts)
        for net in self.block.getNets():
            if not net.isSpecial():
                held = net.getName() not in free_nets and net.getName() in self.before
                net.setDoNotTouch(held or net.getSigType() == "CLOCK")

    def release(self):
        for inst in self.block.getInsts():
            inst.setDoNotTouch(False)
        for net in self.block.getNets():
            net.setDoNotTouch(False)
        self.legalize()
        self.lumped_loads()
        self.tcl("check_placement -verbose")

    # The new loads of a base tie net get tie cells of their own, one for the loads within ECO_TIE_UM, named
    # PREFIX_N: the patch ties its constants to the base's tie nets, and the tie-high net also drives the
    # macros' tie pins, so that new loads on it read over the slew limit on the routed extraction.
    # base_loads maps each base net to its (cell, pin) loads before the ECO; nets
    # not in it are the ECO's own. Each tie cell drives a net named PREFIX_N_net. Returns the new tie cells
    # and the count of loads moved to them.
    def own_ties(self, base_loads, prefix):
        reach = float(setting("ECO_TIE_UM", "15")) * self.dbu
        ties = []
        tied = 0
        for net in list(self.block.getNets()):
            if net.getName() not in base_loads:
                continue
            source = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
            if source is None or not source.getInst().getMaster().getName().startswith("TIE"):
                continue
            old = base_loads[net.getName()]
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                     and not iterm.getInst().getMaster().isBlock()
                     and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in old]
            master = source.getInst().getMaster()
            output = next(mterm.getName() for mterm in master.getMTerms()
                          if mterm.getSigType() not in ("POWER", "GROUND") and mterm.getIoType() == "OUTPUT")
            own = []
            for iterm in sorted(loads, key=lambda item: (item.getInst().getLocation(), item.getInst().getName())):
                x, y = iterm.getInst().getLocation()
                near = next((entry for entry in own if abs(entry[1] - x) + abs(entry[2] - y) <= reach), None)
                if near is None:
                    name = f"{prefix}_{len(ties)}"
                    inst = odb.dbInst_create(self.block, master, name)
                    inst.setLocation(x, y)
                    inst.setPlacementStatus("PLACED")
                    # a net of the cell's own name is a second declaration of that name in the netlist,
                    # which Icarus refuses
                    tie_net = odb.dbNet_create(self.block, f"{name}_net")
                    self.connect(inst, output, tie_net)
                    near = (tie_net, x, y)
                    own.append(near)
                    ties.append(name)
                self.connect(iterm.getInst(), iterm.getMTerm().getName(), near[0])
                tied += 1
        return ties, tied

    def new_insts(self):
        return {inst.getName() for inst in self.block.getInsts() if inst.getName() not in self.base_insts}

    # wires of every net whose pins changed go, and the router takes them again
    def finish(self):
        changed = []
        for net in self.block.getNets():
            if net.isSpecial() or self.before.get(net.getName()) == pins_of(net):
                continue
            changed.append(net.getName())
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        self.tcl(f"global_route -end_incremental -congestion_report_file {self.reports}/{self.stage}_congestion.rpt")
        self.tcl("global_connect")
        self.tcl(f"write_db {setting('OUTPUT')}")
        self.tcl("source flow/reports.tcl")
        self.tcl(f"report_stage {self.reports} {self.stage}")
        return changed
