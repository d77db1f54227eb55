source flow/common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_libraries
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(TOP)
read_constraints

# STARTING AREA
# Flops count at the area of their scan twins, which go in before placement, and no buffer
# of layout is counted yet.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline was fixed at RTL freeze, where the core held cells and macros at 52% and was 1.6
# times as wide as high. Later RTL fits into it, so the starting utilization is reported, not
# set. The die adds 10 um all round, rounded up to whole sites and rows so that the rows start at
# the core's corner.
set site_width 0.48
set row_height 3.78
set core_width [expr {5429 * $site_width}]
set core_height [expr {431 * $row_height}]
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

lassign [ord::get_core_area] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "starting utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $macro_area $core_width $core_height]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which the kit's default pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_layers

# MACROS
# Every memory faces the unit that reads it. The SRAMs have all their signal pins on the bottom
# edge, so MX turns them up and R0 keeps them down. Two columns of macros stand at the west edge,
# a halo's width apart: line buffer 0 and the contour table at the bottom, line buffer 1 and
# segment banks 0 and 1 back to back on their pinless edges, and banks 2 and 3 at the top. The
# free height goes to the extractor band and the list band as 209 to 546, whatever the core.
set halo 10.0
set pin_halo 20.0
set line_buffer0 [find_macro u_edge_extractor.u_line_buffer0.*]
set line_buffer1 [find_macro u_edge_extractor.u_line_buffer1.*]
set contour_table [find_macro u_contour_chainer.u_contour_table.*]
set bank0 [find_macro u_segment_store.u_bank0.*]
set bank1 [find_macro u_segment_store.u_bank1.*]
set bank2 [find_macro u_segment_store.u_bank2.*]
set bank3 [find_macro u_segment_store.u_bank3.*]

set macro_width [ord::dbu_to_microns [[$line_buffer0 getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$line_buffer0 getMaster] getHeight]]
set free_height [expr {$core_height - 4 * $macro_height}]
set extractor_band [expr {$free_height * 209.0 / (209.0 + 546.0)}]

# Rows of macros start on a cell row, which also keeps their pins on the manufacturing grid.
set west_column $core_left
set east_column [expr {$core_left + $macro_width + 2 * $halo}]
set bottom_row $core_bottom
set line_buffer_row [expr {$core_bottom + round(($macro_height + $extractor_band) / $row_height) * $row_height}]

# Back to back, line buffer 1 and bank 0 must stand apart. Abutted, their Metal2 shapes came
# 0.05 um apart along the common edge (rule M2.b asks 0.21 um) and their n-wells closer than the
# 1.8 um of rule NW.b1, so the bank row starts at least that much higher, on a cell row.
set macro_gap 1.8
set bank_row [expr {$line_buffer_row + ceil(($macro_height + $macro_gap) / $row_height) * $row_height}]
set top_row [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]

foreach {inst x y orientation} [list \
    $line_buffer0  $west_column $bottom_row      MX \
    $contour_table $east_column $bottom_row      MX \
    $line_buffer1  $west_column $line_buffer_row R0 \
    $bank0         $west_column $bank_row        MX \
    $bank1         $east_column $bank_row        MX \
    $bank2         $west_column $top_row         R0 \
    $bank3         $east_column $top_row         R0] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A macro off the manufacturing grid loses its Metal4 to Metal5 supply vias in the power grid,
# so the placement is checked here: on the grid, inside the core and clear of the others.
set macros [list $line_buffer0 $contour_table $line_buffer1 $bank0 $bank1 $bank2 $bank3]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# HALOS
# Rows are cut 10 um round every macro. The pin edges get 10 um more by a hard blockage,
# which leaves room for the capture flops' hold buffers and the pin escapes.
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    if {[$inst getOrient] eq "MX"} {
        set edge [ord::dbu_to_microns [$box yMax]]
        create_blockage -region [list $left [expr {$edge + $halo}] $right [expr {$edge + $pin_halo}]]
    } else {
        set edge [ord::dbu_to_microns [$box yMin]]
        create_blockage -region [list $left [expr {$edge - $pin_halo}] $right [expr {$edge - $halo}]]
    }
}

# SPARE CELLS
# Groups of spare cells on a grid of at most one pitch in each free region of the core: the
# east third, the list band, and the extractor band west and east of the contour table's column.
# Each group goes to the nearest stretch of row that holds it whole, clear of the macro halos and
# pin blockages. Spare flops are clocked, reset and scanned as any register of the pixel domain,
# with their data input tied low. Spare gates have every input tied low, no output net, and are
# kept from every repair.
set group_width 0.0
foreach {member cell} $spare_group {
    set group_width [expr {$group_width + [ord::dbu_to_microns [[$db findMaster $cell] getWidth]]}]
}

proc overlaps_blockage {left bottom right top} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {$left < [ord::dbu_to_microns [$box xMax]] && [ord::dbu_to_microns [$box xMin]] < $right
                && $bottom < [ord::dbu_to_microns [$box yMax]] && [ord::dbu_to_microns [$box yMin]] < $top} {
            return 1
        }
    }
    return 0
}

