# Register port crossing

set reg_held_fields [get_cells {u_register_port/req_write* u_register_port/req_addr* u_register_port/req_wdata*}]
set core_read_data [get_cells u_register_file/done_rdata*]

# The register side holds direction, address and write data still from before its request level rises until
# done has fallen, and the core loads them only behind the synchronized request. Bound the wires to one core
# period so that they settle before the level arrives, and drop hold, which has no meaning across the clocks.
set_max_delay $core_period -ignore_clock_latency -from $reg_held_fields -to [get_clocks clk_core]
set_false_path -hold -from $reg_held_fields -to [get_clocks clk_core]

# The core holds its read data from before done rises until the register side has acknowledged, so the
# register side loads it only behind the synchronized done level. Bound it to one register clock period.
set_max_delay $reg_period -ignore_clock_latency -from $core_read_data -to [get_clocks clk_reg]
set_false_path -hold -from $core_read_data -to [get_clocks clk_reg]

# The request level enters a two-flop synchronizer in the core. Bound the wire into its first stage to one
# core period, so that the settling time stays with the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_register_port/req_level*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_register_port/req_level*] -to [get_clocks clk_core]

# The done level enters a two-flop synchronizer on the register side. Bound it to one register clock period.
set_max_delay $reg_period -ignore_clock_latency -from [get_cells u_register_file/done_level*] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells u_register_file/done_level*] -to [get_clocks clk_reg]

# The core reset state enters a two-flop synchronizer on the register side, which withholds the acknowledge
# while the core is in reset. Bound it to one register clock period.
set_max_delay $reg_period -ignore_clock_latency -from [get_cells u_core_reset/stage*] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells u_core_reset/stage*] -to [get_clocks clk_reg]
