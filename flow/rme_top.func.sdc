# -----------------------------------------------------------------------------
# rme_top.func.sdc : function-mode constraints of the top
# -----------------------------------------------------------------------------

# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so their own delays take a
# 10% derate in place of the 5% on cells. The partition's memories are loaded
# only when the top is timed flat with its partitions, and are skipped when
# absent.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late  -cell_delay 1.10 $macro_cells
  }
}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# The partitions' timing views carry no slew limit on their pins, so the
# kit's 320 ps from Liberty is set on the design as a whole, and the nets
# into the partitions and between them are held to it too.
set_max_transition 320 [current_design]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Function mode holds both test inputs low, which selects the functional D
# inputs, leaves the clock gates to their enables and frees the SRAM enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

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

set core_clock [at_mean_arrival clk]

# Ingress stream
set ingress_inputs  [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tid[*] s_axis_tuser[*]}]
set ingress_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_clock -max 450 $ingress_inputs
set_input_delay  {*}$core_clock -min 0   $ingress_inputs
set_output_delay {*}$core_clock -max 450 $ingress_outputs
set_output_delay {*}$core_clock -min 0   $ingress_outputs

# Report stream
set report_inputs  [get_ports m_axis_tready]
set report_outputs [get_ports {m_axis_tvalid m_axis_tdata[*]}]

set_input_delay  {*}$core_clock -max 500 $report_inputs
set_input_delay  {*}$core_clock -min 0   $report_inputs
set_output_delay {*}$core_clock -max 500 $report_outputs
set_output_delay {*}$core_clock -min 0   $report_outputs

# Scan chains 0 to 8
set core_scan_inputs  [get_ports {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5] test_si[6] test_si[7] test_si[8]}]
set core_scan_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6] test_so[7] test_so[8]}]

set_input_delay  {*}$core_clock -max 450 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# -----------------------------------------------------------------------------
# APB clock interfaces
# -----------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

# APB port
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_clock -max 4500 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Scan chain 9
set_input_delay  {*}$apb_clock -max 4500 [get_ports test_si[9]]
set_input_delay  {*}$apb_clock -min 0    [get_ports test_si[9]]
set_output_delay {*}$apb_clock -max 4500 [get_ports test_so[9]]
set_output_delay {*}$apb_clock -min 0    [get_ports test_so[9]]

# -----------------------------------------------------------------------------
# Raw resets
# -----------------------------------------------------------------------------

# rst_n and presetn are asynchronous to both clocks and feed only the first
# stage of their synchronizers. Bound them so that the stage stays near its
# pin, and cut hold, which has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

# The pclk domain holds only the APB staging registers and its synchronizers,
# so every path between the clocks is a handshake request, acknowledge or
# held word, or a synchronized reset. Bound each direction so that the
# held data settles well inside the two-stage synchronizer delay, and cut
# hold, because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
