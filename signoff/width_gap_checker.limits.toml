kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = ["clk_rpt"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.04, 0.25]

[[timing.clock]]
name = ["clk_pix", "clk_rpt"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.25]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_line_rate_khz"
min = 110.0

# Outline fixed at RTL freeze: 52% starting utilization at 1.6:1 gave a core of
# 2,605.9 x 1,629.2 um and a die of 2,626.1 x 1,651.9 um.
[[goal]]
figure = "die_area_um2"
max = 4338000.0
