include = ["signoff/nozzle_sensor.limits.toml", "signoff/supply_feeds.toml"]
design = "design.json"
patience = 3

# Power of the drop analysis, from the bench's full-load run; the feed points come from supply_feeds.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/flow/nozzle_sensor.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nozzle_sensor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nozzle_sensor_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"


[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset passes two clk_core flops for both assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "the register reset asserts at once and is released through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/req_level"]
reason = "request level of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file/done_level"]
reason = "done level of the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/stage"]
reason = "the core's reset state, which holds back the acknowledge while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/req_write", "u_register_port/req_addr", "u_register_port/req_wdata"]
reason = "held fields, loaded by the core only behind the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_register_file/done_rdata"]
reason = "read data held by the core, loaded into reg_rdata only behind the synchronized done level"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[rebuilt]]
committed = "views/nozzle_sensor.lef"
built = "build/views/nozzle_sensor.lef"

[[rebuilt]]
committed = "views/nozzle_sensor_*.lib"
built = "build/views/nozzle_sensor_*.lib"

[[fault]]
name = "views_shift_from_func"
patch = "tests/faults/views_shift_from_func.patch"
command = "make views"
says = "scan_out[0] without clock-to-output"
needs = ["build/flow/final.odb", "build/flow/final.def", "build/flow/final.gds", "build/flow/final.v"]

[[fault]]
name = "memory_in_keepout"
build = "python3 tests/faults/floorplan_fault.py memory build/flow/placed.def"
command = "python3 scripts/check_floorplan.py build/flow/placed.def"
says = "FAIL keep-out cells"
needs = ["build/flow/placed.def"]

[[fault]]
name = "pin_on_wrong_edge"
build = "python3 tests/faults/floorplan_fault.py pin build/flow/placed.def"
command = "python3 scripts/check_floorplan.py build/flow/placed.def"
says = "FAIL pin sides"
needs = ["build/flow/placed.def"]

[[fault]]
name = "outline_too_square"
build = "python3 tests/faults/floorplan_fault.py aspect build/flow/placed.def"
command = "python3 scripts/check_floorplan.py build/flow/placed.def"
says = "FAIL outline aspect"
needs = ["build/flow/placed.def"]

[[fault]]
name = "router_short"
build = "python3 tests/faults/router_marker.py build/flow"
command = "python3 scripts/check_flow.py build/flow"
says = "FAIL router DRC markers"

[[fault]]
name = "lane_gates_bypassed"
build = "python3 tests/faults/bypass_gates.py build/flow/nozzle_sensor.v"
command = "python3 scripts/gating_share.py build/flow/nozzle_sensor.v"
says = "gating: FAIL"
needs = ["build/flow/nozzle_sensor.v"]

[[fault]]
name = "scan_chain_cut"
build = "make build/checks/layout/final.v && python3 tests/faults/cut_chain.py build/checks/layout/final.v"
command = "make scan-shift"
says = "the one never reached scan_out"
needs = ["build/flow/final.def"]

[[fault]]
name = "reg_ack_without_reset"
patch = "tests/faults/reg_ack_reset.patch"
command = "make four-state-rtl"
says = "reg_ack is x after reset"

[[fault]]
name = "idle_power_over_limit"
build = "python3 tests/faults/power_idle_clock.py"
command = "make power-ratio"
says = "over the limit of 15%"
