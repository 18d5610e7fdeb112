include = ["signoff/nozzle_sensor.limits.toml", "signoff/supply_feeds.toml"]
design = "build/respin/design.json"
patience = 3

# Power of the drop analysis, from the bench's full-load run; the feed points come from supply_feeds.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/respin/src/build/flow/nozzle_sensor.v"
def = "build/respin/src/build/flow/final.def"
gds = "build/respin/src/build/flow/final.gds"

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
committed = "views/2.0/nozzle_sensor.lef"
built = "build/respin/src/build/views/nozzle_sensor.lef"

[[rebuilt]]
committed = "views/2.0/nozzle_sensor_*.lib"
built = "build/respin/src/build/views/nozzle_sensor_*.lib"

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/spare_fault.py untie build/respin/src/build/flow/final.def"
command = "python3 scripts/check_spares.py build/respin/src/build/flow/final.def --settings flow/settings_respin.tcl"
says = "is not on a low tie net of its cluster"
needs = ["build/respin/src/build/flow/final.def"]

[[fault]]
name = "spare_output_loaded"
build = "python3 tests/faults/spare_fault.py load build/respin/src/build/flow/final.def"
command = "python3 scripts/check_spares.py build/respin/src/build/flow/final.def --settings flow/settings_respin.tcl"
says = "spares: FAIL cluster"
needs = ["build/respin/src/build/flow/final.def"]
