// -----------------------------------------------------------------------------
// report_entry_pair.sv : report buffer as built and with entry 8 mutated
// -----------------------------------------------------------------------------

module report_entry_pair (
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
  input  logic        evict_valid,
  input  logic [1:0]  evict_slot,
  input  logic [63:0] context_beat,
  input  logic        out_credit,

  output logic [1:0]             room,
  output logic [1:0][1:0]        context_slot,
  output logic [1:0][1:0]        context_index,
  output logic [1:0]             out_valid,
  output logic [1:0]             out_type,
  output logic [1:0][1:0]        out_index,
  output logic [1:0][63:0]       out_data,
  output logic [1:0][3:0]        count,
  output logic [1:0][3:0]        write_pointer,
  output logic [1:0][3:0]        read_pointer,
  output logic [1:0][2:0]        credits,
  output logic [1:0][8:0]        context_state,
  output logic [1:0][10:0][53:0] entry
);

  // ---------------------------------------------------------------------------
  // Buffer as built and with the mutated entry clock
  // ---------------------------------------------------------------------------

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rme_lane_report u_report (
      .clk           (clk),
      .rst           (rst),
      .test_se       (1'b0),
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
      .room          (room[copy]),
      .evict_valid   (evict_valid),
      .evict_slot    (evict_slot),
      .context_slot  (context_slot[copy]),
      .context_index (context_index[copy]),
      .context_beat  (context_beat),
      .out_valid     (out_valid[copy]),
      .out_type      (out_type[copy]),
      .out_index     (out_index[copy]),
      .out_data      (out_data[copy]),
      .out_credit    (out_credit)
    );

    // Registers that the induction compares
    assign count[copy]         = u_report.count;
    assign write_pointer[copy] = u_report.write_pointer;
    assign read_pointer[copy]  = u_report.read_pointer;
    assign credits[copy]       = u_report.credits;
    assign context_state[copy] = {u_report.evict_pending, u_report.context_active, u_report.active_slot,
                                  u_report.active_index};
    assign entry[copy]         = u_report.entry;
  end

endmodule
