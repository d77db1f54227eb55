# NEW PATHS
# Worst setup and hold slack through each net of the change at each corner, its transition at the
# slow corner, its routed length and the length that the placement of the change planned.
proc worst_slew {net} {
    set worst 0.0
    foreach pin [$net getITerms] {
        set slew [get_property [sta::db_to_sta_pin $pin] slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc net_length {net} {
    expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}
}

puts [format "%-36s %-28s %6s %7s %6s %8s %8s %8s %8s" net signal "um" "planned" "slew" "slow su" "slow ho" "fast su" "fast ho"]
foreach line [split [string trim [read [open $metal_dir/signals.txt]]] "\n"] {
    lassign $line name signal planned
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set slacks {}
    foreach scene {slow fast} {
        foreach side {max min} {
            set path [lindex [find_timing_paths -through [sta::db_to_sta_net $net] -path_delay $side -scenes $scene] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
        }
    }
    puts [format "%-36s %-28s %6.0f %7s %6.3f %8s %8s %8s %8s" $name $signal [net_length $net] $planned [worst_slew $net] {*}$slacks]
}

# BASE NETS
# Each base net that the change reads or takes pins from, in the base and in this layout: its
# driver, routed length and worst transition at the slow corner.
foreach line [split [string trim [read [open $metal_dir/base_nets.txt]]] "\n"] {
    lassign $line name roles driver cell length slew spare planned
    set net [[ord::get_db_block] findNet $name]
    set routed [net_length $net]
    puts "$name: $roles; driver $driver ($cell), branches up to $spare um"
    puts [format "    base %.0f um %.3f ns, planned branches %s um, here %.0f um (%+.0f) %.3f ns" \
        $length $slew $planned $routed [expr {$routed - $length}] [worst_slew $net]]
}
