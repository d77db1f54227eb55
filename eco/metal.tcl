source flow/common.tcl
read_corner_libraries
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
read_constraints
set_layers

set block [ord::get_db_block]
set metal_dir $::env(METAL_DIR)
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# BASE NETS
# The change reads registers, ports and gate enables of the base, and takes over four nets.
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$_" [$inst getName]] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc register_pin {name pin} {
    set iterm [[find_register $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "$name/$pin is on no net"
    }
    return $iterm
}

proc gate_enable {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no clock gate $name"
    }
    return [[$inst findITerm GATE] getNet]
}

# The gate that joins the four band causes of the sweep.
proc cause_join {} {
    set causes [lmap cause {overrun events band list} {[[register_pin u_sweep_engine.done_flag_$cause Q] getNet] getName}]
    foreach pin [[[register_pin u_sweep_engine.done_flag_events Q] getNet] getITerms] {
        set inst [$pin getInst]
        set inputs [lsort [lmap input [$inst getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? [[$input getNet] getName] : [continue]}}]]
        if {$inputs eq [lsort $causes]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    return [$output getNet]
                }
            }
        }
    }
    error "no gate joins the four band causes"
}

# Loads that are not scan data, through buffers that feed only scan data.
proc scan_only {pin} {
    if {[[$pin getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$pin getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    set output [$inst findITerm X]
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc functional_loads {net} {
    lmap pin [$net getITerms] {expr {[$pin isInputSignal] && ![scan_only $pin] ? $pin : [continue]}}
}

# The pixel beat as the base computes it: the port's valid, through a NAND with the pixel reset,
# and a NOR with the configuration flag.
proc buffered_port {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            return [[[$pin getInst] findITerm X] getNet]
        }
    }
    return $net
}

# The nets that carry the same value behind buffers and pairs of inverters.
proc behind_buffers {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set cell [[[$pin getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $cell]} {
            lappend nets {*}[behind_buffers [[[$pin getInst] findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $cell]} {
            lappend nets {*}[behind_buffers [[[$pin getInst] findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $nets
}

proc loads_of_kind {nets cell} {
    set found {}
    foreach net $nets {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getName] eq $cell} {
                lappend found [$pin getInst]
            }
        }
    }
    return $found
}

proc pixel_beat_net {} {
    set configuration [behind_buffers [buffered_port {pix_tuser[2]}]]
    foreach accept [loads_of_kind [behind_buffers [buffered_port pix_tvalid]] sg13g2_nand2_1] {
        set refused [[$accept findITerm Y] getNet]
        foreach beat [loads_of_kind [behind_buffers $refused] sg13g2_nor2_1] {
            set other [expr {[lsearch -exact [behind_buffers $refused] [[$beat findITerm A] getNet]] >= 0 ? "B" : "A"}]
            if {[lsearch -exact $configuration [[$beat findITerm $other] getNet]] >= 0} {
                return [[$beat findITerm Y] getNet]
            }
        }
    }
    error "no pixel beat found behind pix_tvalid and pix_tuser\[2\]"
}

set length_cause_data [register_pin {u_rule_check.flag_causes\[3\]} D]
set cause_net [cause_join]
set overflow_net [[register_pin u_segment_store.line_overflow Q] getNet]

set inputs [dict create \
    pixel_beat              [pixel_beat_net] \
    pix_start_of_line       [buffered_port {pix_tuser[1]}] \
    line_open               [[register_pin u_pixel_input.line_open Q] getNet] \
    beat_start_of_line      [[register_pin u_pixel_input.beat_start_of_line Q] getNet] \
    token_valid             [[register_pin u_edge_extractor.token_valid Q] getNet] \
    token_idle_close        [[register_pin u_edge_extractor.token_idle_close Q] getNet] \
    current_enable          [gate_enable u_contour_chainer.u_current_gate.u_cell] \
    done_enable             [gate_enable u_contour_chainer.u_done_gate.u_cell] \
    line_done_valid         [[register_pin u_contour_chainer.line_done_valid Q] getNet] \
    line_overflow           $overflow_net \
    band_close_valid        [[register_pin u_contour_chainer.band_close_valid Q] getNet] \
    band_enable             [gate_enable u_sweep_engine.u_band_gate.u_cell] \
    flag_raise              $cause_net \
    length_cause_next       [$length_cause_data getNet]]
dict for {name net} $inputs {
    puts "reads $name on [$net getName]"
}

# Where each output goes: pins that move from a base net to the changed signal.
set outputs [dict create \
    line_overflow_changed     [functional_loads $overflow_net] \
    flag_raise_changed        [lmap pin [$cause_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] \
    length_cause_next_changed [list $length_cause_data]]
dict for {name pins} $outputs {
    if {[llength $pins] == 0} {
        error "$name takes over no pin"
    }
    puts "takes over for $name: [lmap pin $pins {string cat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]"
}

# THE CHANGE AS GATES
# Synthesis maps each part of the change onto the spare groups' cell kinds. Port names are the
# signals between the parts and the base; other nets and cells take their part's name.
set gates {}
foreach part {beats lines marks causes} {
    set netlist [open $metal_dir/spares_$part.v]
    set text [read $netlist]
    close $netlist
    set ports {}
    foreach {whole direction range name} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
        lappend ports $name
    }
    foreach {whole cell name body} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)} $body] {
            set net [string trimleft $net \\]
            if {[regexp {^(\w+)(\[\d+\])?$} $net -> base] && $base in $ports} {
                dict set pins $pin $net
            } else {
                dict set pins $pin $part.$net
            }
        }
        lappend gates [list $cell $part.[string trimleft $name \\] $pins]
        dict set part_of $part.[string trimleft $name \\] $part
    }
}
puts "the change: [llength $gates] cells"

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARE CELLS
# Each kind of the change's cells is taken from the group members of that function. The two
# buffers of a group are its only drivers of wires that leave it.
set kinds {
    sg13g2_dfrbpq_1 {flop0 flop1}
    sg13g2_mux2_1   {mux0 mux1}
    sg13g2_nand2_1  {nand0 nand1}
    sg13g2_nor2_1   {nor0 nor1}
    sg13g2_inv_1    {inv0}
    sg13g2_xor2_1   {xor}
    sg13g2_a21oi_1  {aoi}
    sg13g2_buf_4    {drive0 drive1}
}
set slots [dict create]
set group_of [dict create]
set group_points [dict create]
dict for {cell members} $kinds {
    dict set slots $cell {}
}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group member]} {
        continue
    }
    dict set group_of [$inst getName] $group
    dict lappend group_points $group [centre $inst]
    dict for {cell members} $kinds {
        if {$member ni $members} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne $cell && !($cell eq "sg13g2_dfrbpq_1" && $master eq "sg13g2_sdfrbpq_1")} {
            error "[$inst getName] is $master, not a spare $cell"
        }
        dict lappend slots $cell $inst
    }
}
set group_centre [dict create]
dict for {group points} $group_points {
    set count [llength $points]
    dict set group_centre $group [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
puts "[dict size $group_centre] spare groups"

# Each kind of the change's cells fits the spares listed, the first the best: an AND-OR-invert
# stands in for a NOR with its AND inputs joined and for a NAND with its OR input left tied low,
# and a NAND, NOR or AND-OR-invert with joined inputs for an inverter. A buffer of the change
# fits an XOR or multiplexer whose other inputs stay tied low. Repeaters are the groups' buffers.
set fits {
    sg13g2_dfrbpq_1 {sg13g2_dfrbpq_1}
    sg13g2_mux2_1   {sg13g2_mux2_1}
    sg13g2_nand2_1  {sg13g2_nand2_1 sg13g2_a21oi_1}
    sg13g2_nor2_1   {sg13g2_nor2_1 sg13g2_a21oi_1}
    sg13g2_inv_1    {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_a21oi_1}
    sg13g2_inv_2    {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_a21oi_1}
    sg13g2_a21oi_1  {sg13g2_a21oi_1}
    sg13g2_xor2_1   {sg13g2_xor2_1}
    sg13g2_buf_1    {sg13g2_xor2_1 sg13g2_mux2_1}
    buffer          {sg13g2_buf_4}
}

# Spares whose output an earlier try found shut in by the base's wires are left out.
set shut_in {}
if {[file exists $metal_dir/shut_in.txt]} {
    set shut_in [split [string trim [read [open $metal_dir/shut_in.txt]]]]
}
dict for {kind spares} $slots {
    dict set slots $kind [lmap spare $spares {expr {[$spare getName] in $shut_in ? [continue] : $spare}}]
}
if {[llength $shut_in] > 0} {
    puts "left out, their outputs shut in by the base's wires: [join $shut_in {, }]"
}

set fit_slots [dict create]
dict for {kind spares} $fits {
    dict set fit_slots $kind [concat {*}[lmap spare_kind $spares {dict get $slots $spare_kind}]]
}
set group_buffers [dict create]
foreach group [dict keys $group_centre] {
    dict set group_buffers $group 0
}
foreach spare [dict get $slots sg13g2_buf_4] {
    dict incr group_buffers [dict get $group_of [$spare getName]]
}
set spare_point [dict create]
dict for {name group} $group_of {
    dict set spare_point $name [centre [$block findInst $name]]
}

# Each signal of the change: the cell that drives it, or the base net's pins, and the cells and
# base pins that read it.
set drivers [dict create]
set readers [dict create]
set output_of [dict create]
foreach gate $gates {
    lassign $gate cell name pins
    dict for {pin signal} $pins {
        if {$pin in {Q Y X}} {
            dict set drivers $signal $name
            dict set output_of $name $signal
        } elseif {$pin ni {CLK RESET_B}} {
            dict lappend readers $signal $name
        }
    }
}
foreach signal [dict keys $readers] {
    if {![dict exists $drivers $signal] && ![dict exists $inputs $signal]} {
        error "[dict get $readers $signal] read $signal, which nothing drives"
    }
}
foreach signal [dict keys $outputs] {
    if {![dict exists $drivers $signal]} {
        error "nothing drives $signal"
    }
}

# DISTANCES
# Wires are measured the way they must go, round the macros on the spare plan's 10 um grid. The
# way from a group is taken once from its centre, and a spare adds its offset along the row.
set anchors [dict create]
dict for {name point} $spare_point {
    set group [dict get $group_of $name]
    dict set anchors $point [list $group [expr {abs([lindex $point 0] - [lindex [dict get $group_centre $group] 0])}]]
}
set fields [dict create]
set ways [dict create]

proc way_from {source target} {
    set key [lmap value $source {expr {int(floor($value / 10.0))}}]
    if {![dict exists $::fields $key]} {
        dict set ::fields $key [routed_distances [list $source]]
    }
    set way [routed_distance_at [dict get $::fields $key] {*}$target]
    if {$way eq "" || $way < 0} {
        lassign $source x1 y1
        lassign $target x2 y2
        set way [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
    return $way
}

proc distance {a b} {
    set key [list $a $b]
    if {[dict exists $::ways $key]} {
        return [dict get $::ways $key]
    }
    if {[dict exists $::anchors $b] && ![dict exists $::anchors $a]} {
        lassign [list $a $b] b a
    }
    if {[dict exists $::anchors $a]} {
        lassign [dict get $::anchors $a] group offset
        set way [expr {[way_from [dict get $::group_centre $group] $b] + $offset}]
    } else {
        set way [way_from $a $b]
    }
    dict set ::ways $key $way
    return $way
}

# Prim's tree over ends, each a list of points of which the nearest counts.
proc tree_length {ends} {
    if {[llength $ends] < 2} {
        return 0.0
    }
    set inside [list [lindex $ends 0]]
    set outside [lrange $ends 1 end]
    set length 0.0
    while {[llength $outside] > 0} {
        set best inf
        set best_index 0
        set index 0
        foreach end $outside {
            foreach joined $inside {
                foreach p $end {
                    foreach q $joined {
                        set d [distance $p $q]
                        if {$d < $best} {
                            set best $d
                            set best_index $index
                        }
                    }
                }
            }
            incr index
        }
        set length [expr {$length + $best}]
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $length
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# DRIVE LENGTHS
# The wire that each spare kind drives within 1.0 ns at the slow corner, from sign-off's extraction
# of the routed base (specification, Spare cells). The spare plan sets its joins at that figure,
# which keeps 0.2 ns of the 1.2 ns limit for coupling and the pins of a second load.
proc drive_length {spare} {
    switch -glob -- [[$spare getMaster] getName] {
        sg13g2_nor2_* - sg13g2_xor2_* - sg13g2_a21oi_* { return 260.0 }
        sg13g2_nand2_* { return 420.0 }
        sg13g2_buf_4 { return 1520.0 }
        default { return 640.0 }
    }
}
set buffer_reach 1520.0

proc is_buffer {spare} {
    expr {[[$spare getMaster] getName] eq "sg13g2_buf_4"}
}

# BASE NETS
# Each base net that the change reads or takes pins from, with its driver and its transition in the
# base at the slow corner. New branches may take only the wire that keeps the net's far end under
# 1.1 ns, with sign-off's wire of 0.209 fF/um and 1.40 ohm/um joined at the far end of the base
# wire, and the flow's capacitance raised by the 12% that sign-off finds above it.
read_spef $::env(BUILD_DIR)/final.spef
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc net_length {net} {
    expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}
}

set base_nets [dict create]
dict for {name net} $inputs {
    dict lappend base_nets [$net getName] reads $name
}
dict for {name pins} $outputs {
    foreach net_name [lsort -unique [lmap pin $pins {[$pin getNet] getName}]] {
        dict lappend base_nets $net_name gives $name
    }
}
set drive_file [open $metal_dir/base_drivers.txt w]
set base_figures [dict create]
dict for {net_name role} $base_nets {
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    set slew [worst_slew [lmap pin [$net getITerms] {sta::db_to_sta_pin $pin}]]
    set load [get_property [sta::db_to_sta_net $net] capacitance]
    if {$driver eq ""} {
        set driver_name [[lindex [$net getBTerms] 0] getName]
        set cell port
        set input_slew 0.0
    } else {
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set cell [[[$driver getInst] getMaster] getName]
        set input_slew [worst_slew [lmap pin [[$driver getInst] getITerms] {
            expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [sta::db_to_sta_pin $pin] : [continue]}}]]
    }
    dict set base_figures $net_name [list $driver_name $cell [net_length $net] $slew]
    puts $drive_file [format "%s %s %.4f %.5f %.4f %.0f" $net_name $cell $input_slew $load $slew [net_length $net]]
}
close $drive_file
set spare_load [dict create]
foreach line [split [string trim [exec python3 eco/base_drive.py --liberty $::env(CELL_LIBERTY) $metal_dir/base_drivers.txt]] "\n"] {
    lassign $line net_name spare
    dict set spare_load $net_name $spare
}
set base_budget [dict create]
dict for {name net} $inputs {
    set spare [dict get $spare_load [$net getName]]
    dict set base_budget $name [expr {$spare eq "-" ? 360.0 : $spare}]
    lassign [dict get $base_figures [$net getName]] driver_name cell length slew
    puts [format "base net %s (%s): driver %s %s, %.0f um, %.3f ns, branches up to %.0f um" \
        [$net getName] $name $driver_name $cell $length $slew [dict get $base_budget $name]]
}

# PLACEMENT ON THE SPARES
# Each signal's wire is estimated as the spanning tree of its ends, where a base net counts as
# one end that the new branch may join at any of its pins. A signal of a weak driver serves its
# own group, and a buffer of that group takes all that lies beyond: reads in other groups and the
# base pins that move to the signal. Each wire may take the length that its driver allows, and a
# group only as many signals out as it has buffers. The cells are spread over the spare cells that
# they fit to keep the wires short, with twenty times a wire's excess over its length and 5,000 um
# for each signal that a group has no buffer for added. The search is a seeded annealing of moves
# and swaps, so it repeats exactly.
set fixed_loads [dict create]
dict for {name pins} $outputs {
    dict set fixed_loads $name [lmap pin $pins {centre [$pin getInst]}]
}
set base_ends [dict create]
dict for {name net} $inputs {
    dict set base_ends $name [lmap pin [$net getITerms] {centre [$pin getInst]}]
}

# A spare flop's output already carries its scan chain to the next flop, which stays a load.
set chain_loads [dict create]
foreach spare [dict get $slots sg13g2_dfrbpq_1] {
    set points {}
    set net [[$spare findITerm Q] getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
                lappend points [centre [$pin getInst]]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend points [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        }
    }
    dict set chain_loads [$spare getName] $points
}

proc group_of_cell {name} {
    dict get $::group_of [[dict get $::placed_on $name] getName]
}

proc signal_ends {signal} {
    lassign [signal_split $signal 0] home away
    concat $home $away
}

# The ends that the driver serves, and those that a buffer of a weak driver's group takes. Where
# asked, the buffer is counted as an end of both.
proc signal_split {signal {exit 1}} {
    set home {}
    set away {}
    set weak 0
    if {[dict exists $::drivers $signal]} {
        set driver [dict get $::drivers $signal]
        set spare [dict get $::placed_on $driver]
        lappend home [list [dict get $::location $driver]]
        if {[dict exists $::chain_loads [$spare getName]]} {
            foreach point [dict get $::chain_loads [$spare getName]] {
                lappend home [list $point]
            }
        }
        set group [dict get $::group_of [$spare getName]]
        set weak [expr {![is_buffer $spare]}]
    } else {
        lappend home [dict get $::base_ends $signal]
    }
    if {[dict exists $::readers $signal]} {
        foreach reader [lsort -unique [dict get $::readers $signal]] {
            if {$weak && [group_of_cell $reader] ne $group} {
                lappend away [list [dict get $::location $reader]]
            } else {
                lappend home [list [dict get $::location $reader]]
            }
        }
    }
    if {[dict exists $::fixed_loads $signal]} {
        foreach point [dict get $::fixed_loads $signal] {
            if {$weak} {
                lappend away [list $point]
            } else {
                lappend home [list $point]
            }
        }
    }
    if {$exit && [llength $away] > 0} {
        set buffer [list [dict get $::group_centre $group]]
        lappend home $buffer
        set away [linsert $away 0 $buffer]
    }
    list $home $away
}

# A base net's branches together take no more than its driver's spare load, and each no more
# than a group's reach.
proc signal_budget {signal} {
    if {[dict exists $::base_budget $signal]} {
        set groups 1
        if {[dict exists $::readers $signal]} {
            set groups [llength [lsort -unique [lmap reader [dict get $::readers $signal] {group_of_cell $reader}]]]
        }
        set budget [expr {min([dict get $::base_budget $signal], 360.0 * max(1, $groups))}]
        return [expr {[dict exists $::critical $signal] ? min($budget, 250.0) : $budget}]
    }
    if {[dict exists $::critical $signal]} {
        return 250.0
    }
    drive_length [dict get $::placed_on [dict get $::drivers $signal]]
}

proc signal_cost {signal} {
    lassign [signal_split $signal] home away
    set length [tree_length $home]
    set cost [expr {$length + 20.0 * max(0.0, $length - [signal_budget $signal])}]
    if {[llength $away] > 0} {
        set length [tree_length $away]
        set cost [expr {$cost + 100.0 + $length + 20.0 * max(0.0, $length - $::buffer_reach)}]
    }
    return $cost
}

proc leaves_group {signal} {
    expr {[llength [lindex [signal_split $signal 0] 1]] > 0}
}

proc group_cost {group} {
    set leaving 0
    if {[dict exists $::members $group]} {
        foreach name [dict get $::members $group] {
            if {[dict exists $::output_of $name] && [leaves_group [dict get $::output_of $name]]} {
                incr leaving
            }
        }
    }
    expr {5000.0 * max(0, $leaving - [dict get $::group_buffers $group])}
}

# Signals on paths from the pixel ports, whose budget inside the block is 3.3 ns, are kept
# shorter: the pixel beat, the start-of-line port and the logic between them and a register. The
# pixel beat reaches its net with about 3.5 ns to spare.
set critical [dict create pixel_beat 1 pix_start_of_line 1]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach gate $gates {
        lassign $gate cell name pins
        if {$cell eq "sg13g2_dfrbpq_1"} {
            continue
        }
        set reads_critical 0
        dict for {pin signal} $pins {
            if {$pin ni {X Y} && [dict exists $critical $signal]} {
                set reads_critical 1
            }
        }
        if {$reads_critical} {
            dict for {pin signal} $pins {
                if {$pin in {X Y}} {
                    dict set critical $signal 1
                }
            }
        }
    }
}

set signals_of [dict create]
foreach gate $gates {
    lassign $gate cell name pins
    dict for {pin signal} $pins {
        if {$pin ni {CLK RESET_B}} {
            dict lappend signals_of $name $signal
        }
    }
}

# GROUPS OF EACH PART
# Each part takes, in the order below, the free groups nearest the median of the base pins that
# it reads or drives, until they hold a spare of each kind for each of its cells. It is then
# spread over those groups alone.

# Whether the groups hold a spare for each cell, the scarcer kinds served first.
set scarcity {sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_1 sg13g2_a21oi_1 sg13g2_nand2_1 sg13g2_nor2_1 \
    sg13g2_inv_1 sg13g2_inv_2}
proc fit_in {demand groups} {
    set pool [dict create]
    dict for {kind spares} $::slots {
        dict set pool $kind [llength [lmap spare $spares {expr {[dict get $::group_of [$spare getName]] in $groups ? $spare : [continue]}}]]
    }
    foreach kind $::scarcity {
        if {![dict exists $demand $kind]} {
            continue
        }
        set wanted [dict get $demand $kind]
        foreach spare_kind [dict get $::fits $kind] {
            set taken [expr {min($wanted, [dict get $pool $spare_kind])}]
            dict incr pool $spare_kind [expr {-$taken}]
            incr wanted [expr {-$taken}]
        }
        if {$wanted > 0} {
            return 0
        }
    }
    dict for {kind count} $demand {
        if {$kind ni $::scarcity} {
            error "no spare fits the change's $kind"
        }
    }
    return 1
}

set claimed {}
set part_groups [dict create]
foreach part {beats causes marks lines} {
    set points {}
    set demand [dict create]
    foreach gate $gates {
        lassign $gate cell name pins
        if {[dict get $part_of $name] ne $part} {
            continue
        }
        dict incr demand $cell
        dict for {pin signal} $pins {
            if {[dict exists $inputs $signal]} {
                foreach pin [[dict get $inputs $signal] getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend points [centre [$pin getInst]]
                    }
                }
            }
            if {[dict exists $outputs $signal]} {
                foreach pin [dict get $outputs $signal] {
                    lappend points [centre [$pin getInst]]
                }
            }
        }
    }
    set home [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
    set order [lsort -real -index 1 [lmap group [dict keys $group_centre] {
        expr {$group in $::claimed ? [continue] : [list $group [distance $home [dict get $::group_centre $group]]]}}]]
    set chosen {}
    foreach item $order {
        if {[fit_in $demand $chosen]} {
            break
        }
        lappend chosen [lindex $item 0]
    }

    lappend claimed {*}$chosen
    dict set part_groups $part $chosen
    dict set part_home $part $home
    puts [format "part %s: %d cells, home (%.0f, %.0f), groups %s" $part [tcl::mathop::+ {*}[dict values $demand]] {*}$home [join $chosen ", "]]
}

# A part of more than one group then takes the nearest group left, so that its cells can keep to
# neighbouring groups and leave spares and buffers free.
foreach part {marks lines} {
    set home [dict get $part_home $part]
    set order [lsort -real -index 1 [lmap group [dict keys $group_centre] {
        expr {$group in $::claimed ? [continue] : [list $group [distance $home [dict get $::group_centre $group]]]}}]]
    if {[llength [dict get $part_groups $part]] > 1 && [llength $order] > 0} {
        dict lappend part_groups $part [lindex $order 0 0]
        lappend claimed [lindex $order 0 0]
        puts "part $part also takes [lindex $order 0 0]"
    }
}

proc candidates {name} {
    set kind [dict get $::kind_of $name]
    if {![dict exists $::fit_slots $kind]} {
        error "no spare fits $name ($kind)"
    }
    if {![dict exists $::part_of $name]} {
        return [dict get $::fit_slots $kind]
    }
    set groups [dict get $::part_groups [dict get $::part_of $name]]
    lmap spare [dict get $::fit_slots $kind] {expr {[dict get $::group_of [$spare getName]] in $groups ? $spare : [continue]}}
}

proc move_cell {name spare} {
    if {[dict exists $::placed_on $name]} {
        set old [dict get $::group_of [[dict get $::placed_on $name] getName]]
        dict set ::members $old [lsearch -all -inline -not -exact [dict get $::members $old] $name]
    }
    dict set ::placed_on $name $spare
    dict set ::location $name [dict get $::spare_point [$spare getName]]
    dict set ::taken [$spare getName] $name
    dict lappend ::members [dict get $::group_of [$spare getName]] $name
}

proc cells_cost {names groups} {
    set signals {}
    foreach name $names {
        lappend signals {*}[dict get $::signals_of $name]
    }
    set cost 0.0
    foreach signal [lsort -unique $signals] {
        set cost [expr {$cost + [signal_cost $signal]}]
    }
    foreach group [lsort -unique $groups] {
        set cost [expr {$cost + [group_cost $group]}]
    }
    return $cost
}

# The groups whose count of signals out a move can change: those of the drivers of the moved
# cells' signals, and the two that the cells move between.
proc touched_groups {names spares} {
    set groups [lmap spare $spares {dict get $::group_of [$spare getName]}]
    foreach name $names {
        foreach signal [dict get $::signals_of $name] {
            if {[dict exists $::drivers $signal]} {
                lappend groups [group_of_cell [dict get $::drivers $signal]]
            }
        }
    }
    return $groups
}

proc anneal {names steps} {
    set temperature 300.0
    for {set step 0} {$step < $steps} {incr step} {
        set name [lindex $names [expr {int(rand() * [llength $names])}]]
        set choices [candidates $name]
        set spare [lindex $choices [expr {int(rand() * [llength $choices])}]]
        set old [dict get $::placed_on $name]
        if {$spare eq $old} {
            continue
        }
        set other [expr {[dict exists $::taken [$spare getName]] ? [dict get $::taken [$spare getName]] : ""}]
        if {$other ne "" && $old ni [candidates $other]} {
            continue
        }
        set moved [expr {$other eq "" ? [list $name] : [list $name $other]}]
        set groups [touched_groups $moved [list $old $spare]]
        set before [cells_cost $moved $groups]
        move_cell $name $spare
        if {$other ne ""} {
            move_cell $other $old
        } else {
            dict unset ::taken [$old getName]
        }
        set after [cells_cost $moved $groups]
        if {$after > $before && rand() >= exp(($before - $after) / $temperature)} {
            move_cell $name $old
            if {$other ne ""} {
                move_cell $other $spare
            } else {
                dict unset ::taken [$spare getName]
            }
        }
        set temperature [expr {max(1.0, $temperature * 0.99985)}]
    }
}

proc all_signals {} {
    lsort -unique [concat [dict keys $::readers] [dict values $::output_signal]]
}

proc total_cost {} {
    set cost 0.0
    foreach signal [all_signals] {
        set cost [expr {$cost + [signal_cost $signal]}]
    }
    foreach group [dict keys $::group_centre] {
        set cost [expr {$cost + [group_cost $group]}]
    }
    return $cost
}

# REPEATERS
# Every signal that leaves a weak driver's group goes through a buffer of that group, which takes
# the reads of other groups and the moved base pins. A base net whose branches would pass its
# driver's spare load, or eight loads, is then read once by a free buffer nearest its driver, which
# takes all the change's reads. A buffer whose wire passes its reach hands its farthest reads to a
# buffer of a group on the way.
proc base_loads {net} {
    llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

proc free_buffers {{group ""}} {
    lmap spare [dict get $::fit_slots buffer] {
        expr {[dict exists $::taken [$spare getName]] || ($group ne "" && [dict get $::group_of [$spare getName]] ne $group)
            ? [continue] : $spare}
    }
}

proc add_cell {cell name pins spare} {
    lappend ::gates [list $cell $name $pins]
    dict set ::kind_of $name $cell
    dict set ::signals_of $name [lsort -unique [dict values $pins]]
    set output [dict get $pins [expr {[dict exists $pins X] ? "X" : "Y"}]]
    dict set ::drivers $output $name
    dict set ::output_of $name $output
    if {![dict exists $::readers $output]} {
        dict set ::readers $output {}
    }
    dict for {pin signal} $pins {
        if {$pin ni {X Y}} {
            dict lappend ::readers $signal $name
        }
    }
    move_cell $name $spare
}

proc move_reads {signal repeater moved} {
    foreach reader $moved {
        set index [lsearch -exact -index 1 $::gates $reader]
        lassign [lindex $::gates $index] cell name pins
        dict for {pin read} $pins {
            if {$read eq $signal && $pin ni {CLK RESET_B}} {
                dict set pins $pin $repeater
            }
        }
        lset ::gates $index [list $cell $name $pins]
        dict set ::signals_of $name [lmap item [dict get $::signals_of $name] {expr {$item eq $signal ? $repeater : $item}}]
        dict lappend ::readers $repeater $name
    }
    if {[dict exists $::readers $signal]} {
        dict set ::readers $signal [lmap reader [dict get $::readers $signal] {expr {$reader in $moved ? [continue] : $reader}}]
    }
}

# The moved base pins of an output go to the repeater with the output's name.
proc move_fixed {signal repeater} {
    dict set ::fixed_loads $repeater [dict get $::fixed_loads $signal]
    dict unset ::fixed_loads $signal
    dict for {name driven} $::output_signal {
        if {$driven eq $signal} {
            dict set ::output_signal $name $repeater
        }
    }
}

proc new_repeater {signal moved fixed spare} {
    set repeater repeater$::repeaters
    incr ::repeaters
    if {![dict exists $::readers $repeater]} {
        dict set ::readers $repeater {}
    }
    move_reads $signal $repeater $moved
    if {$fixed} {
        move_fixed $signal $repeater
    }
    add_cell buffer $repeater [dict create A $signal X $repeater] $spare
    return $repeater
}

# The free buffer that best splits the way from a driver to a target, within reach of the target.
proc repeater_spare {from target} {
    set best ""
    set best_cost inf
    foreach candidate [free_buffers] {
        set point [dict get $::spare_point [$candidate getName]]
        set out [distance $point $target]
        set cost [expr {max([distance $from $point], $out) + ($out > $::buffer_reach ? 10000.0 : 0.0)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

# A buffer's reads in each group other than its own, and its moved base pins, go farthest first to
# a buffer that best splits the way, until the wire is within reach. Such a buffer is split again
# if needed.
proc split_signal {signal {depth 0}} {
    set made {}
    set start [dict get $::location [dict get $::drivers $signal]]
    set home [group_of_cell [dict get $::drivers $signal]]
    while {[tree_length [signal_ends $signal]] > [signal_budget $signal]} {
        set targets [dict create]
        foreach reader [lsort -unique [expr {[dict exists $::readers $signal] ? [dict get $::readers $signal] : {}}]] {
            set group [group_of_cell $reader]
            if {$group ne $home} {
                dict lappend targets $group $reader
            }
        }
        set places [lmap group [dict keys $targets] {list $group [dict get $::group_centre $group]}]
        if {[dict exists $::fixed_loads $signal]} {
            set points [dict get $::fixed_loads $signal]
            lappend places [list pins [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]]
        }
        if {[llength $places] == 0} {
            break
        }
        set far [lindex [lsort -real -decreasing -index 2 [lmap place $places {
            list {*}$place [distance $start [lindex $place 1]]}]] 0]
        lassign $far target point
        set spare [repeater_spare $start $point]
        if {$spare eq ""} {
            lappend made "no buffer left for $target"
            break
        }
        if {$target eq "pins"} {
            set repeater [new_repeater $signal {} 1 $spare]
        } else {
            set repeater [new_repeater $signal [dict get $targets $target] 0 $spare]
        }
        lappend made "$repeater in [dict get $::group_of [$spare getName]] for $target"
        if {$depth < 2 && [tree_length [signal_ends $repeater]] > [signal_budget $repeater]} {
            lappend made {*}[split_signal $repeater [expr {$depth + 1}]]
        }
    }
    return $made
}

# The placement and its repeaters are tried with eight seeds, and the one whose signals exceed
# their lengths least, with a signal that finds no buffer counted as 10,000 um, is made again.
set snapshot [list $gates $readers $drivers $signals_of $fixed_loads $output_of]
set best_seed 1
set best_excess inf
foreach seed {1 2 3 4 5 6 7 8 final} {
    if {$seed eq "final"} {
        set seed $best_seed
        set final 1
    } else {
        set final 0
    }
    lassign $snapshot gates readers drivers signals_of fixed_loads output_of
    puts "placement with seed $seed"
    set placed_on [dict create]
    set location [dict create]
    set taken [dict create]
    set members [dict create]
    set kind_of [dict create]
    foreach gate $gates {
        dict set kind_of [lindex $gate 1] [lindex $gate 0]
    }
    foreach gate $gates {
        lassign $gate cell name
        foreach spare [candidates $name] {
            if {![dict exists $taken [$spare getName]]} {
                move_cell $name $spare
                break
            }
        }
        if {![dict exists $placed_on $name]} {
            error "too few spare cells for $name ($cell) in [dict get $part_groups [dict get $part_of $name]]"
        }
    }

    expr {srand($seed)}
    set output_signal [dict create]
    dict for {name pins} $outputs {
        dict set output_signal $name $name
    }
    puts [format "placement cost %.0f" [total_cost]]
    anneal [lmap gate $gates {lindex $gate 1}] 30000
    puts [format "placement cost %.0f after the search" [total_cost]]

    set repeaters 0
    set unbuffered {}

    # Buffers out of each group
    foreach signal [lsort [dict keys $drivers]] {
        set driver [dict get $drivers $signal]
        if {[is_buffer [dict get $placed_on $driver]] || ![leaves_group $signal]} {
            continue
        }
        set group [group_of_cell $driver]
        set spares [free_buffers $group]
        if {[llength $spares] == 0} {
            lappend unbuffered "$signal from $group"
            continue
        }
        set moved [lmap reader [lsort -unique [expr {[dict exists $readers $signal] ? [dict get $readers $signal] : {}}]] {
            expr {[group_of_cell $reader] eq $group ? [continue] : $reader}}]
        set away [lsort -unique [lmap reader $moved {group_of_cell $reader}]]
        set fixed [dict exists $fixed_loads $signal]
        if {$fixed} {
            lappend away "[llength [dict get $fixed_loads $signal]] base pins"
        }
        set repeater [new_repeater $signal $moved $fixed [lindex $spares 0]]
        puts "$repeater in $group takes $signal out to [join $away {, }]"
    }

    # Taps beside base drivers
    foreach signal [lsort [dict keys $inputs]] {
        if {![dict exists $readers $signal] || [llength [dict get $readers $signal]] == 0} {
            continue
        }
        set length [tree_length [signal_ends $signal]]
        set net [dict get $inputs $signal]
        set crowded [expr {[base_loads $net] + [llength [lsort -unique [dict get $readers $signal]]] > 8}]
        if {!$crowded && $length <= [signal_budget $signal]} {
            continue
        }
        set driver [net_driver $net]
        set start [expr {$driver eq "" ? [lindex [dict get $base_ends $signal] 0] : [centre [$driver getInst]]}]
        set spare ""
        set best inf
        foreach candidate [free_buffers] {
            set way [distance $start [dict get $spare_point [$candidate getName]]]
            if {$way < $best} {
                set spare $candidate
                set best $way
            }
        }
        if {$spare eq ""} {
            error "no spare buffer left to tap $signal"
        }
        set repeater [new_repeater $signal [lsort -unique [dict get $readers $signal]] 0 $spare]
        puts [format "%s (%s): %s in %s taps it, %.0f um from its driver" $signal \
            [expr {$crowded ? "over eight loads" : [format "%.0f um" $length]}] $repeater [dict get $group_of [$spare getName]] $best]
    }

    # Buffers within reach
    foreach signal [lsort -dictionary [dict keys $drivers]] {
        if {![is_buffer [dict get $placed_on [dict get $drivers $signal]]]} {
            continue
        }
        set length [tree_length [signal_ends $signal]]
        if {$length > [signal_budget $signal]} {
            puts [format "%s (%.0f um): %s" $signal $length [join [split_signal $signal] ", "]]
        }
    }

    puts [format "placement cost %.0f with repeaters" [total_cost]]
    set excess 0.0
    foreach signal [all_signals] {
        set excess [expr {$excess + max(0.0, [tree_length [signal_ends $signal]] - [signal_budget $signal])}]
    }
    set excess [expr {$excess + 10000.0 * [llength $unbuffered]}]
    puts [format "seed %d: %.0f um over the signals' lengths, %d signals out of a group without a buffer" \
        $seed $excess [llength $unbuffered]]
    if {$final} {
        break
    }
    if {$excess < $best_excess} {
        set best_seed $seed
        set best_excess $excess
    }
}

set spare_of $placed_on
foreach gate $gates {
    lassign $gate cell name pins
    set lengths [lmap signal [lsort -unique [dict get $signals_of $name]] {format %.0f [tree_length [signal_ends $signal]]}]
    puts [format "%-40s %-16s -> %-16s its signals' wires %s um" $name $cell [[dict get $spare_of $name] getName] [join $lengths ", "]]
}
set over {}
foreach signal [all_signals] {
    set length [tree_length [signal_ends $signal]]
    if {$length > [signal_budget $signal]} {
        lappend over [format "%s %.0f um" $signal $length]
    }
}
puts "signals over their length: [expr {[llength $over] ? [join $over {, }] : {none}}]"

# Only the buffers leave a group: every other spare drives cells of its own group and its chain.
set outside {}
foreach signal [all_signals] {
    if {[dict exists $drivers $signal] && ![is_buffer [dict get $spare_of [dict get $drivers $signal]]] && [leaves_group $signal]} {
        lappend outside $signal
    }
}
puts "weak drivers out of their group: [expr {[llength $outside] ? [join $outside {, }] : {none}}]"

# SPARE USE
set use [dict create]
dict for {name spare} $spare_of {
    set group [dict get $group_of [$spare getName]]
    set member [string range [$spare getName] [string length $group]+1 end]
    dict lappend use $group $member
}
set used_groups [lsort [dict keys $use]]
puts "spares used by group:"
foreach group $used_groups {
    set parts [lsort -unique [lmap name [dict keys $spare_of] {
        expr {[dict get $group_of [[dict get $spare_of $name] getName]] eq $group
            ? ([dict exists $part_of $name] ? [dict get $part_of $name] : "repeaters") : [continue]}}]]
    puts [format "  %s %-24s %s" $group [join $parts ,] [join [lsort [dict get $use $group]] " "]]
}
set free_counts [dict create]
dict for {kind spares} $slots {
    dict set free_counts $kind [llength [lmap spare $spares {expr {[dict exists $taken [$spare getName]] ? [continue] : $spare}}]]
}
puts "spares left: [join [lmap {kind count} $free_counts {format "%s %d" $kind $count}] {, }], \
[expr {[dict size $group_centre] - [llength $used_groups]}] groups untouched"

# CONNECTIONS
# Spare inputs leave their tie nets. A flop keeps its clock, reset, scan enable and chain, and its
# output net, which also carries the chain, becomes the change's signal.
global_route -start_incremental
set changed [dict create]
set signal_nets [dict create]
# The pins of a spare that take a pin of the change's cell: joined inputs where a spare of another
# kind stands in, and the spare's own output.
proc spare_pins {spare cell pin} {
    if {$pin in {X Y Q}} {
        return [lmap output [$spare getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
    }
    if {$pin in {D CLK RESET_B}} {
        return [list [$spare findITerm $pin]]
    }
    set names [list $pin]
    set inverter [string match sg13g2_inv_* $cell]
    switch -glob -- [[$spare getMaster] getName] {
        sg13g2_mux2_* {
            if {$cell ne "sg13g2_mux2_1"} {
                set names {A0}
            }
        }
        sg13g2_xor2_* {
            if {$cell ne "sg13g2_xor2_1"} {
                set names {A}
            }
        }
        sg13g2_a21oi_* {
            if {$inverter} {
                set names {A1 A2}
            } elseif {$cell eq "sg13g2_nor2_1"} {
                set names [dict get {A {A1 A2} B {B1}} $pin]
            } elseif {$cell eq "sg13g2_nand2_1"} {
                set names [dict get {A {A1} B {A2}} $pin]
            }
        }
        sg13g2_nor2_* - sg13g2_nand2_* {
            if {$inverter} {
                set names {A B}
            }
        }
    }
    lmap name $names {$spare findITerm $name}
}

foreach gate $gates {
    lassign $gate cell name pins
    set spare [dict get $spare_of $name]
    dict for {pin signal} $pins {
        if {$pin in {CLK RESET_B}} {
            if {$signal ne [expr {$pin eq "CLK" ? "clk" : "rst_n"}]} {
                error "$name/$pin is on $signal"
            }
            continue
        }
        if {$pin in {X Y Q}} {
            set iterm [lindex [spare_pins $spare $cell $pin] 0]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[string map {. _ \[ _ \] {} $ {}} $signal]]
                $iterm connect $net
            }
            dict set signal_nets $signal $net
        }
    }
}
foreach gate $gates {
    lassign $gate cell name pins
    set spare [dict get $spare_of $name]
    dict for {pin signal} $pins {
        if {$pin in {CLK RESET_B X Y Q}} {
            continue
        }
        if {[dict exists $inputs $signal]} {
            set net [dict get $inputs $signal]
        } elseif {[dict exists $signal_nets $signal]} {
            set net [dict get $signal_nets $signal]
        } else {
            error "$name/$pin reads $signal, which nothing drives"
        }
        foreach iterm [spare_pins $spare $cell $pin] {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set changed [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
        }
        dict set changed [$net getName] $net
    }
}
dict for {name pins} $outputs {
    set signal [dict get $output_signal $name]
    if {![dict exists $signal_nets $signal]} {
        error "nothing drives $name"
    }
    set net [dict get $signal_nets $signal]
    dict set changed [$net getName] $net
    foreach pin $pins {
        dict set changed [[$pin getNet] getName] [$pin getNet]
        $pin disconnect
        $pin connect $net
    }
}
dict for {signal net} $signal_nets {
    dict set changed [$net getName] $net
}

# No cell may be added, removed, moved, turned or resized.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]
            || [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]} {
        error "$name differs from the base"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "the cell count differs from the base"
}

# NETS TO ROUTE
# Every changed net loses its wires. The routing runs in a session of its own, in which every other
# net is held as special wiring, because the router moves the wires of held nets, clock trunks
# among them, to make way.
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set changed_file [open $metal_dir/changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] "\n"]
close $changed_file
set signal_file [open $metal_dir/signals.txt w]
dict for {signal net} $signal_nets {
    puts $signal_file [format "%s %s %.0f" [$net getName] $signal [tree_length [signal_ends $signal]]]
}
close $signal_file
set base_file [open $metal_dir/base_nets.txt w]
dict for {net_name roles} $base_nets {
    set planned -
    foreach {how signal} $roles {
        if {$how eq "reads"} {
            set planned [format %.0f [tree_length [signal_ends $signal]]]
        }
    }
    lassign [dict get $base_figures $net_name] driver_name cell length slew
    puts $base_file [list $net_name [join [lmap {how signal} $roles {string cat $how " " $signal}] ", "] $driver_name $cell \
        [format %.0f $length] [format %.3f $slew] [dict get $spare_load $net_name] $planned]
}
close $base_file
puts "[dict size $changed] changed nets to route"
write_def $metal_dir/metal_edit.def
write_verilog $metal_dir/metal.v
