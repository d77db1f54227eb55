set failures 0
set open 0

# PENDING MISSES
# A miss that signoff/pending lists under the check's name is reported as open and does not fail
# the script; any other miss does.
set pending {}
if {[file exists signoff/pending]} {
    foreach line [split [read [open signoff/pending]] "\n"] {
        if {[regexp {^(\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
}

proc check {name ok detail} {
    global failures open pending
    if {$ok} {
        puts "PASS $name: $detail"
    } elseif {$name in $pending} {
        puts "OPEN $name: $detail (listed in signoff/pending)"
        incr open
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc load {def} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEF) {
        read_lef $lef
    }
    read_def $def
    return [ord::get_db_block]
}

# INPUTS
# CHECK_DEF is the scan netlist on the floorplan (CHECK_STAGE start) or the stitched and
# detail-placed design (CHECK_STAGE placed).
foreach variable {CHECK_STAGE CHECK_DEF FLOW_SETTINGS} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)] && $variable ne "CHECK_STAGE"} {
        puts "FAIL inputs: $variable is not set or its file is missing"
        exit 1
    }
}
set block [load $::env(CHECK_DEF)]

if {$::env(CHECK_STAGE) eq "start"} {

# STARTING UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {abs($utilization - 52.0) <= 0.5}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), target 52%%" \
        $utilization $cell_area $macro_area $core_width $core_height]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "%.3f, target 1.6" $aspect]
set die [$block getDieArea]
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
    [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set margin_ok 1
foreach margin $margins {
    if {$margin < 10.0 || $margin > 14.0} {
        set margin_ok 0
    }
}
check die_margin $margin_ok "core to die $margins um, target 10 um rounded to the grid"

} elseif {$::env(CHECK_STAGE) eq "placed"} {

lassign [list [microns [[$block getDieArea] xMin]] [microns [[$block getDieArea] yMin]] \
    [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]] die_left die_bottom die_right die_top

# MACRO ORIENTATION
# The SRAMs have their pins on the bottom edge: MX faces them up, R0 down.
set planned {
    u_edge_extractor.u_line_buffer0 MX
    u_edge_extractor.u_line_buffer1 R0
    u_contour_chainer.u_contour_table MX
    u_segment_store.u_bank0 MX
    u_segment_store.u_bank1 MX
    u_segment_store.u_bank2 R0
    u_segment_store.u_bank3 R0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check macro_count [expr {[llength $macros] == 7}] "[llength $macros] macros, planned 7"
foreach {prefix orientation} $planned {
    set found {}
    foreach inst $macros {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check orientation/$prefix 0 "[llength $found] macros match"
        continue
    }
    set inst [lindex $found 0]
    check orientation/$prefix [expr {[$inst getOrient] eq $orientation}] \
        "[$inst getOrient], planned $orientation, status [$inst getPlacementStatus]"
}

# KEEP-OUTS
# No standard cell within 10 um of a macro, 20 um on its pin edge.
set intruders 0
set example ""
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[microns [$box xMin]] - 10.0}]
    set right [expr {[microns [$box xMax]] + 10.0}]
    set bottom [expr {[microns [$box yMin]] - 10.0}]
    set top [expr {[microns [$box yMax]] + 10.0}]
    if {[$macro getOrient] eq "MX"} {
        set top [expr {$top + 10.0}]
    } else {
        set bottom [expr {$bottom - 10.0}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set cell [$inst getBBox]
        if {[microns [$cell xMax]] > $left && [microns [$cell xMin]] < $right &&
            [microns [$cell yMax]] > $bottom && [microns [$cell yMin]] < $top} {
            incr intruders
            set example "[$inst getName] near [$macro getName]"
        }
    }
}
check keepout [expr {$intruders == 0}] "$intruders cells inside a macro's halo $example"

# PIN SIDES
set sides {
    west  {pix_t* pt_in_*}
    east  {pt_out_*}
    north {rpt_t*}
    south {clk_pix clk_rpt pix_rst_n rpt_rst_n scan_en test_mode scan_in* scan_out*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set actual ""
    if {abs($x - $die_left) < 1.0} {
        set actual west
    } elseif {abs($x - $die_right) < 1.0} {
        set actual east
    } elseif {abs($y - $die_top) < 1.0} {
        set actual north
    } elseif {abs($y - $die_bottom) < 1.0} {
        set actual south
    }
    incr counted
    if {$side eq "" || $side ne $actual} {
        lappend misplaced "$name ($actual, planned $side)"
    }
}
check pin_sides [expr {[llength $misplaced] == 0 && $counted == 387}] \
    "$counted signal pins, [llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"

# SCAN CHAINS
# Follow each chain from scan_in[i] through the scan data pins to scan_out[i], across buffers.
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc next_flop {net} {
    # Returns the scan data pin fed by this net, through buffers, or the output port.
    set frontier [list $net]
    set seen {}
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[lsearch -exact $seen [$net getName]] >= 0} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [net_sinks $net] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop [$iterm getInst]]
            }
            if {[string match "sg13g2_buf*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            }
        }
    }
    return [list none ""]
}

