import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import Session, plain, setting  # noqa: E402

# shift mode, for the scan links that the ECO made and the flop data inputs on the nets it changed
# Buffers go in by hand, one at a time at the scan or data input, because repair_timing spends its
# passes on the worst endpoint of the block (scan_in[8], a known miss) and never reaches these. A data
# input counts because in shift mode both clocks come from the scan clock: a new crossing into the
# register clock's domain meets that clock's branch later than its own, and misses hold; the base's
# crossings carry hold buffers for the same reason.
session = Session("6_2_shift")
with open(setting("NETS")) as file:
    record = json.load(file)
session.parasitics(set(record["changed"]))
names = set(record["links"])
changed_nets = set(record["changed"])
endpoints = [iterm for net in session.block.getNets() if net.getName() in names
             for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
scan_inputs = len(endpoints)
endpoints += [iterm for net in session.block.getNets() if net.getName() in changed_nets and net.getName() not in names
              for iterm in net.getITerms() if iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().isSequential()]
margin = float(setting("HOLD_MARGIN"))
buffer_cell = setting("ECO_BUFFER")
added = 0
lines = []
for iterm in endpoints:
    pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    for _ in range(12):
        slack = session.value(f"get_property [find_timing_paths -to [get_pins {{{pin}}}] -path_delay min] slack")
        if slack == "" or float(slack) >= margin:
            break
        # names of the ECO's own that start with a letter, and another for the net than for the buffer:
        # a name that starts with a digit is no Verilog identifier, and one name for buffer and net is
        # declared twice; either fails every sign-off check that reads the netlist
        name = f"{setting('ECO_NAME')}_shift_hold_{added}"
        session.tcl(f"insert_buffer -buffer_cell {buffer_cell} -load_pins [get_pins {{{pin}}}] "
                    f"-buffer_name {name} -net_name {name}_net")
        session.touched.add(f"{name}_net")
        session.lumped_loads()
        added += 1
    lines.append(f"{plain(pin)} {slack or 'unconstrained'} ps")
    if slack != "" and float(slack) < margin:
        lines.append("  still under the margin after 12 buffers")
session.release()
changed = session.finish()
with open(os.path.join(session.folder, "6_2_shift_nets.json"), "w") as file:
    json.dump({"changed": sorted(set(record["changed"]) | set(changed)), "links": sorted(names)}, file, indent=1)
    file.write("\n")
with open(os.path.join(session.reports, "6_2_shift.txt"), "w") as file:
    file.write(f"hold buffers {added} on {scan_inputs} scan inputs and {len(endpoints) - scan_inputs} data inputs, "
               f"nets rerouted {len(changed)}\n")
    file.write("".join(line + "\n" for line in lines))
print(open(os.path.join(session.reports, "6_2_shift.txt")).read())
