source flow/common.tcl
open_clocked_stage hold

# SPARE OUTPUT ACCESS
# The nets that kept a way into the spare gates' outputs go, with their wires.
set reach_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_\d+_reach_(high|low)$} [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        incr reach_nets
    }
}
puts "removed $reach_nets nets that kept the spare outputs reachable"

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches from the database.
check_placement
save_stage final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

# REPORTS
report_corners
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
    report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
