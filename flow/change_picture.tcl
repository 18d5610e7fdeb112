# Picture of a metal-only change

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/final.def

# Find the spares that the change took, and the nets that it made or joined
set block [ord::get_db_block]
set cells {}
set nets {}
set file [open $change_connections]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line cell pin
    set inst [$block findInst [regsub -all {([/\[\]])} $cell {\\\1}]]
    if {$inst eq "NULL"} {
        error "eco picture: no cell $cell in $eco_dir/final.def"
    }
    if {[string match spare_* $cell]} {
        lappend cells $inst
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets [$net getName]
    }
}
close $file
set cells [lsort -unique $cells]
set nets [lsort -unique $nets]
puts "eco picture: [llength $cells] spares, [llength $nets] nets"

# Draw the die with the memories and cells dimmed, the changed nets in one colour and the spares in another
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach name $nets {
        gui::highlight_net $name 0
    }
    foreach inst $cells {
        gui::highlight_inst [$inst getName] 1
    }
    save_image -width 900 $picture_file
} false
