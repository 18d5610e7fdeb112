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
source flow/clock_report.tcl

# Average the clock arrival over the core clock's registers
set total 0.0
set registers 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr registers
}
set mean [expr {$total / $registers}]
puts [format "macro clock: %s corner, mean arrival %.3f ns at %d registers" $timing_corner $mean $registers]

# Hold each early memory's lead over the registers that capture its read data to the planned window
set report [open $build_dir/macro_clock_$timing_corner.rpt w]
puts $report [format "Memory clock arrivals, %s corner (ns)" $timing_corner]
puts $report [format "mean register arrival %.3f over %d registers" $mean $registers]
puts $report ""
puts $report [format "%-45s %8s %8s %8s %12s  %s" memory arrival capture lead planned verdict]
set misses 0
set early 0
foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_*"] {get_full_name $cell}]] {
    set pin [get_pins -of_objects [get_cells $inst] -filter "lib_pin_name == A_CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set captures {}
    foreach output [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} {
            set captures [concat $captures [capture_clock_pins $net]]
        }
    }
    if {[llength $captures] == 0} {
        error "macro clock: no register captures the read data of $inst"
    }
    set capture 0.0
    foreach capture_pin [lsort -unique $captures] {
        set capture [expr {$capture + [get_property [get_pins $capture_pin] arrival_max_rise]}]
    }
    set capture [expr {$capture / [llength [lsort -unique $captures]]}]
    set lead [expr {$capture - $arrival}]
    set window {}
    dict for {pattern windows} $early_clock_macros {
        if {[string match $pattern $inst]} {
            set window [dict get $windows $timing_corner]
        }
    }
    lassign $window least most
    if {$window eq ""} {
        set verdict "balanced, not checked"
    } elseif {$lead >= $least && $lead <= $most} {
        set verdict pass
        incr early
    } else {
        set verdict FAIL
        incr early
        incr misses
    }
    set planned [expr {$window eq "" ? "-" : [format "%.2f-%.2f" $least $most]}]
    puts $report [format "%-45s %8.3f %8.3f %8.3f %12s  %s" $inst $arrival $capture $lead $planned $verdict]
    puts [format "macro clock: %-45s arrival %.3f capture %.3f lead %.3f planned %s %s" $inst $arrival $capture $lead $planned $verdict]
}
close $report

if {$early == 0} {
    error "macro clock: none of the named memories was found"
}

# Time the core reset's assertion through the registers' reset pins into the memories
# The timer leaves out reset-to-output arcs unless asked. Such a path can change a memory input close to the
# memory's next edge, which the early clock brings forward.
set sta_preset_clear_arcs_enabled 1
set memory_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "A_CLK"} {
            lappend memory_inputs $pin
        }
    }
}
set reset_pins [get_pins -hierarchical */RESET_B]
set reset_misses 0
foreach {delay check} {max setup min hold} {
    set path [find_timing_paths -path_delay $delay -through $reset_pins -to $memory_inputs -group_path_count 1]
    if {[llength $path] == 0} {
        error "macro clock: no reset path into a memory was timed for $check"
    }
    set slack [get_property $path slack]
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} {
        incr reset_misses
    }
    set line [format "memory reset %s at the %s corner: slack %.3f ns from %s to %s, %s" $check $timing_corner $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
    puts "macro clock: $line"
    set report [open $build_dir/macro_clock_$timing_corner.rpt a]
    puts $report $line
    close $report
}

set faults {}
if {$misses > 0} {
    lappend faults "$misses of $early early memories outside the planned window"
}
if {$reset_misses > 0} {
    lappend faults "$reset_misses reset checks into the memories missed"
}
if {[llength $faults] > 0} {
    error "macro clock: FAIL, [join $faults {, }] at the $timing_corner corner"
}
puts "macro clock: PASS, $early early memories inside the planned window and the reset paths into the memories met at the $timing_corner corner"
