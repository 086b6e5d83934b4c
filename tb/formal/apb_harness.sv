// -----------------------------------------------------------------------------
// apb_harness.sv : rme_top under a free APB master, for proofs
// -----------------------------------------------------------------------------

// The ingress and report ports are idle and test mode is off. The inputs
// follow the clock, APB and reset rules below. With SHORT_CORE_RESET a
// core reset needs its 16 clk periods alone.
// Read with the Yosys front end, which takes the widths as numbers.
module apb_harness (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        in_access
);

  logic [31:0] apb_prdata;

  rme_top top (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (128'h0),
    .s_axis_tkeep  (16'h0),
    .s_axis_tlast  (1'b0),
    .s_axis_tid    (8'h00),
    .s_axis_tuser  (4'h0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .test_se       (1'b0),
    .test_si       (10'h000),
    .test_so       ()
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // A formal step is half a clk period, and each pclk level lasts at least
  // nine steps, so that a pclk period spans at least nine clk periods
  // (10 ns against 1.111 ns). The phase between the clocks is free.
  logic       clk_last   = 1'b0;
  logic       pclk_last  = 1'b0;
  logic [3:0] pclk_level = 4'd9;
  logic       clk_rise;
  logic       pclk_rise;

  assign clk_rise  = clk && !clk_last;
  assign pclk_rise = pclk && !pclk_last;

  always @($global_clock) begin
    clk_last   <= clk;
    pclk_last  <= pclk;
    pclk_level <= (pclk != pclk_last) ? 4'd1 : (pclk_level == 4'd9) ? 4'd9 : pclk_level + 4'd1;
  end

  always @(*) begin
    assume (clk != clk_last);
    assume (pclk == pclk_last || pclk_level == 4'd9);
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // The master drives only at rising pclk edges. An access phase follows
  // each setup phase and lasts until pready, and a master may give up its
  // access while presetn is low.
  logic [50:0]      apb_inputs;
  logic [50:0]      apb_inputs_last = 51'h0;
  (* anyseq *) logic give_up;

  initial in_access = 1'b0;

  assign apb_inputs = {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb};

  always @($global_clock) begin
    apb_inputs_last <= apb_inputs;
  end

  always_ff @(posedge pclk) begin
    if (in_access) begin
      in_access <= !apb_pready && !(give_up && !presetn);
    end
    else begin
      in_access <= apb_psel;
    end
  end

  always @(*) begin
    assume (pclk_rise || apb_inputs == apb_inputs_last);
    assume (in_access ? apb_psel && apb_penable : !apb_penable);
  end

  // ---------------------------------------------------------------------------
  // Reset rule
  // ---------------------------------------------------------------------------

  // rst_n starts low, and each low pulse holds through at least 16 rising
  // clk edges and 4 rising pclk edges (specification, section 2.3). An edge
  // is counted only where rst_n was low in the step before it as well.
  logic       rst_n_last  = 1'b0;
  logic [4:0] reset_clks  = 5'd0;
  logic [2:0] reset_pclks = 3'd0;
  logic       first_step  = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    rst_n_last <= rst_n;
    if (rst_n) begin
      reset_clks  <= 5'd0;
      reset_pclks <= 3'd0;
    end
    else begin
      if (clk_rise && !rst_n_last && reset_clks != 5'd16) begin
        reset_clks <= reset_clks + 5'd1;
      end
      if (pclk_rise && !rst_n_last && reset_pclks != 3'd4) begin
        reset_pclks <= reset_pclks + 3'd1;
      end
    end
  end

  always @(*) begin
    assume (!first_step || !rst_n);
    assume (!rst_n || rst_n_last || reset_clks == 5'd16);
`ifndef SHORT_CORE_RESET
    assume (!rst_n || rst_n_last || reset_pclks == 3'd4);
`endif
  end

endmodule
