# Layout settings

# Files
set top nozzle_sensor
set build_dir build/flow
set sdc_file constraints/nozzle_sensor_func.sdc

# Floorplan
set target_utilization 0.62
set layout_growth 1.20
# Placed cell area of the first full pass, which froze the outline at RTL freeze
set frozen_placed_area 1296819.0
set aspect_ratio 1.3
set keepout_size 250.0
set macro_halo 10.0
# Two memories back to back with their halos then take exactly 72 rows
set back_gap 14.60
# The spine was 80 um until global routing overflowed it beside the lowest coefficient pair
set spine_width 120.0
set least_east_strip 100.0
set least_band 40.0
set pin_margin 10.0
set macro_orientations {R0 MX}

# Pin sides by prefix, or an earlier release's abstract whose pins the layout must keep
set pins_from_lef ""
set west_pins {dig_*}
set east_pins {res_*}
set north_pins {reg_* clk_* rst_* scan_*}

# Routing
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Scan
set scan_chains 8
set scan_enable_port scan_en
set lockup_latch sg13g2_dllrq_1
# Ports that a synchronizer's first stage samples
set asynchronous_inputs {rst_core_n rst_reg_n}
# The synchronizer wrappers name their first register stage[0]
set synchronizer_first_stages {*/stage\[0\]*}
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Size each scan_en buffer for a drive resistance times load under this (ns). On this kit that product is close
# to the output slew, and the low value leaves room for the long wires of the trunk under the slew limit.
set scan_enable_edge 0.5
# Wire load per micron for that sizing (pF), the platform's estimate for signal wires
set scan_enable_wire_cap 0.000173

# Placement
set place_density 0.70
set routability_target 0.85

# Spare cells, none unless a release plans a pool of them
set spare_mix {}

# Timing modes and corners, and the constraints of the timing views
# The fast memory views are characterized at -55 C, the cells at -40 C.
set mode_constraints {
    func constraints/nozzle_sensor_func.sdc
    shift constraints/nozzle_sensor_shift.sdc
}
set view_constraints {
    func constraints/views_func.sdc
    shift constraints/views_shift.sdc
}
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Clock tree
# Memories named here by instance pattern, each with its planned lead by corner, are clocked ahead of the
# registers by a buffer of their own on a trunk tap.
set early_clock_macros {}
set early_clock_buffer sg13g2_buf_16
set clock_root_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set clock_cluster_size 8
set clock_skew_limit 0.15
set small_clock_limit 10
set small_clock_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Timing repair
# Hold into the memories needs the wider margin, since their hold times reach 1 ns at the slow corner.
set setup_margin 0.05
set hold_margin 0.1
set eco_hold_margin 0.02
# The ECO repairs setup on the extracted wires up to this margin, because detailed routing costs the worst
# paths about 0.37 ns against their global routes
set eco_setup_margin 0.1
# Keep slew and load a fifth under their limits, since sign-off extracts the slow corner with more capacitance
set slew_margin 20
set cap_margin 20

# Global routing
# These shares of each layer are held back for the detailed router. Larger ones on Metal2 and Metal3
# overflowed the spine beside the lowest memories.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
# Detailed routing starts only from a global route without overflow
set stop_on_overflow 1

# Antennas and detailed routing
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_threads 4

# Fill, without decap cells, which break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Capacitance of each corner against the nominal extraction, as sign-off scales it
set corner_capacitance {slow 1.12 fast 0.88}

# A speed grade's own settings, read over these where its build names them
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
