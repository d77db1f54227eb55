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

# The most effort, built for area, keeping the best of eight seeds. The effort and the goal are
# chosen by runs synthesis-effort and synthesis-area. The area of one build hangs on the order in
# which gates are met by more than the floorplan's margin, so more seeds are tried; run
# synthesis-tries gives the starting utilization of four and of eight seeds.
synthesize -effort max -goal area -tries 8
report_results
report_checks -path_count 5

write_netlist $::env(NETLIST)
report_cell_usage > $::env(AREA_REPORT)
report_design_area >> $::env(AREA_REPORT)
