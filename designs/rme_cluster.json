{
  "top": "rme_cluster",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/rme_clock_gate.sv",
    "rtl/rme_sram_256x32.sv",
    "rtl/rme_sram_256x64.sv",
    "rtl/rme_sram_256x128.sv",
    "rtl/rme_slot_buffer.sv",
    "rtl/rme_merge.sv",
    "rtl/rme_lane_match.sv",
    "rtl/rme_lane_report.sv",
    "rtl/rme_lane.sv",
    "rtl/rme_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": {
    "top": "rme_cluster_tb",
    "files": [
      "tb/rme_tb_model.sv",
      "tb/rme_tb_sram_reads.sv",
      "tb/rme_cluster_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flows",
      "+test=backpressure",
      "+test=link",
      "+test=config",
      "+test=resets",
      "+test=stale",
      "+test=longstream",
      "+test=latency",
      "+test=virus"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rme_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/rme_cluster.mk", "sdc": ["flow/rme_cluster.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
