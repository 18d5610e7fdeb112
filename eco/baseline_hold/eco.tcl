# Baseline hold ECO on the routed database

source flow/settings.tcl
set design_input $build_dir/final.odb
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan.tcl
source flow/clock_report.tcl

set eco_dir build/eco/baseline_hold
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] {$scene name}]
set summary [open $eco_dir/eco_summary.rpt w]

proc note {text} {
    global summary
    puts $summary $text
    flush $summary
    puts "eco: $text"
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Take the middle of a net's pins, or of its driver alone where it has many
proc net_center {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [llength [$net getITerms]] <= 12} {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "NONE"} {
                lappend points [center_of $inst]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] == 0} {
        return ""
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Time the database before the change
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/before.spef
read_corner_parasitics $eco_dir/before.spef
set rules_before [dict create]
set setup_before [dict create]
foreach scene $scenes {
    note "before [scene_summary $scene]"
    dict set rules_before $scene [rule_misses $scene]
    dict set setup_before $scene [worst_slack -max -scene $scene]
}

# A path through the new cells may not become the worst of its scene, so it is repaired up to the scene's worst
# setup slack before the change
set change_setup_margin [tcl::mathfunc::min {*}[dict values $setup_before]]

# Note every cell's master and place, every net's pins, the pins of the block and its outline
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Note every net's pins with the master and place of their cells
proc pin_snapshot {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]]
    }
    return $pins
}

set pins_before [pin_snapshot]

proc pins_and_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins [lmap bterm [$block getBTerms] {
        set net [$bterm getNet]
        list [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}] [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]
    }]
    list [lsort $pins] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set outline_before [pins_and_outline]

global_route -start_incremental

# Read the patch
source $eco_dir/patch.tcl

# Connect a pin, also to a net that the flow marked dont_touch, such as a scan enable leaf
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the database"
    }
    return $net
}

# Create the new nets, cells and flops
foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set new_insts {}
set added [dict create]
foreach cell [concat [dict get $patch cells] [dict get $patch gates] [dict get $patch flops]] {
    set name [dict get $cell name]
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco: no master [dict get $cell master]"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [dict get $cell master] has no pin $pin"
        }
        connect_pin $iterm [find_net $net]
    }
    lappend new_insts $inst
    dict incr added [dict get $cell master]
}
note "dead cells, kept: [llength [dict get $patch dead]] [join [lmap cell [dict get $patch dead] {string cat "[dict get $cell name] ([dict get $cell master])"}] {, }]"

# Move the changed endpoints onto their new nets
foreach move [dict get $patch moves] {
    set inst [$block findInst [dict get $move inst]]
    set iterm [$inst findITerm [dict get $move pin]]
    if {[[$iterm getNet] getName] ne [dict get $move from]} {
        error "eco: [dict get $move inst]/[dict get $move pin] is on [[$iterm getNet] getName], not on [dict get $move from]"
    }
    $iterm disconnect
    connect_pin $iterm [find_net [dict get $move net]]
    note "moved [dict get $move inst]/[dict get $move pin] from [dict get $move from] to [dict get $move net]"
}

# Start each new cell at the middle of its placed neighbours, over a few rounds for cells among new cells only
proc place_near_neighbours {insts} {
    for {set round 0} {$round < 10} {incr round} {
        set targets {}
        foreach inst $insts {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set point [net_center $net]
                if {$point ne ""} {
                    lappend points $point
                }
            }
            lappend targets $points
        }
        foreach inst $insts points $targets {
            if {[llength $points] == 0} continue
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "eco: [$inst getName] has no placed neighbour"
        }
    }
}
place_near_neighbours $new_insts

# Hang each new flop and clock gate on its clock
# The kit's Liberty allows a fanout of 8.
set leaf_fanout_limit 8

