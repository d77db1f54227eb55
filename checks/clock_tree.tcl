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

# INPUTS
# CHECK_DEF and CHECK_SPEF are the routed design and its extracted parasitics, CHECK_CORNER
# is slow or fast. One corner is loaded a session, as sign-off times them.
foreach variable {CHECK_DEF CHECK_SPEF CHECK_CORNER} {
    if {![info exists ::env($variable)] || ($variable ne "CHECK_CORNER" && ![file exists $::env($variable)])} {
        puts "FAIL inputs: $variable is not set or its file is missing"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
if {$corner eq "slow"} {
    set libraries [list $::env(CELL_LIBERTY) {*}$::env(MACRO_LIBERTY)]
} elseif {$corner eq "fast"} {
    set libraries [list $::env(FAST_CELL_LIBERTY) {*}$::env(FAST_MACRO_LIBERTY)]
} else {
    puts "FAIL inputs: CHECK_CORNER must be slow or fast"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach liberty $libraries {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(CHECK_SPEF)

# The derates are taken off, so that the figures are the tree's own delays.
unset_timing_derate
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# INSERTION DELAY AND SKEW
# Over the rising-edge registers of each clock. The SRAMs count apart.
foreach clock {clk_pix clk_rpt} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        check $clock/$corner 0 "no register of $clock has a clock arrival"
        continue
    }
    set sorted [lsort -real $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    check $clock/$corner 1 [format "%d registers, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
        [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
}

# SEGMENT BANKS
# A bank's read path leaves about 0.4 ns, so its capture flops must be clocked with the macro,
# on the bank's gated branch. An eighth of that margin is allowed between them.
set bank_limit 0.05
foreach bank {0 1 2 3} {
    set macro_pin [get_pins u_segment_store.u_bank$bank.u_macro/A_CLK]
    set macro_arrival [clock_arrival $macro_pin]
    set flops {}
    foreach cell [get_cells -quiet u_segment_store.bank${bank}_capture*] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$clock_pin ne ""} {
            lappend flops $clock_pin
        }
    }
    if {$macro_arrival eq "" || [llength $flops] == 0} {
        check bank$bank/$corner 0 "no clock arrival at the macro or no capture flops"
        continue
    }
    set gaps {}
    foreach flop $flops {
        set arrival [clock_arrival $flop]
        if {$arrival ne ""} {
            lappend gaps [expr {$arrival - $macro_arrival}]
        }
    }
    set gaps [lsort -real $gaps]
    set ok [expr {[llength $gaps] == [llength $flops] && -[lindex $gaps 0] <= $bank_limit && [lindex $gaps end] <= $bank_limit}]
    check bank$bank/$corner $ok \
        [format "macro clock at %.3f ns, %d capture flops %+.3f to %+.3f ns from it (limit %.2f)" \
            $macro_arrival [llength $gaps] [lindex $gaps 0] [lindex $gaps end] $bank_limit]
}

if {$failures > 0} {
    puts "CLOCK TREE CHECK FAILED: $failures"
    exit 1
}
puts "CLOCK TREE CHECK PASSED"
exit 0
