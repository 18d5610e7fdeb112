# Baseline hold ECO timing

source flow/settings.tcl
set eco_dir build/eco/baseline_hold
set design_input $eco_dir/final.odb
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_report.tcl

set scenes [lmap scene [sta::scenes] {$scene name}]
source $eco_dir/patch.tcl
set sequential [concat [dict get $patch gates] [dict get $patch flops]]

proc sta_name {name} {
    string map {\\ ""} $name
}

# Extract the routed wires with the platform's rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
read_corner_parasitics $eco_dir/final.spef

# Tabulate setup and hold of every mode and corner
set report [open $eco_dir/final_timing.rpt w]
puts $report "ECO timing, extracted parasitics, 5% derates (ns)"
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

# List the worst paths of each scene, and those through the new cells
set new_cells [get_cells eco_baseline_hold_*]
foreach entry $sequential {
    set cell [get_cells -quiet [sta_name [dict get $entry name]]]
    if {[llength $cell] != 1} {
        error "eco: no cell [dict get $entry name] in the database"
    }
    lappend new_cells $cell
}
set new_pins [get_pins -of_objects $new_cells]
foreach scene $scenes {
    puts $report ""
    puts $report "== $scene"
    with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
        report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
        report_checks -scenes $scene -path_delay min_max -through $new_pins -fields {slew cap fanout} -digits 3
    }
    puts $report [string trimright $text]
}
close $report

# Report the routed clock trees
report_clock_tree $eco_dir/final_clock_tree.rpt [lsearch -all -inline $scenes func_*]

set report [open $eco_dir/final_timing.rpt]
set lines [split [read $report] \n]
close $report
foreach line [lrange $lines 0 [expr {3 + [llength $scenes]}]] {
    puts "eco: $line"
}
set report [open $eco_dir/final_clock_tree.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "eco: $line"
}
close $report

# Read the worst slew of a net against its limit in one scene
proc net_slew {net scene} {
    with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -net [get_full_name $net] -max_count 100 -digits 4
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
            if {$worst eq "" || $value / $limit > [lindex $worst 0] / [lindex $worst 1]} {
                set worst [list $value $limit]
            }
        }
    }
    if {$worst eq ""} {
        error "eco: no slew read on [get_full_name $net] in $scene"
    }
    return $worst
}

proc clock_port {entry} {
    global patch
    set clock [dict get $entry clock]
    if {[dict exists $clock port]} {
        return [dict get $clock port]
    }
    foreach gate [dict get $patch gates] {
        if {[dict get $gate name] eq [dict get $clock inst]} {
            return [clock_port $gate]
        }
    }
    error "eco: the clock of [dict get $entry name] comes from an old gate, whose port this report does not trace"
}

# The kit's Liberty allows a fanout of 8.
set leaf_fanout_limit 8

# Report each new clock net: driver, loads, slew against the limit, and the new flops' skew to their neighbours
# The neighbours are the registers on the same leaf as the new gate, directly or behind its sibling gates.
set report [open $eco_dir/eco_clock.rpt w]
set func_scenes [lsearch -all -inline $scenes func_*]
set clock_pins {}
foreach entry $sequential {
    set name [sta_name [dict get $entry name]]
    lappend clock_pins $name [dict get [dict get $entry clock] pin_of_cell]
    if {[dict exists $entry gate_pins]} {
        lappend clock_pins $name [dict get $entry gate_pins out]
    }
}
foreach {name pin_name} $clock_pins {
    set net [get_nets -of_objects [get_pins $name/$pin_name]]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts $report "$name/$pin_name on [get_full_name $net], driven by $driver, $loads loads, limit $leaf_fanout_limit"
    foreach scene $func_scenes {
        lassign [net_slew $net $scene] slew limit
        puts $report [format "  %-10s slew %.3f ns, limit %.3f ns" $scene $slew $limit]
    }
}
foreach entry [dict get $patch flops] {
    set name [sta_name [dict get $entry name]]
    set clock [clock_port $entry]
    set gate_clock [get_pins [sta_name [dict get [dict get $entry clock] inst]]/CLK]
    set leaf [get_nets -of_objects $gate_clock]
    set neighbours {}
    foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
        if {[get_full_name $load] eq [get_full_name $gate_clock]} continue
        set cell [get_cells -of_objects $load]
        if {[get_property $load is_register_clock]} {
            lappend neighbours [get_full_name $load]
        } elseif {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
            set neighbours [concat $neighbours [capture_clock_pins [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]]
        }
    }
    if {[llength $neighbours] == 0} {
        error "eco: no register shares the leaf [get_full_name $leaf] with the gate of $name"
    }
    puts $report ""
    puts $report "$name against the [llength $neighbours] registers of [get_full_name $leaf] ($clock, ns)"
    puts $report [format "  %-10s %8s %8s %8s %8s %9s" scene flop "min" "mean" "max" "flop-mean"]
    foreach scene $func_scenes {
        set own [clock_arrival [get_pins $name/CLK] $clock $scene]
        set arrivals {}
        foreach pin $neighbours {
            set arrival [clock_arrival [get_pins $pin] $clock $scene]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {$own eq "" || [llength $arrivals] == 0} {
            error "eco: no clock arrival at $name or its neighbours in $scene"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "  %-10s %8.3f %8.3f %8.3f %8.3f %9.3f" $scene $own [tcl::mathfunc::min {*}$arrivals] $mean \
            [tcl::mathfunc::max {*}$arrivals] [expr {$own - $mean}]]
    }
}

# Time the new scan enable pins in the shift mode, with the case analysis on scan_en lifted
# A net held constant gets no parasitics, so they are read again once the analysis is lifted.
set_mode shift
unset_case_analysis [get_ports $scan_enable_port]
read_corner_parasitics $eco_dir/final.spef
puts $report ""
puts $report "scan enable of the new cells, shift mode (ns)"
foreach entry $sequential {
    set pin [get_pins -quiet [sta_name [dict get $entry name]]/SCE]
    if {[llength $pin] == 0} continue
    set net [get_nets -of_objects $pin]
    set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
    set slacks {}
    foreach {scene delay} {shift_slow max shift_fast min} {
        set paths [find_timing_paths -from [get_ports $scan_enable_port] -to $pin -scenes $scene -path_delay $delay]
        if {[llength $paths] == 0} {
            error "eco: no $delay path from $scan_enable_port to [get_full_name $pin] in $scene"
        }
        lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $report [format "  %-44s from %-40s setup %7.3f (slow), hold %7.3f (fast)" [get_full_name $pin] $driver {*}$slacks]
}
close $report

set report [open $eco_dir/eco_clock.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "eco: $line"
}
close $report
