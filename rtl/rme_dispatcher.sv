// -----------------------------------------------------------------------------
// rme_dispatcher.sv : flow-to-slot dispatcher with credit links
// -----------------------------------------------------------------------------

module rme_dispatcher
  import rme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              enable,

  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [2*LINK_W-1:0]               in_data,
  input  logic [15:0]                       in_keep,
  input  logic                              in_last,
  input  logic [FLOW_W-1:0]                 in_id,
  input  logic [3:0]                        in_user,

  output logic [LANES-1:0]                  link_valid,
  output logic [LANES-1:0][1:0]             link_slot,
  output logic [LANES-1:0][1:0]             link_type,
  output logic [LANES-1:0][2:0]             link_count,
  output logic [LANES-1:0]                  link_last,
  output logic [LANES-1:0][LINK_W-1:0]      link_data,

  input  logic [LANES-1:0]                  credit_valid,
  input  logic [LANES-1:0][1:0]             credit_slot,
  input  logic [LANES-1:0][2:0]             credit_count,

  output logic                              ctx_rd_valid,
  output logic [FLOW_W-1:0]                 ctx_rd_flow,
  input  logic                              ctx_rd_data_valid,
  input  logic [CONTEXT_W-1:0]              ctx_rd_data,
  output logic [FLOW_W-1:0]                 ctx_query_flow,
  input  logic                              ctx_query_suspended,
  input  logic [LANES-1:0]                  ctx_buffer_empty,
  input  logic                              ctx_stored_valid,
  input  logic [FLOW_W-1:0]                 ctx_stored_flow,

  output logic [4:0]                        ev_bytes,
  output logic                              ev_error,
  output logic                              ev_evict,
  output logic                              idle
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

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------

  // Entry e is slot e[4:3] of lane e[2:0], so the lowest free entry spreads
  // new flows over the lanes before it fills a second slot.
  localparam int ENTRIES = LANES * LANE_SLOTS;

  localparam logic [2:0] FULL_CREDIT = 3'(SLOT_ENTRIES);

  localparam logic [1:0] ENTRY_FREE     = 2'd0;
  localparam logic [1:0] ENTRY_RESIDENT = 2'd1;
  localparam logic [1:0] ENTRY_EVICTING = 2'd2;

  // The prefix OR is built in log2(ENTRIES) levels, because synthesis keeps
  // a written chain as a chain.
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] mask);
    logic [ENTRIES-1:0] below;
    below = mask << 1;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  function automatic logic [LANES-1:0] lane_of(input logic [ENTRIES-1:0] onehot);
    logic [LANES-1:0] lane;
    lane = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      lane[e % LANES] = lane[e % LANES] | onehot[e];
    end
    return lane;
  endfunction

  function automatic logic [1:0] slot_of(input logic [ENTRIES-1:0] onehot);
    logic [1:0] slot;
    slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      slot = slot | (onehot[e] ? 2'(e / LANES) : 2'd0);
    end
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // resident-flow table and credit counters
  logic [ENTRIES-1:0][1:0]          entry_state;
  logic [ENTRIES-1:0][FLOW_W-1:0]   entry_flow;
  logic [ENTRIES-1:0][2:0]          credit;

  // two-entry queue per lane; the head drives the link outputs
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][1:0]            head_slot;
  logic [LANES-1:0][1:0]            head_type;
  logic [LANES-1:0][2:0]            head_count;
  logic [LANES-1:0]                 head_last;
  logic [LANES-1:0][LINK_W-1:0]     head_data;
  logic [LANES-1:0]                 tail_valid;
  logic [LANES-1:0][1:0]            tail_slot;
  logic [LANES-1:0][1:0]            tail_type;
  logic [LANES-1:0][2:0]            tail_count;
  logic [LANES-1:0]                 tail_last;
  logic [LANES-1:0][LINK_W-1:0]     tail_data;

  // decision register: the beat and the link beats still to send
  logic                             d_valid;
  logic [FLOW_W-1:0]                d_flow;
  logic [GROUP_W-1:0]               d_group;
  logic                             d_last;
  logic [2*LINK_W-1:0]              d_data;
  logic [4:0]                       d_bytes;
  logic                             d_error;
  logic                             d_needs_slot;
  logic                             d_target_valid;
  logic [ENTRIES-1:0]               d_target;
  logic [2:0]                       d_context_left;
  logic                             d_control_left;
  logic                             d_closes;
  logic                             d_opens;
  logic                             d_two_beats;
  logic [1:0]                       d_payload_left;
  logic                             d_loaded;
  logic [CONTEXT_W-1:0]             resume_data;

  // ---------------------------------------------------------------------------
  // Table masks
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] free_mask;
  logic [ENTRIES-1:0] ready_mask;
  logic [ENTRIES-1:0] victim_mask;
  logic [ENTRIES-1:0] stale_mask;
  logic [ENTRIES-1:0] evicting_mask;
  logic [ENTRIES-1:0][1:0] idle_age;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_mask[e]     = entry_state[e] == ENTRY_FREE;
      ready_mask[e]    = free_mask[e] & (credit[e] == FULL_CREDIT) & ~tail_valid[e % LANES];
      victim_mask[e]   = (entry_state[e] == ENTRY_RESIDENT) & (credit[e] == FULL_CREDIT)
                         & ctx_buffer_empty[e % LANES];
      stale_mask[e]    = victim_mask[e] & (idle_age[e] == 2'd3);
      evicting_mask[e] = entry_state[e] == ENTRY_EVICTING;
    end
  end

  logic any_free;
  logic any_ready;
  logic any_victim;
  logic any_stale;
  logic any_evicting;

  assign any_free     = |free_mask;
  assign any_ready    = |ready_mask;
  assign any_victim   = |victim_mask;
  assign any_stale    = |stale_mask;
  assign any_evicting = |evicting_mask;

  // ---------------------------------------------------------------------------
  // Registered picks
  // ---------------------------------------------------------------------------

  // The free slot and the victim are picked one cycle ahead, one-hot, to keep
  // the priority search out of the decision cycle. A pick is used only when
  // the cycle before it cannot have spoiled it: an entry leaves the free set
  // only by an allocation, and a victim stops being idle only by a push.
  logic [ENTRIES-1:0] pick;
  logic               pick_found;
  logic [ENTRIES-1:0] victim;
  logic               victim_found;
  logic               allocated_last;
  logic               pushed_last;

  // ---------------------------------------------------------------------------
  // Decision stage
  // ---------------------------------------------------------------------------

  logic               need_alloc;
  logic               allocate;
  logic               evict;
  logic [ENTRIES-1:0] target;
  logic [LANES-1:0]   target_lane;
  logic [LANES-1:0]   victim_lane;
  logic               push_ok;
  logic [2:0]         remaining;
  logic [2:0]         emittable;
  logic [1:0]         room;
  logic [2:0]         target_credit;
  logic [1:0]         pushes;
  logic               complete;
  logic               frees;

  assign need_alloc  = d_valid & ~d_target_valid & d_needs_slot;
  assign allocate    = need_alloc & pick_found & ~allocated_last;
  assign evict       = need_alloc & ~any_free & ~any_evicting & victim_found & ~pushed_last;
  assign target      = d_target_valid ? d_target : pick;
  assign target_lane = lane_of(target);
  assign victim_lane = lane_of(victim);

  // An allocated slot takes its first beats in the cycle of the allocation.
  assign push_ok   = d_valid & (d_target_valid | allocate);
  assign remaining = d_context_left + 3'(d_control_left) + 3'(d_payload_left);
  assign emittable = (d_context_left == 3'd0 || d_loaded) ? remaining : 3'd0;

  always_comb begin
    room          = |(tail_valid & target_lane) ? 2'd1 : 2'd2;
    target_credit = 3'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      target_credit = target_credit | (target[e] ? credit[e] : 3'd0);
    end

    pushes = 2'd0;
    if (push_ok) begin
      pushes = room;
      if (emittable < 3'(pushes)) begin
        pushes = emittable[1:0];
      end
      if (target_credit < 3'(pushes)) begin
        pushes = target_credit[1:0];
      end
    end
  end

  assign complete = d_valid & (d_target_valid | allocate | ~d_needs_slot)
                    & (3'(pushes) == remaining);
  assign frees    = complete & d_last & (d_target_valid | allocate);
  assign in_ready = enable & ~rst & (~d_valid | complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      pick           <= '0;
      pick_found     <= 1'b0;
      victim         <= '0;
      victim_found   <= 1'b0;
      allocated_last <= 1'b0;
      pushed_last    <= 1'b0;
    end
    else begin
      pick           <= any_ready ? lowest_one(ready_mask) : lowest_one(free_mask);
      pick_found     <= any_free;
      victim         <= any_stale ? lowest_one(stale_mask) : lowest_one(victim_mask);
      victim_found   <= any_victim;
      allocated_last <= allocate;
      pushed_last    <= pushes != 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Link beats in order: context, control, payload
  // ---------------------------------------------------------------------------

  logic [2:0]          step_context [3];
  logic                step_control [3];
  logic [1:0]          step_payload [3];
  logic [1:0]          beat_type    [2];
  logic [2:0]          beat_count   [2];
  logic                beat_last    [2];
  logic [LINK_W-1:0]   beat_data    [2];
  logic [LINK_W-1:0]   control_word;

  assign control_word = LINK_W'({d_opens, d_closes, 5'd0, d_group, d_flow});

  always_comb begin
    step_context[0] = d_context_left;
    step_control[0] = d_control_left;
    step_payload[0] = d_payload_left;

    for (int k = 0; k < 2; k++) begin
      logic [1:0] index;
      logic       part;
      index = 2'(3'd4 - step_context[k]);
      part  = d_two_beats & (step_payload[k] == 2'd1);

      step_context[k+1] = step_context[k];
      step_control[k+1] = step_control[k];
      step_payload[k+1] = step_payload[k];

      if (step_context[k] != 3'd0) begin
        beat_type[k]      = IN_CONTEXT;
        beat_count[k]     = {1'b0, index};
        beat_last[k]      = 1'b0;
        beat_data[k]      = resume_data[LINK_W*index +: LINK_W];
        step_context[k+1] = step_context[k] - 3'd1;
      end
      else if (step_control[k]) begin
        beat_type[k]      = IN_START;
        beat_count[k]     = 3'd0;
        beat_last[k]      = 1'b0;
        beat_data[k]      = control_word;
        step_control[k+1] = 1'b0;
      end
      else begin
        beat_type[k]      = IN_PAYLOAD;
        beat_count[k]     = part ? 3'(d_bytes - 5'd9)
                                    : (d_bytes >= 5'd8 ? 3'd7 : 3'(d_bytes - 5'd1));
        beat_last[k]      = d_last & (step_payload[k] == 2'd1);
        beat_data[k]      = part ? d_data[2*LINK_W-1:LINK_W] : d_data[LINK_W-1:0];
        step_payload[k+1] = step_payload[k] - 2'(step_payload[k] != 2'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup of the beat in the ingress register
  // ---------------------------------------------------------------------------

  logic [4:0]         in_bytes;
  logic [15:0]        in_run;
  logic [1:0]         in_beats;
  logic               in_start;
  logic [ENTRIES-1:0] compare_hit;
  logic               same_flow;
  logic               hit;
  logic [ENTRIES-1:0] hit_entry;
  logic               suspended;
  logic               closed;

  always_comb begin
    in_bytes = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!in_keep[i]) begin
        in_bytes = 5'(i);
      end
    end
  end

  assign in_run   = 16'((17'd1 << in_bytes) - 17'd1);
  assign in_beats = (in_bytes == 5'd0) ? 2'd0 : (in_bytes <= 5'd8) ? 2'd1 : 2'd2;
  assign in_start = in_user[3];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      compare_hit[e] = (entry_state[e] == ENTRY_RESIDENT) & (entry_flow[e] == in_id);
    end
  end

  assign ctx_query_flow = in_id;

  // A beat of the flow that the decision stage finishes in this cycle takes
  // that outcome, because the table is written only at the end of the cycle.
  assign same_flow = d_valid & (d_flow == in_id);

  always_comb begin
    if (same_flow) begin
      hit       = ~d_last & (d_target_valid | allocate);
      hit_entry = target;
      suspended = 1'b0;
    end
    else begin
      hit       = |compare_hit;
      hit_entry = compare_hit;
      suspended = ctx_query_suspended;
    end
  end

  assign closed = ~hit & ~suspended;

  // ---------------------------------------------------------------------------
  // Decision register
  // ---------------------------------------------------------------------------

  logic load;

  assign load = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid        <= 1'b0;
      d_target_valid <= 1'b0;
      d_context_left <= 3'd0;
      d_control_left <= 1'b0;
      d_payload_left <= 2'd0;
      d_loaded       <= 1'b0;
      d_bytes        <= 5'd0;
    end
    else if (load) begin
      d_valid        <= 1'b1;
      d_target_valid <= hit;
      d_context_left <= (~hit & suspended) ? 3'd4 : 3'd0;
      d_control_left <= ~closed & (in_start | in_beats == 2'd0 & in_last)
                        | (in_start | closed) & (in_beats != 2'd0 | ~in_last);
      d_payload_left <= in_beats;
      d_loaded       <= 1'b0;
      d_bytes        <= in_bytes;
    end
    else if (complete) begin
      d_valid        <= 1'b0;
      d_target_valid <= 1'b0;
      d_context_left <= 3'd0;
      d_control_left <= 1'b0;
      d_payload_left <= 2'd0;
      d_loaded       <= 1'b0;
    end
    else if (d_valid) begin
      d_target_valid <= d_target_valid | allocate;
      d_context_left <= step_context[pushes];
      d_control_left <= step_control[pushes];
      d_payload_left <= step_payload[pushes];
      d_loaded       <= d_loaded | ctx_rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      d_flow          <= in_id;
      d_group         <= in_user[GROUP_W-1:0];
      d_last          <= in_last;
      d_data          <= in_data;
      d_error         <= (in_keep != in_run) | in_start & ~closed | ~in_start & closed;
      d_needs_slot    <= ~hit & ~(closed & in_beats == 2'd0 & in_last);
      d_target        <= hit_entry;
      d_closes        <= ~closed & (in_start | in_beats == 2'd0 & in_last);
      d_opens         <= (in_start | closed) & (in_beats != 2'd0 | ~in_last);
      // Only the two-beat case is read. A two-bit copy of in_beats left a
      // low bit that synthesis removed, since in_beats is never 3, and the
      // sign-off comparison with the RTL then found no partner for it.
      d_two_beats     <= in_beats == 2'd2;
    end
    else if (allocate) begin
      d_target <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_rd_data_valid) begin
      resume_data <= ctx_rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Resume read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_rd_valid <= 1'b0;
      ctx_rd_flow  <= '0;
    end
    else begin
      ctx_rd_valid <= allocate & (d_context_left != 3'd0);
      ctx_rd_flow  <= d_flow;
    end
  end

  // ---------------------------------------------------------------------------
  // Resident-flow table
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_state <= '0;
      entry_flow  <= '0;
    end
    else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (evicting_mask[e] && ctx_stored_valid && entry_flow[e] == ctx_stored_flow) begin
          entry_state[e] <= ENTRY_FREE;
        end
        if (allocate && pick[e]) begin
          entry_state[e] <= ENTRY_RESIDENT;
          entry_flow[e]  <= d_flow;
        end
        if (evict && victim[e]) begin
          entry_state[e] <= ENTRY_EVICTING;
        end
        if (frees && target[e]) begin
          entry_state[e] <= ENTRY_FREE;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  // The push count settles late in the cycle, so it only selects among
  // counts that are formed from the returns and the evict beforehand.
  logic [3:0] credit_base [ENTRIES];
  logic [3:0] credit_next [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      credit_base[e] = {1'b0, credit[e]};
      if (evict && victim[e]) begin
        credit_base[e] = credit_base[e] - 4'd1;
      end
      if (credit_valid[e % LANES] && credit_slot[e % LANES] == 2'(e / LANES)) begin
        credit_base[e] = credit_base[e] + 4'(credit_count[e % LANES]);
      end

      credit_next[e] = credit_base[e];
      if (target[e] && pushes == 2'd1) begin
        credit_next[e] = credit_base[e] - 4'd1;
      end
      if (target[e] && pushes == 2'd2) begin
        credit_next[e] = credit_base[e] - 4'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        credit[e] <= FULL_CREDIT;
      end
      else begin
        credit[e] <= credit_next[e][2:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle age
  // ---------------------------------------------------------------------------

  // A slot whose credit has just come home may still have bytes in the lane
  // pipeline, and its flow is likely to send more. The victim is therefore
  // taken from the slots that have been idle for 32 cycles or more, where
  // there are any. The age steps every 16 cycles and stops at 3.
  logic [3:0] age_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_tick <= 4'd0;
      idle_age <= '0;
    end
    else begin
      age_tick <= age_tick + 4'd1;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!victim_mask[e] || target[e] && pushes != 2'd0) begin
          idle_age[e] <= 2'd0;
        end
        else if (age_tick == 4'd15 && idle_age[e] != 2'd3) begin
          idle_age[e] <= idle_age[e] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------

  // The head leaves for the link register in every cycle and the tail moves
  // up, so a lane always has room for at least one new beat.
  logic [LANES-1:0][1:0] push_count;
  logic [1:0]            first_slot;
  logic [1:0]            first_type;
  logic [2:0]            first_count;
  logic                  first_last;
  logic [LINK_W-1:0]     first_data;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      push_count[l] = 2'd0;
      if (evict && victim_lane[l]) begin
        push_count[l] = 2'd1;
      end
      if (target_lane[l] && pushes != 2'd0) begin
        push_count[l] = pushes;
      end
    end

    if (evict) begin
      first_slot  = slot_of(victim);
      first_type  = IN_EVICT;
      first_count = 3'd0;
      first_last  = 1'b0;
    end
    else begin
      first_slot  = slot_of(target);
      first_type  = beat_type[0];
      first_count = beat_count[0];
      first_last  = beat_last[0];
    end
  end

  // The data of an evict beat is not read by the lane, so it is left as the
  // first beat of the decision stage to keep the evict select off the data.
  assign first_data = beat_data[0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        head_valid[l] <= 1'b0;
        head_slot[l]  <= '0;
        head_type[l]  <= '0;
        head_count[l] <= '0;
        head_last[l]  <= 1'b0;
        tail_valid[l] <= 1'b0;
        tail_slot[l]  <= '0;
        tail_type[l]  <= '0;
        tail_count[l] <= '0;
        tail_last[l]  <= 1'b0;
      end
      else if (tail_valid[l]) begin
        head_valid[l] <= 1'b1;
        head_slot[l]  <= tail_slot[l];
        head_type[l]  <= tail_type[l];
        head_count[l] <= tail_count[l];
        head_last[l]  <= tail_last[l];
        tail_valid[l] <= push_count[l] != 2'd0;
        tail_slot[l]  <= first_slot;
        tail_type[l]  <= first_type;
        tail_count[l] <= first_count;
        tail_last[l]  <= first_last;
      end
      else begin
        head_valid[l] <= push_count[l] != 2'd0;
        head_slot[l]  <= first_slot;
        head_type[l]  <= first_type;
        head_count[l] <= first_count;
        head_last[l]  <= first_last;
        tail_valid[l] <= push_count[l] == 2'd2;
        tail_slot[l]  <= first_slot;
        tail_type[l]  <= beat_type[1];
        tail_count[l] <= beat_count[1];
        tail_last[l]  <= beat_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tail_valid[l]) begin
        head_data[l] <= tail_data[l];
        tail_data[l] <= first_data;
      end
      else begin
        head_data[l] <= first_data;
        tail_data[l] <= beat_data[1];
      end
    end
  end

  assign link_valid = head_valid;
  assign link_slot  = head_slot;
  assign link_type  = head_type;
  assign link_count = head_count;
  assign link_last  = head_last;
  assign link_data  = head_data;

  // ---------------------------------------------------------------------------
  // Events and idle
  // ---------------------------------------------------------------------------

  logic queues_empty;
  logic credits_home;

  assign queues_empty = ~|head_valid;

  always_comb begin
    credits_home = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      credits_home = credits_home & (credit[e] == FULL_CREDIT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_bytes <= 5'd0;
      ev_error <= 1'b0;
      ev_evict <= 1'b0;
      idle     <= 1'b0;
    end
    else begin
      ev_bytes <= complete ? d_bytes : 5'd0;
      ev_error <= complete & d_error;
      ev_evict <= evict;
      idle     <= ~in_valid & ~d_valid & queues_empty & credits_home & ~any_evicting
                  & ~ctx_rd_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Ownership assertions
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] same_owner [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        same_owner[e][k] = (entry_state[k] != ENTRY_FREE) & (entry_flow[k] == entry_flow[e]);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_owner
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      entry_state[e] == ENTRY_FREE || $countones(same_owner[e]) == 1);
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      credit[e] <= FULL_CREDIT && credit_next[e] <= 4'(FULL_CREDIT));
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !d_valid || !d_target_valid || $countones(d_target) == 1);

  // A looked-up flow with a resident entry is not suspended, except in the
  // cycle of its own resume read, which clears the valid bit.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(in_valid && |compare_hit && ctx_query_suspended)
    || ctx_rd_valid && ctx_rd_flow == in_id);

  // The beat that needs a slot holds the ingress until the eviction that it
  // started is written, so no lookup meets an evicting entry.
  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !any_evicting || d_valid && !d_target_valid && d_needs_slot);

  logic [ENTRIES-1:0] stored_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stored_match[e] = evicting_mask[e] & (entry_flow[e] == ctx_stored_flow);
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !ctx_stored_valid || |stored_match);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !ctx_rd_data_valid || d_valid && d_context_left == 3'd4 && !d_loaded);

endmodule
