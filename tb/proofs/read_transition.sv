// -----------------------------------------------------------------------------
// read_transition.sv : read answers of a lane with read_transition mutated
// -----------------------------------------------------------------------------

module read_transition (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        lane_id,
  input  logic              in_valid,
  input  logic [1:0]        in_slot,
  input  logic [1:0]        in_type,
  input  logic [2:0]        in_count,
  input  logic              in_last,
  input  logic [63:0]       in_data,
  input  logic              out_credit,
  input  logic              cfg_valid,
  input  logic [1:0]        cfg_op,
  input  logic [1:0]        cfg_table,
  input  logic [7:0]        cfg_addr,
  input  logic [1:0]        cfg_word,
  input  logic [31:0]       cfg_data
);

  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [31:0] mutant_rdata;

  read_transition_pair u_pair (
    .clk          (clk),
    .rst          (rst),
    .lane_id      (lane_id),
    .in_valid     (in_valid),
    .in_slot      (in_slot),
    .in_type      (in_type),
    .in_count     (in_count),
    .in_last      (in_last),
    .in_data      (in_data),
    .out_credit   (out_credit),
    .cfg_valid    (cfg_valid),
    .cfg_op       (cfg_op),
    .cfg_table    (cfg_table),
    .cfg_addr     (cfg_addr),
    .cfg_word     (cfg_word),
    .cfg_data     (cfg_data),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .mutant_rdata (mutant_rdata)
  );

  // ---------------------------------------------------------------------------
  // Input rule of the config link
  // ---------------------------------------------------------------------------

  // Table commands and data words to a lane are at least four cycles apart.
  // Register commands are not counted.
  logic       table_command;
  logic [2:0] since = 3'd0;

  assign table_command = cfg_valid && cfg_op != 2'd3;

  always_ff @(posedge clk) begin
    if (table_command) begin
      since <= 3'd1;
    end
    else if (since != 3'd0 && since != 3'd4) begin
      since <= since + 3'd1;
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b1;
    end
  end

  // A formal step is half a clk period, and the inputs change only in the
  // step of a rising edge.
  logic [124:0] inputs;

  assign inputs = {rst, lane_id, in_valid, in_slot, in_type, in_count, in_last, in_data, out_credit, cfg_valid,
                   cfg_op, cfg_table, cfg_addr, cfg_word, cfg_data};

  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!(clk && !$past(clk))) begin
      assume (inputs == $past(inputs));
    end
`ifndef CROWDED
    assume (!table_command || since == 3'd0 || since == 3'd4);
`endif
    if (started) begin
      assert (!cfg_rvalid || cfg_rdata == mutant_rdata);
    end
  end

endmodule
