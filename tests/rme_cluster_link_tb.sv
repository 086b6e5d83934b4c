// -----------------------------------------------------------------------------
// rme_cluster_link_tb.sv : testbench of the partition's link and config ports
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rme_cluster_link_tb;

  // ---------------------------------------------------------------------------
  // Port encodings
  // ---------------------------------------------------------------------------

  localparam bit [1:0] IN_PAYLOAD   = 2'd0;
  localparam bit [1:0] IN_CONTEXT   = 2'd1;
  localparam bit [1:0] IN_CONTROL   = 2'd2;
  localparam bit [1:0] IN_EVICT     = 2'd3;

  localparam bit       OUT_REPORT   = 1'b0;

  localparam bit [1:0] CFG_DATA     = 2'd0;
  localparam bit [1:0] CFG_WRITE    = 2'd1;
  localparam bit [1:0] CFG_READ     = 2'd2;
  localparam bit [1:0] CFG_REGISTER = 2'd3;

  localparam bit [1:0] TABLE_CLASS  = 2'd0;
  localparam bit [1:0] TABLE_NEXT   = 2'd1;
  localparam bit [1:0] TABLE_OPIDX  = 2'd2;
  localparam bit [1:0] TABLE_OPCODE = 2'd3;

  localparam int       TABLE_WORDS [4] = '{1, 2, 2, 4};

  // Report word
  localparam int       REPORT_END   = 0;
  localparam int       REPORT_START = 16;
  localparam int       REPORT_RULE  = 32;
  localparam int       REPORT_GROUP = 38;
  localparam int       REPORT_FLOW  = 41;
  localparam int       REPORT_LANE  = 51;
  localparam int       REPORT_SLOT  = 54;

  // At six start slots the ENDED bit of a context word is bit 17S+115, and
  // every bit above it is zero.
  localparam int       START_SLOTS  = 6;
  localparam int       CONTEXT_USED = 17 * START_SLOTS + 116;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int        CLUSTER     = 2;
  localparam int        CREDITS     = 4;
  localparam int        RESET_EDGES = 16;
  localparam int        SPACING     = 4;
  localparam int        READ_LIMIT  = 16;
  localparam bit [31:0] UNUSED_DATA = 32'hA5C3_5A3C;

  // Rule 5 matches the single byte 'a' in every group. Group g starts in
  // state g+1, and every start state and the accepting state 9 go to state 9
  // on 'a' and to the dead state on any other byte.
  localparam int        MATCH_RULE  = 5;
  localparam int        MATCH_STATE = 9;
  localparam bit [7:0]  MATCH_BYTE  = 8'h61;
  localparam bit [7:0]  OTHER_BYTE  = 8'h62;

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
  // Table and staging model
  // ---------------------------------------------------------------------------

  bit [127:0] image        [2][4][256];
  bit         image_known  [2][4][256];
  bit [31:0]  staged       [2][4];
  bit         staged_known [2][4];

  function automatic bit [127:0] table_mask(int table_number);
    return {128{1'b1}} >> (128 - 32 * TABLE_WORDS[table_number]);
  endfunction

  // Tables unknown after a core reset
  function automatic void forget_tables();
    for (int lane = 0; lane < 2; lane++) begin
      for (int t = 0; t < 4; t++) begin
        staged_known[lane][t] = 1'b0;
        for (int row = 0; row < 256; row++) begin
          image_known[lane][t][row] = 1'b0;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [1:0]  slot;
    bit [1:0]  kind;
    bit [2:0]  count;
    bit        last;
    bit [63:0] data;
  } beat_t;

  typedef struct {
    int        lane;
    longint    issued;
    bit        known;
    bit [31:0] word;
  } read_t;

  beat_t      link_queue        [2][4][$];
  beat_t      dropped_beats     [2][$];
  int         credits_held      [2][4];
  int         next_slot         [2];
  bit [63:0]  expected_reports  [2][4][$];
  bit [255:0] expected_contexts [2][$];
  int         context_index     [2];
  int         report_credits    [2];
  longint     credit_due        [2][$];
  bit         hold_credits      [2];
  int         dropped_credits   [2];
  int         credit_run        [2];
  read_t      pending_reads     [$];
  longint     read_latency      = 0;

  longint     credits_seen      = 0;
  longint     reports_seen      = 0;
  longint     context_beats     = 0;
  longint     reads_seen        = 0;

  // Top's side of the links in reset
  function automatic void forget_link_state();
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        link_queue[lane][slot].delete();
        expected_reports[lane][slot].delete();
        credits_held[lane][slot] = CREDITS;
      end
      expected_contexts[lane].delete();
      credit_due[lane].delete();
      context_index[lane]  = 0;
      report_credits[lane] = CREDITS;
    end
    pending_reads.delete();
    forget_tables();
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
        if (link_queue[lane][slot].size() != 0 || expected_reports[lane][slot].size() != 0
            || credits_held[lane][slot] != CREDITS) begin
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
          fail($sformatf("%s: lane %0d slot %0d is missing %0d reports, first %016h", where, lane, slot,
                         expected_reports[lane][slot].size(), expected_reports[lane][slot][0]));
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
    end
  endtask

  // ---------------------------------------------------------------------------
  // Link driver
  // ---------------------------------------------------------------------------

  // Fields of an idle link carry random values, which the partition must
  // ignore.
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
  // Streams
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] report_word(int lane, int slot, int flow, int group, int offset);
    bit [63:0] word = '0;
    word[REPORT_END +: 16]   = 16'(offset);
    word[REPORT_START +: 16] = 16'(offset);
    word[REPORT_RULE +: 6]   = 6'(MATCH_RULE);
    word[REPORT_GROUP +: 3]  = 3'(group);
    word[REPORT_FLOW +: 8]   = 8'(flow);
    word[REPORT_LANE +: 3]   = 3'(2 * CLUSTER + lane);
    word[REPORT_SLOT +: 2]   = 2'(slot);
    return word;
  endfunction

  function automatic bit [63:0] control_data(int flow, int group, bit stream_end, bit stream_start);
    bit [63:0] data = '0;
    data[7:0]  = 8'(flow);
    data[10:8] = 3'(group);
    data[16]   = stream_end;
    data[17]   = stream_start;
    return data;
  endfunction

  // Every byte 'a' at offset o is reported once, with start and end o, at
  // the next byte. The last two bytes are never 'a', so no report comes
  // from the end of the stream and none carries EOS.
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
    beat_t beat;
    int    offset;
    int    size;

    beat.slot = 2'(slot);
    if (stream_start) begin
      beat.kind  = IN_CONTROL;
      beat.count = '0;
      beat.last  = 1'b0;
      beat.data  = control_data(flow, group, 1'b0, 1'b1);
      link_queue[lane][slot].push_back(beat);
    end

    offset = 0;
    while (offset < bytes.size()) begin
      size = beat_size != 0 ? beat_size : random_range(1, 8);
      if (size > bytes.size() - offset) begin
        size = bytes.size() - offset;
      end
      beat.kind  = IN_PAYLOAD;
      beat.count = 3'(size - 1);
      beat.data  = {random32(), random32()};
      for (int k = 0; k < size; k++) begin
        beat.data[8*k +: 8] = bytes[offset + k];
        if (bytes[offset + k] == MATCH_BYTE) begin
          expected_reports[lane][slot].push_back(report_word(lane, slot, flow, group, offset + k));
        end
      end
      offset    += size;
      beat.last  = stream_end && offset == bytes.size();
      link_queue[lane][slot].push_back(beat);
    end
  endfunction

  function automatic int flow_of(int lane, int slot, int stream);
    return (8 * stream + 2 * slot + lane + 1) % 256;
  endfunction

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
      end
      CFG_READ: begin
        read.lane   = lane_mask[1] ? 1 : 0;
        read.issued = cycle;
        read.known  = word >= TABLE_WORDS[table_number] || image_known[read.lane][table_number][addr];
        read.word   = image[read.lane][table_number][addr][32*word +: 32];
        pending_reads.push_back(read);
      end
      default: begin
      end
    endcase
  endfunction

  // Commands to a lane are at least four cycles apart. An uncounted command
  // is one that the partition must drop, so the model does not take it.
  task automatic config_command(bit [1:0] op, bit [1:0] lane_mask, bit [1:0] table_number, bit [7:0] addr,
                                bit [1:0] word, bit [31:0] data, bit counted = 1'b1, int spacing = SPACING);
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
  endtask

  // Fields that a command does not use carry random values.
  task automatic stage_words(bit [1:0] lane_mask, bit [127:0] words, int count);
    for (int w = 0; w < count; w++) begin
      config_command(CFG_DATA, lane_mask, 2'(random32()), 8'(random32()), 2'(w), words[32*w +: 32]);
    end
  endtask

  task automatic write_row(bit [1:0] lane_mask, bit [1:0] table_number, int row);
    config_command(CFG_WRITE, lane_mask, table_number, 8'(row), 2'(random32()), random32());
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

  task automatic write_group_start(int group, int state);
    config_command(CFG_REGISTER, 2'b11, 2'(random32()), 8'(group), 2'(random32()), 32'(state));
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
    end
  endfunction

  function automatic void take_report(int lane);
    bit [63:0] word = out_data[lane];
    int        slot = int'(word[REPORT_SLOT +: 2]);
    bit [63:0] expected;

    reports_seen++;
    if (report_credits[lane] == 0) begin
      fail($sformatf("lane %0d sent a report without a report credit: %016h", lane, word));
    end
    else begin
      report_credits[lane]--;
    end
    credit_due[lane].push_back(cycle + longint'(random_range(1, 3)));

    if (expected_reports[lane][slot].size() == 0) begin
      fail($sformatf("lane %0d unexpected report %016h", lane, word));
    end
    else begin
      expected = expected_reports[lane][slot].pop_front();
      if (word != expected) begin
        fail($sformatf("lane %0d report %016h, expected %016h", lane, word, expected));
      end
    end
  endfunction

  function automatic void take_context_beat(int lane);
    bit [63:0] expected;

    context_beats++;
    if (expected_contexts[lane].size() == 0) begin
      fail($sformatf("lane %0d unexpected context beat %0d: %016h", lane, out_index[lane], out_data[lane]));
      return;
    end
    if (context_index[lane] == 0 && report_credits[lane] != CREDITS) begin
      fail($sformatf("lane %0d context began with %0d report credits home", lane, report_credits[lane]));
    end
    expected = expected_contexts[lane][0][64*context_index[lane] +: 64];
    if (int'(out_index[lane]) != context_index[lane]) begin
      fail($sformatf("lane %0d context beat index %0d, expected %0d", lane, out_index[lane], context_index[lane]));
    end
    if (out_data[lane] != expected) begin
      fail($sformatf("lane %0d context beat %0d is %016h, expected %016h", lane, context_index[lane],
                     out_data[lane], expected));
    end
    context_index[lane]++;
    if (context_index[lane] == 4) begin
      context_index[lane] = 0;
      void'(expected_contexts[lane].pop_front());
    end
  endfunction

  // A read answers in a fixed time, so every read must take as long as the
  // first one.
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
    if (read_latency == 0) begin
      read_latency = latency;
      if (latency > READ_LIMIT) begin
        fail($sformatf("config read answered after %0d cycles", latency));
      end
    end
    else if (latency != read_latency) begin
      fail($sformatf("config read of lane %0d answered after %0d cycles, the first after %0d", read.lane, latency,
                     read_latency));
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
    beat.kind  = IN_CONTROL;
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
  // Match tables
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
    open_accept[START_SLOTS]          = 1'b1;
    open_accept[START_SLOTS + 1]      = 1'b1;
    open_accept[START_SLOTS + 2 +: 6] = 6'(MATCH_RULE);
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

  // ---------------------------------------------------------------------------
  // Link sequences
  // ---------------------------------------------------------------------------

  // Streams on all eight slots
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

  // Report credits held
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

  // Context load and evict
  task automatic context_round_trip(int stream);
    beat_t      beat;
    bit [255:0] context_word;

    for (int lane = 0; lane < 2; lane++) begin
      beat.slot  = 2'(lane + 1);
      for (int w = 0; w < 8; w++) begin
        context_word[32*w +: 32] = random32();
      end
      context_word[255:CONTEXT_USED] = '0;
      context_word[33:26]            = 8'(flow_of(lane, lane + 1, stream));

      for (int index = 0; index < 4; index++) begin
        beat.kind  = IN_CONTEXT;
        beat.count = 3'(index);
        beat.last  = 1'b0;
        beat.data  = context_word[64*index +: 64];
        link_queue[lane][lane + 1].push_back(beat);
      end
      beat.kind  = IN_EVICT;
      beat.count = '0;
      beat.data  = '0;
      link_queue[lane][lane + 1].push_back(beat);
      expected_contexts[lane].push_back(context_word);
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

    // Idle after reset
    wait_cycles(40);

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
      queue_stream(lane, 3, lane == 0 ? 17 : 18, lane == 0 ? 3 : 5, bytes, 0, 1'b0, 1'b1);
      random_bytes(bytes, 30, 1'b0);
      queue_stream(lane, 0, lane == 0 ? 19 : 20, lane == 0 ? 6 : 7, bytes, 0, 1'b0, 1'b1);
    end
    drain("streams begun at the release");
    held_credits(1, 6);
    random_streams(3, 30, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Config sequences
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] random_word(int table_number);
    bit [127:0] word = {random32(), random32(), random32(), random32()};
    case (table_number)
      TABLE_NEXT:   word &= {4{32'h7F7F_7F7F}};
      TABLE_OPCODE: word &= {128{1'b1}} >> (128 - START_SLOTS * (START_SLOTS + 8));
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

  task automatic run_config();
    wait_cycles(40);
    staged_across_reads();
    staged_by_lane();
    table_widths();
    drain("config commands");
    reset_sweep();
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
      test_name = "link";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    for (int lane = 0; lane < 2; lane++) begin
      next_slot[lane]       = 0;
      hold_credits[lane]    = 1'b0;
      dropped_credits[lane] = 0;
      credit_run[lane]      = 0;
    end
    forget_link_state();

    // About eight times the length of each run
    case (test_name)
      "link":   watchdog_cycles = 40000;
      "config": watchdog_cycles = 20000;
      default:  watchdog_cycles = 1000;
    endcase

    // Power-up reset
    wait_cycles(1);
    apply_reset();
    wait_cycles(2);

    case (test_name)
      "link":   run_link();
      "config": run_config();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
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
