# Final timing

source flow/settings.tcl
set design_input $build_dir/final.odb
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_report.tcl

set scenes [lmap scene [sta::scenes] {$scene name}]

# Extract the routed wires with the platform's rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef

# Tabulate setup and hold of every mode and corner
set report [open $build_dir/final_timing.rpt w]
puts $report "Final timing, extracted parasitics, 5% derates (ns)"
puts $report ""
puts $report [format "%-6s %-6s %9s %10s %9s %10s %8s %8s %8s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
    "setup #" "hold #" "rules #"]
foreach scene $scenes {
    lassign [split $scene _] mode corner
    set setup_failures [llength [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    set hold_failures [llength [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-6s %-6s %9.3f %10.3f %9.3f %10.3f %8d %8d %8d" $mode $corner \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $setup_failures $hold_failures \
        [rule_misses $scene]]
}

# List the worst paths and the design rule misses of each scene
foreach scene $scenes {
    puts $report ""
    puts $report "== $scene"
    with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
        report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -scenes $scene -path_delay min_max -fields {slew cap fanout} -digits 3
    }
    puts $report [string trimright $text]
}
close $report

# Report the routed clock trees
report_clock_tree $build_dir/final_clock_tree.rpt [lsearch -all -inline $scenes func_*]

set report [open $build_dir/final_timing.rpt]
set lines [split [read $report] \n]
close $report
foreach line [lrange $lines 0 [expr {3 + [llength $scenes]}]] {
    puts "timing: $line"
}
set report [open $build_dir/final_clock_tree.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "timing: $line"
}
close $report
