include = ["signoff/fbd.limits.toml", "signoff/fbd.power.toml", "signoff/fbd.design.toml"]
name = "fbd-eco1"

# the base sources with eco/eco1.patch applied (make eco1-src)
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/fbd/1_synth.v"
odb = "build/eco1/fbd/6_final.odb"
gds = "build/eco1/fbd/6_final.gds"

[frozen]
start = "build/fbd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds gates and flops on the routed database of the revision before it, which keeps its macros, pins, outline and clock tree and leaves every cell it does not replace in place"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 1500
