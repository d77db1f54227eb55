# INPUTS
# CHECK_DEF is the routed design.
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL inputs: CHECK_DEF is not set or its file is missing"
    exit 1
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# HOLD CELLS
# Hold repair names its cells hold<N>. Every standard cell but fill counts towards the area.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_cells
    }
}

set limit 8.0
if {$cell_area == 0.0} {
    puts "FAIL hold_buffers: no standard cells in $::env(CHECK_DEF)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%d hold cells, %.0f of %.0f um2 of cell area, %.2f%% (limit %.0f%%)" $hold_cells $hold_area $cell_area $share $limit]
if {$share >= $limit} {
    puts "FAIL hold_buffers: $detail"
    exit 1
}
puts "PASS hold_buffers: $detail"
exit 0
