source flow/common.tcl
read_corner_libraries
read_db $::env(BUILD_DIR)/dplace.odb
read_constraints
set_layers
estimate_parasitics -placement

# CLOCK TREES
# Leaves drive 8 pins at most, the kit's fanout limit, which binds clock nets too. Buffers may
# stand up to 1 mm apart: at the tool's shortest spacing of 150 um the trunks to the far
# corners took 37 levels and 4.5 ns of insertion delay, against 11 levels and 1.9 ns here.
# The gated branches of the lists and banks are balanced against the free ones. The layout
# tool's own bound on skew comes in CLOCK_TREE_OPTIONS (tools/), which keeps the port registers
# near the mean arrival and each bank's capture flops with their macro.
set tool_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
    set tool_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 1000 \
    {*}$tool_options
report_cts

# SEGMENT BANK BRANCHES
# A bank's macro and its read-data capture flops hang on the bank's gated branch, since the
# bank read leaves 0.4 ns (Timing budget section of the specification), and the routed layout's
# clock check allows them 0.05 ns apart. The tree builder sizes each buffer above the leaves for its load at the
# placement's wire estimate, so a sub-branch with fewer leaves gets a smaller buffer. Routed,
# that buffer's leaves lagged the macro: release 1.3's first build gave bank 2 one X4 among X8
# siblings, and its flops came 0.052 and 0.064 ns after the macro, against at most 0.026 ns
# for the rest. Every buffer of a bank branch that drives other buffers therefore takes the
# largest size among them, so that routing loads them alike. The leaves differ too: release 1.5's
# first build hung four or five flops on X2 leaves and eight on X4 ones, which came 0.04 ns later,
# and bank 2's flops trailed its macro by 0.053 ns. Every leaf of a bank branch, the macro's
# included, therefore takes an X8, which left the flops of that build within 0.018 ns of their
# macro at the slow corner.
proc bank_branch_buffers {net} {
    set buffers {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set drives_buffers 0
        set below {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set below [bank_branch_buffers [$out getNet]]
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                        set drives_buffers 1
                    }
                }
            }
        }
        if {$drives_buffers} {
            lappend buffers $inst
        }
        lappend buffers {*}$below
    }
    return $buffers
}
proc bank_branch_leaves {net} {
    set leaves {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set below {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set below [bank_branch_leaves [$out getNet]]
                foreach load [[$out getNet] getITerms] {
                    if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                        set inst ""
                    }
                }
            }
        }
        if {$inst ne ""} {
            lappend leaves $inst
        }
        lappend leaves {*}$below
    }
    return $leaves
}
proc buffer_strength {master} {
    regexp {_(\d+)$} $master -> strength
    return $strength
}
set block [ord::get_db_block]
foreach bank {0 1 2 3} {
    set gate [$block findInst u_segment_store.u_bank_gate$bank.u_cell]
    if {$gate eq "NULL"} {
        error "no clock gate of segment bank $bank"
    }
    set buffers [bank_branch_buffers [[$gate findITerm GCLK] getNet]]
    set largest ""
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        if {$largest eq "" || [buffer_strength $master] > [buffer_strength $largest]} {
            set largest $master
        }
    }
    set resized {}
    foreach inst $buffers {
        if {[[$inst getMaster] getName] ne $largest} {
            lappend resized "[$inst getName] [[$inst getMaster] getName]"
            $inst swapMaster [[ord::get_db] findMaster $largest]
        }
    }
    puts "bank $bank branch: [llength $buffers] buffers above the leaves, all $largest, [llength $resized] resized: $resized"

    set leaves [bank_branch_leaves [[$gate findITerm GCLK] getNet]]
    set resized 0
    foreach inst $leaves {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
            incr resized
        }
    }
    puts "bank $bank branch: [llength $leaves] leaves, all sg13g2_buf_8, $resized resized"
}

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival of each tree at its registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency
report_corners

# ELECTRICAL REPAIR
repair_design

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate through the buffer tree of the electrical
# repairs. The stage stops if any net of that tree drives more than the kit's 8 pins.
proc largest_fanout {net} {
    set largest 0
    set loads 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        incr loads
        set inst [$pin getInst]
        if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set largest [expr {max($largest, [largest_fanout [$output getNet]])}]
            }
        }
    }
    return [expr {max($largest, $loads)}]
}
set scan_enable_fanout [largest_fanout [[ord::get_db_block] findNet scan_en]]
puts "scan_en tree: largest fanout $scan_enable_fanout"
if {$scan_enable_fanout > 8} {
    error "scan_en drives $scan_enable_fanout pins from one net"
}

# TIMING REPAIR AT BOTH CORNERS
# Setup keeps 0.1 ns in hand for global routing. Hold aims at 0.1 ns, which the SRAM inputs
# need, since routing and extraction take about 0.06 ns of it there. Buffers stay, so that the
# repair does not take out the buffer of an input port.
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

check_constraints
save_stage cts
