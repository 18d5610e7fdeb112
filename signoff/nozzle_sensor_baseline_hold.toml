include = ["signoff/nozzle_sensor.limits.toml", "signoff/supply_feeds.toml"]
design = "build/eco/baseline_hold/design.json"
patience = 3

# Power of the drop analysis, from the bench's full-load run; the feed points come from supply_feeds.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/eco/baseline_hold/synth/nozzle_sensor.v"
def = "build/eco/baseline_hold/final.def"
gds = "build/eco/baseline_hold/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["placement", "pins", "pin_order", "outline"]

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
committed = "views/1.1/nozzle_sensor.lef"
built = "build/eco/baseline_hold/src/build/views/nozzle_sensor.lef"

[[rebuilt]]
committed = "views/1.1/nozzle_sensor_*.lib"
built = "build/eco/baseline_hold/src/build/views/nozzle_sensor_*.lib"

# Bounds on the change, derived in the implementation plan (Release 1.1 ECO) from the patch's 14 synthesized cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 56

[[goal]]
figure = "nets_rerouted"
max = 560

[[fault]]
name = "eco_flop_unchained"
patch = "tests/faults/eco_flop_unchained.patch"
command = "make eco-layout"
says = "scan flops are on no chain"
needs = ["build/flow/final.odb", "build/flow/final.def", "build/flow/final.v", "build/eco/baseline_hold/synth/nozzle_sensor.v"]

[[fault]]
name = "eco_cell_moved"
build = "python3 tests/faults/move_cell.py build/eco/baseline_hold/final.def"
fails = "frozen"
needs = ["build/flow/final.def", "build/eco/baseline_hold/final.def"]
