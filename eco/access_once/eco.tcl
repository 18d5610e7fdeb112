# Acknowledged-access ECO on release 2.1's routed database

source flow/settings.tcl
set eco_dir build/eco/access_once
set design_input build/eco/faults_only/final.odb
set change_connections eco/access_once/connections.txt
set timing_scenes 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/spare_change.tcl
