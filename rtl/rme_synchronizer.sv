// -----------------------------------------------------------------------------
// rme_synchronizer.sv : two-stage synchronizer for one bit
// -----------------------------------------------------------------------------

module rme_synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, because raw resets pass through them too.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
