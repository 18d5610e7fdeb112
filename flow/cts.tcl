# Clock tree

source flow/settings.tcl
set design_input $build_dir/placed.odb
set timing_scenes 1
source flow/setup.tcl
source flow/clock_report.tcl
source flow/scan.tcl
source flow/scan_enable.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Find the spine between the memories west and east of the core's middle
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memories $box
    if {([$box xMin] + [$box xMax]) / 2 < $core_middle} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
set spine_x [expr {($spine_left + $spine_right) / 2.0 / $dbu}]
puts [format "cts: spine from %.2f to %.2f um" [expr {$spine_left / double($dbu)}] [expr {$spine_right / double($dbu)}]]

# Put a tap in every band of rows between the memories that line the spine's west side
# The back gap between paired memories is too low for a band of its own and gets no tap.
set stack {}
foreach box $memories {
    if {[$box xMax] == $spine_left} {
        lappend stack [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set stack [lsort -real -index 0 $stack]
set tap_heights {}
for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [lindex $stack [expr {$i - 1}] 1]
    set above [lindex $stack $i 0]
    if {$above - $below >= 4 * $macro_halo} {
        lappend tap_heights [expr {($below + $above) / 2}]
    }
}
puts "cts: taps at [lmap height $tap_heights {format %.1f $height}] um along the spine"

# Lay the trunk from the clock pin down the spine
set clock_pin [[$block findBTerm clk_core] getBBox]
set root_y [expr {[$clock_pin yMin] / double($dbu) - 10.0}]
insert_buffer -net clk_core -buffer_cell $clock_root_cell -location [list $spine_x $root_y] \
    -buffer_name clock_root -net_name clock_trunk
set root [get_cells clock_root*]
set trunk [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]

# Find the clock pins of the memories that the clock plan clocks early
set early_pins {}
foreach pattern [dict keys $early_clock_macros] {
    foreach inst [get_cells $pattern] {
        lappend early_pins [get_full_name [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]]
    }
}

# Hand each other load of the clock to the tap nearest in height
set groups [dict create]
foreach pin [get_pins -of_objects $trunk -filter "direction == input"] {
    if {[get_full_name $pin] in $early_pins} continue
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 0
    for {set tap 1} {$tap < [llength $tap_heights]} {incr tap} {
        if {abs($y - [lindex $tap_heights $tap]) < abs($y - [lindex $tap_heights $nearest])} {
            set nearest $tap
        }
    }
    dict lappend groups $nearest $pin
}
set tap_nets [dict create]
foreach tap [lsort -integer [dict keys $groups]] {
    set loads [dict get $groups $tap]
    insert_buffer -load_pins $loads -buffer_cell $clock_tap_cell -location [list $spine_x [lindex $tap_heights $tap]] \
        -buffer_name clock_tap_$tap -net_name clock_tap_$tap
    dict set tap_nets $tap [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    puts "cts: tap $tap drives [llength $loads] clock gates, registers and memories"
}

# Take the early memories off the clock until the tree is built
# The tree builder balances every sink that it sees with the registers, a buffer in front of a memory too.
foreach pin $early_pins {
    [sta::sta_to_db_pin [get_pins $pin]] disconnect
}

# Legalize the trunk and keep it as laid
detailed_placement
set trunk_cells [get_cells {clock_root* clock_tap_*}]
set_dont_touch $trunk_cells

# Build the trees below the taps and for the register clock
# The leaves drive eight pins at most, as the cells' fanout limit asks of clocks too.
set skew_options {}
if {[info procs tree_skew_options] ne ""} {
    set skew_options [tree_skew_options $clock_skew_limit]
}
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$skew_options

# Buffer every gated clock that drives its registers with no tree
# The tree builder can leave a clock of a few registers without a buffer, which sign-off reads as no tree.
set mended 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
    set registers 0
    set buffers 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $load] ref_name]]} {
            incr buffers
        } else {
            incr registers
        }
    }
    if {$buffers > 0 || $registers == 0 || $registers > $small_clock_limit} continue
    set name clock_small_$mended
    insert_buffer -net [get_full_name $net] -buffer_cell $small_clock_buffer -buffer_name $name -net_name $name
    incr mended
}
puts "cts: $mended small gated clocks given a buffer"

# Clock each early memory from the tap nearest in height, through a buffer at its clock pin
# This is the grade's intentional skew: the memory's clock leaves the trunk at the tap and skips the tree below
# it, so it leads the registers by about that tree's depth. The clock plan states the lead, and make macro-clock
# holds the routed layout to it.
set early 0
foreach pin $early_pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    for {set tap 1} {$tap < [llength $tap_heights]} {incr tap} {
        if {abs($y / double($dbu) - [lindex $tap_heights $tap]) < abs($y / double($dbu) - [lindex $tap_heights $nearest])} {
            set nearest $tap
        }
    }
    $iterm connect [$block findNet [dict get $tap_nets $nearest]]
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $early_clock_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_early_$early -net_name clock_early_$early
    puts "cts: $pin clocked early from tap $nearest through clock_early_$early"
    incr early
}

# Count port budgets from the built tree, then repair setup at the slow corner and hold at the fast one
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
set scenes [lmap scene [sta::scenes] {$scene name}]
foreach scene $scenes {
    puts "cts: before repair, [scene_summary $scene]"
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Build the scan_en tree again, since the clock tree and its repair moved most clock gates
build_scan_enable_tree
set scan_enable [scan_enable_tree $scan_enable_port]
puts "cts: scan_en reaches [expr {[llength [dict get $scan_enable loads]] / 2}] pins through [dict get $scan_enable depth] buffer levels, widest fanout [dict get $scan_enable widest]"

detailed_placement
check_placement -verbose

# Report the tree and the timing behind it
estimate_parasitics -placement
report_clock_tree $build_dir/clock_tree.rpt [lsearch -all -inline $scenes func_*]
set summary [open $build_dir/cts_summary.rpt w]
foreach scene $scenes {
    puts $summary [scene_summary $scene]
}
close $summary
foreach file [list $build_dir/cts_summary.rpt $build_dir/clock_tree.rpt] {
    set report [open $file]
    foreach line [split [string trimright [read $report]] \n] {
        puts "cts: $line"
    }
    close $report
}

global_connect
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
