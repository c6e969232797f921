include = ["signoff/fbd.limits.toml", "signoff/fbd.power.toml", "signoff/fbd.design.toml", "signoff/fbd.modes.toml"]
name = "fbd-eco1"

# the base sources with eco/eco1.patch applied (make eco1-src)
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/fbd/1_synth.v"
odb = "build/eco1/fbd/6_final.odb"
gds = "build/eco1/fbd/6_final.gds"

[frozen]
start = "build/fbd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["bank_write.constant_queue[0][0]$_DFFE_PP_", "bank_write.constant_queue[0][1]$_DFFE_PP_", "bank_write.constant_queue[0][2]$_DFFE_PP_", "bank_write.constant_queue[0][3]$_DFFE_PP_", "bank_write.constant_queue[0][4]$_DFFE_PP_", "bank_write.constant_queue[0][5]$_DFFE_PP_", "bank_write.constant_queue[0][6]$_DFFE_PP_", "bank_write.constant_queue[0][7]$_DFFE_PP_", "bank_write.constant_queue[1][0]$_DFFE_PP_", "bank_write.constant_queue[1][1]$_DFFE_PP_", "bank_write.constant_queue[1][2]$_DFFE_PP_", "bank_write.constant_queue[1][3]$_DFFE_PP_", "bank_write.constant_queue[1][4]$_DFFE_PP_", "bank_write.constant_queue[1][5]$_DFFE_PP_", "bank_write.constant_queue[1][6]$_DFFE_PP_", "bank_write.constant_queue[1][7]$_DFFE_PP_", "bank_write.constant_queue[2][0]$_DFFE_PP_", "bank_write.constant_queue[2][1]$_DFFE_PP_", "bank_write.constant_queue[2][2]$_DFFE_PP_", "bank_write.constant_queue[2][3]$_DFFE_PP_", "bank_write.constant_queue[2][4]$_DFFE_PP_", "bank_write.constant_queue[2][5]$_DFFE_PP_", "bank_write.constant_queue[2][6]$_DFFE_PP_", "bank_write.constant_queue[2][7]$_DFFE_PP_", "bank_write.constant_queue[3][0]$_DFFE_PP_", "bank_write.constant_queue[3][1]$_DFFE_PP_", "bank_write.constant_queue[3][2]$_DFFE_PP_", "bank_write.constant_queue[3][3]$_DFFE_PP_", "bank_write.constant_queue[3][4]$_DFFE_PP_", "bank_write.constant_queue[3][5]$_DFFE_PP_", "bank_write.constant_queue[3][6]$_DFFE_PP_", "bank_write.constant_queue[3][7]$_DFFE_PP_", "lane_dispatch.zero_constant[0]$_DFFE_PP_", "lane_dispatch.zero_constant[1]$_DFFE_PP_", "lane_dispatch.zero_constant[2]$_DFFE_PP_", "lane_dispatch.zero_constant[3]$_DFFE_PP_", "lane_dispatch.zero_constant[4]$_DFFE_PP_", "lane_dispatch.zero_constant[5]$_DFFE_PP_", "lane_dispatch.zero_constant[6]$_DFFE_PP_", "lane_dispatch.zero_constant[7]$_DFFE_PP_"]
reason = "the ECO adds gates and flops on the routed database of the revision before it, which keeps its macros, pins, outline and clock tree; the new flops of constant alpha join existing leaves of that tree, and the gates it replaces are removed, so placement is bounded by the instance goal instead"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 1500
