# Healthy-result filter ECO on release 2.0's routed database

source flow/settings.tcl
set eco_dir build/eco/faults_only
set design_input build/respin/src/build/flow/final.odb
set change_connections eco/faults_only/connections.txt
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/spare_change.tcl
