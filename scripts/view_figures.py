"""Prints the clock insertion and clock-to-output figures of a block's timing model.

    python3 scripts/view_figures.py LIB [LOAD_FF]

For each clock pin: the min_clock_tree_path and max_clock_tree_path arcs (rise / fall). For
pixel_valid, pixel_data[0] and burst_ready: the rising-edge arc from clk at LOAD_FF (default 5.76),
interpolated along the table's load axis (at its first input slew where it has one). A missing pin or arc fails.
"""
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
load = float(sys.argv[2]) if len(sys.argv) == 3 else 5.76


def pin_block(name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        sys.exit(f"view_figures: no pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index]
    sys.exit(f"view_figures: pin {name} does not end")


def timings(block):
    return re.findall(r"timing\(\) \{(.*?)\n      \}", block, re.S)


def values(arc, kind):
    match = re.search(kind + r"\((\w+)\) \{(.*?)\}", arc, re.S)
    if not match:
        sys.exit(f"view_figures: no {kind}")
    body = match.group(2)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', body.split("values")[1])]
    # an output arc's table is one row over the load (index_1, total_output_net_capacitance), or a row
    # for each input slew over the load (index_2)
    axis = re.search(r'index_2\("([^"]+)"\)', body) or re.search(r'index_1\("([^"]+)"\)', body)
    return rows, [float(v) for v in axis.group(1).split(",")] if axis else None


def at_load(rows, loads):
    if loads is None:
        return rows[0][0]
    row = rows[0]
    for k in range(len(loads) - 1):
        if loads[k] <= load <= loads[k + 1]:
            f = (load - loads[k]) / (loads[k + 1] - loads[k])
            return row[k] + f * (row[k + 1] - row[k])
    sys.exit(f"view_figures: load {load} outside {loads}")


for clock in ("clk", "reg_clk"):
    found = {}
    for arc in timings(pin_block(clock)):
        kind = re.search(r"timing_type : (\w+);", arc)
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            found[kind.group(1)] = (values(arc, "cell_rise")[0][0][0], values(arc, "cell_fall")[0][0][0])
    if len(found) != 2:
        sys.exit(f"view_figures: {clock} lacks a clock tree path arc")
    (min_r, min_f), (max_r, max_f) = found["min_clock_tree_path"], found["max_clock_tree_path"]
    print(f"{clock}: insertion {min_r:.1f} / {min_f:.1f} to {max_r:.1f} / {max_f:.1f} ps")
for pin in ("pixel_valid", "pixel_data[0]", "burst_ready"):
    arcs = [arc for arc in timings(pin_block(pin)) if 'related_pin : "clk"' in arc and "rising_edge" in arc]
    if not arcs:
        sys.exit(f"view_figures: {pin} has no arc from clk")
    rise = at_load(*values(arcs[0], "cell_rise"))
    fall = at_load(*values(arcs[0], "cell_fall"))
    print(f"{pin}: clock-to-output at {load} fF {rise:.1f} / {fall:.1f} ps")
