# Metal-only change from the spare pool

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] {$scene name}]
set summary [open $eco_dir/eco_summary.rpt w]

proc note {text} {
    global summary
    puts $summary $text
    flush $summary
    puts "eco: $text"
}

# Escape a name as the database holds it
proc database_name {name} {
    regsub -all {([/\[\]])} $name {\\\1}
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $name has no pin $pin"
    }
    return $iterm
}

# Time the database before the change
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/before.spef
read_corner_parasitics $eco_dir/before.spef
set rules_before [dict create]
foreach scene $scenes {
    note "before  [scene_summary $scene]"
    dict set rules_before $scene [rule_misses $scene]
}

# Note every cell's master, place and orientation, every net's pins, and the block's pins and outline
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat "[[$iterm getInst] getName]/[$iterm getName]"}]
}

set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

proc pins_and_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins [lmap bterm [$block getBTerms] {
        set box [$bterm getBBox]
        list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    list [lsort $pins] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set start_outline [pins_and_outline]

# Read the change's connections, and find every named net before any pin moves
# The change's own script names the table in change_connections and the database in design_input.
set connections {}
set file [open $change_connections]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} {
        error "eco: cannot read the connection '$line'"
    }
    lassign $line cell pin target
    if {[string index $target 0] eq "="} {
        set reference [string range $target 1 end]
        set split [string last / $reference]
        set iterm [find_iterm [string range $reference 0 [expr {$split - 1}]] [string range $reference [expr {$split + 1}] end]]
        if {[$iterm getNet] eq "NULL"} {
            error "eco: $reference is on no net"
        }
        lappend connections [list $cell $pin net [$iterm getNet]]
    } else {
        lappend connections [list $cell $pin new $target]
    }
}
close $file
note "connections read: [llength $connections]"

# Move a pin to a net
# The spares, their tie nets and the scan enable leaves are marked dont_touch, so the marks are lifted for the
# move alone.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects flag $held {
        $object setDoNotTouch $flag
    }
}

# Join the pins
# Only a spare's pins may change, and on other cells only inputs, so no cell's logic or drive changes.
global_route -start_incremental
set used_spares [dict create]
set chained_spares [dict create]
foreach connection $connections {
    lassign $connection cell pin kind target
    set iterm [find_iterm $cell $pin]
    set spare [string match spare_* $cell]
    if {!$spare && ![$iterm isInputSignal]} {
        error "eco: $cell/$pin is a pin of a working cell that is not an input"
    }
    if {$kind eq "net"} {
        set net $target
    } else {
        set net [$block findNet $target]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $target]
        }
    }
    move_pin $iterm $net
    if {$spare && $pin ne "SCD"} {
        dict set used_spares $cell [[[$iterm getInst] getMaster] getName]
    } elseif {$spare} {
        dict set chained_spares $cell 1
    }
}
note "spares used: [dict size $used_spares], spare flops moved in their chain alone: [dict size [dict remove $chained_spares {*}[dict keys $used_spares]]]"

# Stop on any cell that was added, removed, moved or resized
proc frozen_cells {start_cells} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {![dict exists $start_cells $name]} {
            lappend changed "$name added"
        } elseif {[dict get $start_cells $name] ne $now} {
            lappend changed "$name [dict get $start_cells $name] -> $now"
        }
    }
    if {[llength [$block getInsts]] != [dict size $start_cells]} {
        lappend changed "cells [dict size $start_cells] -> [llength [$block getInsts]]"
    }
    return $changed
}

set changed [frozen_cells $start_cells]
if {[llength $changed] > 0} {
    error "eco: cells changed, so the change is not metal-only: [lrange $changed 0 9]"
}

# Take the wires off every net whose pins changed, and route those nets again
proc route_touched {round} {
    global eco_dir route_threads start_pins
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
        }
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set_thread_count 4
    if {[info procs mend_wiring] ne ""} {
        mend_wiring
    }
    note "$round: nets routed again: [llength $touched]"
    return $touched
}

