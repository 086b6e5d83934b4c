// -----------------------------------------------------------------------------
// rme_cluster_tb.sv : self-checking testbench of the partition rme_cluster
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rme_cluster_tb;

  import rme_pkg::*;
  import rme_tb_model::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int        CLUSTER         = 2;
  localparam int        CREDITS         = 4;
  localparam int        REPORT_ENTRIES  = 11;
  localparam int        RESET_EDGES     = 16;
  localparam int        SPACING         = 4;
  localparam bit [31:0] UNUSED_DATA     = 32'hA5C3_5A3C;
  localparam int        TABLE_WORDS [4] = '{1, 2, 2, 4};
  localparam int        CONTEXT_USED    = CTX_ENDED + 1;

  // A read driven in cycle d is sampled at the edge that ends it, and
  // cfg_rvalid rises six cycles after that edge, in cycle d+7.
  localparam int        READ_LATENCY    = 7;

  // A start driven in cycle d is issued at the first turn of its slot from
  // d+3, byte k of the stream is in F four cycles per byte later, and its
  // report is on the out link six cycles after F.
  localparam int        ISSUE_DELAY     = 3;
  localparam int        REPORT_LATENCY  = 6;

  // Rule 5 matches the single byte 'a' in every group. Group g starts in
  // state g+1, and every start state and the accepting state 9 go to state 9
  // on 'a' and to the dead state on any other byte.
  localparam int        MATCH_RULE      = 5;
  localparam int        MATCH_STATE     = 9;
  localparam bit [7:0]  MATCH_BYTE      = 8'h61;
  localparam bit [7:0]  OTHER_BYTE      = 8'h62;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint watchdog_cycles = 0;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  real  clk_high_ns;
  real  clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic             core_rst      = 1'b1;
  logic [1:0]       cluster_id    = 2'(CLUSTER);
  logic             test_mode     = 1'b0;
  logic             test_se       = 1'b0;
  logic [7:0]       test_si       = '0;
  logic [7:0]       test_so;

  logic [1:0]       in_valid      = '0;
  logic [1:0][1:0]  in_slot       = '0;
  logic [1:0][1:0]  in_type       = '0;
  logic [1:0][2:0]  in_count      = '0;
  logic [1:0]       in_last       = '0;
  logic [1:0][63:0] in_data       = '0;
  logic [1:0]       credit_valid;
  logic [1:0][1:0]  credit_slot;
  logic [1:0][2:0]  credit_count;
  logic [1:0]       out_valid;
  logic [1:0]       out_type;
  logic [1:0][1:0]  out_index;
  logic [1:0][63:0] out_data;
  logic [1:0]       out_credit    = '0;

  logic             cfg_valid     = 1'b0;
  logic [1:0]       cfg_op        = '0;
  logic [1:0]       cfg_lane_mask = '0;
  logic [1:0]       cfg_table     = '0;
  logic [7:0]       cfg_addr      = '0;
  logic [1:0]       cfg_word      = '0;
  logic [31:0]      cfg_data      = '0;
  logic             cfg_rvalid;
  logic [31:0]      cfg_rdata;

  rme_cluster dut (
    .clk                (clk),
    .core_rst           (core_rst),
    .cluster_id         (cluster_id),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (test_si),
    .test_so            (test_so),
    .l0_in_valid        (in_valid[0]),
    .l0_in_slot         (in_slot[0]),
    .l0_in_type         (in_type[0]),
    .l0_in_count        (in_count[0]),
    .l0_in_last         (in_last[0]),
    .l0_in_data         (in_data[0]),
    .l0_in_credit_valid (credit_valid[0]),
    .l0_in_credit_slot  (credit_slot[0]),
    .l0_in_credit_count (credit_count[0]),
    .l0_out_valid       (out_valid[0]),
    .l0_out_type        (out_type[0]),
    .l0_out_index       (out_index[0]),
    .l0_out_data        (out_data[0]),
    .l0_out_credit      (out_credit[0]),
    .l1_in_valid        (in_valid[1]),
    .l1_in_slot         (in_slot[1]),
    .l1_in_type         (in_type[1]),
    .l1_in_count        (in_count[1]),
    .l1_in_last         (in_last[1]),
    .l1_in_data         (in_data[1]),
    .l1_in_credit_valid (credit_valid[1]),
    .l1_in_credit_slot  (credit_slot[1]),
    .l1_in_credit_count (credit_count[1]),
    .l1_out_valid       (out_valid[1]),
    .l1_out_type        (out_type[1]),
    .l1_out_index       (out_index[1]),
    .l1_out_data        (out_data[1]),
    .l1_out_credit      (out_credit[1]),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_lane_mask      (cfg_lane_mask),
    .cfg_table          (cfg_table),
    .cfg_addr           (cfg_addr),
    .cfg_word           (cfg_word),
    .cfg_data           (cfg_data),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Cycle count, errors and random numbers
  // ---------------------------------------------------------------------------

  longint    cycle  = 0;
  int        errors = 0;
  bit [63:0] random_state;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s (cycle %0d, %0t)", text, cycle, $realtime);
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // The bench drives its inputs a quarter period after the rising edge, clear
  // of the edge at which the partition samples them. Verilator lets a
  // nonblocking assignment made on the edge itself reach the partition's
  // registers at that same edge.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  rme_model   model;

  // Flow held by each slot, -1 when the slot is free
  int         slot_flow     [2][4];
  int         stream_bytes_sent [FLOWS];
  int         flow_reports  [FLOWS];
  bit [63:0]  flow_last     [FLOWS];

  function automatic bit [255:0] pack_context(int flow);
    flow_t      x = model.flows[flow];
    bit [255:0] word = '0;
    word[CTX_STATE +: STATE_W]   = x.state;
    word[CTX_GROUP +: GROUP_W]   = x.group;
    word[CTX_OFFSET +: OFFSET_W] = x.offset;
    word[CTX_FLOW +: FLOW_W]     = 8'(flow);
    word[CTX_WRAP]               = x.wrap;
    word[CTX_SAT]                = x.sat;
    word[CTX_LOST]               = x.lost;
    word[CTX_HVALID]             = x.held.valid;
    word[CTX_HRULE +: RULE_W]    = x.held.rule;
    word[CTX_HSTART +: OFFSET_W] = x.held.first;
    word[CTX_HEND +: OFFSET_W]   = x.held.last;
    word[CTX_PVALID]             = x.pending.valid;
    word[CTX_PRULE +: RULE_W]    = x.pending.rule;
    word[CTX_PSTART +: OFFSET_W] = x.pending.first;
    word[CTX_PEND +: OFFSET_W]   = x.pending.last;
    for (int j = 0; j < SLOTS; j++) begin
      word[CTX_SLOT + CTX_SLOT_W*j]                 = x.slot_valid[j];
      word[CTX_SLOT + CTX_SLOT_W*j + 1 +: OFFSET_W] = x.slot_start[j];
    end
    word[CTX_ENDED] = !x.open;
    return word;
  endfunction

  function automatic flow_t unpack_context(bit [255:0] word);
    flow_t x = '0;
    x.open          = !word[CTX_ENDED];
    x.state         = word[CTX_STATE +: STATE_W];
    x.group         = word[CTX_GROUP +: GROUP_W];
    x.offset        = word[CTX_OFFSET +: OFFSET_W];
    x.wrap          = word[CTX_WRAP];
    x.sat           = word[CTX_SAT];
    x.lost          = word[CTX_LOST];
    x.held.valid    = word[CTX_HVALID];
    x.held.rule     = word[CTX_HRULE +: RULE_W];
    x.held.first    = word[CTX_HSTART +: OFFSET_W];
    x.held.last     = word[CTX_HEND +: OFFSET_W];
    x.pending.valid = word[CTX_PVALID];
    x.pending.rule  = word[CTX_PRULE +: RULE_W];
    x.pending.first = word[CTX_PSTART +: OFFSET_W];
    x.pending.last  = word[CTX_PEND +: OFFSET_W];
    for (int j = 0; j < SLOTS; j++) begin
      x.slot_valid[j] = word[CTX_SLOT + CTX_SLOT_W*j];
      x.slot_start[j] = word[CTX_SLOT + CTX_SLOT_W*j + 1 +: OFFSET_W];
    end
    return x;
  endfunction

  // Fields of a context that carry meaning: a match's rule and bounds only
  // while it is valid, and a slot's start only while the slot is valid
  function automatic bit [255:0] context_care(bit [255:0] word);
    bit [255:0] care = '1;
    if (!word[CTX_HVALID]) begin
      care[CTX_HRULE +: RULE_W + 2 * OFFSET_W] = '0;
    end
    if (!word[CTX_PVALID]) begin
      care[CTX_PRULE +: RULE_W + 2 * OFFSET_W] = '0;
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (!word[CTX_SLOT + CTX_SLOT_W*j]) begin
        care[CTX_SLOT + CTX_SLOT_W*j + 1 +: OFFSET_W] = '0;
      end
    end
    return care;
  endfunction

  // ---------------------------------------------------------------------------
  // Table and staging image
  // ---------------------------------------------------------------------------

  bit [127:0] image        [2][4][256];
  bit         image_known  [2][4][256];
  bit [31:0]  staged       [2][4];
  bit         staged_known [2][4];
  bit [6:0]   start_image  [2][GROUPS];
  bit         start_known  [2][GROUPS];

  function automatic bit [127:0] table_mask(int table_number);
    return {128{1'b1}} >> (128 - 32 * TABLE_WORDS[table_number]);
  endfunction

  // Tables, staged words and group starts unknown after a core reset
  function automatic void forget_tables();
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 4; t++) begin
        staged_known[lane][t] = 1'b0;
        for (int row = 0; row < 256; row++) begin
          image_known[lane][t][row] = 1'b0;
        end
      end
      for (int group = 0; group < GROUPS; group++) begin
        start_known[lane][group] = 1'b0;
      end
    end
    model.forget_rows();
  endfunction

  // A reset in a run that sends no table command near it leaves the tables
  // and the staged words known, and clears the group starts
  bit keep_tables = 1'b0;

  function automatic void clear_group_starts();
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < 2; lane++) begin
        start_image[lane][group] = '0;
        start_known[lane][group] = 1'b1;
      end
      model.group_start[group] = '0;
    end
  endfunction

  // The model scans with a row only where both lanes hold the same word
  function automatic void share_row(int table_number, int row);
    if (image_known[0][table_number][row] && image_known[1][table_number][row] &&
        image[0][table_number][row] == image[1][table_number][row]) begin
      model.set_row(table_number, row, image[0][table_number][row]);
    end
    else begin
      model.row_known[table_number][row] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [1:0]  slot;
    bit [1:0]  kind;
    bit [2:0]  count;
    bit        last;
    bit [63:0] data;
  } beat_t;

  typedef struct {
    int         slot;
    bit [255:0] word;
    bit [255:0] care;
  } context_t;

  typedef struct {
    int        lane;
    longint    issued;
    bit        known;
    bit [31:0] word;
  } read_t;

  typedef struct {
    int        lane;
    int        slot;
    int        byte_index;
    longint    arrived;
    bit [63:0] word;
  } arrival_t;

  beat_t      link_queue        [2][4][$];
  beat_t      dropped_beats     [2][$];
  int         credits_held      [2][4];
  int         next_slot         [2];
  expected_t  expected_reports  [2][4][$];
  context_t   expected_contexts [2][$];
  int         context_index     [2];
  longint     slot_ready_at     [2][4];
  int         report_credits    [2];
  longint     credit_due        [2][$];
  bit         hold_credits      [2];
  int         credit_delay      [2];
  int         dropped_credits   [2];
  int         credit_run        [2];
  longint     start_sent        [2][4];
  longint     payload_sent      [2][4];
  longint     entries_taken     [2];
  longint     lane_reports      [2];
  read_t      pending_reads     [$];
  arrival_t   arrivals          [$];
  bit         logging           = 1'b0;

  longint     credits_seen      = 0;
  longint     reports_seen      = 0;
  longint     context_beats     = 0;
  longint     reads_seen        = 0;

  // The top's side of the links in reset
  function automatic void forget_link_state();
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        link_queue[lane][slot].delete();
        expected_reports[lane][slot].delete();
        credits_held[lane][slot]  = CREDITS;
        slot_flow[lane][slot]     = -1;
        slot_ready_at[lane][slot] = 0;
      end
      expected_contexts[lane].delete();
      credit_due[lane].delete();
      context_index[lane]  = 0;
      report_credits[lane] = CREDITS;
      lane_reports[lane]   = 0;
    end
    pending_reads.delete();
    model.clear();
    if (keep_tables) begin
      clear_group_starts();
    end
    else begin
      forget_tables();
    end
  endfunction

  function automatic bit slot_idle(int lane, int slot);
    return link_queue[lane][slot].size() == 0 && credits_held[lane][slot] == CREDITS;
  endfunction

  function automatic bit context_due(int lane, int slot);
    foreach (expected_contexts[lane][index]) begin
      if (expected_contexts[lane][index].slot == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A slot is free once its stream has ended or its flow has been evicted,
  // and an evicted slot only once its context has left
  function automatic bit slot_free(int lane, int slot);
    return slot_flow[lane][slot] < 0 && !context_due(lane, slot) && cycle >= slot_ready_at[lane][slot];
  endfunction

  function automatic int queued_beats(int lane, int slot);
    return link_queue[lane][slot].size() + CREDITS - credits_held[lane][slot];
  endfunction

  function automatic int reports_due();
    int total = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        total += expected_reports[lane][slot].size();
      end
    end
    return total;
  endfunction

  function automatic bit link_idle();
    if (pending_reads.size() != 0) begin
      return 1'b0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (expected_contexts[lane].size() != 0 || credit_due[lane].size() != 0
          || dropped_beats[lane].size() != 0) begin
        return 1'b0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (!slot_idle(lane, slot) || expected_reports[lane][slot].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_leftovers(string where);
    if (pending_reads.size() != 0) begin
      fail($sformatf("%s: %0d table reads not answered", where, pending_reads.size()));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (expected_contexts[lane].size() != 0) begin
        fail($sformatf("%s: lane %0d still owes %0d evicted contexts", where, lane, expected_contexts[lane].size()));
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (link_queue[lane][slot].size() != 0) begin
          fail($sformatf("%s: lane %0d slot %0d has %0d beats unsent", where, lane, slot,
                         link_queue[lane][slot].size()));
        end
        if (expected_reports[lane][slot].size() != 0) begin
          fail($sformatf("%s: lane %0d slot %0d is missing %0d reports, first %s", where, lane, slot,
                         expected_reports[lane][slot].size(),
                         report_text(expected_reports[lane][slot][0].word)));
        end
        if (credits_held[lane][slot] != CREDITS) begin
          fail($sformatf("%s: lane %0d slot %0d has %0d in-link credits home of %0d", where, lane, slot,
                         credits_held[lane][slot], CREDITS));
        end
      end
    end
  endfunction

  task automatic drain(string where, int limit = 4000);
    int waited = 0;
    while (!link_idle() && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (!link_idle()) begin
      report_leftovers(where);
      forget_pending();
    end
  endtask

  // After a failed drain the leftovers are dropped, so that one fault is
  // reported once
  function automatic void forget_pending();
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        expected_reports[lane][slot].delete();
      end
      expected_contexts[lane].delete();
      context_index[lane] = 0;
    end
    pending_reads.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Link driver
  // ---------------------------------------------------------------------------

  // Idle links carry random fields
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      beat_t beat;
      bit    send;
      int    slot;

      send = 1'b0;
      if (dropped_beats[lane].size() != 0) begin
        beat = dropped_beats[lane].pop_front();
        send = 1'b1;
      end
      for (int step = 0; step < 4 && !send; step++) begin
        slot = (next_slot[lane] + step) % 4;
        if (link_queue[lane][slot].size() != 0 && credits_held[lane][slot] != 0) begin
          beat = link_queue[lane][slot].pop_front();
          credits_held[lane][slot]--;
          next_slot[lane] = (slot + 1) % 4;
          send = 1'b1;
          if (beat.kind == IN_START && beat.data[17]) begin
            start_sent[lane][slot] = cycle;
          end
          if (beat.kind == IN_PAYLOAD) begin
            payload_sent[lane][slot] = cycle;
          end
        end
      end

      in_valid[lane] = send;
      if (send) begin
        in_slot[lane]  = beat.slot;
        in_type[lane]  = beat.kind;
        in_count[lane] = beat.count;
        in_last[lane]  = beat.last;
        in_data[lane]  = beat.data;
      end
      else begin
        in_slot[lane]  = 2'(random32());
        in_type[lane]  = 2'(random32());
        in_count[lane] = 3'(random32());
        in_last[lane]  = 1'(random32());
        in_data[lane]  = {random32(), random32()};
      end

      // Report credits
      out_credit[lane] = 1'b0;
      if (dropped_credits[lane] != 0) begin
        dropped_credits[lane]--;
        out_credit[lane] = 1'b1;
      end
      else if (!hold_credits[lane] && credit_due[lane].size() != 0 && credit_due[lane][0] <= cycle) begin
        void'(credit_due[lane].pop_front());
        report_credits[lane]++;
        out_credit[lane] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream operations
  // ---------------------------------------------------------------------------

  // Model reports to the slot's queue
  function automatic void take_made(int lane, int slot, int flow);
    foreach (model.expected[flow][index]) begin
      expected_t entry = model.expected[flow][index];
      entry.word[RPT_LANE +: 3] = 3'(2 * CLUSTER + lane);
      entry.word[RPT_SLOT +: 2] = 2'(slot);
      expected_reports[lane][slot].push_back(entry);
    end
    model.expected[flow].delete();
  endfunction

  function automatic bit [63:0] control_data(int flow, int group, bit stream_end, bit stream_start);
    bit [63:0] data = '0;
    data[7:0]  = 8'(flow);
    data[10:8] = 3'(group);
    data[16]   = stream_end;
    data[17]   = stream_start;
    return data;
  endfunction

  // Control beat with END, START or both
  function automatic void send_control(int lane, int slot, int flow, int group, bit stream_end, bit stream_start);
    beat_t beat;
    beat.slot  = 2'(slot);
    beat.kind  = IN_START;
    beat.count = 3'(random32());
    beat.last  = 1'(random32());
    beat.data  = control_data(flow, group, stream_end, stream_start);
    beat.data[63:18] = 46'({random32(), random32()});
    beat.data[15:11] = 5'(random32());
    link_queue[lane][slot].push_back(beat);

    if (stream_end && slot_flow[lane][slot] >= 0) begin
      model.byte_index = stream_bytes_sent[slot_flow[lane][slot]];
      model.end_stream(slot_flow[lane][slot]);
      take_made(lane, slot, slot_flow[lane][slot]);
      slot_flow[lane][slot] = -1;
    end
    if (stream_start) begin
      model.start_stream(flow, 3'(group));
      stream_bytes_sent[flow] = 0;
      slot_flow[lane][slot]   = flow;
    end
  endfunction

  function automatic void send_start(int lane, int slot, int flow, int group);
    send_control(lane, slot, flow, group, 1'b0, 1'b1);
  endfunction

  function automatic void send_end(int lane, int slot);
    send_control(lane, slot, slot_flow[lane][slot], 0, 1'b1, 1'b0);
  endfunction

  // Bytes in beats of beat_size, or of random sizes when it is 0
  function automatic void send_bytes(int lane, int slot, bit [7:0] bytes [$], int beat_size, bit stream_end);
    beat_t beat;
    int    flow = slot_flow[lane][slot];
    int    offset = 0;
    int    size;

    beat.slot = 2'(slot);
    while (offset < bytes.size()) begin
      size = beat_size != 0 ? beat_size : random_range(1, 8);
      if (size > bytes.size() - offset) begin
        size = bytes.size() - offset;
      end
      beat.kind  = IN_PAYLOAD;
      beat.count = 3'(size - 1);
      beat.data  = {random32(), random32()};
      for (int k = 0; k < size; k++) begin
        bit ends = stream_end && offset + k == bytes.size() - 1;
        beat.data[8*k +: 8] = bytes[offset + k];
        model.byte_index = stream_bytes_sent[flow];
        model.scan_byte(flow, bytes[offset + k], ends);
        stream_bytes_sent[flow]++;
      end
      take_made(lane, slot, flow);
      offset    += size;
      beat.last  = stream_end && offset == bytes.size();
      link_queue[lane][slot].push_back(beat);
    end
    if (stream_end) begin
      slot_flow[lane][slot] = -1;
    end
  endfunction

  // Context in four beats
  function automatic void send_context(int lane, int slot, bit [255:0] word);
    beat_t beat;
    beat.slot = 2'(slot);
    for (int index = 0; index < 4; index++) begin
      beat.kind  = IN_CONTEXT;
      beat.count = 3'(index);
      beat.last  = 1'(random32());
      beat.data  = word[64*index +: 64];
      link_queue[lane][slot].push_back(beat);
    end
  endfunction

  function automatic void send_load(int lane, int slot, int flow);
    send_context(lane, slot, pack_context(flow));
    slot_flow[lane][slot] = flow;
  endfunction

  function automatic void send_evict(int lane, int slot);
    beat_t    beat;
    context_t expected;
    beat.slot  = 2'(slot);
    beat.kind  = IN_EVICT;
    beat.count = 3'(random32());
    beat.last  = 1'(random32());
    beat.data  = {random32(), random32()};
    link_queue[lane][slot].push_back(beat);
    expected.slot = slot;
    expected.word = pack_context(slot_flow[lane][slot]);
    expected.care = context_care(expected.word);
    expected_contexts[lane].push_back(expected);
    slot_flow[lane][slot] = -1;
  endfunction

  // An evict goes only to an idle slot and only while the lane owes no other
  // context, as the top sends it
  task automatic evict_when_idle(int lane, int slot);
    while (!slot_idle(lane, slot) || expected_contexts[lane].size() != 0) begin
      next_cycle();
    end
    send_evict(lane, slot);
  endtask

  task automatic wait_slot_free(int lane, int slot);
    while (!slot_free(lane, slot)) begin
      next_cycle();
    end
  endtask

  task automatic wait_room(int lane, int slot, int beats);
    while (queued_beats(lane, slot) > beats) begin
      next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Config link
  // ---------------------------------------------------------------------------

  function automatic void model_command(bit [1:0] op, bit [1:0] lane_mask, bit [1:0] table_number,
                                        bit [7:0] addr, bit [1:0] word, bit [31:0] data);
    read_t read;

    case (op)
      CFG_DATA: begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_mask[lane]) begin
            staged[lane][word]       = data;
            staged_known[lane][word] = 1'b1;
          end
        end
      end
      CFG_WRITE: begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_mask[lane]) begin
            bit known = 1'b1;
            for (int w = 0; w < TABLE_WORDS[table_number]; w++) begin
              known &= staged_known[lane][w];
            end
            image[lane][table_number][addr] = {staged[lane][3], staged[lane][2], staged[lane][1], staged[lane][0]}
                                              & table_mask(table_number);
            image_known[lane][table_number][addr] = known;
          end
        end
        share_row(table_number, addr);
      end
      CFG_READ: begin
        read.lane   = lane_mask[1] ? 1 : 0;
        read.issued = cycle;
        read.known  = word >= TABLE_WORDS[table_number] || image_known[read.lane][table_number][addr];
        read.word   = image[read.lane][table_number][addr][32*word +: 32];
        pending_reads.push_back(read);
      end
      default: begin
        for (int lane = 0; lane < 2; lane++) begin
          if (lane_mask[lane]) begin
            start_image[lane][addr[2:0]] = data[6:0];
            start_known[lane][addr[2:0]] = 1'b1;
          end
        end
        if (start_known[0][addr[2:0]] && start_known[1][addr[2:0]] &&
            start_image[0][addr[2:0]] == start_image[1][addr[2:0]]) begin
          model.group_start[addr[2:0]] = data[6:0];
        end
      end
    endcase
  endfunction

  // Commands to a lane are at least four cycles apart. An uncounted command
  // is one that the partition must drop, so the model does not take it.
  bit config_busy = 1'b0;

  task automatic config_command(bit [1:0] op, bit [1:0] lane_mask, bit [1:0] table_number, bit [7:0] addr,
                                bit [1:0] word, bit [31:0] data, bit counted = 1'b1, int spacing = SPACING);
    while (config_busy) begin
      next_cycle();
    end
    config_busy   = 1'b1;
    cfg_valid     = 1'b1;
    cfg_op        = op;
    cfg_lane_mask = lane_mask;
    cfg_table     = table_number;
    cfg_addr      = addr;
    cfg_word      = word;
    cfg_data      = data;
    if (counted) begin
      model_command(op, lane_mask, table_number, addr, word, data);
    end
    next_cycle();

    cfg_valid     = 1'b0;
    cfg_op        = 2'(random32());
    cfg_lane_mask = 2'(random32());
    cfg_table     = 2'(random32());
    cfg_addr      = 8'(random32());
    cfg_word      = 2'(random32());
    cfg_data      = random32();
    wait_cycles(spacing - 1);
    config_busy = 1'b0;
  endtask

  // Unused command fields carry random values
  task automatic stage_words(bit [1:0] lane_mask, bit [127:0] words, int count);
    for (int w = 0; w < count; w++) begin
      config_command(CFG_DATA, lane_mask, 2'(random32()), 8'(random32()), 2'(w), words[32*w +: 32]);
    end
  endtask

  task automatic write_row(bit [1:0] lane_mask, bit [1:0] table_number, int row);
    config_command(CFG_WRITE, lane_mask, table_number, 8'(row), 2'(random32()), random32());
  endtask

  // Only the staged words that differ are sent
  task automatic table_write(int table_number, int row, bit [127:0] word, bit [1:0] lane_mask = 2'b11);
    for (int w = 0; w < TABLE_WORDS[table_number]; w++) begin
      bit same = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_mask[lane] && (!staged_known[lane][w] || staged[lane][w] != word[32*w +: 32])) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        config_command(CFG_DATA, lane_mask, 2'(random32()), 8'(random32()), 2'(w), word[32*w +: 32]);
      end
    end
    write_row(lane_mask, 2'(table_number), row);
  endtask

  task automatic read_word(int lane, bit [1:0] table_number, int row, int word,
                           bit [31:0] data = UNUSED_DATA, int spacing = SPACING);
    config_command(CFG_READ, 2'(1 << lane), table_number, 8'(row), 2'(word), data, 1'b1, spacing);
  endtask

  task automatic read_row(int lane, bit [1:0] table_number, int row);
    for (int w = 0; w < 4; w++) begin
      read_word(lane, table_number, row, w);
    end
  endtask

  task automatic write_group_start(int group, int state, bit [1:0] lane_mask = 2'b11);
    config_command(CFG_REGISTER, lane_mask, 2'(random32()), {5'(random32()), 3'(group)}, 2'(random32()),
                   {random32() & 32'hFFFF_FF80} | 32'(state));
  endtask

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------

  // core_rst passes the port register and then the partition's reset
  // register, and the output registers clear at the edge after that. The
  // valid outputs are therefore judged quiet from the third edge after
  // core_rst is first sampled high to the third edge after it is last
  // sampled high, and left unjudged in the two edges before that window.
  // Nothing is judged before the first such window.
  logic [3:0] reset_seen = '0;
  bit         armed      = 1'b0;

  function automatic void check_quiet();
    for (int lane = 0; lane < 2; lane++) begin
      if (credit_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d in-link credit during reset (slot %0d, count %0d)", lane, credit_slot[lane],
                       credit_count[lane]));
      end
      if (out_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d out-link beat during reset: %016h", lane, out_data[lane]));
      end
    end
    if (cfg_rvalid !== 1'b0) begin
      fail($sformatf("config read valid during reset, data %08h", cfg_rdata));
    end
  endfunction

  function automatic void take_credit(int lane);
    int slot  = int'(credit_slot[lane]);
    int count = int'(credit_count[lane]);

    credits_seen++;
    if (count < 1 || count > CREDITS) begin
      fail($sformatf("lane %0d in-link credit count %0d for slot %0d", lane, count, slot));
    end
    else if (count > CREDITS - credits_held[lane][slot]) begin
      fail($sformatf("lane %0d returned %0d credits for slot %0d, which has %0d entries outstanding", lane, count,
                     slot, CREDITS - credits_held[lane][slot]));
    end
    else begin
      credits_held[lane][slot] += count;
      entries_taken[lane]      += count;
    end
  endfunction

  function automatic void take_report(int lane);
    bit [63:0] word = out_data[lane];
    int        slot = int'(word[RPT_SLOT +: 2]);
    expected_t expected;

    reports_seen++;
    lane_reports[lane]++;
    if (report_credits[lane] == 0) begin
      fail($sformatf("lane %0d sent a report without a report credit: %016h", lane, word));
    end
    else begin
      report_credits[lane]--;
    end
    credit_due[lane].push_back(cycle + longint'(random_range(1, 1 + credit_delay[lane])));

    if (expected_reports[lane][slot].size() == 0) begin
      fail($sformatf("lane %0d unexpected report %016h: %s", lane, word, report_text(word)));
    end
    else begin
      expected = expected_reports[lane][slot].pop_front();
      if (word != expected.word) begin
        fail($sformatf("lane %0d slot %0d report %s, expected %s", lane, slot, report_text(word),
                       report_text(expected.word)));
      end
      flow_reports[word[RPT_FLOW +: FLOW_W]]++;
      flow_last[word[RPT_FLOW +: FLOW_W]] = word;
      if (logging) begin
        arrival_t arrival;
        arrival.lane       = lane;
        arrival.slot       = slot;
        arrival.byte_index = expected.byte_index;
        arrival.arrived    = cycle;
        arrival.word       = word;
        arrivals.push_back(arrival);
      end
    end
  endfunction

  function automatic void take_context_beat(int lane);
    context_t expected;
    bit [63:0] care;

    context_beats++;
    if (expected_contexts[lane].size() == 0) begin
      fail($sformatf("lane %0d unexpected context beat %0d: %016h", lane, out_index[lane], out_data[lane]));
      return;
    end
    if (context_index[lane] == 0 && report_credits[lane] != CREDITS) begin
      fail($sformatf("lane %0d context began with %0d report credits home", lane, report_credits[lane]));
    end
    expected = expected_contexts[lane][0];
    care     = expected.care[64*context_index[lane] +: 64];
    if (int'(out_index[lane]) != context_index[lane]) begin
      fail($sformatf("lane %0d context beat index %0d, expected %0d", lane, out_index[lane], context_index[lane]));
    end
    if ((out_data[lane] & care) != (expected.word[64*context_index[lane] +: 64] & care)) begin
      fail($sformatf("lane %0d slot %0d context beat %0d is %016h, expected %016h (bits %016h compared)", lane,
                     expected.slot, context_index[lane], out_data[lane],
                     expected.word[64*context_index[lane] +: 64], care));
    end
    context_index[lane]++;
    if (context_index[lane] == 4) begin
      context_index[lane] = 0;
      slot_ready_at[lane][expected.slot] = cycle + 4;
      void'(expected_contexts[lane].pop_front());
    end
  endfunction

  // Table read answers
  function automatic void take_read();
    read_t  read;
    longint latency;

    reads_seen++;
    if (pending_reads.size() == 0) begin
      fail($sformatf("config read valid with no read outstanding, data %08h", cfg_rdata));
      return;
    end
    read    = pending_reads.pop_front();
    latency = cycle - read.issued;
    if (latency != READ_LATENCY) begin
      fail($sformatf("config read of lane %0d answered %0d cycles after it was driven, not %0d", read.lane, latency,
                     READ_LATENCY));
    end
    if (read.known && cfg_rdata != read.word) begin
      fail($sformatf("config read of lane %0d returned %08h, expected %08h", read.lane, cfg_rdata, read.word));
    end
  endfunction

  always @(posedge clk) begin
    logic [3:0] seen;

    seen = {reset_seen[2:0], core_rst};
    reset_seen <= seen;

    if (seen[3]) begin
      check_quiet();
      armed = 1'b1;
    end
    else if (armed && seen[2:1] == 2'b00) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (credit_valid[lane]) begin
          take_credit(lane);
          credit_run[lane]++;
        end
        else begin
          credit_run[lane] = 0;
        end
        if (out_valid[lane] && out_type[lane] == OUT_REPORT) begin
          take_report(lane);
        end
        else if (out_valid[lane]) begin
          take_context_beat(lane);
        end
      end
      if (cfg_rvalid) begin
        take_read();
      end
    end

    if (seen[0]) begin
      credit_run[0] = 0;
      credit_run[1] = 0;
      forget_link_state();
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Returns just after the last edge that samples core_rst high. The
  // partition drops what it samples at the next two edges and takes what it
  // samples at the third.
  task automatic apply_reset(int length = RESET_EDGES);
    core_rst = 1'b1;
    wait_cycles(length);
    core_rst = 1'b0;
  endtask

  // Inputs sampled in the last reset cycle, none of which may show at the
  // ports: a start on slot 1 of each lane, a report credit for each lane and
  // a table read.
  task automatic drive_dropped_inputs();
    beat_t beat;

    beat.slot  = 2'd1;
    beat.kind  = IN_START;
    beat.count = '0;
    beat.last  = 1'b0;
    beat.data  = control_data(200, 1, 1'b0, 1'b1);
    for (int lane = 0; lane < 2; lane++) begin
      dropped_beats[lane].push_back(beat);
      dropped_credits[lane] = 1;
    end
    config_command(CFG_READ, 2'b01, TABLE_CLASS, 8'h00, 2'd1, UNUSED_DATA, 1'b0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  localparam int STREAM_WORDS = 1 << 18;
  localparam int EXPECT_WORDS = 1 << 14;

  bit [31:0]  case_class   [256];
  bit [63:0]  case_next    [256];
  bit [63:0]  case_opidx   [256];
  bit [127:0] case_opcode  [256];
  bit [7:0]   case_start   [GROUPS];
  bit [255:0] case_used    [4];
  bit [31:0]  case_streams [STREAM_WORDS];
  bit [63:0]  case_expect  [EXPECT_WORDS];
  bit         case_has_streams;
  bit         case_has_expect;

  int         stream_flow   [$];
  int         stream_group  [$];
  int         stream_first  [$];
  int         stream_length [$];
  bit [7:0]   stream_text   [$];

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit [127:0] case_word(int table_number, int row);
    case (table_number)
      0: return 128'(case_class[row]);
      1: return 128'(case_next[row]);
      2: return 128'(case_opidx[row]);
      default: return case_opcode[row];
    endcase
  endfunction

  function automatic void clear_case();
    for (int row = 0; row < 256; row++) begin
      case_class[row]  = '0;
      case_next[row]   = '0;
      case_opidx[row]  = '0;
      case_opcode[row] = '0;
    end
    for (int group = 0; group < GROUPS; group++) begin
      case_start[group] = '0;
    end
    for (int t = 0; t < 4; t++) begin
      case_used[t] = '0;
    end
    stream_flow.delete();
    stream_group.delete();
    stream_first.delete();
    stream_length.delete();
    stream_text.delete();
    case_has_streams = 1'b0;
    case_has_expect  = 1'b0;
  endfunction

  task automatic read_case(string name, output bit ok);
    string base = {"tests/cases/", name};
    int    index;
    int    count;

    clear_case();
    ok = file_exists({base, ".class.hex"}) && file_exists({base, ".next.hex"}) &&
         file_exists({base, ".opidx.hex"}) && file_exists({base, ".opcode.hex"}) &&
         file_exists({base, ".start.hex"}) && file_exists({base, ".used.hex"});
    if (!ok) begin
      fail($sformatf("case %s: table files missing in tests/cases", name));
      return;
    end
    $readmemh({base, ".class.hex"}, case_class);
    $readmemh({base, ".next.hex"}, case_next);
    $readmemh({base, ".opidx.hex"}, case_opidx);
    $readmemh({base, ".opcode.hex"}, case_opcode);
    $readmemh({base, ".start.hex"}, case_start);
    $readmemh({base, ".used.hex"}, case_used);

    if (file_exists({base, ".streams.hex"})) begin
      for (int w = 0; w < STREAM_WORDS; w++) begin
        case_streams[w] = '0;
      end
      $readmemh({base, ".streams.hex"}, case_streams);
      case_has_streams = 1'b1;
      count = int'(case_streams[0]);
      index = 1;
      for (int s = 0; s < count; s++) begin
        stream_flow.push_back(int'(case_streams[index][15:8]));
        stream_group.push_back(int'(case_streams[index][2:0]));
        stream_length.push_back(int'(case_streams[index + 1]));
        stream_first.push_back(stream_text.size());
        for (int k = 0; k < int'(case_streams[index + 1]); k++) begin
          stream_text.push_back(case_streams[index + 2 + k][7:0]);
        end
        index += 2 + int'(case_streams[index + 1]);
      end
    end
    if (file_exists({base, ".expect.hex"})) begin
      $readmemh({base, ".expect.hex"}, case_expect);
      case_has_expect = 1'b1;
    end

    // A case with streams sends no other bytes, so only their class rows
    // are loaded
    if (case_has_streams) begin
      case_used[0] = '0;
      foreach (stream_text[k]) begin
        case_used[0][stream_text[k]] = 1'b1;
      end
    end
  endtask

  // Streams that the case files leave open at their last byte
  function automatic bit stream_left_open(string name, int stream);
    return name == "c2_pending" && stream == 1;
  endfunction

  function automatic void stream_of(int stream, output bit [7:0] bytes [$]);
    bytes.delete();
    for (int k = 0; k < stream_length[stream]; k++) begin
      bytes.push_back(stream_text[stream_first[stream] + k]);
    end
  endfunction

  // Model against the expect file
  task automatic check_model_against_expect(string name);
    rme_model  reference = new();
    bit [63:0] produced [$];
    int        count;

    for (int row = 0; row < 256; row++) begin
      for (int t = 0; t < 4; t++) begin
        reference.set_row(t, row, case_word(t, row) & table_mask(t));
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      reference.group_start[group] = case_start[group][6:0];
    end
    foreach (stream_flow[s]) begin
      int flow = stream_flow[s];
      int from = stream_first[s];
      int left = stream_length[s];
      bit first = 1'b1;
      bit ends = !stream_left_open(name, s);
      while (first || left > 0) begin
        bit [127:0] data = '0;
        bit [15:0]  keep = '0;
        int size = (left < 16) ? left : 16;
        for (int k = 0; k < size; k++) begin
          data[8*k +: 8] = stream_text[from + k];
          keep[k]        = 1'b1;
        end
        reference.take_beat(data, keep, ends && size == left, 8'(flow), {first, 3'(stream_group[s])}, 0);
        from  += size;
        left  -= size;
        first  = 1'b0;
      end
      foreach (reference.expected[flow][index]) begin
        produced.push_back(reference.expected[flow][index].word);
      end
      reference.expected[flow].delete();
    end

    if (!case_has_expect) begin
      fail($sformatf("case %s: no expect file", name));
      return;
    end
    count = int'(case_expect[0]);
    if (count != produced.size()) begin
      fail($sformatf("case %s: the model makes %0d reports, the expect file lists %0d", name, produced.size(), count));
    end
    for (int index = 0; index < count && index < produced.size(); index++) begin
      if (produced[index] != case_expect[index + 1]) begin
        fail($sformatf("case %s report %0d: model %s, expect file %s", name, index,
                       report_text(produced[index]), report_text(case_expect[index + 1])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Table images
  // ---------------------------------------------------------------------------

  function automatic bit row_differs(int table_number, int row);
    bit [127:0] word = case_word(table_number, row) & table_mask(table_number);
    for (int lane = 0; lane < 2; lane++) begin
      if (!image_known[lane][table_number][row] || image[lane][table_number][row] != word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Only rows in use are written, and only where a lane holds another word.
  // Rows are taken in order of their words, so that equal upper words follow
  // each other and are staged once.
  task automatic load_image();
    for (int t = 0; t < 4; t++) begin
      int rows [$];
      for (int row = 0; row < 256; row++) begin
        bit [127:0] word = case_word(t, row) & table_mask(t);
        if (case_used[t][row] && row_differs(t, row)) begin
          int place = rows.size();
          while (place > 0 && (case_word(t, rows[place - 1]) & table_mask(t)) > word) begin
            place--;
          end
          rows.insert(place, row);
        end
      end
      foreach (rows[index]) begin
        table_write(t, rows[index], case_word(t, rows[index]) & table_mask(t));
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (!start_known[0][group] || !start_known[1][group] || start_image[0][group] != case_start[group][6:0] ||
          start_image[1][group] != case_start[group][6:0]) begin
        write_group_start(group, case_start[group][6:0]);
      end
    end
  endtask

  task automatic prepare_case(string name, output bit ok);
    longint started = cycle;
    read_case(name, ok);
    if (!ok) begin
      return;
    end
    if (case_has_expect) begin
      check_model_against_expect(name);
    end
    load_image();
    $display("case %s: tables loaded in %0d cycles", name, cycle - started);
  endtask

  // Only the class rows of bytes that the traffic sends are loaded
  function automatic void set_class(int value, int group, int byte_class);
    case_class[value][4*group +: 4] = 4'(byte_class);
    case_used[0][value] = 1'b1;
  endfunction

  // A move to state 0 leaves every new slot invalid, so its opcode word is
  // never used
  function automatic void set_move(int state, int byte_class, int next_state, int opcode_index);
    int row = 2 * state + byte_class / 8;
    case_next[row][8*(byte_class % 8) +: 8]  = 8'(next_state);
    case_opidx[row][8*(byte_class % 8) +: 8] = 8'(opcode_index);
    case_used[1][row] = 1'b1;
    case_used[2][row] = 1'b1;
    if (next_state != 0) begin
      case_used[3][opcode_index] = 1'b1;
    end
  endfunction

  function automatic void set_field(int opcode_index, int slot, bit [SLOTS-1:0] feed, bit open, bit accept,
                                    int rule);
    case_opcode[opcode_index][FIELD_W*slot +: FIELD_W] = {6'(rule), accept, open, feed};
    case_used[3][opcode_index] = 1'b1;
  endfunction

  // A few states with random moves and random opcode words in groups 0 and
  // 1, over an alphabet of eight bytes. Class 0 of each start state leads to
  // the dead state.
  bit [7:0] random_alphabet [$];

  function automatic void build_random_tables();
    int states  = random_range(3, 6);
    int opcodes = random_range(3, 9);
    clear_case();
    random_alphabet.delete();
    for (int k = 0; k < 8; k++) begin
      bit [7:0] value;
      do begin
        value = 8'(random_range(33, 126));
      end while (case_used[0][value]);
      random_alphabet.push_back(value);
      set_class(value, 0, random_range(0, 11));
      set_class(value, 1, random_range(0, 11));
    end
    case_start[0] = 8'(random_range(1, states));
    case_start[1] = 8'(random_range(1, states));
    for (int state = 1; state <= states; state++) begin
      for (int byte_class = 0; byte_class < 12; byte_class++) begin
        int next_state = (random_range(0, 5) == 0) ? 0 : random_range(1, states);
        set_move(state, byte_class, next_state, random_range(0, opcodes));
      end
    end
    for (int index = 0; index <= opcodes; index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [SLOTS-1:0] feed = SLOTS'(random32() & random32() & random32());
        set_field(index, slot, feed, random_range(0, 2) == 0, random_range(0, 4) == 0, random_range(0, 63));
      end
    end

    // Bytes outside the alphabet take class 0, and every class row is loaded
    case_used[0] = '1;
  endfunction

  // ---------------------------------------------------------------------------
  // Match tables of the link runs
  // ---------------------------------------------------------------------------

  function automatic bit start_row(int row);
    return row % 2 == 0 && row / 2 >= 1 && row / 2 <= MATCH_STATE;
  endfunction

  task automatic load_match_tables(bit every_row);
    bit [127:0] open_accept;

    // Byte classes
    stage_words(2'b11, '0, 1);
    for (int row = 0; row < 256; row++) begin
      if (row != MATCH_BYTE && (every_row || row == OTHER_BYTE)) begin
        write_row(2'b11, TABLE_CLASS, row);
      end
    end
    stage_words(2'b11, 128'h1111_1111, 1);
    write_row(2'b11, TABLE_CLASS, MATCH_BYTE);

    // Next states
    stage_words(2'b11, '0, 2);
    for (int row = 0; row < 256; row++) begin
      if (!start_row(row) && (every_row || row == 0)) begin
        write_row(2'b11, TABLE_NEXT, row);
      end
    end
    stage_words(2'b11, 128'(MATCH_STATE) << 8, 2);
    for (int row = 2; row <= 2 * MATCH_STATE; row += 2) begin
      write_row(2'b11, TABLE_NEXT, row);
    end

    // Opcode indices
    stage_words(2'b11, '0, 2);
    for (int row = 0; row < 256; row++) begin
      if (!start_row(row) && (every_row || row == 0)) begin
        write_row(2'b11, TABLE_OPIDX, row);
      end
    end
    stage_words(2'b11, 128'h1 << 8, 2);
    for (int row = 2; row <= 2 * MATCH_STATE; row += 2) begin
      write_row(2'b11, TABLE_OPIDX, row);
    end

    // Opcodes
    open_accept = '0;
    open_accept[SLOTS]          = 1'b1;
    open_accept[SLOTS + 1]      = 1'b1;
    open_accept[SLOTS + 2 +: 6] = 6'(MATCH_RULE);
    stage_words(2'b11, '0, 4);
    write_row(2'b11, TABLE_OPCODE, 0);
    stage_words(2'b11, open_accept, 4);
    write_row(2'b11, TABLE_OPCODE, 1);

    // Group starts, last group first, so that most are followed by commands
    // to other groups
    for (int group = 7; group >= 0; group--) begin
      write_group_start(group, group + 1);
    end
  endtask

  task automatic read_match_tables();
    for (int lane = 0; lane < 2; lane++) begin
      read_row(lane, TABLE_CLASS, MATCH_BYTE);
      read_row(lane, TABLE_CLASS, OTHER_BYTE);
      read_row(lane, TABLE_NEXT, 2 * MATCH_STATE);
      read_row(lane, TABLE_OPIDX, 2);
      read_row(lane, TABLE_OPCODE, 1);
    end
  endtask

  // About one byte in four is 'a', never one of the last two, so that no
  // report comes from the end of the stream
  function automatic void random_bytes(output bit [7:0] bytes [$], input int length, input bit any_value);
    bytes.delete();
    for (int k = 0; k < length; k++) begin
      bit [7:0] value;
      if (k < length - 2 && random_range(0, 3) == 0) begin
        value = MATCH_BYTE;
      end
      else if (any_value) begin
        value = 8'(random32());
        if (value == MATCH_BYTE) begin
          value = OTHER_BYTE;
        end
      end
      else begin
        value = OTHER_BYTE;
      end
      bytes.push_back(value);
    end
  endfunction

  function automatic void queue_stream(int lane, int slot, int flow, int group, bit [7:0] bytes [$],
                                       int beat_size, bit stream_start, bit stream_end);
    if (stream_start) begin
      send_start(lane, slot, flow, group);
    end
    send_bytes(lane, slot, bytes, beat_size, stream_end);
  endfunction

  function automatic int flow_of(int lane, int slot, int stream);
    return (8 * stream + 2 * slot + lane + 1) % 256;
  endfunction

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  // Streams on all eight slots from a pool of flows. Open flows are evicted
  // now and then and resumed later in any free slot of either lane, some
  // streams are restarted by a control beat with END and START, and some
  // are ended by a control beat rather than by a last byte.
  bit [7:0] traffic_alphabet [$];

  function automatic bit [7:0] traffic_byte();
    if (traffic_alphabet.size() == 0 || random_range(0, 31) == 0) begin
      return 8'(random32());
    end
    return traffic_alphabet[random_range(0, traffic_alphabet.size() - 1)];
  endfunction

  task automatic random_traffic(int streams, int shortest, int longest, int migrate_percent, int group_low,
                                int group_high, int flow_base = 0, int flow_count = 64, int slot_mask = 8'hFF);
    int remaining [FLOWS];
    bit busy      [FLOWS];
    int suspended [$];
    bit leaving   [8];
    int launched = 0;
    int open     = 0;

    foreach (leaving[index]) begin
      leaving[index] = 1'b0;
    end

    for (int flow = 0; flow < FLOWS; flow++) begin
      busy[flow] = 1'b0;
    end
    while (launched < streams || open != 0) begin
      int lane = random_range(0, 1);
      int slot = random_range(0, 3);
      int flow = slot_flow[lane][slot];

      if (!slot_mask[4 * lane + slot]) begin
        continue;
      end
      if (random_range(0, 7) == 0) begin
        next_cycle();
      end
      if (queued_beats(lane, slot) > 3) begin
        next_cycle();
        continue;
      end

      if (flow < 0) begin
        if (!slot_free(lane, slot)) begin
          next_cycle();
        end
        else if (suspended.size() != 0 && (launched == streams || random_range(0, 1) == 0)) begin
          int pick = random_range(0, suspended.size() - 1);
          send_load(lane, slot, suspended[pick]);
          suspended.delete(pick);
        end
        else if (launched < streams) begin
          int tries = 0;
          flow = flow_base + random_range(0, flow_count - 1);
          while (busy[flow] && tries < flow_count) begin
            flow = flow_base + (flow - flow_base + 1) % flow_count;
            tries++;
          end
          if (!busy[flow]) begin
            busy[flow]      = 1'b1;
            remaining[flow] = random_range(shortest, longest);
            send_start(lane, slot, flow, random_range(group_low, group_high));
            launched++;
            open++;
          end
        end
        else begin
          next_cycle();
        end
      end
      else if (leaving[4 * lane + slot] || random_range(0, 99) < migrate_percent) begin
        // The flow gets no more beats until its slot is idle
        leaving[4 * lane + slot] = 1'b1;
        if (expected_contexts[lane].size() == 0 && slot_idle(lane, slot)) begin
          send_evict(lane, slot);
          suspended.push_back(flow);
          leaving[4 * lane + slot] = 1'b0;
        end
      end
      else if (remaining[flow] > 0 && random_range(0, 31) == 0) begin
        // Restart of an open stream
        send_control(lane, slot, flow, random_range(group_low, group_high), 1'b1, 1'b1);
        remaining[flow] = random_range(shortest, longest);
      end
      else if (remaining[flow] == 0) begin
        send_end(lane, slot);
        busy[flow] = 1'b0;
        open--;
      end
      else begin
        bit [7:0] bytes [$];
        int       size = random_range(1, (remaining[flow] < 8) ? remaining[flow] : 8);
        bit       ends = size == remaining[flow] && random_range(0, 3) != 0;
        bytes.delete();
        for (int k = 0; k < size; k++) begin
          bytes.push_back(traffic_byte());
        end
        send_bytes(lane, slot, bytes, size, ends);
        remaining[flow] -= size;
        if (ends) begin
          busy[flow] = 1'b0;
          open--;
        end
      end
    end

    // Suspended flows resumed and ended
    while (suspended.size() != 0) begin
      for (int lane = 0; lane < 2 && suspended.size() != 0; lane++) begin
        for (int slot = 0; slot < 4 && suspended.size() != 0; slot++) begin
          if (slot_mask[4 * lane + slot] && slot_free(lane, slot)) begin
            send_load(lane, slot, suspended.pop_front());
            send_end(lane, slot);
          end
        end
      end
      next_cycle();
    end
  endtask

  // Reads beside the streams
  bit reads_stop = 1'b0;

  task automatic background_reads();
    while (!reads_stop) begin
      int t = random_range(0, 3);
      int row;
      do begin
        row = random_range(0, 255);
      end while (!image_known[0][t][row] && random_range(0, 7) != 0);
      read_word(random_range(0, 1), 2'(t), row, random_range(0, 3));
      wait_cycles(random_range(0, 20));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: directed
  // ---------------------------------------------------------------------------

  string named_cases [11] = '{"dr1_aaaa", "dr1_abab", "dr1_evil", "dr1_abca", "dr1_lost", "basic", "dr2_order",
                               "c2_pending", "c3_overlap", "c5_tie", "slot_roles"};

  // Each stream of the case runs in all eight slots at once, in beats of
  // random sizes. A stream left open must report without a further byte.
  task automatic run_case_everywhere(string name, int stream_limit = 64);
    bit ok;

    prepare_case(name, ok);
    if (!ok) begin
      return;
    end
    foreach (stream_flow[s]) begin
      bit [7:0] bytes [$];
      int       reports_before = reports_seen;
      if (s >= stream_limit) begin
        break;
      end
      stream_of(s, bytes);
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int flow = (stream_flow[s] + 32 * (4 * lane + slot)) % 256;
          send_start(lane, slot, flow, stream_group[s]);
          send_bytes(lane, slot, bytes, 0, !stream_left_open(name, s));
        end
      end
      if (stream_left_open(name, s)) begin
        int waited = 0;
        while (reports_due() != 0 && waited < 600) begin
          next_cycle();
          waited++;
        end
        if (reports_due() != 0) begin
          fail($sformatf("case %s stream %0d: %0d reports did not leave without a further byte", name, s,
                         reports_due()));
        end
        for (int lane = 0; lane < 2; lane++) begin
          for (int slot = 0; slot < 4; slot++) begin
            send_end(lane, slot);
          end
        end
      end
      drain($sformatf("case %s stream %0d", name, s), 4000 + 8 * bytes.size());
      $display("case %s stream %0d: %0d reports on eight slots at cycle %0d", name, s, reports_seen - reports_before, cycle);
    end
  endtask

  task automatic run_directed();
    foreach (named_cases[n]) begin
      run_case_everywhere(named_cases[n]);
    end

    // The same cases once more with every flow evicted and resumed in the
    // other lane after each byte
    foreach (named_cases[n]) begin
      bit ok;
      if (n >= 5) begin
        break;
      end
      prepare_case(named_cases[n], ok);
      if (ok) begin
        moving_streams(named_cases[n]);
      end
    end
  endtask

  // Each stream moves between slot s of lane 0 and slot 3-s of lane 1 after
  // every byte
  task automatic moving_streams(string name);
    foreach (stream_flow[s]) begin
      bit [7:0] bytes [$];
      int       lane = 0;
      int       slot = s % 4;
      int       flow = 100 + s;
      stream_of(s, bytes);
      wait_slot_free(lane, slot);
      send_start(lane, slot, flow, stream_group[s]);
      foreach (bytes[k]) begin
        bit [7:0] one [$] = '{bytes[k]};
        bit       ends = k == bytes.size() - 1 && !stream_left_open(name, s);
        send_bytes(lane, slot, one, 1, ends);
        if (!ends) begin
          evict_when_idle(lane, slot);
          lane = 1 - lane;
          slot = 3 - slot;
          wait_slot_free(lane, slot);
          send_load(lane, slot, flow);
        end
      end
      if (stream_left_open(name, s)) begin
        send_end(lane, slot);
      end
    end
    drain($sformatf("case %s moved between lanes", name));
    $display("case %s: streams moved between lanes after every byte, at cycle %0d", name, cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  task automatic run_random();
    for (int round = 0; round < 3; round++) begin
      build_random_tables();
      load_image();
      traffic_alphabet = random_alphabet;
      credit_delay[0] = random_range(0, 6);
      credit_delay[1] = random_range(0, 6);
      reads_stop = 1'b0;
      fork
        background_reads();
      join_none
      random_traffic(160, 1, 40, 6, 0, 1);
      reads_stop = 1'b1;
      drain($sformatf("random tables %0d", round));
      $display("random tables %0d: %0d reports by cycle %0d", round, reports_seen, cycle);
    end
    credit_delay[0] = 0;
    credit_delay[1] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: flows
  // ---------------------------------------------------------------------------

  // An ended stream frees its slot at once, and a start or a context for the
  // next flow waits in the slot buffer behind its last byte
  task automatic slot_handover();
    bit [7:0] bytes [$];
    for (int round = 0; round < 6; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int flow = 40 + 8 * round + 4 * lane + slot;
          wait_slot_free(lane, slot);
          send_start(lane, slot, flow, random_range(0, 1));
          bytes.delete();
          repeat (random_range(1, 12)) begin
            bytes.push_back(traffic_byte());
          end
          send_bytes(lane, slot, bytes, 0, round % 2 == 0);
          if (round % 2 != 0) begin
            send_end(lane, slot);
          end
        end
      end
    end
    drain("slot handover");
  endtask

  // Two idle slots of a lane are evicted while a third reaches the dead
  // state. Reports go ahead of context beats, so each report of the third
  // slot still leaves six cycles after its byte was in F.
  task automatic eviction_beside_report();
    bit [7:0] bytes [$];
    for (int lane = 0; lane < 2; lane++) begin
      int order = 0;
      drain("before eviction beside a report");
      for (int slot = 0; slot < 3; slot++) begin
        send_start(lane, slot, 180 + 4 * lane + slot, 0);
      end
      drain("idle slots");
      arrivals.delete();
      logging = 1'b1;
      bytes = '{traffic_byte(), traffic_byte(), traffic_byte(), traffic_byte()};
      send_bytes(lane, 2, bytes, 4, 1'b1);
      evict_when_idle(lane, 0);
      wait_cycles(2);
      send_evict(lane, 1);
      drain("eviction beside a report");
      logging = 1'b0;
      foreach (arrivals[index]) begin
        int measured = int'(arrivals[index].arrived - payload_sent[lane][2]) - 4 * arrivals[index].byte_index;
        order = (index > 0 && arrivals[index - 1].byte_index == arrivals[index].byte_index) ? order + 1 : 0;
        if (measured > ISSUE_DELAY + 3 + REPORT_LATENCY + order) begin
          fail($sformatf("lane %0d: report %s beside two evictions left at p+4k+%0d, after p+4k+%0d", lane,
                         report_text(arrivals[index].word), measured, ISSUE_DELAY + 3 + REPORT_LATENCY + order));
        end
      end
    end
  endtask

  task automatic run_flows();
    build_random_tables();
    load_image();
    traffic_alphabet = random_alphabet;
    slot_handover();
    random_traffic(200, 0, 24, 30, 0, 1, 0, 200);
    drain("flows");
    eviction_beside_report();
    credit_delay[0] = 8;
    credit_delay[1] = 8;
    random_traffic(100, 4, 30, 20, 0, 1, 0, 40);
    credit_delay[0] = 0;
    credit_delay[1] = 0;
    drain("flows with slow report credits");
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  // With its report credits held and its report buffer full, a lane stops
  // scanning, but a start, a context and an evict make no report and are
  // still taken, and their entries are freed.
  task automatic full_report_buffer(int lane);
    bit [7:0] bytes [$];


    drain("before the full report buffer");
    hold_credits[lane] = 1'b1;
    bytes.delete();
    repeat (40) begin
      bytes.push_back(MATCH_BYTE);
    end
    bytes.push_back(OTHER_BYTE);
    queue_stream(lane, 0, 60 + lane, 2, bytes, 8, 1'b1, 1'b1);
    send_start(lane, 3, 64 + lane, 3);
    drain_entries(lane, 3, "start beside a stalled stream");
    wait_cycles(200);
    if (expected_reports[lane][0].size() == 0) begin
      fail($sformatf("lane %0d made every report with its report credits held", lane));
    end

    send_start(lane, 1, 70 + lane, 1);
    drain_entries(lane, 1, "start with the report buffer full");
    send_evict(lane, 3);
    drain_entries(lane, 3, "evict with the report buffer full");
    model.start_stream(74 + lane, 3'd1);
    stream_bytes_sent[74 + lane] = 0;
    send_load(lane, 2, 74 + lane);
    drain_entries(lane, 2, "context with the report buffer full");

    hold_credits[lane] = 1'b0;
    drain("full report buffer");
    send_end(lane, 1);
    send_end(lane, 2);
    drain("full report buffer closed");
  endtask

  task automatic drain_entries(int lane, int slot, string what);
    int waited = 0;
    while (queued_beats(lane, slot) != 0 && waited < 60) begin
      next_cycle();
      waited++;
    end
    if (queued_beats(lane, slot) != 0) begin
      fail($sformatf("lane %0d slot %0d: %s held %0d entries for 60 cycles", lane, slot, what,
                     queued_beats(lane, slot)));
    end
  endtask

  // The report buffer is filled to its last entry at each position of its
  // entries in turn. Bytes that make two reports each fill it only after one
  // byte with a single report, since the room check keeps an even count below
  // the odd number of entries. The first CREDITS reports of the held phase
  // still leave, so the buffer is full where the read pointer stands after
  // them, which the reports taken since the reset give.
  task automatic full_buffer_positions();
    bit       ok;
    bit [7:0] bytes [$];
    bit [7:0] single [$];

    prepare_case("c2_pending", ok);
    if (!ok) begin
      return;
    end
    stream_of(0, bytes);
    single.push_back(bytes[0]);
    for (int round = 0; round < 16; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int streams = random_range(1, 4);
        for (int n = 0; n < streams; n++) begin
          int s = random_range(0, 1);
          int kept;
          stream_of(s, bytes);
          kept = random_range(1, bytes.size());
          while (bytes.size() > kept) begin
            void'(bytes.pop_back());
          end
          send_start(lane, n, 120 + 4 * lane + n, stream_group[s]);
          send_bytes(lane, n, bytes, 0, 1'b0);
          send_end(lane, n);
        end
      end
      drain("reports ahead of a full buffer");

      // Pointer to the round's position
      for (int lane = 0; lane < 2; lane++) begin
        int position = int'((lane_reports[lane] + CREDITS) % REPORT_ENTRIES);
        int padding  = (round % REPORT_ENTRIES - position + REPORT_ENTRIES) % REPORT_ENTRIES;
        for (int n = 0; n < padding; n++) begin
          send_start(lane, n % 4, 128 + 4 * lane + n % 4, stream_group[0]);
          send_bytes(lane, n % 4, single, 0, 1'b1);
        end
      end
      drain("reports that place the full buffer");

      // Full buffer
      hold_credits[0] = 1'b1;
      hold_credits[1] = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        send_start(lane, 0, 136 + lane, stream_group[0]);
        send_bytes(lane, 0, single, 0, 1'b1);
      end
      wait_cycles(30);
      stream_of(0, bytes);
      for (int lane = 0; lane < 2; lane++) begin
        for (int n = 0; n < 12; n++) begin
          send_start(lane, n % 4, 140 + 4 * lane + n % 4, stream_group[0]);
          send_bytes(lane, n % 4, bytes, 0, 1'b1);
        end
      end
      wait_cycles(150);
      hold_credits[0] = 1'b0;
      hold_credits[1] = 1'b0;
      drain("full report buffer, two reports a byte");
    end
  endtask

  // The heavy case makes about one report in twelve bytes on every slot,
  // with report credits returned slowly and held for 200 cycles now and then
  task automatic run_backpressure();
    bit       ok;
    bit [7:0] bytes [$];

    load_match_tables(1'b0);
    full_report_buffer(0);
    full_report_buffer(1);
    full_buffer_positions();

    prepare_case("heavy", ok);
    if (!ok) begin
      return;
    end
    for (int round = 0; round < 4; round++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          int s = (8 * round + 4 * lane + slot) % stream_flow.size();
          stream_of(s, bytes);
          send_start(lane, slot, stream_flow[s], stream_group[s]);
          send_bytes(lane, slot, bytes, 0, 1'b1);
        end
      end
      credit_delay[0] = 10 * round;
      credit_delay[1] = 5 * round;
      wait_cycles(150);
      hold_credits[round % 2] = 1'b1;
      wait_cycles(200);
      hold_credits[round % 2] = 1'b0;
      drain($sformatf("heavy round %0d", round), 20000);
    end
    credit_delay[0] = 0;
    credit_delay[1] = 0;
    $display("FIGURE report_per_kcycle %0d", reports_seen * 1000 / cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Run: link
  // ---------------------------------------------------------------------------

  task automatic random_streams(int streams, int max_length, bit any_value);
    bit [7:0] bytes [$];

    for (int stream = 0; stream < streams; stream++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          random_bytes(bytes, random_range(3, max_length), any_value);
          queue_stream(lane, slot, flow_of(lane, slot, stream), (slot + 2 * stream + lane) % 8, bytes, 0, 1'b1,
                       1'b1);
        end
      end
    end

    repeat (12) begin
      read_word(random_range(0, 1), TABLE_CLASS, any_value ? random_range(0, 255) : OTHER_BYTE, random_range(0, 3));
    end
    if (any_value) begin
      stage_words(2'b11, '0, 1);
      write_row(2'b11, TABLE_CLASS, 8'h00);
      write_row(2'b11, TABLE_CLASS, 8'hFF);
    end
  endtask

  // Held report credits
  task automatic held_credits(int slot, int stream);
    bit [7:0] bytes [$];

    hold_credits[0] = 1'b1;
    hold_credits[1] = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      bytes.delete();
      repeat (6) begin
        bytes.push_back(MATCH_BYTE);
        bytes.push_back(OTHER_BYTE);
      end
      bytes.push_back(OTHER_BYTE);
      queue_stream(lane, slot, flow_of(lane, slot, stream), lane + 4, bytes, 3, 1'b1, 1'b1);
    end

    wait_cycles(200);
    for (int lane = 0; lane < 2; lane++) begin
      if (expected_reports[lane][slot].size() != 2) begin
        fail($sformatf("lane %0d sent %0d of 6 reports with credits held, expected 4", lane,
                       6 - expected_reports[lane][slot].size()));
      end
    end
    hold_credits[0] = 1'b0;
    hold_credits[1] = 1'b0;
    drain("held report credits");
  endtask

  // A random context is loaded and evicted at once, and must come back as
  // it was, every bit
  task automatic context_round_trip(int stream);
    bit [255:0] context_word;
    context_t   expected;

    for (int lane = 0; lane < 2; lane++) begin
      for (int w = 0; w < 8; w++) begin
        context_word[32*w +: 32] = random32();
      end
      context_word[255:CONTEXT_USED] = '0;
      context_word[33:26]            = 8'(flow_of(lane, lane + 1, stream));
      send_context(lane, lane + 1, context_word);
      model.flows[flow_of(lane, lane + 1, stream)] = unpack_context(context_word);
      slot_flow[lane][lane + 1] = flow_of(lane, lane + 1, stream);
      send_evict(lane, lane + 1);
      expected_contexts[lane][expected_contexts[lane].size() - 1].care = '1;
      expected_contexts[lane][expected_contexts[lane].size() - 1].word = context_word;
    end
    drain("context round trip");
  endtask

  // Lanes fed one byte per entry on every slot return a credit in every
  // cycle. The reset comes once both have done so for eight cycles in a row,
  // so that each lane is taking an entry in the cycle in which its reset
  // asserts.
  task automatic busy_reset();
    bit [7:0] bytes [$];
    int       waited = 0;

    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        bytes.delete();
        repeat (64) begin
          bytes.push_back(OTHER_BYTE);
        end
        queue_stream(lane, slot, flow_of(lane, slot, 3), slot, bytes, 1, 1'b1, 1'b0);
      end
    end

    while ((credit_run[0] < 8 || credit_run[1] < 8) && waited < 400) begin
      next_cycle();
      waited++;
    end
    if (credit_run[0] < 8 || credit_run[1] < 8) begin
      fail($sformatf("lanes never returned a credit in eight cycles in a row (%0d, %0d)", credit_run[0],
                     credit_run[1]));
    end
    apply_reset();
  endtask

  // Starts reach slot 3 at the first edge that the lanes take after the
  // reset and slot 0 at the second, while the rotation count starts again.
  // Each credit must name the slot of its entry.
  task automatic first_beats_after_reset();
    bit [7:0] empty [$];

    wait_cycles(1);
    drive_dropped_inputs();

    queue_stream(0, 3, 17, 3, empty, 0, 1'b1, 1'b0);
    queue_stream(1, 3, 18, 5, empty, 0, 1'b1, 1'b0);
    read_word(1, TABLE_CLASS, 8'h40, 2, UNUSED_DATA, 1);

    queue_stream(0, 0, 19, 6, empty, 0, 1'b1, 1'b0);
    queue_stream(1, 0, 20, 7, empty, 0, 1'b1, 1'b0);
    wait_cycles(40);
  endtask

  task automatic run_link();
    bit [7:0] bytes [$];

    // Tables
    load_match_tables(1'b1);
    read_match_tables();
    drain("table load");

    // Streams
    random_streams(6, 40, 1'b1);
    drain("streams");
    held_credits(2, 4);
    context_round_trip(5);

    // Reset in mid-traffic
    busy_reset();
    first_beats_after_reset();
    drain("first beats after reset");

    // Streams after the reset
    load_match_tables(1'b0);
    read_match_tables();
    for (int lane = 0; lane < 2; lane++) begin
      random_bytes(bytes, 30, 1'b0);
      send_bytes(lane, 3, bytes, 0, 1'b1);
      random_bytes(bytes, 30, 1'b0);
      send_bytes(lane, 0, bytes, 0, 1'b1);
    end
    drain("streams begun at the release");
    held_credits(1, 6);
    random_streams(3, 30, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: config
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] random_word(int table_number);
    bit [127:0] word = random128();
    case (table_number)
      TABLE_NEXT:   word &= {4{32'h7F7F_7F7F}};
      TABLE_OPCODE: word &= {128{1'b1}} >> (128 - SLOTS * (SLOTS + 8));
      default: begin
      end
    endcase
    return word;
  endfunction

  // Staged words stay until a table write, so a read of word 3 and a
  // register command with word 3, both with other data, leave them as they
  // are.
  task automatic staged_across_reads();
    bit [127:0] first;
    bit [127:0] second;

    first = random_word(TABLE_OPCODE);
    stage_words(2'b11, first, 4);
    write_row(2'b11, TABLE_OPCODE, 8'h3C);
    read_row(0, TABLE_OPCODE, 8'h3C);
    read_row(1, TABLE_OPCODE, 8'h3C);

    second = random_word(TABLE_OPCODE);
    stage_words(2'b11, second, 4);
    read_word(0, TABLE_OPCODE, 8'h3C, 3, UNUSED_DATA);
    read_word(1, TABLE_OPCODE, 8'h3C, 3, ~UNUSED_DATA);
    read_word(0, TABLE_CLASS, 8'h3C, 3, UNUSED_DATA);
    config_command(CFG_REGISTER, 2'b11, TABLE_OPCODE, 8'h00, 2'd3, 32'h0);
    write_row(2'b11, TABLE_OPCODE, 8'h3C);
    read_row(0, TABLE_OPCODE, 8'h3C);
    read_row(1, TABLE_OPCODE, 8'h3C);
  endtask

  // Staging by lane mask
  task automatic staged_by_lane();
    stage_words(2'b01, random_word(TABLE_OPCODE), 4);
    stage_words(2'b10, random_word(TABLE_OPCODE), 4);
    write_row(2'b11, TABLE_OPCODE, 8'h3D);
    read_row(0, TABLE_OPCODE, 8'h3D);
    read_row(1, TABLE_OPCODE, 8'h3D);

    stage_words(2'b10, random_word(TABLE_OPCODE), 2);
    write_row(2'b01, TABLE_OPCODE, 8'h3E);
    write_row(2'b10, TABLE_OPCODE, 8'h3E);
    read_row(0, TABLE_OPCODE, 8'h3E);
    read_row(1, TABLE_OPCODE, 8'h3E);
  endtask

  // Words beyond each table's width
  task automatic table_widths();
    for (int t = 0; t < 4; t++) begin
      bit [127:0] word;
      word = random_word(t) | ~table_mask(t);
      stage_words(2'b11, word, 4);
      write_row(2'b11, 2'(t), 8'h80 + t);
      read_row(0, 2'(t), 8'h80 + t);
      read_row(1, 2'(t), 8'h80 + t);
    end
  endtask

  // Every row of every table, both lanes, read back
  task automatic every_row();
    for (int t = 0; t < 4; t++) begin
      for (int row = 0; row < 256; row++) begin
        bit [127:0] word = random_word(t);
        table_write(t, row, word, (row % 5 == 0) ? 2'b01 : (row % 5 == 1) ? 2'b10 : 2'b11);
      end
      for (int row = 0; row < 256; row++) begin
        read_word(row % 2, 2'(t), row, (row / 2) % 4);
      end
    end
  endtask

  // A read is followed after 0 to 9 cycles by a reset, and the first access
  // after the reset is either a read or a data word, sampled at the first
  // edge that the lanes take.
  task automatic reset_sweep();
    for (int delay = 0; delay < 10; delay++) begin
      int lane = delay % 2;

      read_word(lane, TABLE_OPCODE, 8'h3C, delay % 4, UNUSED_DATA, 1);
      wait_cycles(delay);
      apply_reset();
      wait_cycles(1);
      config_command(CFG_READ, 2'(1 << lane), TABLE_OPCODE, 8'h3C, 2'd0, UNUSED_DATA, 1'b0, 1);

      if (delay % 2 == 0) begin
        read_word(1 - lane, TABLE_CLASS, random_range(0, 255), 1 + delay % 3);
      end
      else begin
        stage_words(2'(1 << lane), random_word(TABLE_OPCODE), 4);
        write_row(2'(1 << lane), TABLE_OPCODE, 8'h40 + delay);
        read_row(lane, TABLE_OPCODE, 8'h40 + delay);
      end
      drain($sformatf("access after reset %0d", delay));
    end
  endtask

  // Rows in use are rewritten between streams, group starts are moved, and
  // rows not in use are written and read while streams scan
  task automatic tables_in_use();
    bit [7:0] bytes [$];

    load_match_tables(1'b0);
    for (int round = 0; round < 4; round++) begin
      bit [127:0] word;

      // Rule 5 becomes rule 9 + round, then 'b' also matches, in turn
      word = '0;
      word[SLOTS]          = 1'b1;
      word[SLOTS + 1]      = 1'b1;
      word[SLOTS + 2 +: 6] = 6'(9 + round);
      table_write(TABLE_OPCODE, 1, word);
      table_write(TABLE_CLASS, OTHER_BYTE, (round % 2 == 1) ? 128'h1111_1111 : '0);
      write_group_start(round, (round % 2 == 1) ? 9 : round + 1);

      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          random_bytes(bytes, random_range(8, 30), 1'b0);
          queue_stream(lane, slot, flow_of(lane, slot, round), (lane + slot + round) % 4, bytes, 0, 1'b1, 1'b1);
        end
      end
      for (int n = 0; n < 12; n++) begin
        int t   = random_range(0, 3);
        int row = random_range(200, 255);
        word = random_word(t);
        table_write(t, row, word);
        read_word(random_range(0, 1), 2'(t), row, random_range(0, TABLE_WORDS[t] - 1));
      end
      drain($sformatf("tables in use %0d", round));
    end
  endtask

  task automatic run_config();
    staged_across_reads();
    staged_by_lane();
    table_widths();
    drain("config commands");
    every_row();
    drain("every row");
    tables_in_use();
    reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  // After a reset the tables are loaded again and short streams on every
  // slot must come out right
  task automatic check_after_reset(string where);
    load_match_tables(1'b0);
    random_streams(1, 20, 1'b0);
    drain(where);
  endtask

  // Resets of the minimum length and longer, at random points of random
  // traffic, with report credits held, while evicted contexts wait or are
  // being sent, and in each cycle of a table read
  task automatic run_resets();
    bit [7:0] bytes [$];

    for (int round = 0; round < 6; round++) begin
      int lane = round % 2;
      load_match_tables(1'b0);
      for (int l = 0; l < 2; l++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (round >= 4 && l == lane && slot == 1) begin
            send_start(l, slot, flow_of(l, slot, round), slot);
          end
          else begin
            random_bytes(bytes, 60, 1'b0);
            queue_stream(l, slot, flow_of(l, slot, round), slot, bytes, 0, 1'b1, 1'b1);
          end
        end
      end
      hold_credits[lane] = round >= 2;
      wait_cycles(random_range(10, 120));
      if (round >= 4) begin
        evict_when_idle(lane, 1);
      end
      wait_cycles(random_range(0, 8));
      apply_reset(RESET_EDGES + ((round % 3 == 2) ? random_range(1, 24) : 0));
      hold_credits[0] = 1'b0;
      hold_credits[1] = 1'b0;
      wait_cycles(random_range(2, 4));
      check_after_reset($sformatf("streams after reset %0d", round));
    end

    // A reset in each cycle of an evicted context on the out link, and in
    // the cycles before it begins
    for (int delay = 0; delay < 8; delay++) begin
      int     lane = delay % 2;
      longint beats_before;
      load_match_tables(1'b0);
      send_start(lane, 2, 90 + delay, 1);
      random_bytes(bytes, 5, 1'b0);
      send_bytes(lane, 2, bytes, 0, 1'b0);
      evict_when_idle(lane, 2);
      beats_before = context_beats;
      if (delay < 4) begin
        while (context_beats == beats_before) begin
          next_cycle();
        end
        wait_cycles(delay);
      end
      else begin
        wait_cycles(delay - 4);
      end
      apply_reset();
      wait_cycles(2);
      check_after_reset($sformatf("streams after reset in context beat %0d", delay));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: stale
  // ---------------------------------------------------------------------------

  // A stream left open after a held match on 'a'
  task automatic open_stream(int lane, int slot, int flow, int group);
    bit [7:0] bytes [$];
    random_bytes(bytes, random_range(6, 30), 1'b0);
    bytes.push_back(MATCH_BYTE);
    queue_stream(lane, slot, flow, group, bytes, 0, 1'b1, 1'b0);
  endtask

  task automatic wait_slots_quiet(int slot_count);
    int waited = 0;
    bit quiet;
    do begin
      quiet = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < slot_count; slot++) begin
          quiet &= slot_idle(lane, slot) && expected_reports[lane][slot].size() == 0;
        end
      end
      if (!quiet) begin
        next_cycle();
        waited++;
      end
    end while (!quiet && waited < 2000);
    if (!quiet) begin
      fail("stale: slots 0 to 2 never became idle before the reset");
    end
  endtask

  // The slot contexts and staged words keep their values through a core
  // reset. Before each reset, slots 0 and 2 of each lane hold open streams
  // with a held match, slot 1 holds a random context, every staged word is
  // random, and slot 3 scans with its reports waiting. After it, the first
  // beat of slots 0 to 2 is a payload, an END or an evict with no start, and
  // the first table commands are reads and row writes with no data word.
  task automatic run_stale();
    for (int round = 0; round < 3; round++) begin
      int         stream = 10 + round;
      flow_t      kept      [2][4];
      bit [255:0] kept_word [2];
      bit [7:0]   bytes [$];

      // Contents for the reset to leave
      load_match_tables(1'b0);
      for (int lane = 0; lane < 2; lane++) begin
        int flow = flow_of(lane, 1, stream);
        open_stream(lane, 0, flow_of(lane, 0, stream), lane + 2 * round);
        open_stream(lane, 2, flow_of(lane, 2, stream), 7 - lane - round);
        for (int w = 0; w < 8; w++) begin
          kept_word[lane][32*w +: 32] = random32();
        end
        kept_word[lane][255:CONTEXT_USED] = '0;
        kept_word[lane][CTX_FLOW +: FLOW_W] = 8'(flow);
        send_context(lane, 1, kept_word[lane]);
        model.flows[flow]   = unpack_context(kept_word[lane]);
        slot_flow[lane][1] = flow;
      end
      stage_words(2'b01, random128(), 4);
      stage_words(2'b10, random128(), 4);
      wait_slots_quiet(3);
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 3; slot += 2) begin
          kept[lane][slot] = model.flows[slot_flow[lane][slot]];
        end
      end

      // Reset in mid-traffic, with a read in flight
      for (int lane = 0; lane < 2; lane++) begin
        random_bytes(bytes, 60, 1'b0);
        queue_stream(lane, 3, flow_of(lane, 3, stream), 3, bytes, 0, 1'b1, 1'b1);
      end
      hold_credits[round % 2] = 1'b1;
      wait_cycles(random_range(12, 40));
      keep_tables = 1'b1;
      read_word(random_range(0, 1), TABLE_CLASS, MATCH_BYTE, 0, UNUSED_DATA, 1);
      apply_reset(RESET_EDGES + round);
      keep_tables     = 1'b0;
      hold_credits[0] = 1'b0;
      hold_credits[1] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 3; slot++) begin
          int flow = flow_of(lane, slot, stream);
          model.flows[flow] = (slot == 1) ? unpack_context(kept_word[lane]) : kept[lane][slot];
          slot_flow[lane][slot] = flow;
        end
      end

      // First beats and commands, taken at the first edge after the reset
      // that the lanes sample
      wait_cycles(2 + round);
      for (int lane = 0; lane < 2; lane++) begin
        send_evict(lane, 1);
        expected_contexts[lane][expected_contexts[lane].size() - 1].word = kept_word[lane];
        expected_contexts[lane][expected_contexts[lane].size() - 1].care = '1;
        random_bytes(bytes, random_range(1, 20), 1'b0);
        send_bytes(lane, 0, bytes, 0, 1'b1);
        send_end(lane, 2);
        send_control(lane, 3, flow_of(lane, 3, stream), 0, 1'b0, 1'b0);
        send_start(lane, 3, flow_of(lane, 3, stream), 5);
      end
      read_match_tables();
      write_row(2'b11, TABLE_OPCODE, 8'hC0 + round);
      write_row(2'b11, TABLE_NEXT, 8'hC4 + round);
      for (int lane = 0; lane < 2; lane++) begin
        read_row(lane, TABLE_OPCODE, 8'hC0 + round);
        read_row(lane, TABLE_NEXT, 8'hC4 + round);
      end

      // A fresh context comes back with every other field 0, and with the
      // group starts cleared a new stream never leaves state 0
      for (int lane = 0; lane < 2; lane++) begin
        evict_when_idle(lane, 3);
        expected_contexts[lane][expected_contexts[lane].size() - 1].care = '1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        wait_slot_free(lane, 3);
        random_bytes(bytes, 20, 1'b0);
        queue_stream(lane, 3, flow_of(lane, 3, stream), 4, bytes, 0, 1'b1, 1'b1);
      end
      drain($sformatf("first beats after stale reset %0d", round));
      $display("stale reset %0d: held matches kept %0d of 4, %0d reports by cycle %0d", round,
               int'(kept[0][0].held.valid) + int'(kept[0][2].held.valid) + int'(kept[1][0].held.valid)
               + int'(kept[1][2].held.valid),
               reports_seen, cycle);

      check_after_reset($sformatf("streams after stale reset %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: long streams
  // ---------------------------------------------------------------------------

  // Streams 3 and 4 are stream 0 after this many bytes q. The held match c
  // then ends at an offset with its low eight bits set, and is still held
  // while the age of that end comes within 256 of the age limit.
  localparam int WRAP_LEAD    = 255;
  localparam int LONG_STREAMS = 5;
  localparam int LONG_FLOW    = 251;

  function automatic bit [7:0] long_byte(int stream, int position, int length);
    case (stream)
      0: begin
        if (position < 2) begin
          return (position == 0) ? "c" : "d";
        end
        return (position == length - 1) ? "r" : "e";
      end
      1: begin
        if (position == 0) begin
          return "t";
        end
        return (position >= length - 2) ? "z" : "q";
      end
      3, 4: begin
        if (position < WRAP_LEAD) begin
          return "q";
        end
        if (position < WRAP_LEAD + 2) begin
          return (position == WRAP_LEAD) ? "c" : "d";
        end
        return (position == length - 1) ? "r" : "e";
      end
      default: begin
        if (position >= length - 4) begin
          return (position % 2 == 0) ? "a" : "b";
        end
        return "q";
      end
    endcase
  endfunction

  // The long streams are fed a few beats ahead of their slots
  task automatic feed_long(int stream, int lane, int slot, int length);
    int sent = 0;
    send_start(lane, slot, LONG_FLOW + stream, long_group);
    while (sent < length) begin
      bit [7:0] bytes [$];
      int       size = (length - sent < 8) ? length - sent : 8;
      bytes.delete();
      for (int k = 0; k < size; k++) begin
        bytes.push_back(long_byte(stream, sent + k, length));
      end
      wait_room(lane, slot, 6);
      send_bytes(lane, slot, bytes, 8, sent + size == length);
      sent += size;
    end
    long_running--;
  endtask

  int long_running = 0;
  int long_group   = 0;

  // Fresh streams whose offsets start close to the wrap, as after a long
  // run of bytes that left the dead state
  task automatic wrapping_streams(int lane, int slot, int count);
    bit [7:0] long_bytes [9] = '{"c", "d", "e", "r", "t", "q", "z", "a", "b"};
    for (int n = 0; n < count; n++) begin
      int       flow = 200 + 8 * (n % 4) + 4 * lane + slot;
      bit [7:0] bytes [$];
      bytes.delete();
      wait_slot_free(lane, slot);
      model.start_stream(flow, 3'(long_group));
      model.flows[flow].offset = 16'(65536 - random_range(1, 40));
      model.flows[flow].wrap   = random_range(0, 1);
      model.flows[flow].sat    = model.flows[flow].wrap && random_range(0, 1);
      model.flows[flow].lost   = random_range(0, 3) == 0;
      stream_bytes_sent[flow]  = 0;
      send_load(lane, slot, flow);
      repeat (random_range(20, 80)) begin
        bytes.push_back(long_bytes[random_range(0, 8)]);
      end
      send_bytes(lane, slot, bytes, 0, random_range(0, 3) != 0);
      if (slot_flow[lane][slot] >= 0) begin
        send_end(lane, slot);
      end
      wait_room(lane, slot, 2);
    end
  endtask

  task automatic run_longstream();
    bit       ok;
    bit [7:0] long_bytes [9] = '{"c", "d", "e", "r", "t", "q", "z", "a", "b"};
    int length [LONG_STREAMS] = '{65536, 65537, 70004, WRAP_LEAD + 65536, WRAP_LEAD + 65536};
    int lane_of [LONG_STREAMS] = '{0, 1, 0, 1, 0};
    int slot_of [LONG_STREAMS] = '{0, 0, 1, 1, 2};

    read_case("long", ok);
    if (!ok) begin
      return;
    end
    case_used[0] = '0;
    foreach (long_bytes[k]) begin
      case_used[0][long_bytes[k]] = 1'b1;
    end
    load_image();
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (case_start[g] != 0) begin
        long_group = g;
      end
    end
    for (int s = 0; s < LONG_STREAMS; s++) begin
      flow_reports[LONG_FLOW + s] = 0;
    end

    long_running = LONG_STREAMS;
    for (int s = 0; s < LONG_STREAMS; s++) begin
      automatic int stream = s;
      fork
        feed_long(stream, lane_of[stream], slot_of[stream], length[stream]);
      join_none
    end

    // The other three slots scan short streams beside them, some from
    // offsets near the wrap
    fork
      wrapping_streams(1, 2, 300);
      wrapping_streams(0, 3, 300);
      wrapping_streams(1, 3, 300);
    join
    while (long_running != 0) begin
      next_cycle();
    end
    drain("long streams", 8000);

    if (flow_reports[LONG_FLOW] != 2 || flow_last[LONG_FLOW][RPT_SAT] != 1'b0 ||
        flow_last[LONG_FLOW][15:0] != 16'hFFFF) begin
      fail($sformatf("65,536 bytes: %0d reports, last %s", flow_reports[LONG_FLOW], report_text(flow_last[LONG_FLOW])));
    end
    if (flow_reports[LONG_FLOW + 1] != 2 || flow_last[LONG_FLOW + 1][RPT_SAT] != 1'b1 ||
        flow_last[LONG_FLOW + 1][15:0] != 16'h0000) begin
      fail($sformatf("65,537 bytes: %0d reports, last %s", flow_reports[LONG_FLOW + 1],
                     report_text(flow_last[LONG_FLOW + 1])));
    end
    if (flow_reports[LONG_FLOW + 2] != 2 || flow_last[LONG_FLOW + 2][RPT_SAT] != 1'b1 ||
        flow_last[LONG_FLOW + 2][15:0] != 16'(70003)) begin
      fail($sformatf("70,004 bytes: %0d reports, last %s", flow_reports[LONG_FLOW + 2],
                     report_text(flow_last[LONG_FLOW + 2])));
    end
    for (int s = 3; s < LONG_STREAMS; s++) begin
      if (flow_reports[LONG_FLOW + s] != 2 || flow_last[LONG_FLOW + s][RPT_SAT] != 1'b1 ||
          flow_last[LONG_FLOW + s][15:0] != 16'(length[s] - 1)) begin
        fail($sformatf("%0d bytes after a match held at %0d: %0d reports, last %s", length[s], WRAP_LEAD,
                       flow_reports[LONG_FLOW + s], report_text(flow_last[LONG_FLOW + s])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  // Each stream starts on an idle lane at all four phases of the slot
  // rotation, in every slot. A slot seen at all four phases gives the
  // latency from F itself, since its earliest phase issues the start in the
  // first cycle allowed.
  task automatic run_latency();
    bit ok;
    int lowest [int];
    int phases [int];
    int worst = 0;

    read_case("latency", ok);
    if (!ok) begin
      return;
    end
    load_image();

    // Two reports of one byte: 'x' twice in the group of the first stream
    stream_flow.push_back(stream_flow[0]);
    stream_group.push_back(stream_group[0]);
    stream_first.push_back(stream_text.size());
    stream_length.push_back(2);
    stream_text.push_back("x");
    stream_text.push_back("x");

    foreach (stream_flow[s]) begin
      bit [7:0] bytes [$];
      stream_of(s, bytes);
      for (int lane = 0; lane < 2; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int phase = 0; phase < 4; phase++) begin
            int order = 0;
            wait_cycles(24);
            while (cycle % 4 != phase) begin
              next_cycle();
            end
            arrivals.delete();
            logging = 1'b1;
            send_start(lane, slot, stream_flow[s], stream_group[s]);
            send_bytes(lane, slot, bytes, 8, 1'b1);
            drain("latency");
            logging = 1'b0;
            foreach (arrivals[index]) begin
              int measured = int'(arrivals[index].arrived - start_sent[lane][slot]) - 4 * arrivals[index].byte_index;
              int key = 4 * (4 * lane + slot);
              int low = ISSUE_DELAY + 4 + REPORT_LATENCY;
              order = (index > 0 && arrivals[index - 1].byte_index == arrivals[index].byte_index) ? order + 1 : 0;
              key += order;
              if (measured < low + order || measured > low + 3 + order) begin
                fail($sformatf("latency: report %0d of byte %0d in lane %0d slot %0d left at d+4k+%0d, outside d+4k+%0d to d+4k+%0d",
                               order, arrivals[index].byte_index, lane, slot, measured, low + order, low + 3 + order));
              end
              if (!lowest.exists(key) || measured < lowest[key]) begin
                lowest[key] = measured;
              end
              phases[key] = (phases.exists(key) ? phases[key] : 0) | (1 << (measured % 4));
            end
          end
        end
      end
    end

    foreach (lowest[key]) begin
      int latency = lowest[key] - ISSUE_DELAY - 4;
      if (phases[key] != 4'hF) begin
        fail($sformatf("latency: lane %0d slot %0d report %0d seen at phases %04b only", key / 16, (key / 4) % 4,
                       key % 4, phases[key]));
      end
      else if (latency != REPORT_LATENCY + key % 4) begin
        fail($sformatf("latency: lane %0d slot %0d report %0d leaves at F+%0d, not F+%0d", key / 16, (key / 4) % 4,
                       key % 4, latency, REPORT_LATENCY + key % 4));
      end
      worst = (latency > worst) ? latency : worst;
    end
    $display("FIGURE report_latency_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------------------
  // Run: power virus
  // ---------------------------------------------------------------------------

  bit [7:0] class_members [GROUPS][16][$];
  bit       virus_stop = 1'b0;

  function automatic bit [7:0] virus_byte(int group, bit [7:0] previous);
    bit [3:0] old_class = case_class[previous][4*group +: 4];
    for (int tries = 0; tries < 16; tries++) begin
      int pick = random_range(0, 15);
      if (pick != old_class && class_members[group][pick].size() != 0) begin
        return class_members[group][pick][random_range(0, class_members[group][pick].size() - 1)];
      end
    end
    return 8'(random32());
  endfunction

  // Every slot of both lanes is kept two full beats ahead, and every byte
  // changes the class of its flow
  task automatic feed_virus(int lane, int slot, int group);
    bit [7:0] previous = 8'(random32());
    int       flow = 4 * lane + slot;
    send_start(lane, slot, flow, group);
    while (!virus_stop) begin
      bit [7:0] bytes [$];
      bytes.delete();
      for (int k = 0; k < 8; k++) begin
        previous = virus_byte(group, previous);
        bytes.push_back(previous);
      end
      send_bytes(lane, slot, bytes, 8, 1'b0);
      wait_room(lane, slot, 5);
    end
    send_end(lane, slot);
  endtask

  task automatic run_virus();
    bit     ok;
    int     groups [$];
    longint taken_start;
    longint window_start;
    longint window_cycles;
    longint scanned;
    rme_tb_sram_reads::problem_list_t idle_reads;

    read_case("virus", ok);
    if (!ok) begin
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int c = 0; c < 16; c++) begin
        class_members[g][c].delete();
      end
      for (int value = 0; value < 256; value++) begin
        class_members[g][case_class[value][4*g +: 4]].push_back(8'(value));
      end
      if (case_start[g] != 0) begin
        groups.push_back(g);
      end
    end
    load_image();

    virus_stop = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        automatic int l = lane;
        automatic int s = slot;
        automatic int g = groups[(4 * lane + slot) % groups.size()];
        fork
          feed_virus(l, s, g);
        join_none
      end
    end
    wait_cycles(200);
    taken_start  = entries_taken[0] + entries_taken[1];
    window_start = cycle;
    rme_tb_sram_reads::open_window($realtime);
    wait_cycles(2050);
    window_cycles = cycle - window_start;
    rme_tb_sram_reads::close_window($realtime);
    scanned = 8 * (entries_taken[0] + entries_taken[1] - taken_start);
    $display("FIGURE scan_bytes_per_kcycle %0d", scanned * 1000 / window_cycles);
    if (scanned * 1000 / window_cycles < 1950) begin
      fail($sformatf("virus: %0d bytes in %0d cycles, below two a cycle", scanned, window_cycles));
    end
    virus_stop = 1'b1;
    wait_cycles(100);
    idle_reads = rme_tb_sram_reads::judge_window(2, window_cycles);
    foreach (idle_reads[i]) begin
      fail($sformatf("virus: %s", idle_reads[i]));
    end
    drain("virus");
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    model = new();
    for (int lane = 0; lane < 2; lane++) begin
      next_slot[lane]       = 0;
      hold_credits[lane]    = 1'b0;
      credit_delay[lane]    = 2;
      dropped_credits[lane] = 0;
      credit_run[lane]      = 0;
      entries_taken[lane]   = 0;
    end
    for (int flow = 0; flow < FLOWS; flow++) begin
      stream_bytes_sent[flow] = 0;
      flow_reports[flow]      = 0;
    end
    forget_link_state();

    // A few times the length of each run
    case (test_name)
      "directed":     watchdog_cycles = 100000;
      "random":       watchdog_cycles = 100000;
      "flows":        watchdog_cycles = 100000;
      "backpressure": watchdog_cycles = 100000;
      "link":         watchdog_cycles = 40000;
      "config":       watchdog_cycles = 60000;
      "resets":       watchdog_cycles = 60000;
      "stale":        watchdog_cycles = 40000;
      "longstream":   watchdog_cycles = 340000;
      "latency":      watchdog_cycles = 40000;
      "virus":        watchdog_cycles = 40000;
      default:        watchdog_cycles = 1000;
    endcase

    // Power-up reset at the minimum length
    wait_cycles(1);
    apply_reset();
    wait_cycles(2);
    wait_cycles(40);

    case (test_name)
      "directed":     run_directed();
      "random":       run_random();
      "flows":        run_flows();
      "backpressure": run_backpressure();
      "link":         run_link();
      "config":       run_config();
      "resets":       run_resets();
      "stale":        run_stale();
      "longstream":   run_longstream();
      "latency":      run_latency();
      "virus":        run_virus();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    if (model.unknown_reads != 0) begin
      fail($sformatf("%0d bytes read table rows that were not loaded, first %s", model.unknown_reads,
                     model.unknown_text));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d cycles, %0d credits, %0d reports, %0d context beats, %0d reads, %0d errors", test_name,
             cycle, credits_seen, reports_seen, context_beats, reads_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
