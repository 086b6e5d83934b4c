// -----------------------------------------------------------------------------
// four_state_bad_top.sv : rme_top ports with an unreset ready flop
// -----------------------------------------------------------------------------

module rme_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  input  logic [3:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         test_se,
  input  logic [9:0]   test_si,
  output logic [9:0]   test_so
);

  // The ready flop holds its own value and has no reset, so it stays unknown.
  logic ready;

  always_ff @(posedge clk) begin
    ready <= ready & ~s_axis_tvalid;
  end

  assign s_axis_tready = ready;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata  = '0;
  assign apb_prdata    = '0;
  assign apb_pready    = 1'b1;
  assign apb_pslverr   = 1'b0;
  assign test_so       = '0;

endmodule
