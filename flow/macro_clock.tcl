# Early memory clocks

source flow/settings.tcl
set design_input $build_dir/final.odb
set ::clock_tree_built 1
set timing_corner $::env(MACRO_CLOCK_CORNER)
source flow/setup.tcl
read_spef $build_dir/final_$timing_corner.spef

if {[llength $early_clock_macros] == 0} {
    error "macro clock: no early memories are named in the settings"
}
lassign [dict get $early_clock_window $timing_corner] least most

# Average the clock arrival over the core clock's registers
set total 0.0
set registers 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr registers
}
set mean [expr {$total / $registers}]
puts [format "macro clock: %s corner, mean arrival %.3f ns at %d registers, planned lead %.2f to %.2f ns" \
    $timing_corner $mean $registers $least $most]

# Hold each early memory's lead to the planned window, and list the others
set report [open $build_dir/macro_clock_$timing_corner.rpt w]
puts $report [format "Memory clock arrivals, %s corner (ns)" $timing_corner]
puts $report [format "mean register arrival %.3f over %d registers, planned lead %.2f to %.2f" $mean $registers $least $most]
puts $report ""
puts $report [format "%-45s %8s %8s  %s" memory arrival lead verdict]
set misses 0
set early 0
foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_*"] {get_full_name $cell}]] {
    set pin [get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set lead [expr {$mean - $arrival}]
    set planned 0
    foreach pattern $early_clock_macros {
        if {[string match $pattern $inst]} {
            set planned 1
        }
    }
    if {!$planned} {
        set verdict "balanced, not checked"
    } elseif {$lead >= $least && $lead <= $most} {
        set verdict pass
        incr early
    } else {
        set verdict FAIL
        incr early
        incr misses
    }
    puts $report [format "%-45s %8.3f %8.3f  %s" $inst $arrival $lead $verdict]
    puts [format "macro clock: %-45s arrival %.3f lead %.3f %s" $inst $arrival $lead $verdict]
}
close $report

if {$early == 0} {
    error "macro clock: none of the named memories was found"
}
if {$misses > 0} {
    error "macro clock: FAIL, $misses of $early early memories outside the planned window at the $timing_corner corner"
}
puts "macro clock: PASS, $early early memories inside the planned window at the $timing_corner corner"
