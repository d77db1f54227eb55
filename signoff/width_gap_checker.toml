include = ["signoff/width_gap_checker.limits.toml", "signoff/common.toml"]

[files]
synth = "build/width_gap_checker/synth.v"
def = "build/width_gap_checker/final.def"
gds = "build/width_gap_checker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
