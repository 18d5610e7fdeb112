# Floorplan picture

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set picture $::env(PICTURE)
set def_file $::env(PICTURE_DEF)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Load the global router's congestion markers, where a report is given
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
    gui::load_drc $::env(PICTURE_MARKERS)
}

# Draw the memories with their names, the pins, the blockages and the cell density
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Pin Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Blockages" visible true
    gui::set_display_controls "Misc/Pins" visible true
    gui::set_display_controls "Misc/Pin Names" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement GridX 25
    gui::set_heatmap Placement GridY 25
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 1800 $picture
} false
