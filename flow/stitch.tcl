source flow/common.tcl
open_stage place

# CHAINS BY CLOCK
# Eight chains shift on clk_pix and one on clk_rpt, so no chain mixes the two clocks. A
# synchronizer's first stage is followed in its chain by its own second stage, so no chain
# ends on a first stage and its output still reaches only the second stage.
set block [ord::get_db_block]
set chain_counts {clk_pix 8 clk_rpt 1}
set band 20.0

proc flop_location {flop} {
    set box [$flop getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_net {flop} {
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName].scan_q]
        $pin connect $net
    }
    return $net
}

# Snake through the flops in bands 20 um high, up the west half of a column and down the east half.
proc snake {units upward} {
    set bands {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        dict lappend bands [expr {int(floor($y / $::band))}] $unit
    }
    set order {}
    set forward 1
    foreach index [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
        set sorted [lsort -real -index {0 0} [dict get $bands $index]]
        lappend order {*}[expr {$forward ? $sorted : [lreverse $sorted]}]
        set forward [expr {!$forward}]
    }
    return $order
}

# A net left without loads goes, with the cells that then drive nothing.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        lappend drivers [$pin getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach pin [$driver getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$pin isOutputSignal]} {
                return
            }
            lappend inputs $other
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

set chain 0
set stitched {}
dict for {clock count} $chain_counts {
    set flops [lmap cell [all_registers -clock $clock -edge_triggered -cells] {$block findInst [get_full_name $cell]}]
    set flops [lsearch -all -inline -not -exact [lmap flop $flops {expr {[[$flop getMaster] isBlock] ? "" : $flop}}] {}]

    # A unit is a flop, or a synchronizer's first stage with the second stage behind it.
    set in_domain {}
    foreach flop $flops {
        dict set in_domain $flop 1
    }
    set second_stages {}
    set followers {}
    foreach flop $flops {
        if {[string match *first_stage* [$flop getName]]} {
            foreach pin [[q_net $flop] getITerms] {
                if {[[$pin getMTerm] getName] eq "D" && [dict exists $in_domain [$pin getInst]]} {
                    dict set second_stages [$pin getInst] 1
                    dict set followers $flop [$pin getInst]
                }
            }
        }
    }
    set units {}
    foreach flop $flops {
        if {[dict exists $second_stages $flop]} {
            continue
        }
        set members [list $flop]
        if {[dict exists $followers $flop]} {
            lappend members [dict get $followers $flop]
        }
        lappend units [list [flop_location $flop] $members]
    }

    # A spare group's two flops follow each other, and the second is followed by the group's
    # nearest flop of the design, so that a metal change that takes a spare flop's output takes
    # only a short scan hop with it.
    set spare_units [dict create]
    set design_units {}
    foreach unit $units {
        lassign $unit location members
        if {[regexp {^(spare_\d+)_flop\d$} [[lindex $members 0] getName] -> group]} {
            dict lappend spare_units $group [lindex $members 0]
        } else {
            lappend design_units $unit
        }
    }
    set longest_hop 0.0
    dict for {group spare_flops} $spare_units {
        set spare_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops]
        lassign [flop_location [lindex $spare_flops end]] x y
        set nearest -1
        set nearest_distance inf
        for {set index 0} {$index < [llength $design_units]} {incr index} {
            lassign [lindex $design_units $index] location members
            if {[llength $members] != 1} {
                continue
            }
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        if {$nearest < 0} {
            error "no flop of the design to follow $group"
        }
        set follower [lindex $design_units $nearest 1 0]
        set design_units [lreplace $design_units $nearest $nearest]
        lappend design_units [list [flop_location [lindex $spare_flops 0]] [concat $spare_flops [list $follower]]]
        set longest_hop [expr {max($longest_hop, $nearest_distance)}]
    }
    if {[dict size $spare_units] > 0} {
        puts [format "spare flops of %d groups each followed by the nearest flop, at most %.0f um away" \
            [dict size $spare_units] $longest_hop]
    }
    set units $design_units

    # Columns of equal length from west to east, each split into its up and down halves.
    set units [lsort -real -index {0 0} $units]
    set per_chain [expr {int(ceil([llength $units] / double($count)))}]
    for {set column 0} {$column < $count} {incr column} {
        set members [lrange $units [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        set length 0
        set wire 0.0
        set last_location [lindex $order 0 0]
        foreach unit $order {
            lassign $unit location members
            set wire [expr {$wire + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
            set last_location $location
            foreach flop $members {
                [$flop findITerm SCD] disconnect
                [$flop findITerm SCD] connect $previous
                set previous [q_net $flop]
                dict incr stitched [$flop getName]
                incr length
            }
        }

        # The scan output leaves its tie-off for the chain's last flop.
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        remove_unloaded $tied
        puts [format "chain %d on %s: %d flops, %.0f um between them" $chain $clock $length $wire]
        incr chain
    }
}

# Every scan flop must sit in exactly one chain.
dict for {name count} $stitched {
    if {$count > 1} {
        error "$name is in $count chains"
    }
}
set scan_cells [dict values $scan_twins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells && ![dict exists $stitched [$inst getName]]} {
        error "[$inst getName] is in no chain"
    }
}
puts "stitched [dict size $stitched] scan flops into $chain chains"

check_constraints
save_stage stitch
