# Scan enable report

source flow/settings.tcl
set stage $::env(SCAN_ENABLE_STAGE)
set timing_corner $::env(SCAN_ENABLE_CORNER)
set design_input $build_dir/[dict get {cts cts.odb timing final.odb} $stage]
set sdc_file [dict get $mode_constraints shift]
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_report.tcl

# Time scan_en in the shift mode, without the case analysis that holds it high there
# A net held constant gets no parasitics, so the analysis is lifted first. The constraints are read again once
# the wires are known, so that the port budget counts from the mean clock arrival.
set port [get_ports $scan_enable_port]
unset_case_analysis $port
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    read_spef $build_dir/final.spef
}
read_sdc $sdc_file
unset_case_analysis $port

# Walk the tree and check that it reaches every SE pin
set tree [scan_enable_tree $scan_enable_port]
set loads [dict keys [dict get $tree loads]]
set by_depth [dict create]
foreach depth [dict values [dict get $tree loads]] {
    dict incr by_depth $depth
}
set reached [dict create]
foreach pin $loads {
    dict set reached [get_full_name $pin] 1
}
set missed {}
foreach pin [get_pins -hierarchical */SCE] {
    if {![dict exists $reached [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
    }
}
set tree_pins {}
foreach pin $loads {
    if {[string match */SCE [get_full_name $pin]]} {
        lappend tree_pins $pin
    }
}

# Count the buffers by size
set sizes [dict create]
foreach cell $scan_enable_buffers {
    dict set sizes $cell 0
}
foreach net [lrange [dict get $tree nets] 1 end] {
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict incr sizes [get_property [get_cells -of_objects $driver] ref_name]
    }
}

# Find the worst slew and load of the tree against their limits
# Each is taken as a share of its limit, which must stay under the repair margins.
set worst [dict create slew {0 "" 0 0} capacitance {0 "" 0 0}]
foreach net [dict get $tree nets] {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -net [get_full_name $net] -max_count 100 -digits 4
    }
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> heading]} {
            set kind $heading
        } elseif {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
            if {$kind eq "" || $limit <= 0} {
                error "scan_en: unread line of the limit report: $line"
            }
            if {$value / $limit > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list [expr {$value / $limit}] $pin $value $limit]
            }
        }
    }
}

# Find the latest and earliest arrival at the loads
set port_arrival [get_property $port arrival_max]
set port_early [get_property $port arrival_min]
set arrivals {}
set earlies {}
set untimed 0
foreach pin $loads {
    set late [get_property $pin arrival_max]
    set early [get_property $pin arrival_min]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
        lappend arrivals [list $late [get_full_name $pin]]
        lappend earlies [list $early [get_full_name $pin]]
    } else {
        incr untimed
    }
}
if {[llength $arrivals] == 0} {
    error "scan_en: no load has an arrival"
}
set latest [lindex [lsort -real -decreasing -index 0 $arrivals] 0]
set earliest [lindex [lsort -real -index 0 $earlies] 0]

