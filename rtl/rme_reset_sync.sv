// -----------------------------------------------------------------------------
// rme_reset_sync.sv : reset synchronizer, active-low in, active-high out
// -----------------------------------------------------------------------------

module rme_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // Assertion and release both pass the two stages. The domain therefore
  // enters and leaves reset on its own clock edges.
  logic reset_n_sync;

  rme_synchronizer u_sync (
    .clk (clk),
    .d   (reset_n),
    .q   (reset_n_sync)
  );

  assign rst = ~reset_n_sync;

endmodule
