# Asynchronous resets

# The core reset enters a two-flop synchronizer that times both its assertion and its release, and in test
# mode it bypasses that synchronizer to the reset pins. Bound the wire to one core period, with no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The register reset asserts at once and is released through its own two-flop synchronizer. Bound it to one
# register clock period, with no hold relation.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