# The nearest spot of a row that holds the group, by Manhattan distance from the target.
proc spare_spot {target_x target_y width} {
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set left [ord::dbu_to_microns [$box xMin]]
        set right [ord::dbu_to_microns [$box xMax]]
        set bottom [ord::dbu_to_microns [$box yMin]]
        set top [ord::dbu_to_microns [$box yMax]]
        if {$right - $left < $width} {
            continue
        }
        set x [expr {min(max($target_x - $width / 2.0, $left), $right - $width)}]
        set x [expr {$left + floor(($x - $left) / $::site_width) * $::site_width}]
        if {[overlaps_blockage $x $bottom [expr {$x + $width}] $top]} {
            continue
        }
        set distance [expr {abs($x + $width / 2.0 - $target_x) + abs(($bottom + $top) / 2.0 - $target_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $bottom [$row getOrient]]
        }
    }
    if {$best eq {}} {
        error "no row holds a spare group near $target_x $target_y"
    }
    return $best
}

set clock [$block findNet clk_pix]
set scan_enable [$block findNet scan_en]
set pixel_reset [reset_root_net u_pix_reset_sync]
set spare_area 0.0
set spare_spots {}
set spare_blockages {}
set group_index 0
foreach target [spare_targets] {
    lassign $target target_x target_y
    set group [format "spare_%02d" $group_index]
    incr group_index
    lassign [spare_spot $target_x $target_y $group_width] x y orientation

    # The group blocks its stretch of row, so that the next group finds another.
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
        [ord::microns_to_dbu [expr {$x + $group_width}]] [ord::microns_to_dbu [expr {$y + $row_height}]]]
    lappend spare_blockages $blockage
    lappend spare_spots [list $group [expr {$x + $group_width / 2.0}] [expr {$y + $row_height / 2.0}]]

    set instances {}
    foreach {member cell} $spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_$member]
        $inst setOrient $orientation
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
        dict set instances $member $inst
    }

    # Tie nets of at most eight inputs each, filled in the order of the members.
    set tied {}
    foreach {member cell} $spare_group {
        set inst [dict get $instances $member]
        if {[string match tie* $member]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            if {![$pin isInputSignal]} {
                continue
            }
            switch -- $name {
                CLK     { $pin connect $clock }
                RESET_B { $pin connect $pixel_reset }
                SCE     { $pin connect $scan_enable }
                default { lappend tied $pin }
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first 8} {
        set tie [dict get $instances tie$tie_index]
        set net [odb::dbNet_create $block ${group}_tied$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach pin [lrange $tied $first [expr {$first + 7}]] {
            $pin connect $net
        }
        incr tie_index
    }
    set ties [llength [lsearch -all [dict keys $spare_group] tie*]]
    if {$tie_index != $ties} {
        error "$group uses $tie_index of its $ties tie cells"
    }
}
foreach blockage $spare_blockages {
    odb::dbBlockage_destroy $blockage
}

# Every point of the rows must lie within reach of a group, and neighbouring groups within reach of
# each other's strong drivers, both by the way round the macros.
set spots [lmap spot $spare_spots {lrange $spot 1 2}]
set farthest [spare_farthest $spots]
set longest_join [spare_longest_join $spots $group_width]
puts [format "spare cells: %d groups, %.0f um2, farthest row point %.0f um from a group (reach %.0f um)" \
    [llength $spare_spots] $spare_area $farthest $spare_reach]
puts [format "longest join between neighbouring groups %.0f um (strong drivers reach %.0f um)" \
    $longest_join $spare_neighbour_reach]
puts [format "starting utilization with spare cells %.2f%%" \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
if {$farthest > $spare_reach} {
    error "a row point lies [format %.0f $farthest] um from the nearest spare group"
}
if {$longest_join > $spare_neighbour_reach} {
    error "neighbouring spare groups lie [format %.0f $longest_join] um apart"
}

# PINS
# Pixel input and pass-through enter on the west between the line buffers' pin halos and the
# pass-through leaves on the east at the same height, so the bus runs straight along the
# extractor band. The defect output takes the east third of the north edge, and clocks,
# resets and scan the south edge east of the contour table.
set band_bottom [expr {$bottom_row + $macro_height + $pin_halo}]
set band_top [expr {$line_buffer_row - $pin_halo}]
set west_ports [get_ports {pix_t* pt_in_*}]
set east_ports [get_ports pt_out_*]
set north_ports [get_ports rpt_t*]
set south_ports [get_ports {clk_pix clk_rpt pix_rst_n rpt_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set table_right [ord::dbu_to_microns [[$contour_table getBBox] xMax]]
set_io_pin_constraint -pin_names $west_ports -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_ports -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $north_ports -region top:[expr {$die_width * 2.0 / 3.0}]-$core_right
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$table_right + $halo}]-$core_right
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

save_stage floorplan
