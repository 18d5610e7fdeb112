# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Write down where the cells of the served units stand after global placement
set cells_file $build_dir/spare_cells.txt
set cells_out [open $cells_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {$unit ni $spare_units} continue
    lassign [center_of $inst] x y
    puts $cells_out [format "%s %.3f %.3f" $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $cells_out

# Find the bands of rows along the spine, between the memories that line its west side and above the last one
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
set stack {}
foreach box $memories {
    if {[$box xMax] == $spine_left} {
        lappend stack [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set stack [lsort -real -index 0 $stack]
lappend stack [list [expr {[$core yMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set bands {}
for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [lindex $stack [expr {$i - 1}] 1]
    set above [lindex $stack $i 0]
    if {$above - $below >= 4 * $macro_halo} {
        lappend bands "spine_[llength $bands]=[format %.2f $spine_x],[format %.2f [expr {($below + $above) / 2}]]"
    }
}
puts "spares: spine bands [join $bands { }]"

# Choose the cluster sites, then hold them to the plan's count in each region
set least {}
foreach {unit count} $spare_least {
    lappend least $unit=$count
}
set sites [exec python3 scripts/spare_sites.py $cells_file --reach $spare_reach --least {*}$least --band {*}$bands 2>@ stdout]
set found [dict create]
foreach {region index x y} $sites {
    dict incr found $region
}
set misses 0
foreach region [lsort -unique [concat [dict keys $found] [dict keys $spare_counts]]] {
    set planned [expr {[dict exists $spare_counts $region] ? [dict get $spare_counts $region] : 0}]
    set placed [expr {[dict exists $found $region] ? [dict get $found $region] : 0}]
    puts "spares: $region takes $placed clusters, the plan $planned"
    incr misses [expr {$planned != $placed}]
}
if {$misses > 0} {
    error "spares: $misses regions differ from the plan"
}

# Find a row's origin at a height, snapped to its sites
proc row_at {block y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
            set best $row
        }
    }
    return $best
}

# Make one tie net of a kind for every few tied pins
proc tie_net {block db prefix kind fanout} {
    global tie_nets
    set key $prefix/$kind
    if {![info exists tie_nets($key)] || [lindex $tie_nets($key) 1] >= $fanout} {
        set count [expr {[info exists tie_nets($key)] ? [lindex $tie_nets($key) 2] + 1 : 0}]
        set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set pin [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie${kind}_$count]
        set net [odb::dbNet_create $block ${prefix}_$kind$count]
        [$tie findITerm $pin] connect $net
        $tie setDoNotTouch 1
        set tie_nets($key) [list $net 0 $count $tie]
    }
    lset tie_nets($key) 1 [expr {[lindex $tie_nets($key) 1] + 1}]
    return [lindex $tie_nets($key) 0]
}

# Build each cluster in two rows about its site
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set site_width [expr {round(0.48 * $dbu)}]
set created 0
foreach {region index x y} $sites {
    set prefix spare_${region}_$index
    set cells {}
    foreach {master count} $spare_mix {
        set kind [string map {sg13g2_ ""} $master]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                switch -- $master/$pin {
                    sg13g2_sdfrbpq_1/RESET_B { $iterm connect [tie_net $block $db $prefix high $spare_tie_fanout] }
                    sg13g2_sdfrbpq_1/SCE - sg13g2_slgcp_1/SCE { $iterm connect $enable_net }
                    sg13g2_sdfrbpq_1/SCD { }
                    sg13g2_sdfrbpq_1/CLK { }
                    sg13g2_slgcp_1/CLK { $iterm connect $clock_net }
                    default { $iterm connect [tie_net $block $db $prefix low $spare_tie_fanout] }
                }
            }
            # The flop and the gate stay free for the clock tree and the scan chains
            if {$master ni {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} {
                $inst setDoNotTouch 1
            }
        }
    }

    # Keep the tie nets as they are, for a metal change to cut
    foreach key [array names tie_nets $prefix/*] {
        for {set n 0} {[set net [$block findNet ${prefix}_[lindex [split $key /] 1]$n]] ne "NULL"} {incr n} {
            $net setDoNotTouch 1
        }
    }

    # Clock the flop through the cluster's gate
    set gate [$block findInst ${prefix}_slgcp_1_0]
    set flop [$block findInst ${prefix}_sdfrbpq_1_0]
    set gated [odb::dbNet_create $block ${prefix}_clock]
    [$gate findITerm GCLK] connect $gated
    [$flop findITerm CLK] connect $gated

    # Lay the cells out west to east in two rows, the ties among them
    set rows [list [row_at $block [expr {round($y * $dbu)}]]]
    lappend rows [row_at $block [[[lindex $rows 0] getBBox] yMax]]
    set ties {}
    foreach kind {low high} {
        for {set n 0} {[$block findInst ${prefix}_tie${kind}_$n] ne "NULL"} {incr n} {
            lappend ties [$block findInst ${prefix}_tie${kind}_$n]
        }
    }
    set all [concat $cells $ties]
    set width 0
    foreach inst $all {
        incr width [[$inst getMaster] getWidth]
    }
    set start [expr {round($x * $dbu) - $width / 4}]
    set start [expr {$start - $start % $site_width}]
    set offset 0
    set line 0
    foreach inst $all {
        if {$line == 0 && $offset > $width / 2} {
            set line 1
            set offset 0
        }
        set row [lindex $rows $line]
        $inst setLocation [expr {$start + $offset}] [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }
    incr created [llength $all]
}
puts "spares: [expr {[llength $sites] / 4}] clusters, $created cells"
foreach region [lsort [dict keys $found]] {
    puts "spares: $region [dict get $found $region] clusters"
}

write_db $build_dir/spares.odb
