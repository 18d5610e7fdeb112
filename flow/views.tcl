# Timing views of one mode and corner

source flow/settings.tcl
set views_dir build/views
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
lassign [dict get $corner_views $corner] cell_view macro_view
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Read the final layout and this corner's libraries
# Only one corner is loaded per session. With both, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
read_db $build_dir/final.odb
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}

# Read the corner's parasitics, then the mode's constraints without driving cells
# The port budgets then count from the clock arrivals on the extracted wires, as in sign-off. Read the
# parasitics again afterwards, because an output load set after them is timed wrongly until they are.
set spef $views_dir/${top}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get $view_constraints $mode]
read_spef $spef
puts "views: $mode $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Write the timing model
set liberty $views_dir/${top}_${mode}_$cell_view.lib
write_timing_model -library_name ${top}_${mode}_$cell_view -cell_name $top $liberty
puts "views: wrote $liberty"

# Write the mode's constraints as read, once
if {$corner eq "slow"} {
    write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
    puts "views: wrote $views_dir/${top}_$mode.sdc"
}
