# Layout netlist

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# Read the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Write it as the simulators read it
write_verilog $::env(LAYOUT_NETLIST)
puts "netlist: $::env(LAYOUT_DEF) written to $::env(LAYOUT_NETLIST)"
