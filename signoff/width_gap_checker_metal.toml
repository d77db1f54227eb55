include = ["signoff/width_gap_checker.limits.toml", "signoff/common.toml"]

# The metal revision: the routed base revision with the line-length change made of its spare cells
# and new wires. Its sources are the patched copy that make writes into the build folder.
[vars]
build = "build/width_gap_checker"
source = "build/width_gap_checker/metal/source"

# Equivalence takes the synthesis of the patched RTL.
[files]
synth = "$build/metal/synth.v"
def = "$build/metal/metal.def"
gds = "$build/metal/metal.gds"

# The kit's extra DRC rule sets are left out, as at a release of over 10,000 cells, since they
# take hours on this die. They run on their own with make signoff-drc-extra.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every cell, fill included, stays in its place, and so do the clock tree, ports, pins and outline.
[frozen]
start = "$build/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]

# The workload run gives the activity for power. Its name carries the copy's case folder.
[power]
workload = "test=workload,cases=cases"