proc clock_of {flop} {
    # The clock port behind a flop, through buffers and clock gates.
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "unknown"
        }
        set net [$input getNet]
    }
    return "unknown"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $name]} {
        incr scan_flops
    } elseif {[string match "sg13g2_df*" $name]} {
        incr plain_flops
    }
}
check scan_swap [expr {$plain_flops == 0}] "$scan_flops scan flops, $plain_flops plain flops left"

set chained 0
set chain_ok 1
set chain_lines {}
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        check chain$chain 0 "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set domains {}
    while 1 {
        lassign [next_flop $net] kind target
        if {$kind ne "flop"} {
            break
        }
        incr length
        set last $target
        set tree [clock_of $target]
        if {[lsearch -exact $domains $tree] < 0} {
            lappend domains $tree
        }
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} {
            set kind none
            break
        }
    }
    set ends_right [expr {$kind eq "port" && $target eq "scan_out\[$chain\]"}]
    set last_name [expr {$last eq "" ? "" : [$last getName]}]
    set on_sync [string match "*first_stage*" $last_name]
    set clock [expr {$chain == 8 ? "clk_rpt" : "clk_pix"}]
    set ok [expr {$ends_right && $length > 0 && !$on_sync && $domains eq [list $clock]}]
    check chain$chain $ok "$length flops on $domains, ends at [expr {$ends_right ? $target : {no scan_out}}], last $last_name"
    incr chained $length
}
check chains_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the nine chains"

} else {
    check stage 0 "CHECK_STAGE must be start or placed"
}

