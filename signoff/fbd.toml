include = ["signoff/fbd.limits.toml", "signoff/fbd.power.toml"]
design = "design.json"

[files]
synth = "build/fbd/1_synth.v"
odb = "build/fbd/6_final.odb"
gds = "build/fbd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis, and the test-mode clock mux and clock-gate test enables stay off in function"
