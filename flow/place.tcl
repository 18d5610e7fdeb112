# Placement

source flow/settings.tcl
set design_input $build_dir/pdn.odb
source flow/setup.tcl
source flow/scan.tcl
source flow/scan_enable.tcl

# Spread the cells under timing, with room for the wires
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $place_density

# Place the spare cell clusters where the release plans a pool of them, before the chains and the clock tree
if {[llength $spare_mix] > 0} {
    source flow/spares.tcl
}

# Stitch the chains by location, once the flops have places
stitch_scan_chains

# Build scan_en as a tree down the spine, with a branch for each band and strip
build_scan_enable_tree

# Put a buffer behind every input and before every output, as sign-off asks of ports that switch
buffer_ports

# Keep each port on its own buffer through the later repairs
# Hold repair at the clock tree stage once moved the core reset synchronizer's first stage onto the rst_core_n
# port net itself. The supplies stay free for the global connections, the clock ports are left to the tree, and
# scan_en to its own tree.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_reg scan_en}} continue
    [$bterm getNet] setDoNotTouch 1
}

# Buffer long and heavy nets, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
