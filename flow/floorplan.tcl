# Floorplan

source flow/settings.tcl
set design_input $build_dir/$top.v
source flow/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Measure cells by unit, with scan flops in place of plain ones
set cell_area 0.0
set scan_growth 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
    set unit [lindex [split [string map {\\ ""} [$inst getName]] /] 0]
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# Find the memories by master
set coefficient_macros [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
set record_macros [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set baseline_macros [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign [size_of RM_IHPSG13_1P_256x64_c2_bm_bist] coefficient_width coefficient_height
lassign [size_of RM_IHPSG13_1P_256x48_c2_bm_bist] record_width record_height
lassign [size_of RM_IHPSG13_1P_512x64_c2_bm_bist] baseline_width baseline_height
puts "floorplan: [llength $coefficient_macros] coefficient, [llength $record_macros] record and [llength $baseline_macros] baseline memories"
if {[llength $coefficient_macros] != 8 || [llength $record_macros] != 2 || [llength $baseline_macros] != 2} {
    error "floorplan: the netlist does not hold the twelve memories of the plan"
}

# Derive the core area
set macro_area 0.0
set halo_area 0.0
foreach inst [concat $coefficient_macros $record_macros $baseline_macros] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
}
set placed_area [expr {($cell_area + $scan_growth) * $layout_growth}]
if {[info exists frozen_placed_area]} {
    puts [format "floorplan: estimate %.0f um2, outline from the frozen placed area %.0f um2" $placed_area $frozen_placed_area]
    set placed_area $frozen_placed_area
}
set free_area [expr {$placed_area / $target_utilization}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_area [expr {$free_area + $macro_area + $halo_area + $keepout_area}]

# Fit the columns, the spine and the strips across
# The outline takes the aspect ratio of the hand-off sheet. The west strip only has to clear the keep-out with
# the baseline bank's halo, and the east strip takes the rest of the width.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set west_strip [snap [expr {$keepout_size - $margin_x}] $site_width]
set east_strip [expr {$core_width - $west_strip - 2 * $coefficient_width - 2 * $macro_halo - $spine_width}]
if {$east_strip < $least_east_strip} {
    error [format "floorplan: an east strip of %.2f um leaves no room for the result queue" $east_strip]
}

# Size the bands from the units that stand in them
proc band_area {units} {
    global unit_area layout_growth target_utilization
    set area 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set area [expr {$area + [dict get $unit_area $unit] * $layout_growth / $target_utilization}]
        }
    }
    return $area
}
set class_band [snap [expr {max($least_band, [band_area {u_classifier u_peak_merge u_result_queue}] / ($core_width - $west_strip))}] $row_height]
set north_band [snap [expr {max($least_band, [band_area {u_sequencer u_ingest u_register_port}] / $core_width)}] $row_height]

# Stack the memories and bands up the columns in whole rows
# From the foot: baseline bank, classifier band, tile row 3, lane band 1, tile rows 2 and 1 back to back, lane
# band 0, tile row 0 and the record bank back to back, and the north band. Each group of memories with its halos
# takes whole rows, so that every band starts and ends on a row boundary and loses no row to a halo.
proc rows_of {height} {
    global row_height
    expr {int(ceil($height / $row_height - 1e-9))}
}
set baseline_rows [rows_of [expr {$baseline_height + 2 * $macro_halo}]]
set single_rows [rows_of [expr {$coefficient_height + 2 * $macro_halo}]]
set pair_rows [rows_of [expr {2 * $coefficient_height + $back_gap + 2 * $macro_halo}]]
set record_pair_rows [rows_of [expr {$coefficient_height + $record_height + $back_gap + 2 * $macro_halo}]]
set class_rows [rows_of $class_band]
set north_rows [rows_of $north_band]
set fixed_rows [expr {$baseline_rows + $single_rows + $pair_rows + $record_pair_rows}]
set lane_rows [expr {int(ceil(([rows_of [expr {$core_area / $core_width}]] - $fixed_rows - $class_rows - $north_rows) / 2.0))}]
set core_rows [expr {$fixed_rows + $class_rows + 2 * $lane_rows + $north_rows}]
set core_height [expr {$core_rows * $row_height}]
set lane_band [expr {$lane_rows * $row_height}]
set class_band [expr {$class_rows * $row_height}]
set north_band [expr {$north_rows * $row_height}]

puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, placed estimate %.0f um2" $cell_area $scan_growth $placed_area]
puts [format "floorplan: free %.0f + macros %.0f + halos %.0f + keep-out %.0f = %.0f um2" $free_area $macro_area $halo_area $keepout_area $core_area]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2, aspect %.3f), west strip %.2f, east strip %.2f, spine %.2f" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}] $west_strip $east_strip $spine_width]
puts [format "floorplan: lane bands %.2f, classifier band %.2f, north band %.2f" $lane_band $class_band $north_band]

# Make the die and rows, leaving a margin for the pins
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
# Leave the keep-out corner out of the core, so it gets no rows
set keepout_x [expr {$margin_x + [snap [expr {$keepout_size - $margin_x}] $site_width]}]
set keepout_y [expr {$margin_y + [snap [expr {$keepout_size - $margin_y}] $row_height]}]
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $keepout_x $margin_y $core_right $margin_y $core_right $core_top \
        $margin_x $core_top $margin_x $keepout_y $keepout_x $keepout_y]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Place the coefficient memories as facing pairs in two columns
