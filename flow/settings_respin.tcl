# Layout settings of release 2.0

# Pins of release 1.0, so that the respin drops into the place of the 128 MHz macro
set pins_from_lef views/nozzle_sensor.lef

# Spare cells
# Every cluster holds these cells. Its inputs are tied low, the flop's reset high, through tie cells of the
# cluster's own with a fanout of eight or fewer. The diodes wait on the low tie net for a metal change whose
# new wire breaks an antenna rule.
set spare_mix {
    sg13g2_sdfrbpq_1 1
    sg13g2_slgcp_1 1
    sg13g2_mux2_1 1
    sg13g2_inv_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_nand3_1 1
    sg13g2_nor3_1 1
    sg13g2_nand4_1 1
    sg13g2_a21o_1 1
    sg13g2_a22oi_1 1
    sg13g2_xor2_1 1
    sg13g2_antennanp 2
}
set spare_tie_fanout 8

# Every cell of these units has a cluster within the reach (um, x plus y), and each band of the spine one more
set spare_units {u_register_file u_sequencer u_classifier u_ingest u_result_queue u_peak_merge}
set spare_reach 200.0
# Repair after the pool is placed moves a few cells farther, up to this in the routed layout
set spare_reach_routed 400.0
# Room for release 1.1's change twice over beside the register file
set spare_least {u_register_file 2}

# Clusters by region, as the placement stage must find them
set spare_counts {
    classifier 9
    ingest 4
    peak_merge 7
    register_file 3
    result_queue 1
    sequencer 10
    spine_0 1
    spine_1 1
    spine_2 1
    spine_3 1
}
