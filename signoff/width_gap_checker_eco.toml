include = ["signoff/width_gap_checker.limits.toml", "signoff/common.toml"]

# The ECO revision is built in the base revision's folder, from its routed database. With
# -D layout=final the same checks judge the base layout under the ECO constraints.
[vars]
build = "build/width_gap_checker"
layout = "eco/eco"
source = "."

# The RTL is unchanged, so the base synthesis netlist stands.
[files]
synth = "$build/synth.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

# The grade's 60 ps hold uncertainty and 0.9 ns transition limit are in these constraints. The
# locked limits ask only 40 ps and 1.2 ns of the SDC, and this file cannot tighten them, because an
# included key cannot be set again and the first [[timing.clock]] entry that matches binds. The
# project's check of the ECO constraints (make eco-check-constraints) holds them to 60 ps and 0.9 ns.
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# The kit's extra DRC rule sets are left out, as at a release of over 10,000 cells, since they
# take hours on this die. They run on their own with make signoff-drc-extra.
[decks]
extra_rules = false

# The clock tree, macros, pins and every placed cell of the routed base revision stay where
# they are.
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]

# At most one instance in twenty may be added or resized.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized) / placed_cells"
max = 5.0

# The workload run gives the activity for power.
[power]
workload = "test=workload"
