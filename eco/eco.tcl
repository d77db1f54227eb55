source flow/common.tcl

# LIBRARIES
# Both corners are read side by side, and each scene below takes its own set.
set slow_libraries [list $::env(CELL_LIBERTY) {*}$::env(MACRO_LIBERTY)]
set fast_libraries [list $::env(FAST_CELL_LIBERTY) {*}$::env(FAST_MACRO_LIBERTY)]
foreach liberty [concat $slow_libraries $fast_libraries] {
    read_liberty $liberty
}
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# PARASITICS OF THE BASE LAYOUT
# Sign-off extracts the slow corner with 12% more capacitance and the fast one with 12% less,
# which took the worst transition from 0.99 to 1.10 ns. Its own files are read when they are
# given, and the flow's extraction of the routed base serves both corners otherwise.
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
set slow_file $signoff_parasitics/slow_1p08V_125C.spef
set fast_file $signoff_parasitics/fast_1p32V_m40C.spef
if {$signoff_parasitics ne "" && [file exists $slow_file] && [file exists $fast_file]} {
    read_spef -name slow_base $slow_file
    read_spef -name fast_base $fast_file
    puts "parasitics: sign-off extraction in $signoff_parasitics"
} else {
    read_spef -name slow_base $::env(BUILD_DIR)/final.spef
    read_spef -name fast_base $::env(BUILD_DIR)/final.spef
    puts "parasitics: flow extraction in $::env(BUILD_DIR)/final.spef"
}

# MODES AND SCENES
# The repairs time the two modes that sign-off judges, not the flow's constraints, because
# these leave the reset ports without hold checks and the functional mode has removal checks
# on them. Port budgets count from the tree's mean arrival at both corners of the mode. The
# constraints must read without a warning, but for the notes that commands naming no scene
# take the mode's first.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef slow_base
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef fast_base
    sta::with_output_to_variable messages {
        read_sdc -mode $mode constraints/eco/$mode.sdc
    }
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {warning} $line] && ![regexp {scene} $line]} {
            error "constraints of $mode: $line"
        }
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_metal5_capacitance
set_layers

proc count_slew_violations {} {
    sta::with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    return [regexp -all {VIOLATED} $report]
}

# BASE FIGURES
report_corners
puts "base: [count_slew_violations] pins over their transition limit"

# BASE CELLS
# Master, place and status of every cell but fill, to tell added, resized and moved cells apart.
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
        [$inst getOrient]]
}
set base_count [dict size $base_cells]

# CLOCK TREE
# The tree is frozen, so its buffers, inverters, gates and nets are left alone by every repair.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend clock_cells [[$pin getInst] getName]
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "clock tree: [llength $clock_nets] nets and [llength $clock_cells] cells held"

# GLOBAL ROUTING SESSION
remove_fillers
set_route_adjustments
global_route -start_incremental

# REPAIRS
# A tenth of the 0.9 ns limit is kept in hand for the new wires. Hold is repaired to the target
# in every scene, and the repair also pads the ends that meet it narrowly, which leaves about
# 50 ps at the fast corner for the new routes. Setup had 0.83 ns in hand at the slow corner on
# the base layout, so it is repaired only if the new cells took all of it.
proc repair {} {
    repair_design -slew_margin 10
    repair_timing -hold -skip_pin_swap -skip_gate_cloning
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0} {
        repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    }
    report_corners
}

# ADDED AND RESIZED CELLS
# A base cell that a repair moved goes back to its place and orientation, since a row takes one
# orientation only. Base cells that kept their size are
# locked, so that only new and resized cells can move in legalization.
proc sort_cells {} {
    global block base_cells added resized
    set added {}
    set resized {}
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $base_cells $name]} {
            lappend added $inst
            continue
        }
        lassign [dict get $base_cells $name] master location status orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
            $inst setOrient $orient
            $inst setLocation {*}$location
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
        } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach name [dict keys $base_cells] {
        if {[$block findInst $name] eq "NULL"} {
            error "the repairs removed the base cell $name"
        }
    }
    puts "eco: [llength $added] cells added, [llength $resized] resized, $moved put back in place"
}

# PLACEMENT
# A resized cell that has no room where it stands would have to move, so it gets its old size
# back and is held, and the repairs run again around it.
for {set round 1} {$round <= 3} {incr round} {
    repair
    sort_cells
    detailed_placement
    check_placement -verbose
    set displaced {}
    foreach inst $resized {
        lassign [dict get $base_cells [$inst getName]] master location status orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend displaced $inst
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation {*}$location
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    dict for {name entry} $base_cells {
        [$block findInst $name] setPlacementStatus [lindex $entry 2]
    }
    puts "eco round $round: [llength $displaced] resized cells had no room and keep their size"
    if {[llength $displaced] == 0} {
        break
    }
}
if {[llength $displaced] > 0} {
    error "[llength $displaced] resized cells still have no room after $round rounds"
}

set touched [expr {[llength $added] + [llength $resized]}]
set share [expr {100.0 * $touched / $base_count}]
puts [format "eco: %d cells added, %d resized; %d of %d instances touched, %.2f%% (limit 5%%)" \
    [llength $added] [llength $resized] $touched $base_count $share]
if {$share > 5.0} {
    error "the ECO touches [format %.2f $share]% of the instances, over the limit of 5%"
}

# CHANGED NETS AND ROUTING
# Every net on a new or resized cell is routed again.
puts "eco: [unroute_cell_nets [concat $added $resized]] nets routed again"
route_changes $eco_dir/eco
check_placement

# ECO DATABASE
# Written ahead of extraction, which drops the router's patches from the database.
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
write_verilog $eco_dir/eco.v

# EXTRACTED TIMING
# The flow's own extraction, at nominal capacitance in both corners. Parasitics read again under
# a name already in use are not timed, so the routed layout gets scenes of its own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/eco.spef
read_spef -name routed $eco_dir/eco.spef
foreach mode {func shift} {
    define_scene ${mode}_slow_routed -mode $mode -liberty $slow_libraries -spef routed
    define_scene ${mode}_fast_routed -mode $mode -liberty $fast_libraries -spef routed
}
set routed_scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *_routed]
foreach scene $routed_scenes {
    puts [format "routed %s: setup WNS %.3f, hold WNS %.3f ns" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
puts "eco: [count_slew_violations] pins over their transition limit"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
