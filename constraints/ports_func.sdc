# Port budgets, functional mode

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Digitizer port
set dig_inputs [get_ports {dig_valid dig_first dig_sample* dig_nozzle*}]
set_input_delay {*}$core_outside -max 3.5 $dig_inputs
set_input_delay {*}$core_outside -min 0.0 $dig_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports dig_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dig_ready]

# Result port
set res_outputs [get_ports {res_valid res_nozzle* res_class* res_frequency* res_decay* res_score*}]
set_input_delay {*}$core_outside -max 3.1 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.1 $res_outputs
set_output_delay {*}$core_outside -min 0.0 $res_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 18.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 18.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Scan ports
# Every chain starts and ends on a core flop, so the scan ports are timed on clk_core.
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
