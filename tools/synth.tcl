# Nozzle sensor synthesis

# Take the output folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# Read the slow corner, the macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires of the process, from the views that layout uses
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Bar cells that the kit reserves and the scan flops, which the scan step puts in.
# The clock gate cell is left free because the RTL instantiates it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as modules for the counts, optimised across their borders
set_flatten_separator /
set_keep_hierarchy -all -across

read_rtl -top nozzle_sensor {*}$rtl_files
link_design

# Keep every instantiated clock gate, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates instantiated"
set_dont_touch $clock_gates

# Read the functional constraints of the grade being built
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# Write the netlists and reports
write_netlist $out_dir/nozzle_sensor.hier.v
write_netlist -flat -paths $out_dir/nozzle_sensor.v
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_results > $out_dir/synth_results.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_estimate > $out_dir/synth_estimate.rpt
puts "synth: netlists and reports written to $out_dir"
