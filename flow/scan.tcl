# Scan insertion

proc swap_scan_flops {} {
    global scan_twins scan_enable_port
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} continue

        # Note the connections, then replace the flop under its own name
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        $scan setDoNotTouch $dont_touch
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# Follow buffers, inverters and clock gates back to the clock port
proc clock_port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {GATE SCE}} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            error "scan: clock net [$net getName] is driven by [$inst getName], which is no buffer or clock gate"
        }
        return [clock_port_of [[lindex $inputs 0] getNet]]
    }
    error "scan: clock net [$net getName] has no driver"
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# A spare flop of the pool that the placement stage makes
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# A flop that the synchronizer wrappers name as their first stage, or that loads from another clock domain,
# from a constant or from a reset port, is the first stage of a synchronizer. Buffers and inverters that
# placement put in on the way are looked through.
proc first_stage {inst domains} {
    global asynchronous_inputs synchronizer_first_stages
    if {[string match $synchronizer_first_stages [string map {\\ ""} [$inst getName]]]} {
        return 1
    }
    if {[is_spare $inst]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 32} {incr level} {
        if {$net eq "NULL"} {
            return 1
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $asynchronous_inputs} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {$master in {sg13g2_tiehi sg13g2_tielo}} {
            return 1
        }
        if {[dict exists $domains $driver]} {
            return [expr {[dict get $domains $driver] ne [dict get $domains $inst]}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A flop whose reset pin is tied off, also through buffers, holds no known value after reset
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    for {set level 0} {$level < 32} {incr level} {
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            return 0
        }
        set driver ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 1
        }
        if {[[$driver getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 0
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return 1
        }
        set pin [lindex $inputs 0]
    }
    return 1
}

# The flop that the first stage of a synchronizer feeds, or "" where it feeds none or several
proc second_stage {inst domains} {
    set nets [list [[$inst findITerm Q] getNet]]
    set found {}
    for {set level 0} {$level < 32 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domains $load]} {
                    lappend found $load
                } elseif {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                }
            }
        }
        set nets $next
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# Put each synchronizer's second stage right behind its first stage in the chains
# The first stage must feed its second stage and nothing else, so the chain may only go on from it into that
# same flop. A second stage that fell into another chain trades places there with a flop of its own clock.
proc keep_synchronizer_pairs {chains domains} {
    set moved 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        foreach first [lindex $chains $chain] {
            if {![first_stage $first $domains]} continue
            set second [second_stage $first $domains]
            if {$second eq "" || [first_stage $second $domains]} continue
            set order [lindex $chains $chain]
            set at [lsearch -exact $order $second]
            if {$at < 0} {
                # Fetch the second stage from its chain and send back a flop of its clock that is no stage
                for {set other 0} {$other < [llength $chains]} {incr other} {
                    set found [lsearch -exact [lindex $chains $other] $second]
                    if {$found >= 0} break
                }
                set swap ""
                foreach candidate $order {
                    if {$candidate ne $first && [dict get $domains $candidate] eq [dict get $domains $second]
                        && ![first_stage $candidate $domains]
                        && [lsearch -exact [lindex $chains $other] [second_stage $candidate $domains]] < 0} {
                        set swap $candidate
                        break
                    }
                }
                if {$swap eq ""} {
                    error "scan: no flop of [dict get $domains $second] to trade for [$second getName]"
                }
                lset chains $other [lreplace [lindex $chains $other] $found $found $swap]
                set order [lreplace $order [lsearch -exact $order $swap] [lsearch -exact $order $swap]]
            } else {
                set order [lreplace $order $at $at]
            }
            set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
            lset chains $chain $order
            incr moved
        }
    }
    puts "scan: $moved synchronizer second stages placed behind their first stages"

    # Check every first stage, and that no chain ends on one
    foreach order $chains {
        foreach first $order next [lrange $order 1 end] {
            if {![first_stage $first $domains]} continue
            set second [second_stage $first $domains]
            if {$next eq "" || ($second ne "" && $next ne $second)} {
                error "scan: the chain goes on from the synchronizer stage [$first getName] into [expr {$next eq "" ? "the scan output" : [$next getName]}]"
            }
        }
    }
    return $chains
}