# Find the worst setup and hold slack from the port
proc worst_path {delay args} {
    set paths [find_timing_paths -from [get_ports $::scan_enable_port] -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        error "scan_en: no $delay path from the port"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
set setup [worst_path max -to $tree_pins]
set hold [worst_path min -to $tree_pins]
set setup_all [worst_path max]
set hold_all [worst_path min]

# Write the report
set slew_share [expr {1 - $slew_margin / 100.0}]
set cap_share [expr {1 - $cap_margin / 100.0}]
set file $build_dir/scan_enable_${stage}_$timing_corner.rpt
set report [open $file w]
puts $report "scan_en tree, $stage stage, $timing_corner corner, shift mode without the case analysis on scan_en (ns, pF)"
puts $report ""
puts $report [format "%-30s %10s %10s  %s" item value limit where]
puts $report [format "%-30s %10d" "depth, buffers" [dict get $tree depth]]
puts $report [format "%-30s %10d" "loads" [llength $loads]]
puts $report [format "%-30s %10d %10d" "SE pins missed" [llength $missed] 0]
puts $report [format "%-30s %10d %10d" "loads without arrival" $untimed 0]
puts $report [format "%-30s %10d" "buffers" [tcl::mathop::+ {*}[dict values $sizes]]]
puts $report [format "%-30s %10d %10d" "widest fanout" [dict get $tree widest] $scan_enable_fanout]
foreach {kind share} [list slew $slew_share capacitance $cap_share] {
    lassign [dict get $worst $kind] ratio pin value limit
    puts $report [format "%-30s %10.3f %10.3f  %s" "worst $kind" $value [expr {$limit * $share}] $pin]
}
puts $report [format "%-30s %10.3f" "port arrival, late" $port_arrival]
puts $report [format "%-30s %10.3f %10s  %s" "latest arrival at a load" [lindex $latest 0] "" [lindex $latest 1]]
puts $report [format "%-30s %10.3f %10s  %s" "earliest arrival at a load" [lindex $earliest 0] "" [lindex $earliest 1]]
puts $report [format "%-30s %10.3f" "tree delay, latest" [expr {[lindex $latest 0] - $port_arrival}]]
puts $report [format "%-30s %10.3f" "tree delay, earliest" [expr {[lindex $earliest 0] - $port_early}]]
puts $report [format "%-30s %10.3f %10.3f  %s" "setup slack, SE pins" [lindex $setup 0] 0 [lindex $setup 1]]
puts $report [format "%-30s %10.3f %10.3f  %s" "hold slack, SE pins" [lindex $hold 0] 0 [lindex $hold 1]]
puts $report [format "%-30s %10.3f %10.3f  %s" "setup slack, every path" [lindex $setup_all 0] 0 [lindex $setup_all 1]]
puts $report [format "%-30s %10.3f %10.3f  %s" "hold slack, every path" [lindex $hold_all 0] 0 [lindex $hold_all 1]]
puts $report ""
puts $report "buffers: [join [lmap {cell count} $sizes {list $count $cell}] {, }]"
puts $report "loads by depth: [join [lmap depth [lsort -integer [dict keys $by_depth]] {list $depth: [dict get $by_depth $depth]}] {, }]"
foreach pin [lrange $missed 0 19] {
    puts $report "missed: $pin"
}
close $report

# Fail on a missed pin, a limit broken or a path that misses
set faults {}
if {[llength $missed] > 0} {
    lappend faults "[llength $missed] SE pins off the tree"
}
if {$untimed > 0} {
    lappend faults "$untimed loads untimed"
}
if {[dict get $tree widest] > $scan_enable_fanout} {
    lappend faults "fanout [dict get $tree widest]"
}
foreach {kind share} [list slew $slew_share capacitance $cap_share] {
    if {[lindex [dict get $worst $kind] 0] > $share} {
        lappend faults "$kind over the margin at [lindex [dict get $worst $kind] 1]"
    }
}
if {[lindex [dict get $worst slew] 0] == 0 || [lindex [dict get $worst capacitance] 0] == 0} {
    lappend faults "no slew or load read"
}
foreach {name slack} [list setup $setup hold $hold "setup, every path" $setup_all "hold, every path" $hold_all] {
    if {[lindex $slack 0] < 0} {
        lappend faults "$name slack [lindex $slack 0]"
    }
}
puts [format "scan_en: %s %s, depth %d, %d loads, fanout %d, slew %.3f ns, latest %.3f ns after the port, setup %.3f ns, hold %.3f ns, %s" \
    $stage $timing_corner [dict get $tree depth] [llength $loads] [dict get $tree widest] [lindex [dict get $worst slew] 2] \
    [expr {[lindex $latest 0] - $port_arrival}] [lindex $setup 0] [lindex $hold 0] \
    [expr {[llength $faults] ? "FAIL: [join $faults {, }]" : "pass"}]]
if {[llength $faults] > 0} {
    exit 1
}
