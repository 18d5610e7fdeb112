# Routing

source flow/settings.tcl
set design_input $build_dir/cts.odb
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] {$scene name}]
set summary [open $build_dir/route_summary.rpt w]

# Write every scene's slack and limit misses to the summary
proc report_scenes {summary stage} {
    global scenes
    foreach scene $scenes {
        puts $summary [format "%-16s %s" $stage [scene_summary $scene]]
    }
    flush $summary
}

# Leave the detailed router room on the crowded lower layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Route globally and judge congestion and timing there
# The router writes the congestion report only where overflow is left, so an earlier run's report goes first.
file delete $build_dir/route_congestion.rpt
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $summary "global route"

# Sum the overflow of the congestion report
set overflow_tracks 0
set overflow_edges 0
if {[file exists $build_dir/route_congestion.rpt]} {
    set report [open $build_dir/route_congestion.rpt]
    foreach {match used} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow_tracks $used
        incr overflow_edges
    }
    close $report
}
puts $summary [format "%-16s overflow %d tracks on %d edges" "global route" $overflow_tracks $overflow_edges]
flush $summary

# Stop before detailed routing while global routing overflows
if {$overflow_tracks > 0 && $stop_on_overflow} {
    puts "route: global route overflow $overflow_tracks tracks on $overflow_edges edges, see $build_dir/route_congestion.rpt"
    write_db $build_dir/global_route.odb
    error "route: global routing overflows, so detailed routing is not started"
}

# Repair slew, load and timing on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $summary "repaired"

# Protect long nets with diodes before the detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Route in detail on Metal1 to Metal5
set_thread_count $route_threads
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
set_thread_count 4

# Open rings of wire that the route left, where the tool's additions can, and connect the new cells' supplies
if {[info procs mend_wiring] ne ""} {
    mend_wiring
}
global_connect

write_db $build_dir/routed.odb
write_def $build_dir/routed.def

# Count what the router left: markers, antennas, unrouted nets and faults of the wiring
set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
    set report [open $build_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
drt::check_drc -output_file $build_dir/route_check_drc.rpt
set report [open $build_dir/route_check_drc.rpt]
set checked_markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set report [open $build_dir/route_unrouted.rpt w]
puts $report [join $unrouted \n]
close $report
if {[info procs count_wiring_faults] ne ""} {
    set faults [count_wiring_faults $build_dir/route_wiring.rpt]
} else {
    set faults unchecked
}
puts $summary ""
puts $summary "Router DRC markers: $markers"
puts $summary "Checker DRC markers: $checked_markers"
puts $summary "Antenna violations: $antennas"
puts $summary "Unrouted nets: [llength $unrouted]"
puts $summary "Wiring faults other than rings: $faults"

# Time the routed wires as extracted
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/routed.spef
read_corner_parasitics $build_dir/routed.spef
puts $summary ""
report_scenes $summary "detailed route"
close $summary

set report [open $build_dir/route_summary.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "route: $line"
}
close $report
