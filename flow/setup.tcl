# Design setup

set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Read the netlist or the previous stage
# The physical views are the flow platform's copies of the kit's, which sign-off reads too. The kit's own
# technology LEF names its generated via rules otherwise, and a DEF made with it cannot be read there.
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
}

# Read the slow corner or the one that the stage names, or every corner where the stage times modes and corners together
if {[info exists timing_scenes] && $timing_scenes} {
    foreach {corner views} $corner_views {
        lassign $views cell_view macro_view
        set corner_libraries($corner) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
        foreach macro $macros {
            lappend corner_libraries($corner) $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
        }
        foreach library $corner_libraries($corner) {
            read_liberty $library
        }
    }
} else {
    if {![info exists timing_corner]} {
        set timing_corner slow
    }
    lassign [dict get $corner_views $timing_corner] cell_view macro_view
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
    }
}

if {[file extension $design_input] ne ".odb"} {
    read_verilog $design_input
    link_design $top
}

# Read each mode's constraints, again once the clock tree is built
proc read_modes {} {
    global mode_constraints
    foreach {mode file} $mode_constraints {
        read_sdc -mode $mode $file
    }
}

# Read extracted parasitics for each scene, with the capacitance of its corner
# Sign-off scales the extracted capacitance by corner, so the flow times the same scaled copies.
proc read_corner_parasitics {spef} {
    global corner_capacitance
    set copies [dict create]
    foreach {corner scale} $corner_capacitance {
        set copy "[file rootname $spef]_$corner.spef"
        set source [open $spef]
        set target [open $copy w]
        set scaled 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
                puts $target $line
                break
            }
            puts $target $line
        }
        if {!$scaled} {
            error "no *C_UNIT line in $spef"
        }
        fcopy $source $target
        close $source
        close $target
        dict set copies $corner $copy
    }
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene [dict get $copies $corner]
    }
}

# Count a scene's misses of slew, load and fanout limits
proc rule_misses {scene} {
    with_output_to_variable rules {report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators}
    regexp -all {\(VIOLATED\)} $rules
}

# Sum up a scene's slack and limit misses on one line
proc scene_summary {scene} {
    format "%-12s setup %7.3f ns, TNS %8.3f ns, hold %7.3f ns, hold TNS %8.3f ns, rule misses %d" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] [rule_misses $scene]
}

# Join every mode to every corner in a scene of its own
if {[info exists timing_scenes] && $timing_scenes} {
    read_modes
    foreach {mode file} $mode_constraints {
        foreach corner [dict keys $corner_views] {
            define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
        }
    }
} else {
    read_sdc $sdc_file
}

# Set wire parasitics, and the layers once tracks exist
# The platform gives the vias a tenth of the technology LEF's resistance, which sign-off's extraction takes,
# so the LEF's values are set over it.
source $platform/setRC.tcl
foreach {via resistance} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$resistance / 1000.0}]
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers
}

# Bar the cells that the kit reserves
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Load the layout tool's own additions, where the make include names them
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
