# -----------------------------------------------------------------------------
# table_write_lane.tcl : join the lane macro pins to the wrapper
# -----------------------------------------------------------------------------

yosys cd table_write_lane
foreach lane {0 1} {
  set index [expr {4 * $lane}]
  foreach macro {u_class u_next u_opidx u_opcode} {
    set sram cluster.u_lane_$lane.$macro.u_sram
    yosys connect -nounset -set macro_ce\[$index\] $sram.ce_in
    yosys connect -nounset -set macro_we\[$index\] $sram.we_in
    yosys connect -nounset -set macro_addr\[[expr {8 * $index + 7}]:[expr {8 * $index}]\] $sram.addr_in
    incr index
  }
}
yosys cd ..
