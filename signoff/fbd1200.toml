include = ["signoff/fbd1200.limits.toml", "signoff/fbd.power.toml", "signoff/fbd.design.toml", "signoff/fbd1200.modes.toml", "signoff/eco2.crossings.toml"]
name = "fbd1200"

# the speed grade at 1.2 GHz (release 1.1): the final revision's sources (make eco2-src), implemented
# anew from synthesis (make fbd1200-gds)
design = "build/eco2/src/design.json"

[files]
synth = "build/fbd1200/1_synth.v"
odb = "build/fbd1200/6_final.odb"
gds = "build/fbd1200/6_final.gds"

# the workload's activity at the speed grade's clock: the bench runs clk at the period that its first
# plusarg names (tb/fbd_tb.sv reads +period_ns), ahead of the one that sign-off adds for release 1.0's
[power]
workload = "test=workload +period_ns=0.8333"
