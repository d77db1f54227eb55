read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/dplace.def

# Cells, macros and pins, without the power grid.
save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(BUILD_DIR)/dplace.png
