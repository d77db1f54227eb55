source flow/common.tcl
read_corner_libraries
read_db $::env(NETS_LAYOUT)
set ::clock_tree_built 1
read_constraints
set_layers

# Sign-off writes one extraction for each corner.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set metal_dir $::env(METAL_DIR)
source eco/metal_nets.tcl
report_check_types -max_slew -violators
