# -----------------------------------------------------------------------------
# rme_top.f : RTL files of the top, package first
# -----------------------------------------------------------------------------
rtl/rme_pkg.sv
rtl/rme_clock_gate.sv
rtl/rme_synchronizer.sv
rtl/rme_reset_sync.sv
rtl/rme_cdc_handshake.sv
rtl/rme_sram_256x32.sv
rtl/rme_sram_256x64.sv
rtl/rme_sram_256x128.sv
rtl/rme_sram_128x64.sv
rtl/rme_slot_buffer.sv
rtl/rme_merge.sv
rtl/rme_lane_match.sv
rtl/rme_lane_report.sv
rtl/rme_lane.sv
rtl/rme_cluster.sv
rtl/rme_ingress.sv
rtl/rme_dispatcher.sv
rtl/rme_context_store.sv
rtl/rme_report_arbiter.sv
rtl/rme_report_queue.sv
rtl/rme_apb_regs.sv
rtl/rme_config.sv
rtl/rme_top.sv
