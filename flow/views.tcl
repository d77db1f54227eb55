source flow/common.tcl

# ONE VIEW A SESSION
# With several corners loaded, a view can take the slow corner's clock-to-output figures, which
# would hide hold misses at the chip level, so each Liberty view is written in its own session,
# and so is each mode's SDC.
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set constraints_dir $::env(VIEW_CONSTRAINTS)
set libraries [dict create \
    slow [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] \
    typical [concat $::env(TYPICAL_CELL_LIBERTY) $::env(TYPICAL_MACRO_LIBERTY)] \
    fast [concat $::env(FAST_CELL_LIBERTY) $::env(FAST_MACRO_LIBERTY)]]
set corner [expr {[dict exists $libraries $view] ? $view : "slow"}]
foreach liberty [dict get $libraries $corner] {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

if {[dict exists $libraries $view]} {
    # TIMING MODEL
    # The model counts a port's driving cell into every arc, which would make the chip-level
    # hold checks optimistic, so the functional constraints are read with the drivers left out.
    rename set_driving_cell constrained_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $constraints_dir/func.sdc
    read_spef $::env(VIEW_SPEF)
    write_timing_model -library_name $::env(TOP)_$view $view_dir/$::env(TOP)_$view.lib
} elseif {$view eq "abstract"} {
    write_abstract_lef $view_dir/$::env(TOP).lef
} else {
    # MODE CONSTRAINTS
    # Written as resolved, so the port budgets stand as numbers from this layout's tree.
    read_sdc $constraints_dir/$view.sdc
    write_sdc -map_hpins $view_dir/$::env(TOP)_$view.sdc
}
