# Power grid

source flow/settings.tcl
set design_input $build_dir/floorplan.odb
source flow/setup.tcl

# Connect cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the TopMetal1 straps as the block's supply pins
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 20.0

# Lay the Metal5 straps between the rails, half a row off them
# A strap that lies over a rail of the other net blocks the via stacks from that rail to TopMetal1, and one
# joined to a rail along its length gets a via array of thousands of cuts that walls off Metal2 to Metal4.
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 1.58 -pitch 30.24 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the memories' Metal4 supply pins with dense Metal5 straps
# VDD! covers only the lowest 39 um of each memory and VDDARRAY! the rest, so a strap pair is needed every 10 um.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
    -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
