set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units.
read_liberty $::env(CELL_LIBERTY) {*}$::env(MACRO_LIBERTY)
read_lef -tech $::env(TECH_LEF)

# Scan flops come in with the scan swap after the floorplan, clock gates only where the RTL places them.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# REGISTERS
# Every register of the RTL keeps its own flop under its own name and polarity, as the
# sign-off's register checks and the equivalence proof expect.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach setting $::env(PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# The instantiated clock gates stay, also one whose enable synthesis finds constant. They are
# found by their gated clock pin, since before synthesis every register's ref_name is 'register'.
set_dont_touch [get_cells -of_objects [get_pins */GCLK]]

# The most effort, built for area, with eight seeds. High effort for the balanced goal had taken
# 13,900 um2 off the gated design against the default (run synthesis-effort), and the most effort
# for area 2,370 um2 more (run synthesis-area). The area of one build hangs on the order in which
# gates are met by more than the floorplan's margin: on the RTL of release 1.6, four seeds gave a
# starting utilization of 52.64%, over the floorplan's 52.5%, for 740 um2 of new logic, and eight
# give 52.46% with the clock still met by the estimate (run synthesis-tries).
synthesize -effort max -goal area -tries 8
report_results
report_checks -path_count 5

write_netlist $::env(NETLIST)
report_cell_usage > $::env(AREA_REPORT)
report_design_area >> $::env(AREA_REPORT)
