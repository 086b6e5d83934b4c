# -----------------------------------------------------------------------------
# rme_cluster.f : RTL files of the partition, package first
# -----------------------------------------------------------------------------
rtl/rme_pkg.sv
rtl/rme_clock_gate.sv
rtl/rme_sram_256x32.sv
rtl/rme_sram_256x64.sv
rtl/rme_sram_256x128.sv
rtl/rme_slot_buffer.sv
rtl/rme_merge.sv
rtl/rme_lane_match.sv
rtl/rme_lane_report.sv
rtl/rme_lane.sv
rtl/rme_cluster.sv
