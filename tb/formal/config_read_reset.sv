// -----------------------------------------------------------------------------
// config_read_reset.sv : config engine idle while early read answers arrive
// -----------------------------------------------------------------------------

// Survivor 96 of the top's draw holds o_read high in reset in lane 0 of
// partition 0, so the partition raises cfg_rvalid once, with any cfg_rdata,
// in the first cycles after its reset, and shows nothing else at its pins.
// In the top those two pins reach only the read link registers and the
// config unit. The top is taken with its partitions and spine units cut
// out, and the claim is that no read answer that a partition gives while
// it is in reset or in the eight cycles after it reaches the config unit
// while its engine waits for a read.
// Read with the Yosys front end, which takes the widths as numbers.
module config_read_reset (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb
);

  localparam int EARLY_CYCLES = 8;

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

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

  // Nets of the top that the script joins after flattening
  logic         core_rst;
  logic         partition_rst;
  logic [3:0]   pin_rvalid;
  logic [127:0] pin_rdata;
  logic [3:0]   link_rvalid;
  logic [127:0] link_rdata;
  logic [2:0]   engine_state;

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
  logic             in_access       = 1'b0;
  (* anyseq *) logic give_up;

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

  // ---------------------------------------------------------------------------
  // Window of early answers
  // ---------------------------------------------------------------------------

  logic [3:0] partition_age = 4'd0;
  logic       early;
  logic       early_link    = 1'b0;

  always_ff @(posedge clk) begin
    if (partition_rst) begin
      partition_age <= 4'd0;
    end
    else if (partition_age != 4'(EARLY_CYCLES)) begin
      partition_age <= partition_age + 4'd1;
    end
    early_link <= early;
  end

  assign early = partition_rst || partition_age != 4'(EARLY_CYCLES);

  // ---------------------------------------------------------------------------
  // Read link registers
  // ---------------------------------------------------------------------------

  // The lines of rme_top's config link registers, checked against the
  // top's own
  logic [3:0]   copy_rvalid;
  logic [127:0] copy_rdata;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      copy_rvalid <= 4'h0;
    end
    else begin
      copy_rvalid <= pin_rvalid;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_link
    always_ff @(posedge clk) begin
      if (pin_rvalid[c]) begin
        copy_rdata[32*c +: 32] <= pin_rdata[32*c +: 32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Claim
  // ---------------------------------------------------------------------------

  // An answer given in the window reaches the config unit one cycle later,
  // and the engine must not be waiting then (ENGINE_READ_WAIT is 5).
  always @(*) begin
    assert (copy_rvalid == link_rvalid);
    assert (!early_link || engine_state != 3'd5);
  end

  for (genvar c = 0; c < 4; c++) begin : g_claim
    always @(*) begin
      assert (!link_rvalid[c] || copy_rdata[32*c +: 32] == link_rdata[32*c +: 32]);
    end
  end

`ifdef REACH
  // Under the same rules an answer can reach the unit in the window, and a
  // read after it can be waited for, so this assertion must fail.
  logic answered = 1'b0;

  always_ff @(posedge clk) begin
    if (early_link && |link_rvalid && !core_rst) begin
      answered <= 1'b1;
    end
  end

  always @(*) begin
    assert (!(answered && engine_state == 3'd5));
  end
`endif

endmodule
