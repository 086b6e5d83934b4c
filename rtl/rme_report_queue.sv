// -----------------------------------------------------------------------------
// rme_report_queue.sv : report FIFO with bypass and stream master
// -----------------------------------------------------------------------------

module rme_report_queue
  import rme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  // From the report arbiter
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [REPORT_W-1:0] in_data,

  // AXI4-Stream master
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [REPORT_W-1:0] m_axis_tdata,

  output logic                ev_report,
  output logic                ev_lost,
  output logic                empty
);

  // Checks start once the reset has been high for 8 cycles in a row. At
  // time zero every register is unknown, and in the netlist runs, which
  // start from random or all-ones states, the reset pipeline can read high
  // for its first few cycles (up to five in a partition) with no reset at
  // the ports. Eight in a row come only from the reset at the ports, whose
  // minimum length is 16 clk periods. The counter drives the checks alone, so
  // synthesis, which ignores assertions, removes it.
  logic [3:0] reset_run = 4'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= 4'd0;
    end
    else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  localparam int QUEUE_DEPTH = 128;

  logic [7:0]          queue_count;
  logic [6:0]          write_pointer;
  logic [6:0]          read_pointer;
  logic                queue_full;
  logic                queue_empty;
  logic                room;
  logic                read_now;
  logic                write_now;
  logic                bypass_now;
  logic [6:0]          sram_addr;
  logic [REPORT_W-1:0] sram_rdata;

  logic                bypass_valid;
  logic [REPORT_W-1:0] bypass_data;
  logic                bypass_clk;
  logic                read_valid;
  logic                stage_valid;
  logic [REPORT_W-1:0] stage_data;

  logic [1:0]          out_count;
  logic [1:0]          out_remain;
  logic                pop;
  logic [REPORT_W-1:0] out_data;
  logic [REPORT_W-1:0] skid_first;
  logic [REPORT_W-1:0] skid_second;
  logic                out_load;
  logic [1:0]          skid_load;
  logic                out_clk;
  logic [1:0]          skid_clk;

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  // The macro has one port, and each cycle either reads or writes it. A
  // read or a bypass starts only when the output stage can take it
  // without looking at m_axis_tready, which keeps that input off the SRAM
  // pins. A backlog is read ahead of new reports and drains at one per cycle.
  assign queue_full  = queue_count == 8'(QUEUE_DEPTH);
  assign queue_empty = queue_count == 8'd0;
  assign room        = (3'(out_count) + 3'(stage_valid)) <= 3'd2;
  assign read_now    = ~queue_empty & room;
  assign bypass_now  = queue_empty & room & in_valid;
  assign write_now   = in_valid & ~read_now & ~bypass_now & ~queue_full;
  assign in_ready    = ~read_now & ~queue_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count   <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      bypass_valid  <= 1'b0;
      read_valid    <= 1'b0;
    end
    else begin
      queue_count  <= queue_count + 8'(write_now) - 8'(read_now);
      bypass_valid <= bypass_now;
      read_valid   <= read_now;
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  assign sram_addr = read_now ? read_pointer : write_pointer;

  rme_sram_128x64 u_queue (
    .clk     (clk),
    .test_se (test_se),
    .ce      (read_now | write_now),
    .we      (write_now),
    .addr    (sram_addr),
    .wdata   (in_data),
    .rdata   (sram_rdata)
  );

  // Bypass register
  rme_clock_gate u_gate_bypass (
    .clk     (clk),
    .enable  (bypass_now),
    .test_se (test_se),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= in_data;
  end

  assign stage_valid = bypass_valid | read_valid;
  assign stage_data  = bypass_valid ? bypass_data : sram_rdata;

  // ---------------------------------------------------------------------------
  // Output register and skid entries
  // ---------------------------------------------------------------------------

  // The output register is the oldest of up to three reports, and the two
  // skid entries follow it in order.
  assign pop        = m_axis_tvalid & m_axis_tready;
  assign out_remain = out_count - 2'(pop);

  assign out_load     = (pop & (out_count >= 2'd2)) | (stage_valid & (out_remain == 2'd0));
  assign skid_load[0] = (pop & (out_count == 2'd3)) | (stage_valid & (out_remain == 2'd1));
  assign skid_load[1] = stage_valid & (out_remain == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
    end
    else begin
      out_count <= out_remain + 2'(stage_valid);
    end
  end

  rme_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load),
    .test_se (test_se),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= (pop & (out_count >= 2'd2)) ? skid_first : stage_data;
  end

  rme_clock_gate u_gate_skid_0 (
    .clk     (clk),
    .enable  (skid_load[0]),
    .test_se (test_se),
    .gclk    (skid_clk[0])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_first <= (pop & (out_count == 2'd3)) ? skid_second : stage_data;
  end

  rme_clock_gate u_gate_skid_1 (
    .clk     (clk),
    .enable  (skid_load[1]),
    .test_se (test_se),
    .gclk    (skid_clk[1])
  );

  always_ff @(posedge skid_clk[1]) begin
    skid_second <= stage_data;
  end

  assign m_axis_tvalid = (out_count != 2'd0) & ~rst;
  assign m_axis_tdata  = out_data;

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_report <= 1'b0;
      ev_lost   <= 1'b0;
    end
    else begin
      ev_report <= pop;
      ev_lost   <= pop & out_data[RPT_LOST];
    end
  end

  assign empty = queue_empty & ~stage_valid & (out_count == 2'd0);

  assert property (@(posedge clk) disable iff (rst || !checks_on) !(stage_valid && out_remain == 2'd3));

endmodule
