// -----------------------------------------------------------------------------
// rme_report_arbiter.sv : report buffers and round robin over the lanes
// -----------------------------------------------------------------------------

module rme_report_arbiter
  import rme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_se,

  // Report beats from the out links
  input  logic [LANES-1:0]               in_valid,
  input  logic [LANES-1:0][RPT_EOS:0]    in_data,
  output logic [LANES-1:0]               in_credit,

  // To the report queue
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [REPORT_W-1:0]            out_data,

  output logic                           empty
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

  localparam int DEPTH = 4;

  // Bits above EOS are zero in every report word and are neither taken
  // from the links nor stored.
  localparam int STORED_W = RPT_EOS + 1;

  logic [LANES-1:0]                         request;
  logic [LANES-1:0]                         masked;
  logic [LANES-1:0]                         grant;
  logic [LANES-1:0]                         last_grant;
  logic [LANES-1:0]                         above_last;
  logic [LANES-1:0]                         buffered;
  logic                                     any_request;
  logic                                     out_load;
  logic                                     out_clk;
  logic [LANES-1:0][STORED_W-1:0]           head;
  logic [STORED_W-1:0]                      selected;
  logic [STORED_W-1:0]                      out_stored;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------

  // A lane has at most four reports in flight, one per credit, and its
  // buffer cannot overflow. A report that finds the buffer empty can leave
  // in the cycle it arrives, as the last source of its lane.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0]       count;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic             push;
    logic             pop;
    logic             bypass;
    logic [DEPTH-1:0] entry_clk;
    logic [DEPTH-1:0][STORED_W-1:0] values;

    assign buffered[l] = count != 3'd0;
    assign bypass      = out_load & grant[l] & ~buffered[l];
    assign pop         = out_load & grant[l] & buffered[l];
    assign push        = in_valid[l] & ~bypass;

    always_ff @(posedge clk) begin
      if (rst) begin
        count         <= 3'd0;
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
      end
      else begin
        count <= count + 3'(push) - 3'(pop);
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
        end
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic [STORED_W-1:0] value;

      rme_clock_gate u_gate_entry (
        .clk     (clk),
        .enable  (push & (write_pointer == 2'(e))),
        .test_se (test_se),
        .gclk    (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        value <= in_data[l];
      end

      assign values[e] = value;
    end

    // The head of the lane's buffer, or the arriving report when the buffer
    // is empty, is chosen without the grant, next to the lane's entries, so
    // that only the grant's final select is left for the die center.
    assign head[l] = buffered[l] ? values[read_pointer] : in_data[l];

    assert property (@(posedge clk) disable iff (rst || !checks_on) !(push && !pop && count == 3'(DEPTH)));
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  assign request     = buffered | in_valid;
  assign any_request = |request;
  assign out_load    = ~out_valid | out_ready;

  // The search starts above the last grant and wraps to lane 0.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      above_last[l] = |(last_grant & ((LANES'(1) << l) - LANES'(1)));
    end
  end

  assign masked = request & above_last;

  always_comb begin
    if (|masked) begin
      grant = masked & (~masked + 1'b1);
    end
    else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= LANES'(1) << (LANES - 1);
    end
    else if (out_load & any_request) begin
      last_grant <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and credits
  // ---------------------------------------------------------------------------

  // The head of every lane is a source, masked by the one-hot grant.
  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (head[l] & {STORED_W{grant[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_credit <= '0;
    end
    else begin
      if (out_load) begin
        out_valid <= any_request;
      end
      in_credit <= out_load ? grant : '0;
    end
  end

  rme_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (out_load & any_request),
    .test_se (test_se),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_stored <= selected;
  end

  assign out_data = {{(REPORT_W - STORED_W){1'b0}}, out_stored};
  assign empty    = ~(|buffered) & ~out_valid;

endmodule
