include = ["signoff/fbd.limits.toml", "signoff/fbd.power.toml", "signoff/fbd.design.toml", "signoff/fbd.modes.toml", "signoff/eco2.crossings.toml"]
name = "fbd-eco2"

# the base sources with eco/eco1.patch and eco/eco2.patch applied (make eco2-src)
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/fbd/1_synth.v"
odb = "build/eco2/fbd/6_final.odb"
gds = "build/eco2/fbd/6_final.gds"

[frozen]
start = "build/eco1/fbd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["pixel_out.kill_active$_SDFFE_PP0P_", "pixel_out.kill_slot[0]$_DFFE_PP_", "pixel_out.kill_slot[1]$_DFFE_PP_", "pixel_out.tile_leaving$_SDFF_PP0_", "reg_port.abort_ack$_DFF_P_", "reg_port.abort_ack_sync.first_stage$_DFF_P_", "reg_port.abort_ack_sync.q$_DFF_P_", "reg_port.abort_pending$_SDFF_PP0_", "reg_port.abort_request$_SDFF_PP0_", "reg_port.abort_request_sync.first_stage$_DFF_P_", "reg_port.abort_request_sync.q$_DFF_P_"]
reason = "the ECO adds gates and flops on the routed database of the revision before it, which keeps its macros, pins, outline and clock tree; the new flops of the tile abort (its handshake and the kill) join existing leaves of that tree, and the gates it replaces are removed, so placement is bounded by the instance goal instead"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 1500
