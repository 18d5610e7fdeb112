# Nozzle sensor timing views, functional mode

source constraints/clocks_func.sdc

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Loads, derates and design rules
# Keep these equal to environment.sdc, which the other modes read. The inputs get no driving cell here, because the top's own cells drive them. A driving cell would also tie
# every corner's view to the slow library that it names.
set_load 0.05 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 2.5 [current_design]
set_max_fanout 8 [current_design]

source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_func.sdc
