# Plain flops of the kit and the scan flops that replace them
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Spare cells of one group, in their order along the row, and the distance within which every
# point of the rows must find a group (Floorplan section of the specification)
set spare_group {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor0  sg13g2_nor2_1
    nor1  sg13g2_nor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_2
    mux   sg13g2_mux2_1
    xor   sg13g2_xor2_1
    aoi   sg13g2_a21oi_1
    tie0  sg13g2_tielo
    tie1  sg13g2_tielo
    tie2  sg13g2_tielo
}
set spare_columns 5
set spare_rows 3
set spare_reach 600.0

# The domain reset behind a reset synchronizer: the net that its second stage selects in
# functional mode, through any buffers that placement put between them. It also drives the
# domain's ready or valid port.
proc reset_root_net {sync} {
    set block [ord::get_db_block]
    set nets [list [$block findNet $sync.second_stage]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach pin [$net getITerms] {
            set cell [[[$pin getInst] getMaster] getName]
            if {![$pin isInputSignal]} {
                continue
            }
            if {[string match sg13g2_mux2_* $cell]} {
                return [[[$pin getInst] findITerm X] getNet]
            }
            if {[string match sg13g2_buf_* $cell]} {
                lappend nets [[[$pin getInst] findITerm X] getNet]
            }
        }
    }
    error "no reset select behind $sync.second_stage"
}

proc read_libraries {} {
    read_liberty $::env(CELL_LIBERTY)
    foreach liberty $::env(MACRO_LIBERTY) {
        read_liberty $liberty
    }
}

# From the clock tree on, setup and hold are repaired at both corners in one session.
proc read_corner_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIBERTY)
    foreach liberty $::env(MACRO_LIBERTY) {
        read_liberty -corner slow $liberty
    }
    read_liberty -corner fast $::env(FAST_CELL_LIBERTY)
    foreach liberty $::env(FAST_MACRO_LIBERTY) {
        read_liberty -corner fast $liberty
    }
}

# The constraints must read without a warning, so a name that matches nothing stops the flow.
proc read_constraints {} {
    sta::with_output_to_variable messages {
        read_sdc $::env(SDC)
    }
    if {[regexp -nocase -line {^.*warning.*$} $messages found]} {
        error "constraints: $found"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_metal5_capacitance
}

# The platform gives Metal5 0.086 fF/um, a third to two thirds of what extraction finds here: on the
# 942 routed nets that run mostly on Metal5, median 0.134, 90th percentile 0.199 and largest
# 0.258 fF/um. Estimates take the 90th percentile, so that repairs see the long Metal5 nets.
proc set_metal5_capacitance {} {
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.0E-04
}

# No unconstrained endpoint, unclocked register or input without a delay.
proc check_constraints {} {
    sta::with_output_to_variable report {
        check_setup -verbose
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup found gaps in the constraints"
    }
}

proc set_layers {} {
    # Signals stay on Metal1 to Metal5, below the grid's TopMetal1 and TopMetal2.
    set_routing_layers -signal Metal1-Metal5
}

proc open_stage {stage} {
    read_libraries
    read_db $::env(BUILD_DIR)/$stage.odb
    read_constraints
    set_layers
}

# Port budgets count from the tree's mean arrival once ::clock_tree_built is set.
proc open_clocked_stage {stage} {
    read_corner_libraries
    read_db $::env(BUILD_DIR)/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_layers
}

proc report_corners {} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts [format "corner %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" [$scene name] {*}$figures]
    }
}

proc save_stage {stage} {
    write_db $::env(BUILD_DIR)/$stage.odb
    write_def $::env(BUILD_DIR)/$stage.def
    write_verilog $::env(BUILD_DIR)/$stage.v
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc report_density {region} {
    lassign [lmap value $region {ord::microns_to_dbu $value}] left bottom right top
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        set width [expr {min([$cell xMax], $right) - max([$cell xMin], $left)}]
        set height [expr {min([$cell yMax], $top) - max([$cell yMin], $bottom)}]
        if {$width > 0 && $height > 0} {
            set cell_area [expr {$cell_area + double($width) * $height}]
        }
    }
    puts [format "density %.1f%% in {%s}" [expr {100.0 * $cell_area / (double($right - $left) * ($top - $bottom))}] $region]
}

# The segment banks' pin edges, 20 to 80 um out, and the pass-through corridor between the
# pin halos of the bottom macros and of line buffer 1.
proc density_regions {} {
    set pin_halo 20.0
    set depth 60.0
    set regions {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        set macro [find_macro u_segment_store.$bank.*]
        lassign [lmap value [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] [[$macro getBBox] xMax] [[$macro getBBox] yMax]] {ord::dbu_to_microns $value}] left bottom right top
        if {[$macro getOrient] eq "MX"} {
            lappend regions [list $left [expr {$top + $pin_halo}] $right [expr {$top + $pin_halo + $depth}]]
        } else {
            lappend regions [list $left [expr {$bottom - $pin_halo - $depth}] $right [expr {$bottom - $pin_halo}]]
        }
    }
    lassign [ord::get_core_area] core_left core_bottom core_right core_top
    set corridor_bottom [expr {[ord::dbu_to_microns [[[find_macro u_edge_extractor.u_line_buffer0.*] getBBox] yMax]] + $pin_halo}]
    set corridor_top [expr {[ord::dbu_to_microns [[[find_macro u_edge_extractor.u_line_buffer1.*] getBBox] yMin]] - $pin_halo}]
    lappend regions [list $core_left $corridor_bottom $core_right $corridor_top]
    return $regions
}

# CHANGED NETS
# The hold stage and the ECO add cells to a routed layout. Every signal net on such a cell loses
# its wires, so that the router connects it again. Returns the number of nets.
proc unroute_cell_nets {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# INCREMENTAL ROUTING
# Fill goes in ahead of routing, as in the base layout. Rerouted nets can break the antenna rules
# again, so each round adds diodes and routes again. The reports are named PREFIX_violations.rpt,
# PREFIX_antennas.rpt and PREFIX_drc.rpt.
proc route_changes {prefix} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    global_route -end_incremental
    route_details ${prefix}_violations.rpt
    set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        check_placement
        route_details ${prefix}_violations.rpt
        set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
    }
    drt::check_drc -output_file ${prefix}_drc.rpt
    set report [open ${prefix}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "routing of the changes: $markers markers, $antennas antenna violations"
}

proc route_details {violations} {
    detailed_route \
        -output_drc $violations \
        -bottom_routing_layer Metal2 \
        -top_routing_layer Metal5 \
        -verbose 1
}
