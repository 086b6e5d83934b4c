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

  apb_harness harness (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pready  (),
    .apb_pslverr (),
    .in_access   ()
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
