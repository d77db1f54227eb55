read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(PICTURE_STAGE).def

# Cells, macros, pins and signal wires, without the power grid and fill, at PICTURE_RESOLUTION
# um a pixel.
set resolution 1.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(BUILD_DIR)/$::env(PICTURE_STAGE).png