proc stitch_scan_chains {} {
    global scan_twins scan_chains lockup_latch
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Collect the scan flops with their clock domains and places
    set scan_masters [dict values $scan_twins]
    set flops {}
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        lassign [center_of $inst] x y
        lappend flops [list $inst $x $y]
        dict set domains $inst [clock_port_of [[$inst findITerm CLK] getNet]]
    }
    set main_domain clk_core
    puts "scan: [llength $flops] scan flops, [llength [lsearch -all [dict values $domains] $main_domain]] on $main_domain"

    # Cut the die into balanced vertical stripes, one a chain
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set first [expr {$chain * $total / $scan_chains}]
        set last [expr {($chain + 1) * $total / $scan_chains - 1}]
        set stripe [lrange $flops $first $last]

        # Run down the west half of the stripe and back up the east half, so both ends are at the north edge
        set middle [expr {[llength $stripe] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
        set up [lsort -integer -index 2 [lrange $stripe $middle end]]
        set order [lmap entry [concat $down $up] {lindex $entry 0}]

        # Gather other domains into one run inside the chain, so that it starts and ends on the main clock
        set main {}
        set other {}
        foreach inst $order {
            if {[dict get $domains $inst] eq $main_domain} {
                lappend main $inst
            } else {
                lappend other $inst
            }
        }
        if {[llength $other] > 0} {
            set at [expr {max(1, min([llength $main] - 1, [lsearch -exact $order [lindex $other 0]]))}]
            set order [concat [lrange $main 0 [expr {$at - 1}]] $other [lrange $main $at end]]
        }

        # End the chain on a reset flop of the main clock that is no synchronizer stage, so that scan_out is
        # known from reset on
        set tail [expr {[llength $order] - 1}]
        while {$tail > 0 && ([first_stage [lindex $order $tail] $domains] || ![has_reset [lindex $order $tail]]
                || [dict get $domains [lindex $order $tail]] ne $main_domain)} {
            incr tail -1
        }
        if {$tail < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
        }

        # Put the spare flops last, from south to north towards the scan output
        # A spare flop is clocked only in shift, so a flop behind it would have a scan input that no functional
        # clock times. At the end, only the scan output follows them, and it is held low outside test.
        set spares {}
        set kept {}
        foreach inst $order {
            if {[is_spare $inst]} {
                lappend spares [list $inst [lindex [center_of $inst] 1]]
            } else {
                lappend kept $inst
            }
        }
        set order [concat $kept [lmap entry [lsort -integer -index 1 $spares] {lindex $entry 0}]]
        lappend chains $order
    }
    set chains [keep_synchronizer_pairs $chains $domains]

    # Wire each chain from its scan input to its scan output
    set latch_master [$db findMaster $lockup_latch]
    set tie_master [$db findMaster sg13g2_tiehi]
    set latches 0
    set chain 0
    foreach order $chains {
        set source [chain_net $block "scan_in\[$chain\]"]
        set input_port [$block findBTerm "scan_in\[$chain\]"]
        if {[$input_port getNet] eq "NULL"} {
            $input_port connect $source
        }
        set source [$input_port getNet]
        set previous ""
        foreach inst $order {
            # Put a lockup latch, open while the launching clock is low, at each change of clock domain
            if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
                set name "scan_lockup_${chain}_$latches"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
                set high [odb::dbNet_create $block "${name}_high"]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $source
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set source [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $source
                lassign [center_of $inst] x y
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                incr latches
            }
            [$inst findITerm SCD] connect $source
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set source [$q getNet]
            set previous $inst
        }

        # Drive the scan output from the last flop in place of its tie, through an AND with scan_mode
        # A chain can end on a datapath flop without reset, so the gate keeps scan_out low and known in
        # functional mode. A buffer at the pin then drives the port, as sign-off asks of every port.
        set output_port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$output_port getNet]
        $output_port disconnect
        set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
        [$gate findITerm X] connect $gated
        set tail_box [[lindex $order end] getBBox]
        $gate setLocation [$tail_box xMin] [$tail_box yMin]
        $gate setPlacementStatus PLACED
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $buffered
        $output_port connect $buffered
        set pin_box [$output_port getBBox]
        $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 20 * [$block getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                incr loads [$iterm isInputSignal]
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $chain holds [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
        incr chain
    }
    puts "scan: $latches lockup latches"
}
