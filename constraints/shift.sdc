source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_rpt -period 40.0 [get_ports clk_rpt]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SHIFT MODE
# Scan enable is left free, so that its tree to every scan flop's select and every clock gate's
# test enable is timed under the tester's budget below, for the change into capture and back.
# Shift and capture paths are then both timed at the tester's period.
# Test mode held high, so the tester drives every flop's reset straight from the reset ports.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_transition 1.2 [all_outputs]
set_max_fanout 8 [current_design]

# PIXEL INPUT ON CLK_PIX
set pix [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {pix_t* pix_rst_n} -filter "direction == input"]
set_input_delay {*}$pix -max 3.3 $pixel_inputs
set_input_delay {*}$pix -min 0.0 $pixel_inputs
set_output_delay {*}$pix -max 3.3 [get_ports pix_tready]
set_output_delay {*}$pix -min 0.0 [get_ports pix_tready]

# PASS-THROUGH BUS ON CLK_PIX
set_input_delay {*}$pix -max 4.2 [get_ports pt_in_*]
set_input_delay {*}$pix -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$pix -max 4.2 [get_ports pt_out_*]
set_output_delay {*}$pix -min 0.0 [get_ports pt_out_*]

# TEST PORTS AND CHAINS 0 TO 7 ON CLK_PIX
# The tester takes a quarter of the clock period at each test port.
set pix_scan_budget [expr {0.25 * 40.0}]
set_input_delay {*}$pix -max $pix_scan_budget [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pix -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$pix -max $pix_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pix -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# DEFECT OUTPUT ON CLK_RPT
set rpt [at_mean_arrival clk_rpt]
set_input_delay {*}$rpt -max 4.0 [get_ports {rpt_tready rpt_rst_n}]
set_input_delay {*}$rpt -min 0.0 [get_ports {rpt_tready rpt_rst_n}]
set_output_delay {*}$rpt -max 4.0 [get_ports {rpt_tdata[*] rpt_tlast rpt_tvalid}]
set_output_delay {*}$rpt -min 0.0 [get_ports {rpt_tdata[*] rpt_tlast rpt_tvalid}]

# CHAIN 8 ON CLK_RPT
set rpt_scan_budget [expr {0.25 * 40.0}]
set_input_delay {*}$rpt -max $rpt_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$rpt -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$rpt -max $rpt_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$rpt -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS BETWEEN CLK_PIX AND CLK_RPT
# Each crossing is bounded by one clk_pix period, clock latency left out, so that it settles
# within one cycle of either clock. Hold does not apply between unrelated clocks.

# Gray write pointer into its clk_rpt synchronizers. One bit moves per write, so the bound keeps
# a synchronized pointer within one step of the true one.
set_max_delay -ignore_clock_latency 8.333 -from [get_cells {u_defect_fifo.*write_pointer_gray*}] -to [get_cells {u_defect_fifo.*u_write_pointer_sync*}]
# A synchronizer input has no hold relation to the launching clock.
set_false_path -hold -from [get_cells {u_defect_fifo.*write_pointer_gray*}] -to [get_cells {u_defect_fifo.*u_write_pointer_sync*}]

# Gray read pointer into its clk_pix synchronizers, bounded as the write pointer.
set_max_delay -ignore_clock_latency 8.333 -from [get_cells {u_defect_fifo.*read_pointer_gray*}] -to [get_cells {u_defect_fifo.*u_read_pointer_sync*}]
# A synchronizer input has no hold relation to the launching clock.
set_false_path -hold -from [get_cells {u_defect_fifo.*read_pointer_gray*}] -to [get_cells {u_defect_fifo.*u_read_pointer_sync*}]

# FIFO words into the clk_rpt read register. A word is read only after the synchronized write
# pointer shows it, two clk_rpt cycles after the write, so the bound leaves it settled by then.
set_max_delay -ignore_clock_latency 8.333 -from [get_cells {u_defect_fifo.*storage*}] -to [get_cells {u_defect_fifo.*read_data*}]
# The word stands still for at least two clk_rpt cycles before it is read, so hold cannot fail.
set_false_path -hold -from [get_cells {u_defect_fifo.*storage*}] -to [get_cells {u_defect_fifo.*read_data*}]

# Reset states handed to the other clock. Each is a single bit into the first stage of its own
# synchronizer, and it also serves as the flush request of the side that was not reset.
set_max_delay -ignore_clock_latency 8.333 -from [get_cells {u_defect_fifo.*reset_state*}] -to [get_cells {u_defect_fifo.u_*_reset_sync*}]
# A synchronizer input has no hold relation to the launching clock.
set_false_path -hold -from [get_cells {u_defect_fifo.*reset_state*}] -to [get_cells {u_defect_fifo.u_*_reset_sync*}]
