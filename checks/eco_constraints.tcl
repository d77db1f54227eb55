# INPUTS
# CHECK_DEF is the ECO layout and CHECK_SDC one of its constraint files.
foreach variable {CHECK_DEF CHECK_SDC} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs: $variable is not set or its file is missing"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_liberty $::env(CELL_LIBERTY)
foreach liberty $::env(MACRO_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# CONSTRAINTS AS READ
# The timer writes back the values that stand after every file sourced by CHECK_SDC.
set written [file join [file dirname $::env(CHECK_DEF)] eco_constraints.sdc]
write_sdc $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written

set failures 0
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}
set mode [file rootname [file tail $::env(CHECK_SDC)]]

# HOLD UNCERTAINTY
# The extended-temperature grade asks at least 60 ps on every clock.
set least_hold 0.06
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set values {}
    foreach line [split $constraints "\n"] {
        if {[regexp {^set_clock_uncertainty\s+-hold\s+(\S+)\s+(.*)$} $line -> value target] && [string match "*$name*" $target]} {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        check $mode/hold_uncertainty/$name 0 "no hold uncertainty set"
        continue
    }
    set value [lindex [lsort -real $values] 0]
    check $mode/hold_uncertainty/$name [expr {$value >= $least_hold - 1e-9}] \
        [format "%.3f ns (at least %.3f)" $value $least_hold]
}

# TRANSITION LIMIT
# At most 0.9 ns on the design and on every output port that has a limit of its own.
set most_transition 0.9
set design_values {}
set port_values {}
foreach line [split $constraints "\n"] {
    if {[regexp {^set_max_transition\s+(\S+)\s+\[current_design\]} $line -> value]} {
        lappend design_values $value
    } elseif {[regexp {^set_max_transition\s+(\S+)\s+\[get_ports} $line -> value]} {
        lappend port_values $value
    }
}
if {[llength $design_values] == 0} {
    check $mode/max_transition/design 0 "no transition limit on the design"
} else {
    set value [lindex [lsort -real $design_values] end]
    check $mode/max_transition/design [expr {$value <= $most_transition + 1e-9}] \
        [format "%.3f ns (at most %.3f)" $value $most_transition]
}
if {[llength $port_values] > 0} {
    set value [lindex [lsort -real $port_values] end]
    check $mode/max_transition/ports [expr {$value <= $most_transition + 1e-9}] \
        [format "%d ports, largest %.3f ns (at most %.3f)" [llength $port_values] $value $most_transition]
}

if {$failures > 0} {
    puts "ECO CONSTRAINTS CHECK FAILED: $failures"
    exit 1
}
puts "ECO CONSTRAINTS CHECK PASSED"
exit 0
