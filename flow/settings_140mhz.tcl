# Layout settings of the 140 MHz grade

# Constraints
set sdc_file constraints/nozzle_sensor_140mhz_func.sdc
set mode_constraints {
    func constraints/nozzle_sensor_140mhz_func.sdc
    shift constraints/nozzle_sensor_shift.sdc
}
set view_constraints {
    func constraints/views_140mhz_func.sdc
    shift constraints/views_shift.sdc
}

# Clock plan
# The baseline and coefficient memories give read data too late for a register at their pins to meet 7.1428 ns
# with a clock balanced to the registers. They are clocked early instead, through a buffer each on the root's
# net, and the paths into them pay with their spare setup slack.
set early_clock_macros {u_classifier/bank_*/macro u_tile*/coefficients.memory/macro}
# Planned lead of the mean register clock arrival over each early memory's clock pin (ns), by corner
set early_clock_window {
    slow {0.50 1.30}
    fast {0.20 0.70}
}
