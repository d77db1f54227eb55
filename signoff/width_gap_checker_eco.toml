include = "signoff/width_gap_checker.limits.toml"
design = "design.json"
patience = 3

# The ECO revision is built in the base revision's folder, from its routed database. With
# -D layout=final the same checks judge the base layout under the ECO constraints.
[vars]
build = "build/width_gap_checker"
layout = "eco/eco"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the floorplan and placement scripts; the RTL ties scan_out low"

[power]
workload = "test=workload"

# The tester takes a quarter of the shift period at each scan port.
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

# The functional budgets also hold in shift, where the same ports stay timed.
[[timing.port]]
name = ["pix_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["pt_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["pt_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
