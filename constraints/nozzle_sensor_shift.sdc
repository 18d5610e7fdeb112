# Nozzle sensor, shift mode

source constraints/clocks_shift.sdc

# Bypass the reset synchronizers and open the clock gates for test
set_case_analysis 1 [get_ports scan_mode]
# Select the scan inputs of every flop while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/drivers.sdc
source constraints/environment.sdc
source constraints/ports_shift.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
