# Plain flops of the kit and the scan flops that replace them
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Spare cells of one group, in their order along the row, and the distances that the groups keep
# (Floorplan section of the specification)
set spare_group {
    flop0  sg13g2_sdfrbpq_1
    flop1  sg13g2_sdfrbpq_1
    mux0   sg13g2_mux2_1
    mux1   sg13g2_mux2_1
    nand0  sg13g2_nand2_1
    nand1  sg13g2_nand2_1
    nor0   sg13g2_nor2_1
    nor1   sg13g2_nor2_1
    inv0   sg13g2_inv_1
    xor    sg13g2_xor2_1
    aoi    sg13g2_a21oi_1
    drive0 sg13g2_buf_4
    drive1 sg13g2_buf_4
    tie0   sg13g2_tielo
    tie1   sg13g2_tielo
    tie2   sg13g2_tielo
    tie3   sg13g2_tielo
}
set spare_pitch 380.0
set spare_reach 360.0
set spare_neighbour_reach 1520.0
set spare_hop 100.0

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

# ROUTED DISTANCE
# Shortest Manhattan way round the macros from a set of points to every point of a 10 um grid
# over the core. A wire can cross an SRAM only on Metal5, which its straps share, so the spare
# plan counts the way round. The field is a list: left, bottom, step, columns, distances (-1 where
# a macro stands).
proc routed_distances {points} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step 10.0
    set left [ord::dbu_to_microns [$core xMin]]
    set bottom [ord::dbu_to_microns [$core yMin]]
    set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $left) / $step))}]
    set rows [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $bottom) / $step))}]
    set distances [lrepeat [expr {$columns * $rows}] ""]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set first_column [expr {max(0, int(ceil(([ord::dbu_to_microns [$box xMin]] - $left) / $step - 0.5)))}]
        set last_column [expr {min($columns - 1, int(floor(([ord::dbu_to_microns [$box xMax]] - $left) / $step - 0.5)))}]
        set first_row [expr {max(0, int(ceil(([ord::dbu_to_microns [$box yMin]] - $bottom) / $step - 0.5)))}]
        set last_row [expr {min($rows - 1, int(floor(([ord::dbu_to_microns [$box yMax]] - $bottom) / $step - 0.5)))}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                lset distances [expr {$row * $columns + $column}] -1
            }
        }
    }

    set queue {}
    foreach point $points {
        lassign $point x y
        set column [expr {min($columns - 1, max(0, int(($x - $left) / $step)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $bottom) / $step)))}]
        set index [expr {$row * $columns + $column}]
        lset distances $index 0.0
        lappend queue $index
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set index [lindex $queue $head]
        set next_distance [expr {[lindex $distances $index] + $step}]
        set column [expr {$index % $columns}]
        set neighbours {}
        if {$column > 0} {
            lappend neighbours [expr {$index - 1}]
        }
        if {$column < $columns - 1} {
            lappend neighbours [expr {$index + 1}]
        }
        if {$index >= $columns} {
            lappend neighbours [expr {$index - $columns}]
        }
        if {$index + $columns < $columns * $rows} {
            lappend neighbours [expr {$index + $columns}]
        }
        foreach neighbour $neighbours {
            if {[lindex $distances $neighbour] eq ""} {
                lset distances $neighbour $next_distance
                lappend queue $neighbour
            }
        }
    }
    return [list $left $bottom $step $columns $distances]
}

