// -----------------------------------------------------------------------------
// fakeram_256x128.sv : one-row model of the SRAM for proofs
// -----------------------------------------------------------------------------

// Holds only the row at watch, which the proof leaves free. A read of any
// other row returns a free value, so a property that reads only the watched
// row holds for the full macro at every row.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out,
  input  logic [7:0]   watch
);

  (* anyseq *) logic [127:0] other;

  logic [127:0] row = '0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == watch) begin
        row <= wd_in;
      end
      rd_out <= (addr_in == watch) ? row : other;
    end
    else begin
      rd_out <= other;
    end
  end

endmodule
