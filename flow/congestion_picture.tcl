# Routing congestion picture

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set picture $::env(PICTURE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Route globally with the flow's layers and adjustments, keeping what overflows
set_routing_layers -signal $signal_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# Draw the memories with their names over the congestion map
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1800 $picture
} false