# Count the router's markers and the touched nets that it left without wire
proc route_faults {round touched} {
    global eco_dir
    set block [ord::get_db_block]
    set markers 0
    if {[file exists $eco_dir/route_drc.rpt]} {
        set report [open $eco_dir/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    set unrouted {}
    foreach name $touched {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    note "$round: router DRC markers: $markers"
    note "$round: touched nets left without wire: [llength $unrouted] $unrouted"
    expr {$markers + [llength $unrouted]}
}

# List the nets that break an antenna rule
proc antenna_nets {file} {
    set count [check_antennas -report_file $file]
    set report [open $file]
    set nets [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $report]]]
    close $report
    set names {}
    foreach {match name} $nets {
        lappend names $name
    }
    if {$count > 0 && [llength $names] == 0} {
        error "eco: $count antenna violations, but no net could be read from $file"
    }
    return [lsort -unique $names]
}

set touched [route_touched routed]
set faults [route_faults routed $touched]

# Protect each net that breaks an antenna rule with a diode of the pool, the nearest one still tied
# A diode on the net's loads' side is what the rule needs, so the middle of the net's inputs is the aim.
set diodes_used {}
set violations [antenna_nets $eco_dir/antennas.rpt]
note "routed: nets with antenna violations: [llength $violations] $violations"
if {[llength $violations] > 0} {
    global_route -start_incremental
    foreach name $violations {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set best ""
        foreach inst [$block getInsts] {
            if {![string match spare_*antennanp* [$inst getName]] || [lsearch $diodes_used $inst] >= 0} continue
            set tie [[$inst findITerm A] getNet]
            if {![string match spare_*_low* [$tie getName]]} continue
            lassign [$inst getOrigin] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no diode of the pool is left for $name"
        }
        move_pin [$best findITerm A] $net
        lappend diodes_used $best
        dict set used_spares [$best getName] sg13g2_antennanp
        note "diode [$best getName] on $name, [format %.1f [expr {double($best_distance) / $dbu}]] um from its loads"
    }
    set touched [route_touched diodes]
    set faults [route_faults diodes $touched]
    set violations [antenna_nets $eco_dir/antennas.rpt]
    note "diodes: nets with antenna violations: [llength $violations] $violations"
}
incr faults [llength $violations]

# Time the change on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/after.spef
read_corner_parasitics $eco_dir/after.spef
set failures 0
foreach scene $scenes {
    note "after   [scene_summary $scene]"
    set rules [rule_misses $scene]
    if {$rules > [dict get $rules_before $scene]} {
        note "$scene has [expr {$rules - [dict get $rules_before $scene]}] new slew, load or fanout misses"
        incr failures
    }
    foreach delay {max min} {
        if {[worst_slack -$delay -scene $scene] < 0} {
            incr failures
        }
    }
}

# Count the endpoints that no constraint reaches, in each mode
# A pin that check_setup lists counts only where no timed path reaches it, as in the layout checks. The pins of
# spare flops that stay tied are held by their closed gates in the functional mode and count apart.
proc gate_tied {cluster} {
    set gate [[ord::get_db_block] findInst ${cluster}_slgcp_1_0]
    if {$gate eq "NULL"} {
        return 0
    }
    set net [[$gate findITerm GATE] getNet]
    expr {$net ne "NULL" && [string match spare_*_low* [$net getName]]}
}

foreach {mode file} $mode_constraints {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose}
    set unconstrained {}
    set held 0
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} continue
        if {![string match "unconstrained endpoint*" $kind] || ![regexp {^\s+(\S+)$} $line -> name]} continue
        if {[regexp {^(spare_\w+)_sdfrbpq_1_\d+/} $name -> cluster] && [gate_tied $cluster]} {
            incr held
            continue
        }
        set objects [get_pins -quiet $name]
        if {[llength $objects] == 0} {
            set objects [get_ports -quiet $name]
        }
        set paths {}
        catch {set paths [find_timing_paths -to $objects -scenes ${mode}_slow -path_delay max]}
        if {[llength $paths] == 0} {
            lappend unconstrained $name
        }
    }
    note "unconstrained $mode endpoints: [llength $unconstrained] [lrange $unconstrained 0 9], spare flop pins held by their gates: $held"
    incr failures [llength $unconstrained]
}

# List the slack of every path through a spare that the change took
# Every path through a working cell's moved input passes one of them too.
set changed_pins [get_pins -of_objects [get_cells [dict keys [dict merge $used_spares $chained_spares]]]]
set paths_report [open $eco_dir/changed_paths.rpt w]
foreach scene $scenes {
    foreach delay {max min} {
        set paths [find_timing_paths -through $changed_pins -path_delay $delay -scenes $scene -group_path_count 1000 \
            -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            puts $paths_report [format "%-12s %s %7.3f %s from %s" $scene $delay $slack \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            error "eco: no $delay path of $scene passes a changed cell"
        }
        note [format "changed paths %-12s %s worst %7.3f ns at %s, %d endpoints" $scene $delay $worst $worst_end \
            [llength $paths]]
    }
}

close $paths_report

# Count the change
set kinds [dict create]
dict for {cell master} $used_spares {
    dict incr kinds $master
}
note "spares used by kind: [join [lmap {master count} $kinds {string cat "$master $count"}] {, }]"
note "spares used by cluster: [join [lsort -unique [lmap cell [dict keys $used_spares] {regsub {_[a-z0-9]+_[0-9]+_[0-9]+$|_antennanp_[0-9]+$} $cell {}}]] {, }]"
set changed [frozen_cells $start_cells]
note "cells added, removed, moved or resized: [llength $changed]"
if {[pins_and_outline] ne $start_outline} {
    error "eco: the pins or the outline changed"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
close $summary
if {[llength $changed] > 0 || $faults > 0 || $failures > 0} {
    error "eco: [llength $changed] cells changed, $faults routing faults, $failures scenes with misses, see $eco_dir/eco_summary.rpt"
}
