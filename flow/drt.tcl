source flow/common.tcl
open_clocked_stage grt

# FILL
# Plain fill cells only, placed ahead of routing so that the router sees them. The kit's decap
# cells break rule M1.b of its DRC deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTING
# Signal wires start on Metal2, and Metal1 only reaches the pins. Wires on Metal1 between the
# dense pins of the scan flops and 4:1 muxes left about 1,000 spacing markers that no round of
# the router could move.
detailed_route \
    -output_drc $::env(BUILD_DIR)/drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -verbose 1

# CHECKS
set antennas [check_antennas -report_file $::env(BUILD_DIR)/drt_antennas.rpt]
drt::check_drc -output_file $::env(BUILD_DIR)/drt_drc.rpt
set report [open $::env(BUILD_DIR)/drt_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "detailed routing: $markers markers, $antennas antenna violations"

save_stage drt
