# Clock tree report

# Take the rising-edge arrival at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Find the clock pins of the registers that a net reaches, through buffers
proc capture_clock_pins {net} {
    set found {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
            set found [concat $found [capture_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]]
        } elseif {![string match RM_* [get_property $cell ref_name]]} {
            foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                lappend found [get_full_name $pin]
            }
        }
    }
    return $found
}

# Write insertion delay and skew of every clock, its tree cells and the memories against their capture registers
proc report_clock_tree {file scenes} {
    set report [open $file w]
    puts $report [format "%-10s %-12s %6s %9s %9s %9s %9s" clock scene sinks "min ns" "mean ns" "max ns" "skew ns"]
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13*"]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set sinks {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            # Leave out the memories, whose cells the timer does not mark as macros
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend sinks $pin
        }
        foreach scene $scenes {
            set arrivals {}
            foreach pin $sinks {
                set arrival [clock_arrival $pin $name $scene]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {[llength $arrivals] == 0} {
                puts $report [format "%-10s %-12s %6d %9s" $name $scene 0 "no sinks"]
                continue
            }
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-10s %-12s %6d %9.3f %9.3f %9.3f %9.3f" $name $scene [llength $arrivals] $low $mean $high [expr {$high - $low}]]
        }
    }

    # Count the tree cells and the widest fanout, walking each clock from its port
    foreach clock [get_clocks *] {
        set cells 0
        set gates 0
        set widest 0
        set nets [list [get_nets -of_objects [get_ports [get_name $clock]]]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            set widest [expr {max($widest, [llength $loads])}]
            foreach load $loads {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    incr cells
                } elseif {$master eq "sg13g2_slgcp_1" && [get_property $load name] eq "CLK"} {
                    incr gates
                } else {
                    continue
                }
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
        puts $report ""
        puts $report "[get_name $clock]: $cells tree buffers, $gates clock gates, widest fanout $widest"
    }

    # Compare each memory's clock pin with the registers that capture its read data
    puts $report ""
    puts $report [format "%-48s %-12s %9s %9s %9s" memory scene "clock ns" "capture" "early by"]
    foreach memory $memories {
        set clock_pin [get_pins -of_objects $memory -filter "name == A_CLK"]
        set captures {}
        foreach output [get_pins -of_objects $memory -filter "direction == output"] {
            set captures [concat $captures [capture_clock_pins [get_nets -of_objects $output]]]
        }
        set captures [lsort -unique $captures]
        foreach scene $scenes {
            set own [clock_arrival $clock_pin clk_core $scene]
            set arrivals {}
            foreach pin $captures {
                set arrival [clock_arrival [get_pins $pin] clk_core $scene]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {$own eq "" || [llength $arrivals] == 0} {
                puts $report [format "%-48s %-12s %9s" [get_full_name $memory] $scene "untimed"]
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $report [format "%-48s %-12s %9.3f %9.3f %9.3f" [get_full_name $memory] $scene $own $mean [expr {$mean - $own}]]
        }
    }
    close $report
}

# Walk scan_en from its port through the buffers of its tree
# Returns the depth in buffers, each load with its own depth, the tree's nets and the widest fanout.
proc scan_enable_tree {port} {
    set depth 0
    set loads {}
    set tree_nets {}
    set widest 0
    set nets [list [get_nets -of_objects [get_ports $port]]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            lappend tree_nets $net
            set fanout [get_pins -of_objects $net -filter "direction == input"]
            set widest [expr {max($widest, [llength $fanout])}]
            foreach pin $fanout {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend loads $pin $depth
                }
            }
        }
        set nets $next
        if {[llength $nets] > 0} {
            incr depth
        }
    }
    dict create depth $depth loads $loads nets $tree_nets widest $widest
}
