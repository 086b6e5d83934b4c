// -----------------------------------------------------------------------------
// free_srams.sv : SRAM models with free read data, for proofs
// -----------------------------------------------------------------------------

// A property that holds for any read data holds for the macros as well.

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  (* anyseq *) logic [31:0] free;
  assign rd_out = free;
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  (* anyseq *) logic [63:0] free;
  assign rd_out = free;
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  (* anyseq *) logic [127:0] free;
  assign rd_out = free;
endmodule
