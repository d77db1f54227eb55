include = ["signoff/width_gap_checker.limits.toml", "signoff/common.toml"]

# The sources that sign-off reads: this checkout.
[vars]
source = "."


[files]
synth = "build/width_gap_checker/synth.v"
def = "build/width_gap_checker/final.def"
gds = "build/width_gap_checker/final.gds"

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

# The workload run gives the activity for power.
[power]
workload = "test=workload"
