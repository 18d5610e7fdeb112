include = ["signoff/nozzle_sensor.limits.toml", "signoff/supply_feeds.toml"]
design = "build/eco/access_once/design.json"
patience = 3

# Power of the drop analysis, from the bench's full-load run; the feed points come from supply_feeds.toml
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[files]
synth = "build/eco/access_once/synth/nozzle_sensor.v"
def = "build/eco/access_once/final.def"
gds = "build/eco/access_once/final.gds"

# A metal-only change: the masks below the first metal stay those of releases 2.0 and 2.1
[frozen]
start = "build/eco/faults_only/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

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
committed = "views/2.2/nozzle_sensor.lef"
built = "build/eco/access_once/src/build/views/nozzle_sensor.lef"

[[rebuilt]]
committed = "views/2.2/nozzle_sensor_*.lib"
built = "build/eco/access_once/src/build/views/nozzle_sensor_*.lib"

# Bounds on the change, derived in the implementation plan (Release 2.2)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

[[fault]]
name = "access_cell_added"
patch = "tests/faults/access_cell_added.patch"
build = "make access-eco"
fails = "frozen"
needs = ["build/eco/faults_only/final.odb", "build/eco/faults_only/final.def", "build/eco/faults_only/layout.stamp"]

[[fault]]
name = "access_repeated_after_core_reset"
patch = "tests/faults/access_repeat.patch"
fails = "bench"

[[fault]]
name = "access_spare_loaded"
build = "python3 tests/faults/spare_fault.py load build/eco/access_once/final.def"
command = "python3 scripts/check_spares.py build/eco/access_once/final.def --settings flow/settings_respin.tcl --used eco/faults_only/connections.txt --start build/respin/src/build/flow/final.def --used eco/access_once/connections.txt --start build/eco/faults_only/final.def"
says = "spares: FAIL cluster"
needs = ["build/eco/access_once/final.def", "build/eco/faults_only/final.def", "build/respin/src/build/flow/final.def"]