# SPARE CELLS
# The groups that the flow's settings plan: each complete and fixed in place, every row point
# within reach of one, every input tied low or connected as planned, no spare gate output on a net.
source $::env(FLOW_SETTINGS)
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group member]} {
        dict set groups $group $member $inst
    }
}
set planned_members [dict keys $spare_group]
set incomplete {}
set spots {}
dict for {group members} $groups {
    set ok [expr {[lsort [dict keys $members]] eq [lsort $planned_members]}]
    foreach {member cell} $spare_group {
        if {![dict exists $members $member]} {
            continue
        }
        set inst [dict get $members $member]
        if {[[$inst getMaster] getName] ne $cell || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            set ok 0
        }
    }
    if {!$ok} {
        lappend incomplete $group
        continue
    }
    set box [[dict get $members flop0] getBBox]
    lappend spots [list [microns [$box xMin]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set group_count [llength [spare_targets]]
check spare_groups [expr {[dict size $groups] == $group_count && [llength $incomplete] == 0}] \
    "[dict size $groups] groups, planned $group_count, incomplete: [lrange $incomplete 0 4]"

# The group's centre lies half its width east of its first flop.
set group_width 0.0
foreach {member cell} $spare_group {
    set group_width [expr {$group_width + [microns [[[ord::get_db] findMaster $cell] getWidth]]}]
}
set centres [lmap spot $spots {list [expr {[lindex $spot 0] + $group_width / 2.0}] [lindex $spot 1]}]
set farthest [spare_farthest $centres]
check spare_reach [expr {[llength $spots] > 0 && $farthest <= $spare_reach}] \
    [format "farthest row point %.0f um from a group round the macros, reach %.0f um" $farthest $spare_reach]
set longest_join [spare_longest_join $centres $group_width]
check spare_joins [expr {[llength $spots] > 1 && $longest_join <= $spare_neighbour_reach}] \
    [format "longest join to a neighbouring group %.0f um round the macros, strong drivers reach %.0f um" \
        $longest_join $spare_neighbour_reach]

# Once stitched, each group's first flop drives its second, and the second a flop of the design
# within the hop allowed.
if {$::env(CHECK_STAGE) eq "placed"} {
    set hops {}
    set longest_hop 0.0
    dict for {group members} $groups {
        foreach {member next} {flop0 flop1 flop1 ""} {
            if {![dict exists $members $member]} {
                continue
            }
            set q_net [[[dict get $members $member] findITerm Q] getNet]
            set loads {}
            if {$q_net ne "NULL"} {
                set loads [lmap pin [$q_net getITerms] {expr {[[$pin getMTerm] getName] eq "SCD" ? [$pin getInst] : [continue]}}]
            }
            if {[llength $loads] != 1} {
                lappend hops "${group}_$member drives [llength $loads] scan inputs"
                continue
            }
            set load [lindex $loads 0]
            if {$next ne ""} {
                if {[$load getName] ne "${group}_$next"} {
                    lappend hops "${group}_$member is followed by [$load getName]"
                }
                continue
            }
            if {[string match spare_* [$load getName]]} {
                lappend hops "${group}_$member is followed by the spare [$load getName]"
                continue
            }
            set from [[dict get $members $member] getBBox]
            set to [$load getBBox]
            set hop [microns [expr {abs(([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2)
                + abs(([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2)}]]
            set longest_hop [expr {max($longest_hop, $hop)}]
            if {$hop > $spare_hop} {
                lappend hops [format "%s_%s is followed by %s %.0f um away" $group $member [$load getName] $hop]
            }
        }
    }
    check spare_hops [expr {[llength $hops] == 0 && [dict size $groups] > 0}] \
        [format "longest scan hop from a spare flop %.0f um (limit %.0f um) %s" $longest_hop $spare_hop [lrange $hops 0 3]]
}

# A pin's source through buffers and inverters: the driving cell or the port, and whether an
# odd number of inverters lies between.
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $inverted]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return [list none "" $inverted]
        }
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $cell]} {
            return [list cell $driver $inverted]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list none "" $inverted]
}

set pixel_reset_cell ""
foreach pin [[reset_root_net u_pix_reset_sync] getITerms] {
    if {[$pin isOutputSignal]} {
        set pixel_reset_cell [$pin getInst]
    }
}
set wrong {}
dict for {group members} $groups {
    dict for {member inst} $members {
        set cell [[$inst getMaster] getName]
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            set net [$pin getNet]
            if {[$pin isOutputSignal]} {
                if {[string match flop* $member]} {
                    continue
                }
                if {![string match tie* $member] && $net ne "NULL"} {
                    lappend wrong "[$inst getName]/$name drives [$net getName]"
                }
                continue
            }
            if {![$pin isInputSignal]} {
                continue
            }
            if {$net eq "NULL"} {
                lappend wrong "[$inst getName]/$name open"
                continue
            }
            lassign [source_of $net] kind driver inverted
            set expected tie
            if {[string match flop* $member]} {
                switch -- $name {
                    CLK     { set expected clk_pix }
                    RESET_B { set expected reset }
                    SCE     { set expected scan_en }
                    SCD     { set expected [expr {$::env(CHECK_STAGE) eq "start" ? "tie" : "chain"}] }
                }
            }
            set ok 0
            if {$inverted} {
                set expected "$expected without inversion"
            }
            switch -- $expected {
                tie     { set ok [expr {$kind eq "cell" && [[$driver getMaster] getName] eq "sg13g2_tielo" && [string match ${group}_tie* [$driver getName]]}] }
                clk_pix { set ok [expr {$kind eq "port" && $driver eq "clk_pix"}] }
                reset   { set ok [expr {$kind eq "cell" && $driver eq $pixel_reset_cell}] }
                scan_en { set ok [expr {$kind eq "port" && $driver eq "scan_en"}] }
                chain   { set ok [expr {($kind eq "cell" && [string match sg13g2_sdf* [[$driver getMaster] getName]]) || ($kind eq "port" && [string match scan_in* $driver])}] }
            }
            if {!$ok} {
                lappend wrong "[$inst getName]/$name from $kind [expr {$kind eq "cell" ? [$driver getName] : $driver}], planned $expected"
            }
        }
    }
}
check spare_pins [expr {[llength $wrong] == 0 && [dict size $groups] > 0}] \
    "[llength $wrong] spare pins not as planned [lrange $wrong 0 3]"

# ROUTING LAYERS
set settings [read [open $::env(FLOW_SETTINGS)]]
check routing_layers [regexp {set_routing_layers\s+-signal\s+Metal1-Metal5} $settings] \
    "signal routing limited to Metal1 to Metal5 in $::env(FLOW_SETTINGS)"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
if {$open > 0} {
    puts "FLOORPLAN CHECK PASSED with $open open item listed in signoff/pending"
} else {
    puts "FLOORPLAN CHECK PASSED"
}
exit 0