# A pair's pins face the band of 16 lanes between them, and the backs of neighbouring pairs meet at the back gap.
set west_column [expr {$margin_x + $west_strip + $macro_halo}]
set east_column [expr {$west_column + $coefficient_width + $spine_width}]
# Each group's halos end on the row boundaries of the bands beside it.
set baseline_y [expr {$margin_y + $baseline_rows * $row_height - $macro_halo - $baseline_height}]
set c3_y [expr {$margin_y + ($baseline_rows + $class_rows) * $row_height + $macro_halo}]
set c2_y [expr {$margin_y + ($baseline_rows + $class_rows + $single_rows + $lane_rows) * $row_height + $macro_halo}]
set c1_y [expr {$c2_y + $coefficient_height + $back_gap}]
set c0_y [expr {$margin_y + ($baseline_rows + $class_rows + $single_rows + 2 * $lane_rows + $pair_rows) * $row_height + $macro_halo}]
set tile_rows [list [list $c0_y R0] [list $c1_y MX] [list $c2_y R0] [list $c3_y MX]]

foreach inst $coefficient_macros {
    if {![regexp {u_tile\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> tile]} {
        set tile [lsearch -exact $coefficient_macros $inst]
    }
    set x [expr {$tile < 4 ? $west_column : $east_column}]
    lassign [lindex $tile_rows [expr {$tile % 4}]] y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# Place the baseline banks at the foot of the columns, pins up to the classifier
foreach inst $baseline_macros x [list $west_column $east_column] {
    place_macro -macro_name [$inst getName] -location [list $x $baseline_y] -orientation MX -exact
}

# Place the record banks at the north ends of the columns, beside the spine
# The sequencer reads them at the top of the spine, where the sample broadcast starts, and their pins face the
# north band, which the ingest's bank writes cross from the west edge.
set record_y [expr {$c0_y + $coefficient_height + $back_gap}]
set record_a_x [expr {$west_column + $coefficient_width - $record_width}]
set record_b_x $east_column
lassign $record_macros record_a record_b
place_macro -macro_name [$record_a getName] -location [list $record_a_x $record_y] -orientation MX -exact
place_macro -macro_name [$record_b getName] -location [list $record_b_x $record_y] -orientation MX -exact

foreach inst [concat $coefficient_macros $record_macros $baseline_macros] {
    $inst setPlacementStatus FIRM
}

# Keep Metal1 wires a micron clear of the memories
# Every Metal1 wire is wider than 0.15 um, so the kit's rule M1.e asks 0.22 um beside it over a parallel run of
# 1 um, and the router keeps only the plain 0.18 um from a memory's edge.
set metal1 [[$db getTech] findLayer Metal1]
set metal1_clearance [expr {round(1.0 * $dbu)}]
foreach inst [concat $coefficient_macros $record_macros $baseline_macros] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 \
        [expr {[$box xMin] - $metal1_clearance}] [expr {[$box yMin] - $metal1_clearance}] \
        [expr {[$box xMax] + $metal1_clearance}] [expr {[$box yMax] + $metal1_clearance}]
}

# Keep cells, wires and straps out of the southwest corner
set keepout_edge [expr {round($keepout_size * $dbu)}]
odb::dbBlockage_create $block 0 0 $keepout_edge $keepout_edge
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] 0 0 $keepout_edge $keepout_edge
}

# Keep cells out of the routing throat beside the lowest coefficient pair
# Every net between the classifier band and the rest of the die crosses the spine there, because Metal2 and
# Metal4 cannot cross a memory. Global routing overflowed there when cells took its tracks.
set throat_left [expr {round(($west_column + $coefficient_width) * $dbu)}]
set throat_right [expr {round($east_column * $dbu)}]
set throat_bottom [expr {round(($c3_y - $macro_halo) * $dbu)}]
set throat_top [expr {round(($c3_y + $coefficient_height + $macro_halo) * $dbu)}]
odb::dbBlockage_create $block $throat_left $throat_bottom $throat_right $throat_top

# Cut the rows under the memories and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins on their edges
# The digitizer pins take the upper west edge beside the ingest, well clear of the keep-out, and the register
# pins the north edge over the west strip, where the register port stands.
set record_top [expr {$record_y + $record_height + $macro_halo}]
set spine_x [expr {$west_column + $coefficient_width}]
if {$pins_from_lef eq ""} {
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region [format "left:%.2f-%.2f" [expr {$c0_y + $macro_halo}] [expr {$core_top - $pin_margin}]]
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region [format "right:%.2f-%.2f" $baseline_y [expr {$c3_y - $macro_halo}]]
    set_io_pin_constraint -pin_names [get_ports reg_*] -region [format "top:%.2f-%.2f" $margin_x $record_a_x]
    set_io_pin_constraint -pin_names [get_ports {clk_* rst_* scan_*}] -region [format "top:%.2f-%.2f" $spine_x [expr {$spine_x + $spine_width}]]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude bottom:*
} else {
    # Put each signal pin where the earlier release's abstract has it, so that this layout takes its place
    set abstract [open $pins_from_lef]
    set pin ""
    set placed 0
    while {[gets $abstract line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set layer ""
        } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
                -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            incr placed
            set pin ""
        }
    }
    close $abstract
    puts "floorplan: $placed pins placed as in $pins_from_lef"
}

# Swap every flop for its scan twin
# This is done by database edits before the grid is built, because the stock scan replacement crashes on this
# kit once the grid exists.
swap_scan_flops

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
