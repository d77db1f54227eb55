include = ["signoff/width_gap_checker.limits.toml", "signoff/common.toml"]

# The base revision's GDS under the kit's main and extra DRC rule sets, run alone with --only drc.
[vars]
build = "build/width_gap_checker"
layout = "final"
source = "."

[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The workload run gives the activity for power.
[power]
workload = "test=workload"
