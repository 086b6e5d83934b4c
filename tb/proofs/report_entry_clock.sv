// -----------------------------------------------------------------------------
// report_entry_clock.sv : report buffer against an inverted entry clock
// -----------------------------------------------------------------------------

module report_entry_clock (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  lane_id,
  input  logic [7:0]  flow,
  input  logic [2:0]  group,
  input  logic [1:0]  slot,
  input  logic        sat,
  input  logic        first_valid,
  input  logic [5:0]  first_rule,
  input  logic [15:0] first_start,
  input  logic [15:0] first_end,
  input  logic        first_lost,
  input  logic        first_eos,
  input  logic        second_valid,
  input  logic [5:0]  second_rule,
  input  logic [15:0] second_start,
  input  logic [15:0] second_end,
  input  logic        second_eos,
  input  logic [2:0]  reserved,
  input  logic        enter,
  input  logic        evict_valid,
  input  logic [1:0]  evict_slot,
  input  logic [63:0] context_beat,
  input  logic        out_credit
);

  logic [1:0]             room;
  logic [1:0][1:0]        context_slot;
  logic [1:0][1:0]        context_index;
  logic [1:0]             out_valid;
  logic [1:0]             out_type;
  logic [1:0][1:0]        out_index;
  logic [1:0][63:0]       out_data;
  logic [1:0][3:0]        count;
  logic [1:0][3:0]        write_pointer;
  logic [1:0][3:0]        read_pointer;
  logic [1:0][2:0]        credits;
  logic [1:0][8:0]        context_state;
  logic [1:0][10:0][53:0] entry;

  report_entry_pair u_pair (
    .clk           (clk),
    .rst           (rst),
    .lane_id       (lane_id),
    .flow          (flow),
    .group         (group),
    .slot          (slot),
    .sat           (sat),
    .first_valid   (first_valid),
    .first_rule    (first_rule),
    .first_start   (first_start),
    .first_end     (first_end),
    .first_lost    (first_lost),
    .first_eos     (first_eos),
    .second_valid  (second_valid),
    .second_rule   (second_rule),
    .second_start  (second_start),
    .second_end    (second_end),
    .second_eos    (second_eos),
    .reserved      (reserved),
    .evict_valid   (evict_valid),
    .evict_slot    (evict_slot),
    .context_beat  (context_beat),
    .out_credit    (out_credit),
    .room          (room),
    .context_slot  (context_slot),
    .context_index (context_index),
    .out_valid     (out_valid),
    .out_type      (out_type),
    .out_index     (out_index),
    .out_data      (out_data),
    .count         (count),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer),
    .credits       (credits),
    .context_state (context_state),
    .entry         (entry)
  );

  // ---------------------------------------------------------------------------
  // Input rules
  // ---------------------------------------------------------------------------

  // A formal step is half a clk period. Every input comes from a register
  // on the rising edge, so it changes only in the step of that edge.
  logic [170:0] inputs;

  assign inputs = {rst, lane_id, flow, group, slot, sat, first_valid, first_rule, first_start, first_end,
                   first_lost, first_eos, second_valid, second_rule, second_start, second_end, second_eos,
                   reserved, enter, evict_valid, evict_slot, context_beat, out_credit};

  // Operations that hold room, in C, T, O and M
  logic [3:0] holding = 4'd0;
  logic [2:0] held;

  assign held = 3'(holding[0]) + 3'(holding[1]) + 3'(holding[2]) + 3'(holding[3]);

  always @(posedge clk) begin
    holding <= {holding[2:0], enter};
  end

  // The lane lets an operation that can report into F only while room is
  // high, with reserved counting such operations in C, T, O and M, and only
  // such an operation writes reports, in M. Room then keeps count plus twice
  // reserved at or below 11, so a write, whose own operation still counts,
  // finds at most 9 entries in use. Room with nothing reserved at the write
  // would allow 10, and the second report would overwrite the report that
  // leaves in that cycle.
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!(clk && !$past(clk))) begin
      assume (inputs == $past(inputs));
    end
    assume (!second_valid || first_valid);
`ifndef OVERFILL
    assume (reserved == held);
    assume (!enter || room[0]);
    assume (!first_valid || holding[3]);
`endif
  end

  // ---------------------------------------------------------------------------
  // Outputs in every step
  // ---------------------------------------------------------------------------

  logic same;

  always_comb begin
    same = room[0] == room[1]
        && context_slot[0] == context_slot[1]
        && context_index[0] == context_index[1]
        && out_valid[0] == out_valid[1]
        && out_type[0] == out_type[1]
        && out_index[0] == out_index[1]
        && out_data[0] == out_data[1];
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Entry 8 of the mutant is written at the falling edge, half a cycle
  // ahead, so the two agree at every rising edge.
  logic [4:0] occupied;

  assign occupied = 5'(read_pointer[0]) + 5'(count[0]);

  always @($global_clock) begin
    assert (same);
    assert (count[0] == count[1] && write_pointer[0] == write_pointer[1] && read_pointer[0] == read_pointer[1]
            && credits[0] == credits[1] && context_state[0] == context_state[1]);
`ifndef OVERFILL
    assert (count[0] <= 4'd11 && read_pointer[0] <= 4'd10 && write_pointer[0] <= 4'd10);
    assert (5'(write_pointer[0]) == (occupied >= 5'd11 ? occupied - 5'd11 : occupied));
    assert (5'(count[0]) + 5'(2 * held) <= 5'd11);
`endif
    for (int e = 0; e < 11; e++) begin
      if (e != 8) begin
        assert (entry[0][e] == entry[1][e]);
      end
    end
    if (clk) begin
      assert (entry[0][8] == entry[1][8]);
    end
  end

  // ---------------------------------------------------------------------------
  // Cases the rules allow
  // ---------------------------------------------------------------------------

`ifdef REACH
  always @($global_clock) begin
    if (clk && !rst) begin
      cover (count[0] == 4'd11);
      cover (enter && held == 3'd0 && count[0] == 4'd10 && credits[0] != 3'd0);
      cover (first_valid && second_valid && count[0] == 4'd9 && credits[0] != 3'd0 && read_pointer[0] == 4'd8);
    end
  end
`endif

endmodule
