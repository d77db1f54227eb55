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

# SPARE CELLS
# Each kind of the change's cells is taken from the group members of that function.
set kinds {
    sg13g2_dfrbpq_1 {flop0 flop1}
    sg13g2_nand2_1  {nand0 nand1}
    sg13g2_nor2_1   {nor0 nor1}
    sg13g2_inv_1    {inv0 inv1}
    sg13g2_mux2_1   {mux}
    sg13g2_xor2_1   {xor}
    sg13g2_a21oi_1  {aoi}
}
set slots [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group member]} {
        dict for {cell members} $kinds {
            if {$member in $members} {
                dict lappend slots $cell $inst
            }
        }
    }
}

# Each kind of the change's cells fits the spares listed, the first the best: a NOR or an inverter
# also fits an AND-OR-invert with its AND inputs joined, and an inverter a NAND or NOR with both
# inputs joined. A repeater is a buffer, a multiplexer whose select stays tied low, or a pair of
# inverters whose second is an inverter or a NAND; an XOR, NOR or AND-OR-invert drives too little
# wire to repeat a signal.
set fits {
    sg13g2_dfrbpq_1 {sg13g2_dfrbpq_1}
    sg13g2_nand2_1  {sg13g2_nand2_1}
    sg13g2_nor2_1   {sg13g2_nor2_1 sg13g2_a21oi_1}
    sg13g2_inv_1    {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_a21oi_1}
    sg13g2_inv_2    {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_a21oi_1}
    sg13g2_a21oi_1  {sg13g2_a21oi_1}
    sg13g2_mux2_1   {sg13g2_mux2_1}
    buffer          {sg13g2_mux2_1 sg13g2_xor2_1}
    inverter        {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_a21oi_1}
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

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Base ends of each signal: every pin of an input net, since the new branch may join the net
# anywhere, and the moved pins of an output.
set fixed [dict create]
dict for {name net} $inputs {
    dict set fixed $name [lmap pin [$net getITerms] {centre [$pin getInst]}]
}
dict for {name pins} $outputs {
    dict set fixed $name [lmap pin $pins {centre [$pin getInst]}]
}

# Each signal of the change: the cell that drives it, or the base net's pins, and the cells and
# base pins that read it.
set drivers [dict create]
set readers [dict create]
foreach gate $gates {
    lassign $gate cell name pins
    dict for {pin signal} $pins {
        if {$pin in {Q Y X}} {
            dict set drivers $signal $name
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

# PLACEMENT ON THE SPARES
# Each signal's wire is estimated as the spanning tree of its ends, where a base net counts as
# one end that the new branch may join at any of its pins; routes came out within a tenth of it.
# A signal may take the length that its driver allows (below), and a new branch of a base net
# what its driver's strength leaves. The cells are spread over the spare cells that they fit to
# keep the sum of the wires short, with twenty times the excess over those lengths added. The search
# is a seeded annealing of moves and swaps, so it repeats exactly.
set fixed_loads [dict create]
dict for {name pins} $outputs {
    dict set fixed_loads $name [lmap pin $pins {centre [$pin getInst]}]
}
set base_ends [dict create]
dict for {name net} $inputs {
    dict set base_ends $name [lmap pin [$net getITerms] {centre [$pin getInst]}]
}

# Wires reach across an SRAM only on Metal5, which the crossing bus and the bank data crowd, so
# two points whose both L-shaped routes cross a macro count twice their distance.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
}

proc crosses_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
            return 1
        }
    }
    return 0
}

proc distance {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    set first [expr {[crosses_macro $x1 $y1 $x2 $y1] || [crosses_macro $x2 $y1 $x2 $y2]}]
    set second [expr {[crosses_macro $x1 $y1 $x1 $y2] || [crosses_macro $x1 $y2 $x2 $y2]}]
    expr {$first && $second ? 2.0 * $length : $length}
}