proc output_net {inst} {
    [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet
}

# List the nets below a clock net that feed sinks and have room for one more load, as distance, net and sinks
# Buffers and inverters are walked through, and a net of the inverted phase is left out. Clock gates are sinks.
proc clock_leaves {net target} {
    global leaf_fanout_limit
    set leaves {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set next {}
        foreach item $nets {
            lassign $item net inverted
            set loads 0
            set sinks 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^sg13g2_buf_} $master]} {
                    lappend next [list [output_net $load] $inverted]
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend next [list [output_net $load] [expr {!$inverted}]]
                } else {
                    incr sinks
                }
            }
            if {!$inverted && $sinks > 0 && $loads < $leaf_fanout_limit} {
                lappend leaves [list [distance [net_center $net] $target] $net $sinks]
            }
        }
        set nets $next
    }
    return $leaves
}

# Count the buffers and inverters between a clock net and its port
proc clock_depth {net} {
    for {set level 0} {$level < 64} {incr level} {
        if {[llength [$net getBTerms]] > 0} {
            return $level
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
    }
    return -1
}

# Walk a clock net back to its port, and fail on any cell other than a buffer or an inverter pair
proc clock_path_to_port {net port} {
    set buffers 0
    set inverters 0
    for {set level 0} {$level < 64} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] ne $port} {
                error "eco: clock net [$net getName] reaches port [$bterm getName], not $port"
            }
            if {$inverters % 2} {
                error "eco: clock net [$net getName] passes an odd number of inverters from $port"
            }
            return "$buffers buffers, $inverters inverters"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco: clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            incr buffers
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            incr inverters
        } else {
            error "eco: clock net [$net getName] is driven by [$driver getName] ($master), which is no buffer or inverter"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: clock net [$net getName] is more than 64 cells from $port"
}

proc is_clock_gate {inst} {
    regexp {^sg13g2_(s)?lgcp_} [[$inst getMaster] getName]
}

# Drive the loads of a new gate through the same buffer as its sibling gate's, which the tree builder put below
# every small gate, so that its registers' clock arrives with the sibling's. A gate with no sibling takes a
# delay cell: a sink right on a gate's output led its neighbours by 0.34 ns at the slow corner.
set gate_siblings [dict create]
set gate_targets [dict create]
set gate_buffers [dict create]
proc gate_buffer {gate pin} {
    global block db new_insts added gate_buffers gate_siblings
    set gate_buffer_master sg13g2_dlygate4sd1_1
    if {[dict exists $gate_siblings [$gate getName]]} {
        set sibling [dict get $gate_siblings [$gate getName]]
        set loads [lmap iterm [[[$sibling findITerm GCLK] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [lindex $loads 0]]} {
            set gate_buffer_master [lindex $loads 0]
        }
    }
    if {[dict exists $gate_buffers $gate]} {
        set buffer [dict get $gate_buffers $gate]
    } else {
        set count [dict size $gate_buffers]
        set name eco_baseline_hold_clock_buffer_$count
        set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer_master] $name]
        dict set gate_buffers $gate $buffer
        set output [odb::dbNet_create $block eco_baseline_hold_clock_$count]
        $output setSigType CLOCK
        set input [[$gate findITerm $pin] getNet]
        $input setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [[$gate getBBox] xMax] [[$gate getBBox] yMin]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict incr added $gate_buffer_master
        note "clock buffer $name ($gate_buffer_master) added on [$input getName]"
    }
    [$buffer findITerm X] getNet
}

