# -----------------------------------------------------------------------------
# config_read_idle.tcl : join the registers of both config units
# -----------------------------------------------------------------------------

# Registers and clock-gate latches of rme_config, with their widths in bits
set registers {
  enable 1
  quiet_count 5
  ev_bytes_q 5
  ev_error_q 1
  ev_evict_q 1
  ev_report_q 1
  ev_lost_q 1
  g_counter[0].value 32
  g_counter[1].value 32
  g_counter[2].value 32
  g_counter[3].value 32
  g_counter[4].value 32
  group_start 56
  cmd_row 8
  cmd_table 2
  cmd_write 1
  cmd_fill 1
  cmd_read_lane 3
  cmd_lane_mask 8
  g_table_word[0].wdata_value 32
  g_table_word[1].wdata_value 32
  g_table_word[2].wdata_value 32
  g_table_word[3].wdata_value 32
  g_table_word[0].rdata_value 32
  g_table_word[1].rdata_value 32
  g_table_word[2].rdata_value 32
  g_table_word[3].rdata_value 32
  engine_state 3
  engine_word 2
  engine_row 8
  engine_spacing 3
  engine_drain 4
  engine_group 3
  cfg_valid 4
  cfg_lane_mask 8
  cfg_op 2
  cfg_table 2
  cfg_addr 8
  cfg_word 2
  cfg_data 32
  g_counter[0].u_gate_counter.u_icg.enable_latched 1
  g_counter[1].u_gate_counter.u_icg.enable_latched 1
  g_counter[2].u_gate_counter.u_icg.enable_latched 1
  g_counter[3].u_gate_counter.u_icg.enable_latched 1
  g_counter[4].u_gate_counter.u_icg.enable_latched 1
  g_table_word[0].u_gate_wdata.u_icg.enable_latched 1
  g_table_word[1].u_gate_wdata.u_icg.enable_latched 1
  g_table_word[2].u_gate_wdata.u_icg.enable_latched 1
  g_table_word[3].u_gate_wdata.u_icg.enable_latched 1
  g_table_word[0].u_gate_rdata.u_icg.enable_latched 1
  g_table_word[1].u_gate_rdata.u_icg.enable_latched 1
  g_table_word[2].u_gate_rdata.u_icg.enable_latched 1
  g_table_word[3].u_gate_rdata.u_icg.enable_latched 1
  u_gate_link.u_icg.enable_latched 1
}

# Each unit's registers in order into its state vector of the wrapper
yosys cd config_read_idle
foreach unit {original mutant} {
  set low 0
  foreach {name width} $registers {
    set high [expr {$low + $width - 1}]
    yosys connect -nounset -set ${unit}_state\[$high:$low\] \\$unit.$name
    set low [expr {$high + 1}]
  }
}
yosys cd ..
