// -----------------------------------------------------------------------------
// rme_ingress.sv : ingress stream port register and skid buffer
// -----------------------------------------------------------------------------

module rme_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_se,
  input  logic         enable,

  // AXI4-Stream slave
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  input  logic [3:0]   s_axis_tuser,

  // To the dispatcher
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic [7:0]   out_id,
  output logic [3:0]   out_user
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

  localparam int BEAT_W = 128 + 16 + 1 + 8 + 4;

  logic              ready_q;
  logic              accept;
  logic [BEAT_W-1:0] port_beat;
  logic              head_valid;
  logic [BEAT_W-1:0] head_beat;
  logic              head_load;
  logic              head_clk;
  logic              skid_valid;
  logic              skid_valid_next;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_load;
  logic              skid_clk;

  assign port_beat = {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tid, s_axis_tuser};

  // tready comes from a register, so a beat that arrives while the head
  // register is held waits in the skid register.
  assign s_axis_tready = ready_q & ~rst;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  assign head_load = (~head_valid | out_ready) & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end
    else if (~head_valid | out_ready) begin
      head_valid <= skid_valid | accept;
    end
  end

  rme_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .test_se (test_se),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : port_beat;
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------

  assign skid_load = accept & head_valid & ~out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid & out_ready) begin
      skid_valid_next = 1'b0;
    end
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end
    else begin
      skid_valid <= skid_valid_next;
      ready_q    <= enable & ~skid_valid_next;
    end
  end

  rme_clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (skid_load),
    .test_se (test_se),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign out_valid = head_valid;
  assign {out_data, out_keep, out_last, out_id, out_user} = head_beat;

  assert property (@(posedge clk) disable iff (rst || !checks_on) !(skid_load && skid_valid));

endmodule
