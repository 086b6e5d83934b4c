// -----------------------------------------------------------------------------
// rme_sram_256x128.sv : wrapper of the fakeram_256x128 SRAM macro
// -----------------------------------------------------------------------------

module rme_sram_256x128 (
  input  logic         clk,
  input  logic         test_se,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Chip enable is held low during scan shift, so that shifting never reads
  // or writes the array.
  logic ce_gated;

  assign ce_gated = ce & ~test_se;

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
