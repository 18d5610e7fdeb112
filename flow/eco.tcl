# Timing ECO on the routed database

source flow/settings.tcl
set design_input $build_dir/routed.odb
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set scenes [lmap scene [sta::scenes] {$scene name}]

# Read parasitics for each corner
# Sign-off's own extraction is taken where ECO_PARASITICS names the parasitics folder of a sign-off run, whose
# files are named by the cells' corner, else the routed wires are extracted here.
set parasitics "extracted by the flow"
if {[info exists ::env(ECO_PARASITICS)]} {
    foreach scene $scenes {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene $::env(ECO_PARASITICS)/[lindex [dict get $corner_views $corner] 0].spef
    }
    set parasitics "from $::env(ECO_PARASITICS)"
} else {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/eco_before.spef
    read_corner_parasitics $build_dir/eco_before.spef
}
puts "eco: parasitics $parasitics"

# Find the scenes that miss setup or hold
set summary [open $build_dir/eco_summary.rpt w]
set setup_misses 0
set hold_misses 0
set limit_misses 0
foreach scene $scenes {
    puts $summary "before [scene_summary $scene]"
    incr setup_misses [expr {[worst_slack -max -scene $scene] < $eco_setup_margin}]
    incr hold_misses [expr {[worst_slack -min -scene $scene] < $eco_hold_margin}]
    incr limit_misses [rule_misses $scene]
}

# Repair in every case, since loads and slews inside the repair margins count too
puts $summary "Scenes that miss: setup by $eco_setup_margin ns $setup_misses, hold by $eco_hold_margin ns $hold_misses, slew, load or fanout $limit_misses"

# Note every cell's master and place, and every net's pins
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair on the extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$setup_misses > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_misses > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Let only new and resized cells move while they are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, so that the router lays them again
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
}
puts $summary "Nets routed again: $touched"
global_route -end_incremental
if {$touched == 0} {
    puts $summary "No cell was added, resized or moved, so the routed database is kept as it is."
} else {
    # Route the touched nets, mend antennas and connect the supplies of new cells
    set_thread_count $route_threads
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set_thread_count 4
    if {[info procs mend_wiring] ne ""} {
        mend_wiring
    }
    global_connect
    set markers 0
    if {[file exists $build_dir/eco_drc.rpt]} {
        set report [open $build_dir/eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts $summary "Router DRC markers: $markers"
    puts $summary "Antenna violations: [check_antennas -report_file $build_dir/eco_antennas.rpt]"

    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/eco_after.spef
    read_corner_parasitics $build_dir/eco_after.spef
    foreach scene $scenes {
        puts $summary "after  [scene_summary $scene]"
    }
}
close $summary

write_db $build_dir/eco.odb
write_def $build_dir/eco.def

set report [open $build_dir/eco_summary.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "eco: $line"
}
close $report
