source flow/common.tcl
read_libraries
read_db $::env(BUILD_DIR)/floorplan.odb

# SCAN SWAP
# Every flop becomes its scan twin here, ahead of the power grid, because the swap stops
# working on this kit once the grid is built. The twin has two more pins, so it is made anew
# under the flop's name and takes over the flop's nets. Its scan enable joins scan_en now. Its
# scan input shares the data input's net until the chains are stitched by location, which
# keeps it timed and adds no pull to placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach flop [$block getInsts] {
    set cell [[$flop getMaster] getName]
    if {![dict exists $scan_twins $cell]} {
        continue
    }
    set name [$flop getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $cell]] $name.scan]
    foreach pin [$flop getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $flop
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    set data [[$twin findITerm D] getNet]
    if {$data ne "NULL"} {
        [$twin findITerm SCD] connect $data
    }
    incr swapped
}
puts "scan swap: $swapped flops"

# Every edge-triggered register must be a scan flop now.
read_constraints
set scan_cells [dict values $scan_twins]
foreach register [all_registers -cells -edge_triggered] {
    set cell [get_property $register ref_name]
    if {$cell ni $scan_cells && ![[[$block findInst [get_full_name $register]] getMaster] isBlock]} {
        error "[get_full_name $register] ($cell) has no scan twin"
    }
}

save_stage scan
