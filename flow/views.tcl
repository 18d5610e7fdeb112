# Partition views of one corner

source flow/settings.tcl
set views_dir build/views
set corner $::env(VIEWS_CORNER)
set cell_view [lindex [dict get $corner_views $corner] 0]
set macro_view [lindex [dict get $corner_views $corner] 1]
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

# Read the functional constraints without driving cells
set ::clock_tree_built 1
read_sdc constraints/views_func.sdc

# Extract the routed wires with the platform's rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${top}_$corner.spef
read_spef $views_dir/${top}_$corner.spef
puts "views: $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Write the timing model
write_timing_model -library_name ${top}_$cell_view -cell_name $top $views_dir/${top}_$cell_view.lib
puts "views: wrote $views_dir/${top}_$cell_view.lib"

if {$corner eq "slow"} {
    # Write the block abstract
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    puts "views: wrote $views_dir/$top.lef"

    # Write each mode's full constraints, driving cells included
    foreach {mode file} $mode_constraints {
        read_sdc -mode $mode $file
        set_mode $mode
        write_sdc -no_timestamp $views_dir/${top}_$mode.sdc
        puts "views: wrote $views_dir/${top}_$mode.sdc"
    }
}
