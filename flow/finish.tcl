# Fill and final views

source flow/settings.tcl
set design_input $build_dir/eco.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the gaps in the rows and tie the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Measure cells and utilization of the rows, fill left out
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}
set cell_area 0.0
set cell_count 0
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isFiller]} {
        incr fill_count
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cell_count
}
set summary [open $build_dir/finish_summary.rpt w]
puts $summary [format "Placed cells %d, area %.0f um2, rows %.0f um2, utilization %.1f%%" \
    $cell_count $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts $summary "Fill cells $fill_count"
close $summary

# Write the database, the DEF that sign-off reads and the netlist without fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

set report [open $build_dir/finish_summary.rpt]
foreach line [split [string trimright [read $report]] \n] {
    puts "finish: $line"
}
close $report
