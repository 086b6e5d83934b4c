// -----------------------------------------------------------------------------
// rme_clock_gate.sv : integrated clock gate with scan enable
// -----------------------------------------------------------------------------

module rme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_se,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_se),
    .GCLK (gclk)
  );

endmodule
