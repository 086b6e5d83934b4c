// -----------------------------------------------------------------------------
// rme_lane_report.sv : report buffer and out link of a lane
// -----------------------------------------------------------------------------

module rme_lane_report
  import rme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_se,
  input  logic [$clog2(LANES)-1:0] lane_id,

  input  logic [FLOW_W-1:0]        flow,
  input  logic [GROUP_W-1:0]       group,
  input  logic [1:0]               slot,
  input  logic                     sat,
  input  logic                     first_valid,
  input  logic [RULE_W-1:0]        first_rule,
  input  logic [OFFSET_W-1:0]      first_start,
  input  logic [OFFSET_W-1:0]      first_end,
  input  logic                     first_lost,
  input  logic                     first_eos,
  input  logic                     second_valid,
  input  logic [RULE_W-1:0]        second_rule,
  input  logic [OFFSET_W-1:0]      second_start,
  input  logic [OFFSET_W-1:0]      second_end,
  input  logic                     second_eos,
  input  logic [2:0]               reserved,
  output logic                     room,

  input  logic                     evict_valid,
  input  logic [1:0]               evict_slot,
  output logic [1:0]               context_slot,
  output logic [1:0]               context_index,
  input  logic [LINK_W-1:0]        context_beat,

  output logic                     out_valid,
  output logic                     out_type,
  output logic [1:0]               out_index,
  output logic [LINK_W-1:0]        out_data,
  input  logic                     out_credit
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

  // Two reports for each of the five operations that can be in flight
  // between the room check in F and the buffer write in M, and one more
  // entry, so that a byte whose two reports are still leaving does not hold
  // up the next byte.
  localparam int DEPTH    = 11;
  localparam int CREDITS  = 4;

  // The lane number is the same for every report, so it is inserted on the
  // way out rather than stored.
  typedef struct packed {
    logic                eos;
    logic [1:0]          slot;
    logic                sat;
    logic                lost;
    logic [FLOW_W-1:0]   flow;
    logic [GROUP_W-1:0]  group;
    logic [RULE_W-1:0]   rule;
    logic [OFFSET_W-1:0] start_offset;
    logic [OFFSET_W-1:0] end_offset;
  } report_t;

  report_t first_report;
  report_t second_report;

  assign first_report  = '{first_eos, slot, sat, first_lost, flow, group, first_rule, first_start, first_end};
  assign second_report = '{second_eos, slot, sat, 1'b0, flow, group, second_rule, second_start, second_end};

  function automatic logic [3:0] advance(input logic [3:0] pointer, input logic [1:0] step);
    logic [4:0] sum;
    sum = 5'(pointer) + 5'(step);
    if (sum >= 5'(DEPTH)) begin
      sum = sum - 5'(DEPTH);
    end
    return sum[3:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Report entries
  // ---------------------------------------------------------------------------

  logic [3:0] count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] second_pointer;
  logic       report_sent;

  assign second_pointer = advance(write_pointer, 2'd1);

  report_t [DEPTH-1:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gclk;
    logic take_first;
    logic take_second;

    assign take_first  = first_valid && write_pointer == 4'(e);
    assign take_second = second_valid && second_pointer == 4'(e);

    rme_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_first | take_second),
      .test_se (test_se),
      .gclk    (gclk)
    );

    report_t stored;

    always_ff @(posedge gclk) begin
      stored <= take_first ? first_report : second_report;
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end
    else begin
      write_pointer <= advance(write_pointer, 2'(first_valid) + 2'(second_valid));
      if (report_sent) begin
        read_pointer <= advance(read_pointer, 2'd1);
      end
      count <= count + 4'(first_valid) + 4'(second_valid) - 4'(report_sent);
    end
  end

  // A new operation may enter only if the buffer can take two reports from
  // it and from each operation still in flight. The report that leaves in
  // this cycle is not counted: its entry is free before any of those
  // operations reaches M.
  assign room = 5'(count) - 5'(report_sent) + 5'(2 * reserved) + 5'd2 <= 5'(DEPTH);

  // ---------------------------------------------------------------------------
  // Report credits
  // ---------------------------------------------------------------------------

  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(CREDITS);
    end
    else begin
      credits <= credits + 3'(out_credit) - 3'(report_sent);
    end
  end

  // ---------------------------------------------------------------------------
  // Evicted contexts
  // ---------------------------------------------------------------------------

  logic [LANE_SLOTS-1:0] evict_pending;
  logic                  context_active;
  logic                  context_begin;
  logic [1:0]            context_next;
  logic [1:0]            active_slot;
  logic [1:0]            active_index;

  always_comb begin
    context_next = '0;
    for (int s = LANE_SLOTS - 1; s >= 0; s--) begin
      if (evict_pending[s]) begin
        context_next = 2'(s);
      end
    end
  end

  // Reports go ahead of context beats, also between the beats of a context,
  // so that a context never delays a report past its latency bound. A
  // context starts only once every report credit is home: the flow may
  // resume in another lane, and its earlier reports must have left the
  // top's report buffer before its new ones can arrive there.
  assign report_sent   = count != 4'd0 && credits != 3'd0;
  assign context_begin = !context_active && count == 4'd0 && credits == 3'(CREDITS)
                         && evict_pending != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_pending  <= '0;
      context_active <= 1'b0;
      active_slot    <= '0;
      active_index   <= '0;
    end
    else begin
      for (int s = 0; s < LANE_SLOTS; s++) begin
        if (evict_valid && evict_slot == 2'(s)) begin
          evict_pending[s] <= 1'b1;
        end
        else if (context_begin && context_next == 2'(s)) begin
          evict_pending[s] <= 1'b0;
        end
      end

      if (context_begin) begin
        context_active <= 1'b1;
        active_slot    <= context_next;
        active_index   <= 2'd1;
      end
      else if (context_active && !report_sent) begin
        context_active <= active_index != 2'd3;
        active_index   <= active_index + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Out link
  // ---------------------------------------------------------------------------

  report_t             head;
  logic [REPORT_W-1:0] head_word;

  assign head = entry[read_pointer];

  always_comb begin
    head_word                            = '0;
    head_word[RPT_END +: OFFSET_W]       = head.end_offset;
    head_word[RPT_START +: OFFSET_W]     = head.start_offset;
    head_word[RPT_RULE +: RULE_W]        = head.rule;
    head_word[RPT_GROUP +: GROUP_W]      = head.group;
    head_word[RPT_FLOW +: FLOW_W]        = head.flow;
    head_word[RPT_LOST]                  = head.lost;
    head_word[RPT_SAT]                   = head.sat;
    head_word[RPT_LANE +: $clog2(LANES)] = lane_id;
    head_word[RPT_SLOT +: 2]             = head.slot;
    head_word[RPT_EOS]                   = head.eos;
  end

  assign context_slot  = context_begin ? context_next : active_slot;
  assign context_index = context_begin ? 2'd0 : active_index;

  always_comb begin
    out_valid = report_sent | context_active | context_begin;
    out_type  = report_sent ? OUT_REPORT : OUT_CONTEXT;
    out_index = context_index;
    if (report_sent) begin
      out_data = head_word;
    end
    else begin
      out_data = context_beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A report made with an empty buffer and a credit leaves in the next cycle.
  a_report_latency: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !$past(first_valid && count == 4'd0 && credits != 3'd0)
    || (out_valid && out_type == OUT_REPORT));

  a_no_overflow: assert property (@(posedge clk) disable iff (rst || !checks_on)
    count <= 4'(DEPTH));

  a_credit_range: assert property (@(posedge clk) disable iff (rst || !checks_on)
    credits <= 3'(CREDITS));

endmodule
