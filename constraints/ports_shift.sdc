# Port budgets, shift mode

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set core_budget [expr {0.25 * $core_period}]
set reg_budget [expr {0.25 * $reg_period}]

# Core side ports
set core_inputs [get_ports {rst_core_n dig_valid dig_first dig_sample* dig_nozzle* res_ready scan_mode scan_en scan_in*}]
set core_outputs [get_ports {dig_ready res_valid res_nozzle* res_class* res_frequency* res_decay* res_score* scan_out*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register side ports
set reg_inputs [get_ports {rst_reg_n reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
