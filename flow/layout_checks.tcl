# Layout checks for continuous integration

source flow/settings.tcl
set design_input $build_dir/routed.odb
set timing_scenes 1
set ::clock_tree_built 1
puts "checks: constraints read from here"
source flow/setup.tcl
puts "checks: constraints read up to here"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $build_dir/layout_checks.rpt w]

# Find unconstrained endpoints and other gaps in each mode's constraints
# An asynchronous input and the first stage behind it are timed by set_max_delay alone, which check_setup
# lists as missing an input delay and as unconstrained. Such a pin counts only where no timed path reaches it.
# A spare flop is clocked only under the test enable, through its cluster's gate, so in the functional mode
# its clock and scan input show as unclocked and unconstrained. Those pins are counted apart.
foreach {mode file} $mode_constraints {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose}
    set gaps [open $build_dir/layout_checks_setup_$mode.rpt w]
    puts $gaps [string trimright $text]
    close $gaps
    set unconstrained 0
    set other 0
    set bounded {}
    set spare_held {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set objects [get_pins -quiet $name]
        if {[regexp {^(spare_\w+_sdfrbpq_1_\d+)/(CLK|D|SCD|SCE|RESET_B)$} $name -> spare]
            && [get_property [get_cells $spare] ref_name] eq "sg13g2_sdfrbpq_1"} {
            lappend spare_held $name
            continue
        }
        if {[llength $objects] == 0} {
            set objects [get_ports -quiet $name]
        }
        if {[string match "unconstrained endpoint*" $kind]} {
            set direction -to
        } elseif {[string match "input port* missing set_input_delay" $kind]} {
            set direction -from
        } else {
            incr other
            continue
        }
        set paths {}
        catch {set paths [find_timing_paths $direction $objects -scenes ${mode}_slow -path_delay max]}
        if {[llength $paths] > 0} {
            lappend bounded $name
        } elseif {[string match "unconstrained endpoint*" $kind]} {
            incr unconstrained
        } else {
            incr other
        }
    }
    puts $report "unconstrained $mode endpoints: $unconstrained"
    puts $report "check_setup $mode warnings: $other"
    puts $report "timed by a maximum delay alone, $mode: [join $bounded {, }]"
    puts $report "spare flop pins held by their gate, $mode: [llength $spare_held]"
}

# Hold each memory inside the die, on the manufacturing grid, in R0 or MX, and clear of the others
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set memories {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    lappend memories [list $name $box]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "$name outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend illegal "$name off the grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend illegal "$name in [$inst getOrient]"
    }
}
foreach first $memories {
    foreach second $memories {
        lassign $first first_name first_box
        lassign $second second_name second_box
        if {[string compare $first_name $second_name] >= 0} continue
        if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax]
                && [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
            lappend illegal "$first_name overlaps $second_name"
        }
    }
}
puts $report "memories: [llength $memories]"
puts $report "illegal memories: [llength $illegal]"
foreach fault $illegal {
    puts $report "  $fault"
}

# Count supply pins left off their nets, and check that each supply net forms one grid
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
puts $report "unconnected supply pins: $loose"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/layout_checks_grid_$net.rpt} message]} {
        puts $report "power grid $net: broken, $message"
    } else {
        puts $report "power grid $net: connected"
    }
}
close $report

set report [open $build_dir/layout_checks.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "checks: $line"
}
close $report
