source flow/common.tcl
open_stage pdn

# DENSITY CAPS
# Cells stay below 60% along the segment banks' pin edges and along the pass-through corridor,
# which leaves room there for the hold buffers of the SRAM inputs and the bus, and for ECO cells.
# The caps steer global placement only. The legalizer would take them for hard blockages and
# empty the regions, so they are removed again before the database is saved.
set caps {}
foreach region [density_regions] {
    lappend caps [create_blockage -region $region -max_density 60]
}

# TIE CELLS
# Each constant input gets its own tie cell next to it, in place of one tie behind a buffer tree.
repair_tie_fanout sg13g2_tielo/L_LO -separation 1.0
repair_tie_fanout sg13g2_tiehi/L_HI -separation 1.0

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

foreach cap $caps {
    odb::dbBlockage_destroy $cap
}
foreach region [density_regions] {
    report_density $region
}

check_constraints
save_stage place
