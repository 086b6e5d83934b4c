// -----------------------------------------------------------------------------
// rme_sram_256x64.sv : wrapper of the fakeram_256x64 SRAM macro
// -----------------------------------------------------------------------------

module rme_sram_256x64 (
  input  logic         clk,
  input  logic         test_se,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable is held low during scan shift, so that shifting never reads
  // or writes the array.
  logic ce_gated;

  assign ce_gated = ce & ~test_se;

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