# Prim's tree over ends, each a list of points of which the nearest counts.
proc tree_length {ends} {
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

proc signal_ends {signal} {
    set ends {}
    if {[dict exists $::drivers $signal]} {
        set driver [dict get $::drivers $signal]
        lappend ends [list [dict get $::location $driver]]
        set spare [[dict get $::placed_on $driver] getName]
        if {[dict exists $::chain_loads $spare]} {
            foreach point [dict get $::chain_loads $spare] {
                lappend ends [list $point]
            }
        }
    } else {
        lappend ends [dict get $::base_ends $signal]
    }
    if {[dict exists $::readers $signal]} {
        foreach reader [lsort -unique [dict get $::readers $signal]] {
            lappend ends [list [dict get $::location $reader]]
        }
    }
    if {[dict exists $::fixed_loads $signal]} {
        foreach point [dict get $::fixed_loads $signal] {
            lappend ends [list $point]
        }
    }
    return $ends
}

# Each spare's output takes as much wire as keeps its transition under 1.2 ns at the slow corner,
# behind a 0.33 ns input transition, less a tenth: an inverter, multiplexer or flop about 0.19 pF
# (1,000 um at the flow's 0.173 fF/um), a NAND 0.13 pF (650 um), a NOR, XOR or AND-OR-invert
# 0.095 pF (500 um).
# A base net may take a new branch as long as its driver's strength, less its wire, allows.
proc drive_factor {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [regexp {_(\d+)$} [[[$pin getInst] getMaster] getName] -> drive]} {
            return $drive
        }
    }
    return 1
}
set base_budget [dict create]
dict for {name net} $inputs {
    set wire [expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}]
    dict set base_budget $name [expr {max(150.0, 850.0 * [drive_factor $net] - $wire)}]
}

proc signal_budget {signal} {
    if {[dict exists $::critical $signal]} {
        return 250.0
    }
    if {[dict exists $::base_budget $signal]} {
        return [dict get $::base_budget $signal]
    }
    if {![dict exists $::drivers $signal]} {
        return 850.0
    }
    drive_length [dict get $::placed_on [dict get $::drivers $signal]]
}

