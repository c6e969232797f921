# release 1.0's modes, at the core period of 888.8 ps
[[mode]]
name = "func"
sdc = ["constraints/fbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd_shift.sdc"]
