# Nozzle sensor timing views, functional mode, 140 MHz grade

source constraints/clocks_140mhz_func.sdc

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# Keep the flops on their functional data inputs
set_case_analysis 0 [get_ports scan_en]

# Leave the inputs without driving cells, since the top's own cells drive them. A driving cell would also tie
# every corner's view to the slow library that it names.
source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_func.sdc
