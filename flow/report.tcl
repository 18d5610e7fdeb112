# Placement reports

source flow/settings.tcl
set design_input $build_dir/placed.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Summarize the worst path of a group of paths
proc report_group {name summary args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts $summary [format "%-22s %10s" $name "no path"]
        return
    }
    set path [lindex $paths 0]
    puts $summary [format "%-22s %10.3f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 {*}$args
}

# Find the memories and clock gates by master
set memories [get_cells -filter "ref_name =~ RM_IHPSG13*"]
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1"]
set gate_enables [get_pins -of_objects $clock_gates -filter "direction == input && name == GATE"]

# Time the slow corner with scan flops, clock gates, derates and uncertainty
set summary [open $build_dir/placed_summary.rpt w]
puts $summary "Worst setup slack by group, slow corner, placed, ideal clocks (ns)"
puts $summary ""
set worst [worst_slack -max]
set total [total_negative_slack -max]
puts $summary [format "%-22s %10.3f" "WNS" $worst]
puts $summary [format "%-22s %10.3f" "TNS" $total]
puts $summary ""

set timing_report $build_dir/placed_timing.rpt
with_output_to_variable text {
    report_group "memory read" $summary -from $memories
    report_group "memory address" $summary -to $memories
    report_group "multiply" $summary -to [get_cells u_tile*/lanes*/product*]
    report_group "accumulate" $summary -to [get_cells u_tile*/lanes*/accumulator*]
    report_group "compare, tile" $summary -to [get_cells u_tile*/best*]
    report_group "compare, merge" $summary -to [get_cells u_peak_merge/*]
    report_group "classifier" $summary -to [get_cells u_classifier/*]
    report_group "gate enable" $summary -to $gate_enables
    report_group "spine, to tiles" $summary -from [get_cells u_sequencer/*] -to [get_cells u_tile*]
    report_group "spine, to merge" $summary -from [get_cells u_tile*] -to [get_cells u_peak_merge/*]
    report_group "sequencer" $summary -to [get_cells u_sequencer/*]
    report_group "digitizer port" $summary -from [get_ports dig_*]
    report_group "result port" $summary -to [get_ports res_*]
    report_group "register port" $summary -through [get_ports reg_*]
    puts "\nWorst paths overall\n"
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
set report [open $timing_report w]
puts $report $text
close $report

# Measure design rule misses
puts $summary ""
with_output_to_variable rules {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $summary "Design rules: [expr {[string trim $rules] eq "" ? "no misses" : "see below"}]"
puts $summary $rules

# Check that every supply shape and cell reaches the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
    puts $summary "Power grid: $net connected"
}

# Measure utilization of the free area
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cell_count
}
puts $summary [format "Placed cells %d, area %.0f um2, rows %.0f um2, utilization %.1f%%" \
    $cell_count $cell_area $core_area [expr {100 * $cell_area / $core_area}]]

# Measure density by region of the floorplan
# Regions are taken from the placed memories: the bands between facing pairs, the spine, the side strips
# and the classifier band.
proc box_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set coefficients {}
set baselines {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend coefficients [box_of $inst] }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend baselines [box_of $inst] }
    }
}
set coefficients [lsort -real -index 0 [lsort -real -decreasing -index 1 $coefficients]]
set west [lsort -real -decreasing -index 1 [lrange $coefficients 0 3]]
set east [lsort -real -decreasing -index 1 [lrange $coefficients 4 7]]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
lassign [lindex $west 0] west_left - west_right
lassign [lindex $east 0] east_left - east_right
set regions [list \
    "west band 0" [list $west_left [lindex $west 1 3] $west_right [lindex $west 0 1]] \
    "west band 1" [list $west_left [lindex $west 3 3] $west_right [lindex $west 2 1]] \
    "east band 0" [list $east_left [lindex $east 1 3] $east_right [lindex $east 0 1]] \
    "east band 1" [list $east_left [lindex $east 3 3] $east_right [lindex $east 2 1]] \
    "spine" [list $west_right [lindex $west 3 1] $east_left $die_top] \
    "west strip" [list 0 0 $west_left $die_top] \
    "east strip" [list $east_right 0 $die_right $die_top] \
    "classifier band" [list $west_left [lindex $baselines 0 3] $east_right [lindex $west 3 1]] \
]

puts $summary ""
puts $summary [format "%-16s %12s %12s %8s" region "cells um2" "rows um2" density]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set width [expr {min($x1, [$row_box xMax] / double($dbu)) - max($x0, [$row_box xMin] / double($dbu))}]
        set height [expr {min($y1, [$row_box yMax] / double($dbu)) - max($y0, [$row_box yMin] / double($dbu))}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + $width * $height}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [box_of $inst] cx0 cy0 cx1 cy1
        set cx [expr {($cx0 + $cx1) / 2}]
        set cy [expr {($cy0 + $cy1) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cells [expr {$cells + ($cx1 - $cx0) * ($cy1 - $cy0)}]
        }
    }
    puts $summary [format "%-16s %12.0f %12.0f %7.1f%%" $name $cells $rows [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
close $summary

set summary [open $build_dir/placed_summary.rpt]
foreach line [split [read $summary] \n] {
    puts "report: $line"
}
close $summary
