# Healthy-result filter from release 2.0's spare cells
# Each line joins a cell's pin to a net. A net written =CELL/PIN is the one on that pin in release 2.0's routed
# database, read before any change. Any other name is a new net. Cell names are as synthesis wrote them.

# Filter bit, on the hold bit's enable and the write data
spare_register_file_1_sdfrbpq_1_0     D        =u_register_file/access_wdata[1]$_DFF_P_/Q
spare_register_file_1_sdfrbpq_1_0     RESET_B  =u_register_file/base_req$_DFFE_PP0P_/RESET_B
spare_register_file_1_slgcp_1_0       GATE     =u_register_file/hold_gate/gate/GATE

# Move the flop ahead of the spare flops of its chain
# A working flop behind a spare flop would take its scan input from a flop whose gate stays closed outside shift,
# and that input would be left untimed in the functional mode.
spare_register_file_1_sdfrbpq_1_0     SCD      =spare_classifier_6_sdfrbpq_1_0/SCD
spare_classifier_6_sdfrbpq_1_0        SCD      =spare_register_file_1_sdfrbpq_1_0/Q
spare_register_file_0_sdfrbpq_1_0     SCD      =spare_register_file_1_sdfrbpq_1_0/SCD

# Read back in bit 1 of CONTROL, selected as bit 0 selects the hold bit
spare_register_file_1_nand3_1_0       A        =u_register_file/_0296_/A
spare_register_file_1_nand3_1_0       B        =u_register_file/_0296_/B
spare_register_file_1_nand3_1_0       C        =spare_register_file_1_sdfrbpq_1_0/Q
spare_register_file_1_nand3_1_0       Y        faults_only_read_n
spare_register_file_1_inv_1_0         A        =u_register_file/done_rdata[1]$_DFF_P_/D
spare_register_file_1_inv_1_0         Y        read_data_1_n
spare_register_file_1_nand2_1_0       A        read_data_1_n
spare_register_file_1_nand2_1_0       B        faults_only_read_n
spare_register_file_1_nand2_1_0       Y        read_data_1
u_register_file/done_rdata[1]$_DFF_P_ D        read_data_1

# Drop a healthy result at the queue's input
spare_result_queue_0_nor2_1_0         A        =u_classifier/decide_class[1]$_DFF_P_/Q
spare_result_queue_0_nor2_1_0         B        =u_classifier/decide_class[0]$_DFF_P_/Q
spare_result_queue_0_nor2_1_0         Y        faults_only_healthy
spare_result_queue_0_nand3_1_0        A        =u_classifier/push$_DFF_PP0_/Q
spare_result_queue_0_nand3_1_0        B        =spare_register_file_1_sdfrbpq_1_0/Q
spare_result_queue_0_nand3_1_0        C        faults_only_healthy
spare_result_queue_0_nand3_1_0        Y        faults_only_drop_n
spare_result_queue_0_and2_1_0         A        =u_classifier/push$_DFF_PP0_/Q
spare_result_queue_0_and2_1_0         B        faults_only_drop_n
spare_result_queue_0_and2_1_0         X        faults_only_kept

# Feed the queue's input logic with the kept result alone
u_result_queue/_175_                  B1       faults_only_kept
u_result_queue/_179_                  C        faults_only_kept
u_result_queue/_327_                  B        faults_only_kept
u_result_queue/_332_                  A        faults_only_kept
u_result_queue/output_gate/_03_       A        faults_only_kept

# Carry the drop to the reservation count, about 950 um north
spare_result_queue_0_inv_1_0          A        faults_only_drop_n
spare_result_queue_0_inv_1_0          Y        faults_only_drop
spare_register_file_1_inv_1_1         A        faults_only_drop
spare_register_file_1_inv_1_1         Y        faults_only_drop_far_n
spare_sequencer_4_inv_1_0             A        faults_only_drop_far_n
spare_sequencer_4_inv_1_0             Y        faults_only_drop_far

# Take one from the count ahead of its adder
spare_sequencer_4_xor2_1_0            A        =u_result_queue/claimed[0]$_DFF_PP0_/Q
spare_sequencer_4_xor2_1_0            B        faults_only_drop_far
spare_sequencer_4_xor2_1_0            X        claimed_less_0
spare_sequencer_4_nor2_1_0            A        faults_only_drop_far_n
spare_sequencer_4_nor2_1_0            B        =u_result_queue/claimed[0]$_DFF_PP0_/Q
spare_sequencer_4_nor2_1_0            Y        claimed_borrow_1
spare_sequencer_4_inv_1_1             A        =u_result_queue/claimed[1]$_DFF_PP0_/Q
spare_sequencer_4_inv_1_1             Y        claimed_1_n
spare_sequencer_4_mux2_1_0            A0       =u_result_queue/claimed[1]$_DFF_PP0_/Q
spare_sequencer_4_mux2_1_0            A1       claimed_1_n
spare_sequencer_4_mux2_1_0            S        claimed_borrow_1
spare_sequencer_4_mux2_1_0            X        claimed_less_1
spare_sequencer_4_nor3_1_0            A        faults_only_drop_far_n
spare_sequencer_4_nor3_1_0            B        =u_result_queue/claimed[0]$_DFF_PP0_/Q
spare_sequencer_4_nor3_1_0            C        =u_result_queue/claimed[1]$_DFF_PP0_/Q
spare_sequencer_4_nor3_1_0            Y        claimed_borrow_2
spare_spine_3_0_xor2_1_0              A        =u_result_queue/claimed[2]$_DFF_PP0_/Q
spare_spine_3_0_xor2_1_0              B        claimed_borrow_2
spare_spine_3_0_xor2_1_0              X        claimed_less_2
u_result_queue/_318_                  A        claimed_less_0
u_result_queue/_319_                  A        claimed_less_0
u_result_queue/_321_                  A        claimed_less_1
u_result_queue/_322_                  A        claimed_less_1
u_result_queue/_324_                  A        claimed_less_2
