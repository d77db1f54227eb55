design = "$source/design.json"
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the floorplan and placement scripts; the RTL ties scan_out low"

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

# Lines are delimited by the start-of-line flag and their 1,024 beats, so tlast is not read.
[[allow]]
what = "unread_input"
names = ["pix_tlast"]
reason = "the interface leaves pix_tlast unused; a line is its start-of-line beat and 1,024 beats"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_defect_fifo.write_pointer_gray", "u_defect_fifo.read_pointer_gray"]
reason = "Gray-coded FIFO pointers, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_defect_fifo.pixel_reset_state", "u_defect_fifo.report_reset_state"]
reason = "each domain's reset state, which is also the flush request of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_defect_fifo.storage"]
to = ["u_defect_fifo.read_data"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# Bands timed against the specification's sweep time bound: 90 degree segments of one line
# that fall across read pairs, dense fine-pitch traces with and without diagonal buses, spread
# over every strip or shared by two, with horizontal traces, with all four lists busy in one
# strip, with every width and gap a defect record (also with the buses and with all four
# lists busy), and with one-cycle inserts that arrive while a queue holds one item.
[[extra_bench]]
top = "sweep_time_tb"
files = ["$source/tests/sweep_time_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=split_pairs", "+case=fine_pitch", "+case=fine_pitch_bus", "+case=fine_pitch_strips",
            "+case=fine_pitch_shared", "+case=fine_pitch_buses", "+case=fine_pitch_rows", "+case=four_lists",
            "+case=defect_records", "+case=tooth_rows", "+case=fine_pitch_buses_records",
            "+case=four_lists_records"]
