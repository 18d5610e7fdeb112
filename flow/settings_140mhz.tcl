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
# with a clock balanced to the registers. They are clocked early instead, through a buffer each on a trunk tap,
# and the paths into them pay with their spare setup slack. Each pattern has its planned lead of the registers
# that capture its read data over its clock pin (ns), by corner.
set early_clock_macros {
    u_classifier/bank_*/macro {slow {0.65 1.30} fast {0.20 0.70}}
    u_tile*/coefficients.memory/macro {slow {0.25 1.30} fast {0.20 0.70}}
}

# Pins of release 1.0, so that the grade drops into the place of the 128 MHz macro
set pins_from_lef views/nozzle_sensor.lef
