source flow/common.tcl
open_stage scan

# SUPPLY NETS
# One supply. The SRAMs' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails on every row, TopMetal1 straps up and TopMetal2 straps across, which are also
# the block's supply pins. Via stacks join the rails straight to TopMetal1, so Metal2 to Metal5
# stay free for signals over the cells.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 straps cross them every
# 30 um, so that each VDD strap set reaches both the periphery and the array columns in either
# orientation, and are tied up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every cell and macro must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