proc hook_clock {entry} {
    global block dbu
    set inst [$block findInst [dict get $entry name]]
    set clock [dict get $entry clock]
    set pin [$inst findITerm [dict get $clock pin_of_cell]]

    # Take the buffered output of a new gate, and put the cell next to that gate
    if {[dict exists $clock new] && [dict get $clock new]} {
        set source [$block findInst [dict get $clock inst]]
        set net [gate_buffer $source [dict get $clock pin]]
        connect_pin $pin $net
        $inst setLocation [[$source getBBox] xMax] [[$source getBBox] yMin]
        note "clock of [$inst getName] from [$net getName], the buffered output of [$source getName]"
        return
    }

    # Take the nearest leaf with room below an existing gate, or below the port through no gate
    if {[dict exists $clock inst]} {
        set gate [$block findInst [dict get $clock inst]]
        set root [[$gate findITerm [dict get $clock pin]] getNet]
        set origin "below [dict get $clock inst]"
    } else {
        set root [[$block findBTerm [dict get $clock port]] getNet]
        set origin "of [dict get $clock port], behind no gate"
    }
    set leaves [clock_leaves $root [center_of $inst]]
    if {[llength $leaves] == 0} {
        error "eco: no clock leaf $origin has room for another sink"
    }
    lassign [lindex [lsort -real -index 0 $leaves] 0] far leaf sinks

    # A new gate takes the leaf whose clock, with the gate and the buffer below it, reaches its registers as the
    # mean of its unit's registers. The offset from a gate's clock pin to its registers is measured at the
    # nearest gate of the unit, whose buffer master the new gate also takes.
    if {[regexp {^(.*)/[^/]+/[^/]+$} [$inst getName] -> unit] && [is_clock_gate $inst]} {
        set scene [lindex $::scenes 0]
        set clock_name [dict get $clock port]
        set siblings {}
        set unit_arrivals {}
        foreach other [$block getInsts] {
            if {[string first "$unit/" [$other getName]] != 0 || $other eq $inst} continue
            if {[is_clock_gate $other]} {
                lappend siblings [list [distance [center_of $other] [center_of $inst]] $other]
            } elseif {[$other findITerm CLK] ne "NULL" && [[$other getMaster] isSequential]} {
                set arrival [clock_arrival [sta::db_to_sta_pin [$other findITerm CLK]] $clock_name $scene]
                if {$arrival ne ""} {
                    lappend unit_arrivals $arrival
                }
            }
        }
        if {[llength $siblings] > 0 && [llength $unit_arrivals] > 0} {
            set offset 0.0
            # Take the smallest offset of the unit's nearest gates, since the new gate drives one buffer and the
            # others may drive a deeper tree
            set sibling ""
            foreach candidate [lrange [lsort -real -index 0 $siblings] 0 7] {
                set other [lindex $candidate 1]
                set gate_arrival [clock_arrival [sta::db_to_sta_pin [$other findITerm CLK]] $clock_name $scene]
                set register_arrivals {}
                set nets [list [[$other findITerm GCLK] getNet]]
                while {[llength $nets] > 0} {
                    set next {}
                    foreach net $nets {
                        foreach iterm [$net getITerms] {
                            if {![$iterm isInputSignal]} continue
                            set load [$iterm getInst]
                            if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                                lappend next [output_net $load]
                            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                                set arrival [clock_arrival [sta::db_to_sta_pin $iterm] $clock_name $scene]
                                if {$arrival ne ""} {
                                    lappend register_arrivals $arrival
                                }
                            }
                        }
                    }
                    set nets $next
                }
                if {$gate_arrival eq "" || [llength $register_arrivals] == 0} continue
                set gate_offset [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $gate_arrival}]
                if {$sibling eq "" || $gate_offset < $offset} {
                    set sibling $other
                    set offset $gate_offset
                }
            }
            set target [expr {[tcl::mathop::+ {*}$unit_arrivals] / [llength $unit_arrivals]}]
            set scored {}
            foreach entry [lrange [lsort -real -index 0 $leaves] 0 39] {
                lassign $entry leaf_far leaf_net leaf_sinks
                set sink ""
                foreach iterm [$leaf_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        set sink $iterm
                        break
                    }
                }
                set arrival [clock_arrival [sta::db_to_sta_pin $sink] $clock_name $scene]
                if {$arrival eq ""} continue
                set error [expr {abs($arrival + $offset - $target)}]
                lappend scored [list [expr {$error + $leaf_far / double($dbu) * 0.0005}] $entry $arrival]
            }
            if {$sibling ne "" && [llength $scored] > 0} {
                lassign [lindex [lsort -real -index 0 $scored] 0] score entry arrival
                lassign $entry far leaf sinks
                dict set ::gate_siblings [$inst getName] $sibling
                dict set ::gate_targets [$inst getName] [list $target $clock_name $scene]
                set origin [format "%s, arrival %.3f ns at %s, %.3f ns with the offset %.3f of %s, against the unit's mean %.3f" \
                    $origin $arrival $scene [expr {$arrival + $offset}] $offset [$sibling getName] $target]
            }
        }
    }

    set path ""
    if {[dict exists $clock port]} {
        set path ", path to the port: [clock_path_to_port $leaf [dict get $clock port]]"
    }
    connect_pin $pin $leaf
    note "clock of [$inst getName] from [$leaf getName] $origin, which had $sinks sinks, [format %.1f [expr {$far / double($dbu)}]] um from the logic$path"

    # Keep the clock wire short, since a long leaf branch would skew this cell alone
    $inst setLocation {*}[net_center $leaf]
}

