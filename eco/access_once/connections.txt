# Acknowledged access kept from a second run after a core reset, from release 2.1's spare cells
# Each line joins a cell's pin to a net. A net written =CELL/PIN is the one on that pin in release 2.1's routed
# database, read before any change. Any other name is a new net. Cell names are as synthesis wrote them.

# Drop the request level of an acknowledged access once the core's reset is seen
spare_ingest_0_nand2_1_0                 A        =u_register_port/reg_ack$_DFF_PP0_/Q
spare_ingest_0_nand2_1_0                 B        =u_register_port/core_reset_sync/stage[1]$_DFF_PP0_/Q
spare_ingest_0_nand2_1_0                 Y        acknowledged_reset_n
spare_ingest_0_and2_1_0                  A        =u_register_port/req_level$_DFF_PP0_/D
spare_ingest_0_and2_1_0                  B        acknowledged_reset_n
spare_ingest_0_and2_1_0                  X        request_level_next
u_register_port/req_level$_DFF_PP0_      D        request_level_next

# Hold the acknowledge up until the request falls
spare_ingest_0_a21o_1_0                  A1       =u_register_port/reg_ack$_DFF_PP0_/Q
spare_ingest_0_a21o_1_0                  A2       =u_register_port/request$_DFF_PP0_/Q
spare_ingest_0_a21o_1_0                  B1       =u_register_port/reg_ack$_DFF_PP0_/D
spare_ingest_0_a21o_1_0                  X        acknowledge_next
u_register_port/reg_ack$_DFF_PP0_        D        acknowledge_next
