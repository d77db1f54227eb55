source flow/common.tcl
open_stage stitch

# RESET TREES
# Each domain's reset reaches the reset pins of its flops through a tree built here, and not
# through the electrical and timing repairs, which strung it into a chain of some 45 buffers.
# The pins are split by location into clusters of at most eight, each driven by a buffer at its
# centre, and the buffers are clustered the same way, level by level, until eight or fewer are
# left, which hang on a root buffer beside the synchronizer's select. The tree is kept from later
# repairs. Other loads of the reset, the
# clock gate enables and the ready or valid port, stay on the synchronizer's net.
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc pin_location {pin} {
    set box [[$pin getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits along the longer side of the bounding box into as many parts as eight pins need,
# cut in proportion, so that every part holds eight or fewer.
proc split_pins {pins} {
    set parts [expr {([llength $pins] + 7) / 8}]
    if {$parts <= 1} {
        return [list $pins]
    }
    set located [lmap pin $pins {list {*}[pin_location $pin] $pin}]
    set xs [lmap item $located {lindex $item 0}]
    set ys [lmap item $located {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis $located] {lindex $item 2}]
    set cut [expr {int(round([llength $sorted] * double($parts / 2) / $parts))}]
    concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]]] [split_pins [lrange $sorted $cut end]]
}

proc build_reset_tree {root name} {
    set block [ord::get_db_block]

    # Buffers that placement put behind the synchronizer go first, and their loads come back to
    # the synchronizer's net.
    set nets [list $root]
    set sinks {}
    set others {}
    set ports {}
    set removed 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net ne $root} {
            lappend ports {*}[$net getBTerms]
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "RESET_B"} {
                lappend sinks $pin
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                lappend buffers_found $inst
            } else {
                lappend others $pin
            }
        }
    }
    foreach pin [concat $sinks $others] {
        $pin disconnect
    }
    foreach port $ports {
        $port disconnect
    }
    if {[info exists buffers_found]} {
        foreach inst $buffers_found {
            set output [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    foreach pin $others {
        $pin connect $root
    }
    foreach port $ports {
        $port connect $root
    }
    puts "[$root getName]: $removed placement buffers removed, [llength $others] other loads, [llength $ports] ports"
    set sink_count [llength $sinks]
    set level 0
    set buffers 0
    while {[llength $sinks] > 8} {
        set master [[ord::get_db] findMaster [lindex $::tree_buffers [expr {min($level, [llength $::tree_buffers] - 1)}]]]
        set inputs {}
        set index 0
        foreach cluster [split_pins $sinks] {
            set x 0
            set y 0
            foreach pin $cluster {
                lassign [pin_location $pin] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set buffer [odb::dbInst_create $block $master ${name}_tree_${level}_$index]
            $buffer setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_level_${level}_$index]
            [$buffer findITerm X] connect $net
            foreach pin $cluster {
                $pin disconnect
                $pin connect $net
            }
            lappend tree_nets [$net getName]
            lappend tree_cells [$buffer getName]
            lappend inputs [$buffer findITerm A]
            incr index
            incr buffers
        }
        set sinks $inputs
        incr level
    }
    # The top of the tree hangs on a buffer beside the synchronizer's select, so that the repairs,
    # which buffer the select's own long net, stay off the path to the reset pins.
    set select [lindex [lmap pin [$root getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tree_buffers end]] ${name}_tree_root]
    $buffer setLocation {*}[$select getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_root]
    [$buffer findITerm X] connect $net
    foreach pin $sinks {
        $pin connect $net
    }
    [$buffer findITerm A] connect $root
    lappend tree_nets [$net getName]
    lappend tree_cells [$buffer getName]
    incr level
    incr buffers
    set sinks [list [$buffer findITerm A]]
    set_dont_touch [get_nets $tree_nets]
    set_dont_touch [get_cells $tree_cells]
    puts "$name tree: $sink_count reset pins, $level levels, $buffers buffers, [llength $sinks] on [$root getName]"
}

build_reset_tree [reset_root_net u_pix_reset_sync] pixel_reset
build_reset_tree [reset_root_net u_rpt_reset_sync] report_reset

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
foreach region [density_regions] {
    report_density $region
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_constraints
save_stage dplace
