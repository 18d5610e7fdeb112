# Abstract and parasitics of the final layout

source flow/settings.tcl
set views_dir build/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $build_dir/final.odb

# Write the block abstract
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
puts "views: wrote $views_dir/$top.lef"

# Take each via's resistance from the technology LEF
# The platform's wire settings leave a tenth of it in the database on Via1 to TopVia2, and sign-off extracts
# with the LEF's values.
set lef [open $platform/lef/sg13g2_tech.lef]
set tech_lef [read $lef]
close $lef
set via_resistance {}
foreach {match layer body} [regexp -all -inline {LAYER\s+(\S+)\s+TYPE\s+CUT\s*;(.*?)END\s+\1\s} $tech_lef] {
    if {[regexp {\n\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        lappend via_resistance "$layer $ohms"
    }
}
if {![llength $via_resistance]} {
    error "no via resistance in $platform/lef/sg13g2_tech.lef"
}
puts "views: via resistance from the technology LEF, [join $via_resistance {, }] ohm"

# Extract the routed wires with the first model of the platform's rules
define_process_corner -ext_model_index 0 views
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/$top.extracted.spef

# Write each corner's parasitics with sign-off's capacitance
# Only the unit of capacitance in the header changes, as in sign-off's own files. Resistance stays as extracted.
set corner_capacitance {slow 1.12 fast 0.88}
set extracted [open $views_dir/$top.extracted.spef]
foreach {corner scale} $corner_capacitance {
    seek $extracted 0
    set spef [open $views_dir/${top}_$corner.spef w]
    set unit ""
    while {[gets $extracted line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $spef "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $spef $line
    }
    if {$unit eq ""} {
        error "no *C_UNIT in $views_dir/$top.extracted.spef"
    }
    fcopy $extracted $spef
    close $spef
    puts "views: wrote $views_dir/${top}_$corner.spef from $extraction_rules, model 0, capacitance x$scale"
}
close $extracted
file delete $views_dir/$top.extracted.spef
