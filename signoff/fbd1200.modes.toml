# the speed grade's modes: release 1.0's constraints with the core period at 833.3 ps
[[mode]]
name = "func"
sdc = ["constraints/fbd1200/fbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbd1200/fbd_shift.sdc"]
