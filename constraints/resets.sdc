# Asynchronous resets

# The core reset is asserted asynchronously and released through its own two-flop synchronizer, so only the
# wire to the synchronizer and the reset pins is bounded, to one core period, and it has no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# The register reset is treated alike, bounded to one register clock period.
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]
