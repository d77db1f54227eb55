source flow/common.tcl

# The changed nets alone, with every other net held as special wiring. Antenna diodes would be
# cells, so the router may only bridge to a higher layer.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
set metal_dir $::env(METAL_DIR)
read_def $metal_dir/held.def
set_layers
set_route_adjustments
global_route -verbose
detailed_route -no_timing -skip_antennas -output_drc $metal_dir/route_violations.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas -report_file $metal_dir/route_antennas.rpt]
if {$antennas > 0} {
    detailed_route -no_timing -bridge_antennas -output_drc $metal_dir/route_violations.rpt \
        -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
write_def $metal_dir/routed.def
