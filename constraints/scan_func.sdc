# Scan paths, functional mode

set core_scan_inputs [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "lib_pin_name == SCD"]
set reg_scan_inputs [get_pins -of_objects [all_registers -clock clk_reg -edge_triggered] -filter "lib_pin_name == SCD"]

# A chain changes clock domain only through a lockup latch. In functional mode the two clocks are asynchronous
# and scan_en is low, so these shift paths carry no data. Bound them like the other crossings and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to $core_scan_inputs
set_false_path -hold -from [get_clocks clk_reg] -to $core_scan_inputs
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks clk_core] -to $reg_scan_inputs
set_false_path -hold -from [get_clocks clk_core] -to $reg_scan_inputs
