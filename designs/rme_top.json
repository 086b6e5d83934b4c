{
  "top": "rme_top",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/rme_clock_gate.sv",
    "rtl/rme_synchronizer.sv",
    "rtl/rme_reset_sync.sv",
    "rtl/rme_cdc_handshake.sv",
    "rtl/rme_sram_256x32.sv",
    "rtl/rme_sram_256x64.sv",
    "rtl/rme_sram_256x128.sv",
    "rtl/rme_sram_128x64.sv",
    "rtl/rme_slot_buffer.sv",
    "rtl/rme_merge.sv",
    "rtl/rme_lane_match.sv",
    "rtl/rme_lane_report.sv",
    "rtl/rme_lane.sv",
    "rtl/rme_cluster.sv",
    "rtl/rme_ingress.sv",
    "rtl/rme_dispatcher.sv",
    "rtl/rme_context_store.sv",
    "rtl/rme_report_arbiter.sv",
    "rtl/rme_report_queue.sv",
    "rtl/rme_apb_regs.sv",
    "rtl/rme_config.sv",
    "rtl/rme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rme_top_tb",
    "files": [
      "tb/rme_tb_model.sv",
      "tb/rme_tb_sram_reads.sv",
      "tb/rme_tb_protocol.sv",
      "tb/rme_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flows",
      "+test=backpressure",
      "+test=malformed",
      "+test=tables",
      "+test=resets",
      "+test=longstream",
      "+test=latency",
      "+test=virus",
      "+test=config"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rme_model.py",
  "macros": ["rme_cluster", "fakeram7_256x32", "fakeram_256x64", "fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rme_top.mk", "sdc": ["flow/rme_top.func.sdc"]},
  "goal": {"figure": "bench_scan_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