# Hook the cells in the order of their clocks, a gate ahead of the flops behind it
set sequential [concat [dict get $patch gates] [dict get $patch flops]]
set sequential_names [lmap entry $sequential {dict get $entry name}]
set hooked {}
set pending $sequential
while {[llength $pending] > 0} {
    set waiting {}
    foreach entry $pending {
        set clock [dict get $entry clock]
        if {[dict exists $clock new] && [dict get $clock new] && [dict get $clock inst] ni $hooked} {
            lappend waiting $entry
            continue
        }
        hook_clock $entry
        lappend hooked [dict get $entry name]
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco: the clocks of [join [lmap entry $waiting {dict get $entry name}] {, }] form a loop"
    }
    set pending $waiting
}
place_near_neighbours [lmap inst $new_insts {expr {[$inst getName] in $sequential_names ? [continue] : $inst}}]

# Size the buffer below each new gate so that its registers' clock comes closest to its unit's mean arrival
foreach {gate buffer} $gate_buffers {
    if {![dict exists $gate_targets [$gate getName]]} continue
    lassign [dict get $gate_targets [$gate getName]] target clock_name scene
    set sinks [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set first [[$buffer getMaster] getName]
    set best ""
    foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        $buffer swapMaster [$db findMaster $master]
        set arrivals [lmap iterm $sinks {clock_arrival [sta::db_to_sta_pin $iterm] $clock_name $scene}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$best eq "" || abs($mean - $target) < [lindex $best 0]} {
            set best [list [expr {abs($mean - $target)}] $master $mean]
        }
    }
    lassign $best error master mean
    $buffer swapMaster [$db findMaster $master]
    dict incr added $first -1
    dict incr added $master
    if {[dict get $added $first] == 0} {
        dict unset added $first
    }
    note [format "clock buffer %s below %s is %s: registers at %.3f ns at %s before routing, against the unit's mean %.3f" \
        [$buffer getName] [$gate getName] $master $mean $scene $target]
}

# Trace the scan chains from their inputs, through lockup latches
# Timing repair treated the scan data pins as any other load, so a chain can also pass buffers, delay cells and
# inverters that serve functional loads too.
proc chain_loads {net} {
    global lockup_latch
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($master eq $lockup_latch && $pin eq "D") || [string match scan_out_gate_* [$inst getName]]} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet]]
            }
        }
    }
    return $found
}

proc trace_chains {} {
    global scan_chains
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set order {}
        while 1 {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                error "eco: chain $chain goes on from [$net getName] into [llength $loads] scan pins"
            }
            set iterm [lindex $loads 0]
            set inst [$iterm getInst]
            if {[string match scan_out_gate_* [$inst getName]]} break
            lappend order $iterm
            set net [[$inst findITerm Q] getNet]
            if {[llength $order] > 100000} {
                error "eco: chain $chain does not end"
            }
        }
        lappend chains $order
    }
    return $chains
}

proc chain_lengths {chains} {
    global lockup_latch
    lmap order $chains {
        llength [lsearch -all -inline -not -exact [lmap iterm $order {[[$iterm getInst] getMaster] getName}] $lockup_latch]
    }
}