proc drive_length {spare} {
    switch -glob -- [[$spare getMaster] getName] {
        sg13g2_nor2_* - sg13g2_xor2_* - sg13g2_a21oi_* { return 450.0 }
        sg13g2_nand2_* { return 580.0 }
        default { return 850.0 }
    }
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

proc signal_cost {signal} {
    set length [tree_length [signal_ends $signal]]
    expr {$length + 20.0 * max(0.0, $length - [signal_budget $signal])}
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
set group_of [dict create]
set group_centre [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_flop0$} [$inst getName] -> group]} {
        dict set group_centre $group [centre $inst]
    }
}
dict for {cell spares} $slots {
    foreach spare $spares {
        regexp {^(spare_\d+)_} [$spare getName] -> group
        dict set group_of [$spare getName] $group
    }
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Whether the groups hold a spare for each cell, the scarcer kinds served first.
set scarcity {sg13g2_dfrbpq_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2}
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
# neighbouring groups and leave spares free for repeaters.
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

# The placement and its repeaters are tried with eight seeds, and the one whose signals exceed
# their lengths least is taken and made again.
set snapshot [list $gates $readers $drivers $signals_of $fixed_loads]
set best_seed 1
set best_excess inf
foreach seed {1 2 3 4 5 6 7 8 final} {
    if {$seed eq "final"} {
        set seed $best_seed
        set final 1
    } else {
        set final 0
    }
    lassign $snapshot gates readers drivers signals_of fixed_loads
    puts "placement with seed $seed"
    set placed_on [dict create]
    set location [dict create]
    set taken [dict create]
    set kind_of [dict create]
    foreach gate $gates {
        dict set kind_of [lindex $gate 1] [lindex $gate 0]
    }
    foreach gate $gates {
        lassign $gate cell name
        foreach spare [candidates $name] {
            if {![dict exists $taken [$spare getName]]} {
                dict set taken [$spare getName] $name
                dict set placed_on $name $spare
                dict set location $name [centre $spare]
                break
            }
        }
        if {![dict exists $placed_on $name]} {
            error "too few spare cells for $name ($cell) in [dict get $part_groups [dict get $part_of $name]]"
        }
    }

    proc cells_cost {names} {
        set signals {}
        foreach name $names {
            lappend signals {*}[dict get $::signals_of $name]
        }
        set cost 0.0
        foreach signal [lsort -unique $signals] {
            set cost [expr {$cost + [signal_cost $signal]}]
        }
        return $cost
    }

    proc move_cell {name spare} {
        dict set ::placed_on $name $spare
        dict set ::location $name [centre $spare]
        dict set ::taken [$spare getName] $name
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
            set before [cells_cost $moved]
            move_cell $name $spare
            if {$other ne ""} {
                move_cell $other $old
            } else {
                dict unset ::taken [$old getName]
            }
            set after [cells_cost $moved]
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

    expr {srand($seed)}
    set output_signal [dict create]
    dict for {name pins} $outputs {
        dict set output_signal $name $name
    }
    proc total_cost {} {
        set cost 0.0
        foreach signal [lsort -unique [concat [dict keys $::readers] [dict values $::output_signal]]] {
            set cost [expr {$cost + [signal_cost $signal]}]
        }
        return $cost
    }
    puts [format "placement cost %.0f" [total_cost]]
    anneal [lmap gate $gates {lindex $gate 1}] 30000
    puts [format "placement cost %.0f after the search" [total_cost]]

    # REPEATERS
    # A base net that would pass eight loads, or whose new branch stays over its length, gets one
    # repeater that takes all the change's reads of it. A signal of the change that stays over its
    # length gives its farther half of reads, or its one far read, to a repeater, and so do the moved
    # base pins of an output. A repeater is a buffer, a spare XOR or multiplexer with its other
    # inputs left tied low, or else a pair of inverting spares: inverters, NORs with one input tied
    # low, or AND-OR-inverts with the AND inputs tied low.
    set repeaters 0

    proc base_loads {net} {
        llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    }

    proc free_slot {kind} {
        foreach candidate [dict get $::fit_slots $kind] {
            if {![dict exists $::taken [$candidate getName]]} {
                return $candidate
            }
        }
        return ""
    }

    proc add_cell {cell name pins {spare ""}} {
        lappend ::gates [list $cell $name $pins]
        dict set ::kind_of $name $cell
        dict set ::signals_of $name [lsort -unique [dict values $pins]]
        set output [dict get $pins [expr {[dict exists $pins X] ? "X" : "Y"}]]
        dict set ::drivers $output $name
        if {![dict exists $::readers $output]} {
            dict set ::readers $output {}
        }
        dict for {pin signal} $pins {
            if {$pin ni {X Y}} {
                dict lappend ::readers $signal $name
            }
        }
        move_cell $name [expr {$spare eq "" ? [free_slot $cell] : $spare}]
    }


    # A base net that would pass eight loads gets a tap beside its driver, which takes all the reads.
    # A signal over its length hands the reads of its far groups to repeaters, and the moved base
    # pins of an output over its length get one repeater beside them.
    proc group_of_cell {name} {
        dict get $::group_of [[dict get $::placed_on $name] getName]
    }

    # Two free inverting spares of a group, the stronger second, since it drives the long wire; the
    # second must be an inverter or a NAND.
    proc free_inverters_in {group} {
        set found {}
        foreach spare [dict get $::fit_slots inverter] {
            if {![dict exists $::taken [$spare getName]] && [dict get $::group_of [$spare getName]] eq $group} {
                lappend found $spare
            }
        }
        set found [lsort -command {apply {{a b} {expr {[drive_length $a] < [drive_length $b] ? -1 : [drive_length $a] > [drive_length $b]}}}} $found]
        if {[llength $found] < 2 || [drive_length [lindex $found end]] < 580.0} {
            return {}
        }
        list [lindex $found 0] [lindex $found end]
    }

    proc repeater_spares {from target} {
        set best {}
        set best_cost inf
        foreach candidate [dict get $::fit_slots buffer] {
            if {[dict exists $::taken [$candidate getName]]} {
                continue
            }
            set point [centre $candidate]
            set out [distance $point $target]
            set cost [expr {max([distance $from $point], $out) + ($out > [drive_length $candidate] ? 10000.0 : 0.0)}]
            if {$cost < $best_cost} {
                set best [list $candidate]
                set best_cost $cost
            }
        }
        dict for {group centre_point} $::group_centre {
            set pair [free_inverters_in $group]
            if {[llength $pair] < 2} {
                continue
            }
            set out [distance $centre_point $target]
            set cost [expr {max([distance $from $centre_point], $out) + 50.0 \
                + ($out > [drive_length [lindex $pair 1]] ? 10000.0 : 0.0)}]
            if {$cost < $best_cost} {
                set best $pair
                set best_cost $cost
            }
        }
        return $best
    }

    proc add_repeater {signal moved spares} {
        set repeater repeater$::repeaters
        incr ::repeaters
        move_reads $signal $repeater $moved
        if {[llength $spares] == 1} {
            add_cell buffer $repeater [dict create A $signal X $repeater] [lindex $spares 0]
        } else {
            add_cell inverter ${repeater}_first [dict create A $signal Y ${repeater}_inverted] [lindex $spares 0]
            add_cell inverter $repeater [dict create A ${repeater}_inverted Y $repeater] [lindex $spares 1]
        }
        return $repeater
    }

    # The reads in each group other than the driver's go, farthest group first, to a repeater that
    # best splits the way from the driver to that group, until the signal is within its length. A
    # group two steps away gets its repeater on the way, and that repeater is split again if needed.
    proc split_signal {signal {depth 0}} {
        set made {}
        if {[dict exists $::drivers $signal]} {
            set start [dict get $::location [dict get $::drivers $signal]]
            set home [group_of_cell [dict get $::drivers $signal]]
        } else {
            set start [lindex [dict get $::base_ends $signal] 0]
            foreach pin [[dict get $::inputs $signal] getITerms] {
                if {[$pin isOutputSignal]} {
                    set start [centre [$pin getInst]]
                }
            }
            set home ""
        }
        while {[tree_length [signal_ends $signal]] > [signal_budget $signal]} {
            set by_group [dict create]
            foreach reader [lsort -unique [dict get $::readers $signal]] {
                set group [group_of_cell $reader]
                if {$group ne $home && ![string match repeater* $reader]} {
                    dict lappend by_group $group $reader
                }
            }
            if {[dict size $by_group] == 0} {
                break
            }
            set far [lindex [lsort -real -decreasing -index 1 [lmap group [dict keys $by_group] {
                list $group [distance $start [dict get $::group_centre $group]]}]] 0 0]
            set spares [repeater_spares $start [dict get $::group_centre $far]]
            if {$spares eq {}} {
                lappend made "no spare left for the reads in $far"
                break
            }
            set repeater [add_repeater $signal [dict get $by_group $far] $spares]
            lappend made "$repeater in [dict get $::group_of [[lindex $spares 0] getName]] for the reads in $far"
            if {$depth < 2 && [tree_length [signal_ends $repeater]] > [signal_budget $repeater]} {
                lappend made {*}[split_signal $repeater [expr {$depth + 1}]]
            }
        }
        return $made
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
        set kept {}
        foreach reader [dict get $::readers $signal] {
            if {$reader ni $moved} {
                lappend kept $reader
            }
        }
        dict set ::readers $signal $kept
    }

    foreach signal [lsort -unique [concat [dict keys $readers] [dict values $output_signal]]] {
        set length [tree_length [signal_ends $signal]]
        if {[dict exists $fixed_loads $signal] && $length > [signal_budget $signal]} {
            set points [dict get $fixed_loads $signal]
            set centre_point [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
            set spare ""
            set best inf
            foreach candidate [dict get $fit_slots buffer] {
                if {![dict exists $taken [$candidate getName]] && [distance $centre_point [centre $candidate]] < $best} {
                    set spare $candidate
                    set best [distance $centre_point [centre $candidate]]
                }
            }
            if {$spare eq ""} {
                error "no spare buffer left for $signal"
            }
            set repeater repeater$repeaters
            incr repeaters
            dict set fixed_loads $repeater $points
            dict unset fixed_loads $signal
            dict for {name driven} $output_signal {
                if {$driven eq $signal} {
                    dict set output_signal $name $repeater
                }
            }
            add_cell buffer $repeater [dict create A $signal X $repeater] $spare
            puts [format "%s in %s repeats %s for its base pins (%.0f um)" $repeater [dict get $group_of [$spare getName]] $signal $length]
            continue
        }
        if {![dict exists $readers $signal] || [llength [dict get $readers $signal]] == 0} {
            continue
        }
        set base [dict exists $inputs $signal]
        if {!$base && $length > [signal_budget $signal]} {
            set made [split_signal $signal]
            puts [format "%s (%.0f um): %s" $signal $length [join $made ", "]]
        }
        set crowded [expr {$base && [base_loads [dict get $inputs $signal]] + [llength [lsort -unique [dict get $readers $signal]]] > 8}]
        if {$crowded || ($base && $length > [signal_budget $signal] && ![dict exists $critical $signal])} {
            # A tap beside the driver takes all the reads, so that the base net gains one short branch
            # and one load.
            foreach pin [[dict get $inputs $signal] getITerms] {
                if {[$pin isOutputSignal]} {
                    set start [centre [$pin getInst]]
                }
            }
            # The tap drives every new read, so the strongest buffer near the driver serves.
            set spare ""
            set best inf
            foreach candidate [dict get $fit_slots buffer] {
                if {[dict exists $taken [$candidate getName]]} {
                    continue
                }
                set cost [expr {[distance $start [centre $candidate]] + (850.0 - [drive_length $candidate])}]
                if {$cost < $best} {
                    set spare $candidate
                    set best $cost
                }
            }
            if {$spare eq ""} {
                error "no spare buffer left to tap $signal"
            }
            set best [distance $start [centre $spare]]
            set repeater repeater$repeaters
            incr repeaters
            move_reads $signal $repeater [lsort -unique [dict get $readers $signal]]
            add_cell buffer $repeater [dict create A $signal X $repeater] $spare
            puts [format "%s (%s): %s in %s taps it, %.0f um from its driver" $signal \
                [expr {$crowded ? "over eight loads" : [format "%.0f um" $length]}] $repeater [dict get $group_of [$spare getName]] $best]
            if {[tree_length [signal_ends $repeater]] > [signal_budget $repeater]} {
                puts [format "%s (%.0f um): %s" $repeater [tree_length [signal_ends $repeater]] [join [split_signal $repeater] ", "]]
            }
        }
    }
    puts [format "placement cost %.0f with repeaters" [total_cost]]
    set excess 0.0
    foreach signal [lsort -unique [concat [dict keys $readers] [dict values $output_signal]]] {
        set excess [expr {$excess + max(0.0, [tree_length [signal_ends $signal]] - [signal_budget $signal])}]
    }
    puts [format "seed %d: %.0f um over the signals' lengths" $seed $excess]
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
foreach signal [lsort -unique [concat [dict keys $readers] [dict values $output_signal]]] {
    set length [tree_length [signal_ends $signal]]
    if {$length > [signal_budget $signal]} {
        lappend over [format "%s %.0f um" $signal $length]
    }
}
puts "signals over their length: [expr {[llength $over] ? [join $over {, }] : {none}}]"

# CONNECTIONS
# Spare inputs leave their tie nets. A flop keeps its clock, reset, scan enable and chain, and its
# output net, which also carries the chain, becomes the change's signal.
global_route -start_incremental
set changed [dict create]
set signal_nets [dict create]
# The pins of a spare that take a pin of the change's cell: joined inputs where a spare of another
# kind stands in, and the spare's own output.
proc spare_pins {spare pin} {
    set cell [[$spare getMaster] getName]
    if {$pin in {X Y Q}} {
        return [lmap output [$spare getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}]
    }
    if {$pin in {D CLK RESET_B}} {
        return [list [$spare findITerm $pin]]
    }
    set names [list $pin]
    switch -glob -- $cell {
        sg13g2_mux2_* { set names [expr {$pin eq "A" ? {A0} : [list $pin]}] }
        sg13g2_xor2_* { set names {A} }
        sg13g2_a21oi_* { set names [dict get {A {A1 A2} B {B1} A1 {A1} A2 {A2} B1 {B1}} $pin] }
        sg13g2_nor2_* - sg13g2_nand2_* { set names [expr {$pin eq "A" ? {A B} : [list $pin]}] }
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
            set iterm [lindex [spare_pins $spare $pin] 0]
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
        foreach iterm [spare_pins $spare $pin] {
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
puts "[dict size $changed] changed nets to route"
write_def $metal_dir/metal_edit.def
write_verilog $metal_dir/metal.v
