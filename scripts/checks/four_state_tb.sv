// -----------------------------------------------------------------------------
// four_state_tb.sv : control outputs of rme_top known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF   = 0.5555;
  localparam real PCLK_HALF  = 5.0;
  localparam real RESET_NS   = 100.3;
  localparam int  CHECK_PCLK = 40;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [7:0]   s_axis_tid;
  logic [3:0]   s_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [63:0]  m_axis_tdata;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode;
  logic         test_se;
  logic [9:0]   test_si;
  wire  [9:0]   test_so;

  logic         checking;
  int           samples;
  int           unknown_tready;
  int           unknown_tvalid;
  int           unknown_pready;
  int           unknown_pslverr;
  int           unknown_test_so;
  int           unknown_tdata;
  int           unknown_prdata;
  int           failed;

  rme_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so)
  );

  // Clocks, 900 MHz and 100 MHz
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Both resets from time zero, idle interfaces, function mode
  initial begin
    rst_n         = 1'b0;
    presetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tid    = '0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_pstrb     = '0;
    test_mode     = 1'b0;
    test_se       = 1'b0;
    test_si       = '0;
    checking      = 1'b0;
    samples       = 0;

    // The resets are held for 90 clk and 10 pclk periods, longer than each
    // minimum, and released between edges of both clocks.
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("four_state: resets released at %0.1f ns", $realtime);
    checking = 1'b1;
    repeat (CHECK_PCLK) @(posedge pclk);
    checking = 1'b0;

    failed = (unknown_tready > 0) + (unknown_tvalid > 0) + (unknown_pready > 0) +
             (unknown_pslverr > 0) + (unknown_test_so > 0);
    $display("four_state: %0d samples over %0d pclk periods after reset", samples, CHECK_PCLK);
    report("s_axis_tready", unknown_tready, 1);
    report("m_axis_tvalid", unknown_tvalid, 1);
    report("apb_pready",    unknown_pready, 1);
    report("apb_pslverr",   unknown_pslverr, 1);
    report("test_so",       unknown_test_so, 1);
    report("m_axis_tdata",  unknown_tdata, 0);
    report("apb_prdata",    unknown_prdata, 0);
    if (samples == 0) begin
      $display("four_state: FAIL no sample taken");
    end
    else if (failed == 0) begin
      $display("four_state: PASS every control output known after reset");
    end
    else begin
      $display("four_state: FAIL %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

  // Sampled at both falling edges, once the outputs have settled
  always @(negedge clk or negedge pclk) begin
    if (checking) begin
      samples++;
      unknown_tready  += $isunknown(s_axis_tready);
      unknown_tvalid  += $isunknown(m_axis_tvalid);
      unknown_pready  += $isunknown(apb_pready);
      unknown_pslverr += $isunknown(apb_pslverr);
      unknown_test_so += $isunknown(test_so);
      unknown_tdata   += $isunknown(m_axis_tdata);
      unknown_prdata  += $isunknown(apb_prdata);
    end
  end

  task automatic report(input string name, input int unknown, input bit control);
    string verdict;
    if (!control) begin
      verdict = "note";
    end
    else if (unknown > 0) begin
      verdict = "FAIL";
    end
    else begin
      verdict = "ok  ";
    end
    $display("four_state: %s %-14s unknown in %0d of %0d samples", verdict, name, unknown, samples);
  endtask

endmodule
