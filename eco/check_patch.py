import json
import os
import sys

from netlist import register_name
from patch import Design, fail, kit_cells, prove, setting

# the layout with the patch applied, proved against the ECO's synthesized netlist on every sink
new_synth, layout_netlist, patch_path = sys.argv[1:4]
folder = os.path.dirname(os.path.abspath(patch_path))
cells, macros = kit_cells()
new = Design(new_synth, cells, macros)
layout = Design(layout_netlist, cells, macros)
with open(patch_path) as file:
    patch = json.load(file)

for record in patch["cells"]:
    layout.instances[record["name"]] = (record["master"], dict(record["pins"]))
for record in patch["flops"]:
    layout.instances[record["name"]] = (setting("SCAN_FLOP"), {"D": record["D"], "QN": record["QN"]})
for record in patch["connect"]:
    if record["inst"] not in layout.instances:
        fail(f"no instance {record['inst']} in the layout")
    layout.instances[record["inst"]][1][record["pin"]] = record["net"]
for record in patch["ports"]:
    layout.netlist.alias[record["port"]] = record["net"]
for name in patch["remove"]:
    del layout.instances[name]
layout.index()

# register outputs are shared inputs under the new netlist's names
for register, name in layout.registers.items():
    layout.rename[register] = register
for register, name in patch["layout_names"].items():
    layout.rename[register_name(name)] = register
for record in patch["flops"]:
    layout.rename[register_name(record["name"])] = record["register"]

# scan outputs are stitched after synthesis and checked by the scan flush
new_sinks = {key: net for key, net in new.sinks().items() if not key.startswith("o:scan_out")}
layout_sinks = {key: net for key, net in layout.sinks().items() if not key.startswith("o:scan_out")}
missing = sorted(set(new_sinks) ^ set(layout_sinks))
if missing:
    fail(f"{len(missing)} sinks are in one netlist only, such as {missing[:5]}")
keys = sorted(new_sinks)
results = prove(layout, new, [(new_sinks[key], layout_sinks[key]) for key in keys], folder)
different = [key for key, result in zip(keys, results) if not result]
print(f"check patch: {len(keys)} sinks, {len(keys) - len(different)} proved equal, {len(different)} not proved")
for key in different[:20]:
    print(f"  not proved: {key}")
sys.exit(1 if different else 0)
