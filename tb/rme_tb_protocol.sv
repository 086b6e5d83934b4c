// -----------------------------------------------------------------------------
// rme_tb_protocol.sv : AXI4-Stream and APB checks on the top ports
// -----------------------------------------------------------------------------

module rme_tb_protocol (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         armed,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [63:0]  m_axis_tdata,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  output int           errors,
  output logic         core_quiet,
  output logic         apb_quiet
);

  int     core_low_edges  = 0;
  int     core_high_edges = 100;
  int     apb_low_edges   = 0;
  int     apb_high_edges  = 100;
  longint core_edge       = 0;
  bit     report_waiting  = 1'b0;
  bit     [63:0] report_word = '0;

  initial begin
    errors     = 0;
    core_quiet = 1'b0;
    apb_quiet  = 1'b0;
  end

  task automatic complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR protocol: %s (clk edge %0d, %0t)", text, core_edge, $realtime);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  // The synchronized reset asserts at the second edge that samples rst_n low,
  // so the ports are judged from the third such edge until two edges after the
  // release.
  always @(posedge clk) begin
    core_edge++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      if (core_high_edges == 0 && core_low_edges < 3) begin
        core_high_edges = 100;
      end
      else begin
        core_high_edges++;
      end
      core_low_edges = 0;
    end
    core_quiet = rst_n ? (core_high_edges <= 2) : (core_low_edges >= 3);

    if (armed && core_quiet) begin
      if (s_axis_tvalid && s_axis_tready) begin
        complain("ingress transfer while the core domain is in reset");
      end
      if (m_axis_tvalid) begin
        complain("m_axis_tvalid while the core domain is in reset");
      end
    end

    // A report beat stays valid and stable until it is taken
    if (armed && report_waiting && rst_n && !core_quiet) begin
      if (!m_axis_tvalid) begin
        complain("m_axis_tvalid fell before the report was accepted");
      end
      else if (m_axis_tdata != report_word) begin
        complain($sformatf("m_axis_tdata changed from %016h to %016h while waiting", report_word, m_axis_tdata));
      end
    end
    report_waiting = m_axis_tvalid && !m_axis_tready && rst_n;
    report_word    = m_axis_tdata;
  end

  // ---------------------------------------------------------------------------
  // APB domain
  // ---------------------------------------------------------------------------

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    else begin
      if (apb_high_edges == 0 && apb_low_edges < 3) begin
        apb_high_edges = 100;
      end
      else begin
        apb_high_edges++;
      end
      apb_low_edges = 0;
    end
    apb_quiet = presetn ? (apb_high_edges <= 2) : (apb_low_edges >= 3);

    if (armed && apb_quiet && apb_pready) begin
      complain("apb_pready while the APB domain is in reset");
    end
    if (armed && !apb_quiet) begin
      if (apb_pready && !(apb_psel && apb_penable)) begin
        complain("apb_pready outside the access phase");
      end
      if (apb_pslverr && !(apb_psel && apb_penable)) begin
        complain("apb_pslverr outside the access phase");
      end
    end
  end

endmodule
