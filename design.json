{
  "top": "nozzle_sensor",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/lane.sv",
    "rtl/lane_tile.sv",
    "rtl/peak_merge.sv",
    "rtl/ingest.sv",
    "rtl/sequencer.sv",
    "rtl/classifier.sv",
    "rtl/result_queue.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/nozzle_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "clk_reg", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nozzle_sensor_tb",
    "files": ["tb/nozzle_sensor_tb_pkg.sv", "tb/nozzle_sensor_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=product +seed=2",
      "+test=idle +seed=3",
      "+test=registers +seed=4",
      "+test=backpressure +seed=5",
      "+test=digitizer +seed=6",
      "+test=baseline +seed=7",
      "+test=first_after_idle +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_cross +seed=11",
      "+test=reset_both +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nozzle_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/nozzle_sensor_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
