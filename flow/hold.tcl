source flow/common.tcl

# LIBRARIES
set slow_libraries [list $::env(CELL_LIBERTY) {*}$::env(MACRO_LIBERTY)]
set fast_libraries [list $::env(FAST_CELL_LIBERTY) {*}$::env(FAST_MACRO_LIBERTY)]
foreach liberty [concat $slow_libraries $fast_libraries] {
    read_liberty $liberty
}
read_db $::env(BUILD_DIR)/drt.odb
set block [ord::get_db_block]

# EXTRACTED TIMING
# Repairs at global routing see the estimates, which gave the paths into the SRAMs up to 0.2 ns
# more hold slack than extraction finds, so hold is repaired again on the routed wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/hold.spef
read_spef -name routed $::env(BUILD_DIR)/hold.spef

# MODES AND SCENES
# The flow's constraints take hold checks off the reset ports, which in test mode reach every
# flop. Sign-off times removal from them at the reset synchronizers in functional mode, and the
# deeper trees of the gated clocks left 13 ps there, so this stage repairs the two modes that
# sign-off judges. Notes that commands naming no scene take the mode's first are not warnings.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef routed
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef routed
    sta::with_output_to_variable messages {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach line [split $messages "\n"] {
        if {[regexp -nocase {warning} $line] && ![regexp {scene} $line]} {
            error "constraints of $mode: $line"
        }
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_metal5_capacitance
set_layers
report_corners

# ROUTED CELLS
# Cells placed by the router's stages stay where they are, so that only new cells move.
set routed_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set routed_cells [$inst getName] [$inst getPlacementStatus]
    }
}

# HOLD REPAIR
# Sign-off reads up to 26 ps less hold slack than this extraction on the SRAM inputs (run
# hold-correlation), so hold is repaired to 50 ps above the uncertainty. Resizing and cloning
# would move routed cells, so the repair only adds buffers.
remove_fillers
set_route_adjustments
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_corners

# PLACEMENT OF THE NEW CELLS
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {[dict exists $routed_cells [$inst getName]]} {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend added $inst
    }
}
detailed_placement
check_placement
dict for {name status} $routed_cells {
    [$block findInst $name] setPlacementStatus $status
}
puts "hold repair: [llength $added] cells added"

# CHANGED NETS AND ROUTING
puts "hold repair: [unroute_cell_nets $added] nets routed again"
route_changes $::env(BUILD_DIR)/hold

save_stage hold