# Put each new flop into a shortest chain, behind the nearest flop of its clock whose successor shares that clock
# Several chains can be shortest, and the nearest flop of them all decides.
set chains [trace_chains]
note "scan chain lengths before: [chain_lengths $chains]"
set scan_masters [dict values $scan_twins]
foreach flop [dict get $patch flops] {
    set inst [$block findInst [dict get $flop name]]
    set domain [clock_port_of [[$inst findITerm CLK] getNet]]
    set lengths [chain_lengths $chains]
    set best ""
    foreach shortest [lsearch -all -exact $lengths [tcl::mathfunc::min {*}$lengths]] {
        set order [lindex $chains $shortest]
        set domains [dict create]
        foreach iterm $order {
            set member [$iterm getInst]
            if {[[$member getMaster] getName] in $scan_masters} {
                dict set domains $member [clock_port_of [[$member findITerm CLK] getNet]]
            }
        }
        foreach iterm $order next [lrange $order 1 end] {
            if {$next eq ""} break
            set member [$iterm getInst]
            set follower [$next getInst]
            if {![dict exists $domains $member] || ![dict exists $domains $follower]} continue
            if {[dict get $domains $member] ne $domain || [dict get $domains $follower] ne $domain} continue
            set far [distance [center_of $member] [center_of $inst]]
            if {$best ne "" && $far >= [lindex $best 0]} continue
            if {[first_stage $member $domains]} continue
            set best [list $far $member $next $shortest]
        }
    }
    if {$best eq ""} {
        error "eco: no shortest chain has a flop of $domain to follow"
    }
    lassign $best far member next shortest
    set scan_net [$next getNet]
    $next disconnect
    connect_pin [$inst findITerm SCD] $scan_net
    connect_pin $next [[$inst findITerm Q] getNet]
    note "scan: [$inst getName] in chain $shortest behind [$member getName], [format %.1f [expr {$far / double($dbu)}]] um away"
    set chains [trace_chains]
}
note "scan chain lengths after: [chain_lengths $chains]"
set lengths [chain_lengths $chains]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco: the chains differ by more than one flop"
}

# Check that every scan flop lies on a chain
set stitched 0
foreach order $chains {
    foreach iterm $order {
        incr stitched [expr {[[[$iterm getInst] getMaster] getName] in $scan_masters}]
    }
}
set scan_flops [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_sdf}]]
note "scan: $stitched of $scan_flops scan flops on the chains"
if {$stitched != $scan_flops} {
    error "eco: [expr {$scan_flops - $stitched}] scan flops are on no chain"
}

# Gather the new scan enable pins: each new scan flop's and each pin that the patch leaves to the port's tree
set enable_pins {}
foreach entry $sequential {
    set inst [$block findInst [dict get $entry name]]
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend enable_pins [$inst findITerm SCE]
    }
    dict for {pin port} [dict get $entry trees] {
        if {$port ne $scan_enable_port} {
            error "eco: [dict get $entry name]/$pin hangs on $port, which has no tree here"
        }
        lappend enable_pins [$inst findITerm $pin]
    }
}

proc nearest_pin {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set far [distance [center_of $inst] $point]
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set far [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $point]
        if {$best eq "" || $far < $best} {
            set best $far
        }
    }
    return $best
}

# List the nets of the scan enable tree that can take this many more loads, as distance, net and loads
proc scan_enable_nets {point room} {
    global scan_enable_port scan_enable_fanout
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set load [$iterm getInst]
                if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                    lappend next [output_net $load]
                }
            }
            if {$loads + $room <= $scan_enable_fanout} {
                lappend found [list [nearest_pin $net $point] $net $loads]
            }
        }
        set nets $next
    }
    lsort -real -index 0 $found
}