proc routed_distance_at {field x y} {
    lassign $field left bottom step columns distances
    set column [expr {min($columns - 1, max(0, int(($x - $left) / $step)))}]
    set row [expr {max(0, int(($y - $bottom) / $step))}]
    return [lindex $distances [expr {$row * $columns + $column}]]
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

# GLOBAL ROUTING CAPACITY
# Every global routing session takes these, the base's stages and both revisions alike, so that
# a change is routed with exactly the capacity that the base was closed with. Metal1 holds the
# cells' pins and rails, so global routes keep off it. Metal2 keeps room for pin access and Metal3
# for the short turns between the cells. Metal4 keeps all its tracks, because the nets that pass
# segment bank 1 on its west side run up the 20 um channel between banks 0 and 1 on Metal2 and
# Metal4 alone. With 0.15 on Metal4 and 0.65 on Metal2, two to four gcell edges there ended one
# track over.
proc set_route_adjustments {} {
    set_global_routing_layer_adjustment Metal1 1.0
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.0
    set_global_routing_layer_adjustment Metal5 0.15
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

# SPARE PLAN
# The free regions of the core, from the placed macros: the east third, the list band, and the
# extractor band west and east of the contour table's column, clear of halos and pin blockages.
# Each region is cut into columns and rows of at most one pitch, with a group at every centre.
proc spare_targets {} {
    set halo 10.0
    set pin_halo 20.0
    lassign [ord::get_core_area] core_left core_bottom core_right core_top
    foreach {name pattern} {line_buffer0 u_edge_extractor.u_line_buffer0.* line_buffer1 u_edge_extractor.u_line_buffer1.*
            contour_table u_contour_chainer.u_contour_table.* bank0 u_segment_store.u_bank0.*
            bank1 u_segment_store.u_bank1.* bank2 u_segment_store.u_bank2.*} {
        set box [[find_macro $pattern] getBBox]
        set edges($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    set macro_east [expr {[lindex $edges(bank1) 2] + $halo}]
    set table_west [expr {[lindex $edges(contour_table) 0] - $halo}]
    set regions [list \
        $macro_east $core_bottom $core_right $core_top \
        $core_left [expr {[lindex $edges(bank0) 3] + $pin_halo}] $macro_east [expr {[lindex $edges(bank2) 1] - $pin_halo}] \
        $core_left [expr {[lindex $edges(line_buffer0) 3] + $pin_halo}] $table_west [expr {[lindex $edges(line_buffer1) 1] - $pin_halo}] \
        $table_west [expr {[lindex $edges(contour_table) 3] + $pin_halo}] $macro_east [expr {[lindex $edges(bank1) 1] - $halo}]]
    set targets {}
    foreach {left bottom right top} $regions {
        set columns [expr {max(1, int(ceil(($right - $left) / $::spare_pitch)))}]
        set rows [expr {max(1, int(ceil(($top - $bottom) / $::spare_pitch)))}]
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend targets [list [expr {$left + ($column + 0.5) * ($right - $left) / $columns}] \
                    [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]]
            }
        }
    }
    return $targets
}

# The farthest point of any row from the nearest group, by the way round the macros, with the
# rows sampled every 10 um.
proc spare_farthest {spots} {
    set field [routed_distances $spots]
    set farthest 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set x [ord::dbu_to_microns [$box xMin]]} {$x <= [ord::dbu_to_microns [$box xMax]]} {set x [expr {$x + 10.0}]} {
            set distance [routed_distance_at $field $x $y]
            set farthest [expr {$distance eq "" || $distance < 0 ? inf : max($farthest, $distance)}]
        }
    }
    return $farthest
}

# The longest way round the macros from a group to the far end of a neighbour, where neighbours
# lie within one and a half pitches of each other in x and in y.
proc spare_longest_join {spots group_width} {
    set longest 0.0
    foreach spot $spots {
        lassign $spot x y
        set field [routed_distances [list $spot]]
        foreach other $spots {
            lassign $other other_x other_y
            if {$other eq $spot || abs($other_x - $x) > 1.5 * $::spare_pitch || abs($other_y - $y) > 1.5 * $::spare_pitch} {
                continue
            }
            set distance [routed_distance_at $field $other_x $other_y]
            set longest [expr {$distance eq "" || $distance < 0 ? inf : max($longest, $distance + $group_width)}]
        }
    }
    return $longest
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
