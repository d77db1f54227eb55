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

# NEW PATHS
# Worst setup and hold slack through each net of the change at each corner, its transition at the
# slow corner, its routed length and the length that the placement of the change planned.
proc worst_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $pin] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc net_length {net} {
    expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}
}

puts [format "%-36s %-28s %6s %7s %6s %8s %8s %8s %8s" net signal "um" "planned" "slew" "slow su" "slow ho" "fast su" "fast ho"]
foreach line [split [string trim [read [open $metal_dir/signals.txt]]] "\n"] {
    lassign $line name signal planned
    set net [[ord::get_db_block] findNet $name]
    set slacks {}
    foreach scene {slow fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -through [sta::db_to_sta_net $net] -path_delay $side -scenes $scene] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
        }
    }
    puts [format "%-36s %-28s %6.0f %7s %6.3f %8s %8s %8s %8s" $name $signal [net_length $net] $planned [worst_slew $net] {*}$slacks]
}

# BASE NETS
# Each base net that the change reads or takes pins from, in the base and after the change: its
# driver, routed length and worst transition at the slow corner.
foreach line [split [string trim [read [open $metal_dir/base_nets.txt]]] "\n"] {
    lassign $line name roles driver cell length slew spare planned
    set net [[ord::get_db_block] findNet $name]
    set routed [net_length $net]
    puts "$name: $roles; driver $driver ($cell), branches up to $spare um"
    puts [format "    base %.0f um %.3f ns, planned branches %s um, metal %.0f um (%+.0f) %.3f ns" \
        $length $slew $planned $routed [expr {$routed - $length}] [worst_slew $net]]
}
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -fields {slew cap} -digits 3 -group_path_count 2
report_checks -path_delay min -scenes fast -fields {slew cap} -digits 3 -group_path_count 2
