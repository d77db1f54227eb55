source flow/common.tcl

# ONE CORNER A SESSION
# With several corners loaded, a view can take the slow corner's clock-to-output figures, which
# would hide hold misses at the chip level, so each corner's view is written in its own session.
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow [concat $::env(CELL_LIBERTY) $::env(MACRO_LIBERTY)] \
    typical [concat $::env(TYPICAL_CELL_LIBERTY) $::env(TYPICAL_MACRO_LIBERTY)] \
    fast [concat $::env(FAST_CELL_LIBERTY) $::env(FAST_MACRO_LIBERTY)]]
foreach liberty [dict get $libraries $corner] {
    read_liberty $liberty
}
read_db $::env(BUILD_DIR)/final.odb

# FUNCTIONAL CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(BUILD_DIR)/final.spef

set views $::env(BUILD_DIR)/views
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib

# LEF AND SDC
# Both are the same at every corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef $views/$::env(TOP).lef
    write_sdc -map_hpins $views/$::env(TOP).sdc
}
