# -----------------------------------------------------------------------------
# rme_cluster.shift.sdc : scan-shift constraints of the partition
# -----------------------------------------------------------------------------

# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so their own delays take a
# 10% derate in place of the 5% on cells.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift holds both test inputs high, which selects the scan inputs of every
# flip-flop, opens every clock gate and holds every SRAM enable low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

# Timing views are written with ideal drivers (::ideal_drivers set to 1
# before this file is read), because the view would count a driving cell
# into every arc. A later set_drive does not remove the cell.
if {![info exists ::ideal_drivers] || !$::ideal_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which the
# procedure below finds once the tree is built.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

# The top keeps the same share of the shift period as of the function-mode
# cycle, 7500 ps, and the partition the rest.
set core_clock [at_mean_arrival clk]

# Scan chains
set_input_delay  {*}$core_clock -max 7500 [get_ports test_si[*]]
set_input_delay  {*}$core_clock -min 0    [get_ports test_si[*]]
set_output_delay {*}$core_clock -max 7500 [get_ports test_so[*]]
set_output_delay {*}$core_clock -min 0    [get_ports test_so[*]]

# In links
set in_link_inputs  [get_ports {l*_in_valid l*_in_slot[*] l*_in_type[*] l*_in_count[*] l*_in_last l*_in_data[*]}]
set in_link_outputs [get_ports {l*_in_credit_valid l*_in_credit_slot[*] l*_in_credit_count[*]}]

set_input_delay  {*}$core_clock -max 7500 $in_link_inputs
set_input_delay  {*}$core_clock -min 0    $in_link_inputs
set_output_delay {*}$core_clock -max 7500 $in_link_outputs
set_output_delay {*}$core_clock -min 0    $in_link_outputs

# Out links
set out_link_inputs  [get_ports l*_out_credit]
set out_link_outputs [get_ports {l*_out_valid l*_out_type l*_out_index[*] l*_out_data[*]}]

set_input_delay  {*}$core_clock -max 7500 $out_link_inputs
set_input_delay  {*}$core_clock -min 0    $out_link_inputs
set_output_delay {*}$core_clock -max 7500 $out_link_outputs
set_output_delay {*}$core_clock -min 0    $out_link_outputs

# Config link
set config_inputs  [get_ports {cfg_valid cfg_op[*] cfg_lane_mask[*] cfg_table[*] cfg_addr[*] cfg_word[*] cfg_data[*]}]
set config_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]

set_input_delay  {*}$core_clock -max 7500 $config_inputs
set_input_delay  {*}$core_clock -min 0    $config_inputs
set_output_delay {*}$core_clock -max 7500 $config_outputs
set_output_delay {*}$core_clock -min 0    $config_outputs

# Reset and partition number
set control_inputs [get_ports {core_rst cluster_id[*]}]

set_input_delay  {*}$core_clock -max 7500 $control_inputs
set_input_delay  {*}$core_clock -min 0    $control_inputs
