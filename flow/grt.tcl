source flow/common.tcl
open_clocked_stage cts

# GLOBAL ROUTING
set_route_adjustments
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose

# TIMING ON THE GLOBAL ROUTES
# The global routes take up to 0.2 ns of hold at the SRAM inputs, so hold is repaired to 0.1 ns
# again, and the cells are routed anew. Sign-off extracts the slow corner with 12% more
# capacitance than these estimates, which took one 350 um net from the flow's 1.1 ns to 1.32 ns,
# so transitions are repaired with a fifth of the limit in hand.
estimate_parasitics -global_routing
report_corners
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# SPARE OUTPUT ACCESS
# A spare gate's output has no net, so the router would run other wires over it, and a metal change
# could then not reach it without moving them. Until the final stage, each group's gate outputs are
# joined on two nets, those held high on one and those held low on the other, so that the router
# keeps a way into each. The final stage takes these nets out again.
set block [ord::get_db_block]
set reach_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(nand|nor|inv|mux|xor|aoi|drive)\d?$} [$inst getName] -> group kind]} {
        continue
    }
    set level [expr {$kind in {mux xor drive} ? "low" : "high"}]
    set net [$block findNet ${group}_reach_$level]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${group}_reach_$level]
        lappend reach_nets [$net getName]
    }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
}
set_dont_touch [get_nets $reach_nets]
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement

# REPORTS
estimate_parasitics -global_routing
report_corners
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary -global_route
report_design_area

check_constraints
save_stage grt
