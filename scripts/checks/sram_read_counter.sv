// -----------------------------------------------------------------------------
// sram_read_counter.sv : chip-enable count of one SRAM macro
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_read_counter (
  input logic clk,
  input logic ce
);

  import rme_tb_sram_reads::*;

  int index;

  initial begin
    index = add_macro($sformatf("%m"));
  end

  always @(posedge clk) begin
    if ($realtime > window_from_ns + SLACK_NS && $realtime < window_to_ns + SLACK_NS) begin
      macro_edges[index]++;
      if (ce === 1'b1) begin
        macro_reads[index]++;
      end
    end
  end

endmodule
