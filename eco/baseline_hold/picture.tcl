# Baseline hold ECO picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set eco_dir build/eco/baseline_hold

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/final.def

# Find the cells that the release 1.0 layout lacks, from the ECO's patch and its own cell names
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_baseline_hold_* $name] || [string match {u_register_file\\/hold_gate*} $name]
            || [string match {u_register_file\\/baseline_hold*} $name]} {
        lappend added $inst
    }
}
if {[llength $added] == 0} {
    error "eco picture: no ECO cells in $eco_dir/final.def"
}

# Frame the new cells with a margin
set x0 [tcl::mathfunc::min {*}[lmap inst $added {[$inst getBBox] xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap inst $added {[$inst getBBox] yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap inst $added {[$inst getBBox] xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap inst $added {[$inst getBBox] yMax}]]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {30 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco picture: [llength $added] new cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Draw the cells without the wiring, and the new cells with their nets highlighted
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/names" visible false
    foreach inst $added {
        gui::highlight_inst [$inst getName] 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                gui::highlight_net [$net getName] 1
            }
        }
    }
    save_image -area $area -width 500 runs/eco-baseline-hold.png
} false
