source flow/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_corner_libraries
set metal_dir $::env(METAL_DIR)
read_def $metal_dir/metal.def
set ::clock_tree_built 1
read_constraints
set_layers

# CHECKS
# The cells and places of the base, the routing rules, and antennas on the router's own check.
check_placement
set antennas [check_antennas -report_file $metal_dir/metal_antennas.rpt]
drt::check_drc -output_file $metal_dir/metal_drc.rpt
set report [open $metal_dir/metal_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set opens [check_wiring]
puts "metal change: $markers markers, $antennas antenna violations, $opens wiring faults"
if {$markers > 0 || $antennas > 0 || $opens > 0} {
    error "the change does not route clean"
}

# DATABASE
write_db $metal_dir/metal.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $metal_dir/metal.spef
read_spef $metal_dir/metal.spef

source eco/metal_nets.tcl
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3 -group_path_count 2
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 3 -group_path_count 2