# Hang the new pins on a tree net near them, or add one leaf buffer where none lies within reach (um)
# Any level of the tree serves, since the shift mode leaves scan_en most of a cycle to settle.
set scan_enable_reach 100.0
if {[llength $enable_pins] > 0} {
    set xs [lmap iterm $enable_pins {lindex [center_of [$iterm getInst]] 0}]
    set ys [lmap iterm $enable_pins {lindex [center_of [$iterm getInst]] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set names [join [lmap iterm $enable_pins {string cat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] {, }]
    set candidates [scan_enable_nets $middle [llength $enable_pins]]
    set reach [expr {round($scan_enable_reach * $dbu)}]
    if {[llength $candidates] > 0 && [lindex $candidates 0 0] <= $reach} {
        lassign [lindex $candidates 0] far net loads
        foreach iterm $enable_pins {
            connect_pin $iterm $net
        }
        note "scan enable of $names from [$net getName], which had $loads loads, [format %.1f [expr {$far / double($dbu)}]] um away"
    } else {
        set nearest [expr {[llength $candidates] > 0 ? [format "%.1f um" [expr {[lindex $candidates 0 0] / double($dbu)}]] : "none"}]
        set candidates [scan_enable_nets $middle 1]
        if {[llength $candidates] == 0} {
            error "eco: no scan enable net has room for a leaf buffer"
        }
        lassign [lindex $candidates 0] far net loads
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_baseline_hold_scan_enable_buffer]
        set leaf [odb::dbNet_create $block eco_baseline_hold_scan_enable]
        connect_pin [$buffer findITerm A] $net
        [$buffer findITerm X] connect $leaf
        foreach iterm $enable_pins {
            connect_pin $iterm $leaf
        }
        $buffer setLocation {*}$middle
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict incr added sg13g2_buf_1
        note "scan enable of $names from the new leaf buffer [$buffer getName], since no tree net with room lies within $scan_enable_reach um (nearest $nearest)"
        note "scan enable buffer input from [$net getName], which had $loads loads, [format %.1f [expr {$far / double($dbu)}]] um away"
    }
}

note "cells added by master: [join [lmap {master count} [lsort -stride 2 $added] {string cat "$master $count"}] {, }]"

# Clear the fill around each new cell
# Only fill cells that overlap a window of this half width (um) and two rows up and down are taken out.
set clear_width 12.0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows {}
foreach inst $new_insts {
    lassign [center_of $inst] x y
    lappend windows [list [expr {$x - round($clear_width * $dbu)}] [expr {$y - 2 * $row_height}] \
        [expr {$x + round($clear_width * $dbu)}] [expr {$y + 2 * $row_height}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict unset before [$inst getName]
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
note "fill cells removed: $fill_removed"
set start_cells $before

# Legalize the cells that the database lacked, with every other cell locked
proc legalize_new_cells {} {
    global start_cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take the wires off every net whose pins changed, then route those nets on the flow's layers and threads
proc route_changed {snapshot round} {
    global eco_dir route_threads
    set block [ord::get_db_block]
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$iterm getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
        }]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
        }
    }
    note "$round: nets routed again: [llength $touched]"
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
    set_thread_count 4
    if {[info procs mend_wiring] ne ""} {
        mend_wiring
    }

    # Count what the router left
    set markers 0
    if {[file exists $eco_dir/route_drc.rpt]} {
        set report [open $eco_dir/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    note "$round: router DRC markers: $markers"
    note "$round: antenna violations: [check_antennas -report_file $eco_dir/antennas.rpt]"
    set unrouted {}
    foreach name $touched {
        set net [$block findNet $name]
        set iterms [$net getITerms]
        set loads [llength [lsearch -all [lmap iterm $iterms {$iterm isInputSignal}] 1]]
        if {$loads > 0 && [llength $iterms] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    note "$round: touched nets left unrouted: [llength $unrouted] $unrouted"
    return [expr {$markers + [llength $unrouted]}]
}

# Time the change on extracted wires: new rule misses, and paths through new cells that miss setup or hold
proc check_change {round} {
    global eco_dir extraction_rules scenes rules_before start_cells setup_before
    set ::weak_paths 0
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $eco_dir/after.spef
    read_corner_parasitics $eco_dir/after.spef
    set failures 0
    foreach scene $scenes {
        note "$round: after  [scene_summary $scene]"
        set rules [rule_misses $scene]
        if {$rules > [dict get $rules_before $scene]} {
            note "$round: $scene has [expr {$rules - [dict get $rules_before $scene]}] new slew, load or fanout misses"
            incr failures
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]]} continue
        set pins [get_pins -of_objects [get_cells [$inst getName]]]
        foreach scene $scenes {
            foreach delay {max min} {
                foreach path [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$slack < 0} {
                        note "$round: [$inst getName] $scene $delay slack [format %.3f $slack] ns"
                        incr failures
                    } elseif {$delay eq "max" && $slack < [dict get $setup_before $scene]} {
                        note "$round: [$inst getName] $scene setup slack [format %.3f $slack] ns, below the\
                            [format %.3f [dict get $setup_before $scene]] ns of the scene before the change"
                        incr ::weak_paths
                    }
                }
            }
        }
    }
    note "$round: paths and rules that the change breaks: $failures, paths through new cells below the scene's worst\
        setup slack before the change: $::weak_paths"
    return $failures
}

legalize_new_cells
set faults [route_changed $pins_before placed]
set failures [check_change placed]

# Repair the new cells alone, with every other cell and net held as it is
if {$failures > 0 || $weak_paths > 0} {
    set snapshot [pin_snapshot]
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            lappend held $inst [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        }
    }
    set new_nets [dict get $patch nets]
    set reached {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            if {[$iterm isOutputSignal]} {
                lappend new_nets [[$iterm getNet] getName]
            } else {
                lappend reached [[$iterm getNet] getName]
            }
        }
    }
    set net_flags {}
    foreach net [$block getNets] {
        if {[$net getName] ni $new_nets} {
            lappend net_flags $net [$net isDoNotTouch]
            $net setDoNotTouch 1
        }
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin [expr {max($eco_setup_margin, $change_setup_margin)}]

    # Free the old nets that reach a new cell's pin for hold repair alone, which buffers the new load by itself
    # (the scan data pin of a new flop, behind an old flop of its chain, for one).
    foreach net [$block getNets] {
        if {[$net getName] in $reached} {
            $net setDoNotTouch 0
        }
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    foreach {object flag} [concat $held $net_flags] {
        $object setDoNotTouch $flag
    }
    set resized {}
    foreach inst $new_insts {
        lappend resized "[$inst getName] [[$inst getMaster] getName]"
    }
    note "repaired: new cells now [join $resized {, }]"
    set added 0
    foreach inst [$block getInsts] {
        incr added [expr {![dict exists $start_cells [$inst getName]]}]
    }
    note "repaired: cells added in all [expr {$added}]"
    legalize_new_cells
    incr faults [route_changed $snapshot repaired]
    set failures [check_change repaired]
}

# Count the old cells that moved, changed master or went
# Fill cells that legalization pushed aside count apart, since they carry no logic and fill is laid again.
set moved 0
set fill_moved 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict get $start_cells $name] ne $now} {
            if {[[$inst getMaster] isFiller]} {
                incr fill_moved
            } else {
                incr moved
                lappend changed_cells "$name [dict get $start_cells $name] -> $now"
            }
        }
        dict unset start_cells $name
    }
}
incr moved [dict size $start_cells]
note "cells moved or removed: $moved"
note "fill cells moved aside: $fill_moved"
foreach entry [lrange [concat $changed_cells [lmap name [dict keys $start_cells] {list $name removed}]] 0 19] {
    note "  $entry"
}

# Fill the gaps again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Keep the pins and outline
if {[pins_and_outline] ne $outline_before} {
    error "eco: the pins or the outline changed"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
close $summary
if {$moved > 0 || $faults > 0 || $failures > 0} {
    error "eco: $moved cells moved, $faults routing faults, $failures paths or rules broken, see $eco_dir/eco_summary.rpt"
}
