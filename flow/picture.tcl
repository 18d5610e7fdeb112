# Placed layout picture

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $build_dir/placed.def

# Draw the memories and the cell density, without the grid
# Single cells vanish at this size, so the density map shows where they stand.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/names" visible false
    gui::set_heatmap Placement ShowLegend 0
    gui::set_heatmap Placement GridX 50
    gui::set_heatmap Placement GridY 50
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 640 runs/placed.png
} false
