source flow/common.tcl
open_stage stitch

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
foreach region [density_regions] {
    report_density $region
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_constraints
save_stage dplace
