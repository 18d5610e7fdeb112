# Loads and derates

set_load 0.05 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Library design rules
set_max_transition 2.5 [current_design]
set_max_fanout 8 [current_design]
