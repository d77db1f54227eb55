set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(CELL_LIBERTY) {*}$::env(MACRO_LIBERTY)
read_lef -tech $::env(TECH_LEF)
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The units and each list keep their own hierarchy, so that their cells can be counted apart.
# Logic is not moved across their edges, so the total differs a little from the flat netlist's.
set_keep_hierarchy pixel_input edge_extractor contour_chainer segment_store sweep_engine sweep_list rule_check \
    defect_fifo report_output passthrough_pipe
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)
set_dont_touch [get_cells -of_objects [get_pins */GCLK]]

synthesize
report_cell_usage > $::env(UNIT_REPORT)
