# Scan enable tree

# Cut items into count groups of near equal size, halving across the longer side each time
proc cut_groups {items count} {
    if {$count == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set lower [expr {$count / 2}]
    set cut [expr {[llength $items] * $lower / $count}]
    concat [cut_groups [lrange $items 0 [expr {$cut - 1}]] $lower] \
        [cut_groups [lrange $items $cut end] [expr {$count - $lower}]]
}

# Take a cell's drive resistance or a pin's load from the slow corner, the first library read
proc drive_resistance {cell} {
    get_property [lindex [get_lib_pins $cell/X] 0] drive_resistance
}

proc input_capacitance {iterm} {
    global input_capacitances
    set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists input_capacitances($pin)]} {
        set input_capacitances($pin) [get_property [lindex [get_lib_pins $pin] 0] capacitance]
    }
    return $input_capacitances($pin)
}

# Make a buffer that drives the items, placed at the given point or on the item nearest their middle
# An item is {x y input}, and the new buffer is returned as an item for the level above. The buffer is the
# smallest whose drive resistance times its load stays under the edge, with the wire taken as a star from the
# buffer to each input, which errs large.
proc drive_items {name items {at ""}} {
    global scan_enable_buffers scan_enable_edge scan_enable_wire_cap scan_enable_tree
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$at eq ""} {
        set count [llength $items]
        set middle_x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double($count)}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count)}]
        set at [lrange [lindex [lsort -real -index 3 [lmap item $items {
            list {*}$item [expr {abs([lindex $item 0] - $middle_x) + abs([lindex $item 1] - $middle_y)}]
        }]] 0] 0 1]
    }
    lassign $at x y

    set load 0.0
    foreach item $items {
        lassign $item item_x item_y input
        set wire [expr {(abs($item_x - $x) + abs($item_y - $y)) / double($dbu)}]
        set load [expr {$load + [input_capacitance $input] + $scan_enable_wire_cap * $wire}]
    }
    foreach cell $scan_enable_buffers {
        if {[drive_resistance $cell] * $load <= $scan_enable_edge} break
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    # A net may not share its buffer's name, which a Verilog netlist cannot hold
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach item $items {
        [lindex $item 2] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_enable_tree $buffer
    list $x $y [$buffer findITerm A]
}

# Buffer a branch level by level, from its loads up, until the tap can drive what is left
proc build_branch {name items} {
    global scan_enable_fanout
    set level 0
    while {[llength $items] > $scan_enable_fanout} {
        incr level
        set count [expr {([llength $items] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
        set index 0
        set items [lmap group [cut_groups $items $count] {
            drive_items ${name}_${level}_[incr index] $group
        }]
    }
    list $level $items
}

# Take the band of rows nearest in height
proc nearest_band {y bands} {
    set nearest 0
    set least ""
    set index 0
    foreach band $bands {
        lassign $band bottom top
        set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
        if {$least eq "" || $distance < $least} {
            set least $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

proc build_scan_enable_tree {} {
    global scan_enable_port scan_enable_tree macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $scan_enable_port]
    set port_net [$port getNet]
    set scan_enable_tree {}

    # Collect the loads, through the buffers and inverter pairs that synthesis and placement put in, or through
    # an earlier tree
    set loads {}
    set old_buffers {}
    set nets [list $port_net 0]
    while {[llength $nets] > 0} {
        set next {}
        foreach {net inverted} $nets {
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_buf_} $master]} {
                    $inst setDoNotTouch 0
                    set output [[$inst findITerm X] getNet]
                    lappend old_buffers $inst $output
                    lappend next $output $inverted
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    $inst setDoNotTouch 0
                    set output [[$inst findITerm Y] getNet]
                    lappend old_buffers $inst $output
                    lappend next $output [expr {!$inverted}]
                } elseif {$inverted} {
                    error "scan: [$iterm getName] takes $scan_enable_port inverted"
                } else {
                    lassign [center_of $inst] x y
                    lappend loads [list $x $y $iterm]
                }
            }
        }
        set nets $next
    }

    # Take out those buffers and free the loads
    foreach load $loads {
        [lindex $load 2] disconnect
    }
    foreach {inst net} $old_buffers {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts "scan: $scan_enable_port has [llength $loads] loads, [expr {[llength $old_buffers] / 2}] buffers and inverters taken out"

    # Find the spine and the outer edges of the memory columns beside it
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set memories {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend memories [$inst getBBox]
        }
    }
    set spine_left [$core xMin]
    set spine_right [$core xMax]
    foreach box $memories {
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            set spine_left [expr {max($spine_left, [$box xMax])}]
        } else {
            set spine_right [expr {min($spine_right, [$box xMin])}]
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set west_edge $spine_left
    set east_edge $spine_right
    foreach box $memories {
        if {[$box xMax] <= $spine_left && [$box xMax] >= $spine_left - $halo} {
            set west_edge [expr {min($west_edge, [$box xMin])}]
        }
        if {[$box xMin] >= $spine_right && [$box xMin] <= $spine_right + $halo} {
            set east_edge [expr {max($east_edge, [$box xMax])}]
        }
    }
    set spine_x [expr {($spine_left + $spine_right) / 2}]

    # Find the bands of rows between the memory rows of the columns, the top one first
    # A gap under four halos, such as the back gap of a pair, holds no band.
    set memory_rows {}
    foreach box $memories {
        if {[$box xMax] > $west_edge && [$box xMin] < $east_edge} {
            lappend memory_rows [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set bands {}
    set floor [$core yMin]
    foreach row [lsort -integer -index 0 $memory_rows] {
        lassign $row bottom top
        if {$bottom - $floor >= 4 * $halo} {
            lappend bands [list $floor $bottom]
        }
        set floor [expr {max($floor, $top)}]
    }
    if {[$core yMax] - $floor >= 4 * $halo} {
        lappend bands [list $floor [$core yMax]]
    }
    if {[llength $bands] == 0} {
        error "scan: no band of rows between the memories"
    }
    set bands [lsort -integer -decreasing -index 0 $bands]
    puts [format "scan: spine from %.2f to %.2f um, columns from %.2f to %.2f um, %d bands" \
        [expr {$spine_left / double($dbu)}] [expr {$spine_right / double($dbu)}] \
        [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] [llength $bands]]

    # Sort the loads into branches: the band nearest in height, or the strip beside the columns at that height
    set branches [dict create]
    foreach load $loads {
        lassign $load x y
        set side [expr {$x < $west_edge ? "west" : ($x > $east_edge ? "east" : "band")}]
        dict lappend branches "$side [nearest_band $y $bands]" $load
    }

    # Build the branches of each band, and the trunk down the spine from the lowest band up to the pin
    # Each trunk buffer drives the taps of its band and the next trunk buffer down. The root stands in the top
    # row of the spine, below the pin.
    set pin [$port getBBox]
    set root_x [expr {max($spine_left + $halo, min($spine_right - $halo, ([$pin xMin] + [$pin xMax]) / 2))}]
    set root_y [expr {[$core yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set below {}
    for {set band [expr {[llength $bands] - 1}]} {$band >= 0} {incr band -1} {
        lassign [lindex $bands $band] bottom top
        set height [expr {($bottom + $top) / 2}]
        set feeds $below
        foreach side {band west east} {
            if {![dict exists $branches "$side $band"]} continue
            set branch_loads [dict get $branches "$side $band"]
            lassign [build_branch scan_enable_$side$band $branch_loads] levels items
            set at [expr {$side eq "band" ? [list $spine_x $height] : ""}]
            lappend feeds [drive_items scan_enable_${side}${band}_tap $items $at]
            puts [format "scan: %s %d, %.0f to %.0f um, %d loads below %d levels and the tap" $side $band \
                [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [llength $branch_loads] $levels]
        }
        if {$band > 0} {
            set below [list [drive_items scan_enable_trunk$band $feeds [list $spine_x $height]]]
        } else {
            set root [drive_items scan_enable_root $feeds [list $root_x $root_y]]
        }
    }
    [lindex $root 2] connect $port_net

    # Keep the tree as built through later repair
    $port_net setDoNotTouch 1
    set sizes [dict create]
    foreach buffer $scan_enable_tree {
        $buffer setDoNotTouch 1
        [[$buffer findITerm X] getNet] setDoNotTouch 1
        dict incr sizes [[$buffer getMaster] getName]
    }
    puts "scan: $scan_enable_port tree of [llength $scan_enable_tree] buffers: [join [lmap {cell count} $sizes {list $count $cell}] {, }]"
}
