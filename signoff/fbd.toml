include = ["signoff/fbd.limits.toml", "signoff/fbd.power.toml", "signoff/fbd.design.toml", "signoff/fbd.modes.toml"]
design = "design.json"

[files]
synth = "build/fbd/1_synth.v"
odb = "build/fbd/6_final.odb"
gds = "build/fbd/6_final.gds"
