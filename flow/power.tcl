# Power of one run at both corners

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set run $::env(POWER_RUN)
set out_dir $::env(POWER_DIR)

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Read the corners, each with its cells, memories and wires
set corners {typ typ_1p20V_25C slow slow_1p08V_125C}
define_corners {*}[dict keys $corners]
dict for {corner view} $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$view.lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$view.lib
    }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
dict for {corner view} $corners {
    read_spef -corner $corner $out_dir/$corner.spef
}
puts "power: $run, corners [dict keys $corners], extracted wires of $::env(LAYOUT_DEF)"

# Read the activity of the ports
set saif $::env(POWER_SAIF)
read_saif -scope $::env(POWER_SCOPE) $saif

# Read the activity of every net
# The flat netlist names its nets and cells with '/' inside, which read_saif cannot match below the ports,
# so each net's figures are read here and given to all pins of that net.
set activity [dict create]
set duration 0
set file [open $saif]
while {[gets $file line] >= 0} {
    regexp {^\(DURATION\s+(\d+)\)} $line -> duration
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> scale unit]} {
        set tick_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1 us 1e3} $unit]}]
    }
    if {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $line -> name low high unknown toggles]} {
        dict set activity [string map {\\ {}} $name] [list $high $toggles]
    }
}
close $file
if {$duration == 0 || ![info exists tick_ns]} {
    error "power: $saif gives no duration or time scale"
}
set window_ns [expr {$duration * $tick_ns}]

# Give each net's activity to its pins
set matched 0
set missing 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {$name in {VDD VSS}} continue
    if {![dict exists $activity $name]} {
        incr missing
        continue
    }
    lassign [dict get $activity $name] high toggles
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
    }
    incr matched
}
puts "power: $run, [format %.0f $window_ns] ns of activity, $matched nets matched, $missing nets not in the activity file"

# Count the pins whose activity came from the run
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] in {user saif vcd}} {
        incr annotated
    }
}
puts "power: $run, $annotated of $pins pins annotated"

# Report by group at each corner
set figures [open $out_dir/$run.figures w]
puts $figures "window_ns $window_ns"
puts $figures "pins $pins"
puts $figures "annotated_pins $annotated"
puts $figures "unmatched_nets $missing"
close $figures
foreach corner [dict keys $corners] {
    puts "power: $run, $corner corner"
    report_power -corner $corner
    report_power -corner $corner -format json -digits 4 > $out_dir/$run.$corner.json
}
