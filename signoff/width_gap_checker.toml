include = "signoff/width_gap_checker.limits.toml"
design = "design.json"
patience = 3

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
