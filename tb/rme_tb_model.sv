// -----------------------------------------------------------------------------
// rme_tb_model.sv : reference match model and report scoreboard
// -----------------------------------------------------------------------------

package rme_tb_model;

  import rme_pkg::*;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit                  valid;
    bit [RULE_W-1:0]     rule;
    bit [OFFSET_W-1:0]   first;
    bit [OFFSET_W-1:0]   last;
  } match_t;

  typedef struct packed {
    bit                                 open;
    bit [STATE_W-1:0]                   state;
    bit [GROUP_W-1:0]                   group;
    bit [OFFSET_W-1:0]                  offset;
    bit                                 wrap;
    bit                                 sat;
    bit                                 lost;
    match_t                             held;
    match_t                             pending;
    bit [SLOTS-1:0]                     slot_valid;
    bit [SLOTS-1:0][OFFSET_W-1:0]       slot_start;
  } flow_t;

  // One expected report, with the beat and byte that made it for latency checks
  typedef struct {
    int          generation;
    bit [63:0]   word;
    longint      beat_cycle;
    int          byte_index;
    bit          start_beat;
  } expected_t;

  // Report fields compared by the scoreboard: every bit except LANE and SLOT
  localparam bit [63:0] COMPARE_MASK = ~(64'h7 << RPT_LANE | 64'h3 << RPT_SLOT);

  // ---------------------------------------------------------------------------
  // Report word helpers
  // ---------------------------------------------------------------------------

  function automatic string report_text(bit [63:0] word);
    string extra = "";
    if (word[63:57] != 0) begin
      extra = " with bits 63:57 set";
    end
    return $sformatf("flow %0d group %0d rule %0d start %0d end %0d lost %0d sat %0d eos %0d lane %0d slot %0d%s",
                     word[RPT_FLOW +: FLOW_W], word[RPT_GROUP +: GROUP_W], word[RPT_RULE +: RULE_W],
                     word[RPT_START +: OFFSET_W], word[RPT_END +: OFFSET_W], word[RPT_LOST], word[RPT_SAT],
                     word[RPT_EOS], word[RPT_LANE +: 3], word[RPT_SLOT +: 2], extra);
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class rme_model;

    bit [31:0]          class_table  [256];
    bit [63:0]          next_table   [256];
    bit [63:0]          opidx_table  [256];
    bit [127:0]         opcode_table [256];
    bit [STATE_W-1:0]   group_start  [GROUPS];

    // Rows that the bench has written since the device last lost its tables.
    // A byte that reads any other row is counted, because the device may
    // hold another word there.
    bit                 row_known    [4][256];
    int unsigned        unknown_reads;
    string              unknown_text;

    flow_t              flows        [FLOWS];
    int                 generation   [FLOWS];
    expected_t          expected     [FLOWS][$];

    // Counters as the registers should show them
    longint unsigned    bytes_accepted;
    int unsigned        malformed_beats;
    int unsigned        reports_made;

    // Source of the byte being scanned
    longint             beat_cycle;
    int                 byte_index;
    bit                 start_beat;

    // Reports of the byte being scanned, released once LOST and SAT are final
    match_t             made         [$];
    bit                 made_eos     [$];

    function new();
      for (int row = 0; row < 256; row++) begin
        class_table[row]  = '0;
        next_table[row]   = '0;
        opidx_table[row]  = '0;
        opcode_table[row] = '0;
      end
      for (int group = 0; group < GROUPS; group++) begin
        group_start[group] = '0;
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        generation[flow] = 0;
      end
      forget_rows();
      unknown_reads = 0;
      unknown_text  = "";
      clear();
    endfunction

    function void forget_rows();
      for (int t = 0; t < 4; t++) begin
        for (int row = 0; row < 256; row++) begin
          row_known[t][row] = 1'b0;
        end
      end
    endfunction

    // Core reset: every flow closed, every report in flight discarded
    function void clear();
      for (int flow = 0; flow < FLOWS; flow++) begin
        flows[flow] = '0;
        expected[flow].delete();
        generation[flow]++;
      end
      bytes_accepted  = 0;
      malformed_beats = 0;
      reports_made    = 0;
    endfunction

    function void set_row(int table_number, int row, bit [127:0] word);
      row_known[table_number][row] = 1'b1;
      case (table_number)
        0: class_table[row]  = word[31:0];
        1: next_table[row]   = word[63:0];
        2: opidx_table[row]  = word[63:0];
        default: opcode_table[row] = word;
      endcase
    endfunction

    function int pending_reports();
      int total = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        total += expected[flow].size();
      end
      return total;
    endfunction

    static function int age(bit [OFFSET_W-1:0] offset, bit [OFFSET_W-1:0] start);
      bit [OFFSET_W-1:0] distance = offset - start;
      return int'(distance);
    endfunction

    // -------------------------------------------------------------------------
    // Report release
    // -------------------------------------------------------------------------

    function void release_reports(int flow);
      flow_t context_now = flows[flow];
      for (int index = 0; index < made.size(); index++) begin
        expected_t entry;
        bit [63:0] word = '0;
        word[RPT_END +: OFFSET_W]   = made[index].last;
        word[RPT_START +: OFFSET_W] = made[index].first;
        word[RPT_RULE +: RULE_W]    = made[index].rule;
        word[RPT_GROUP +: GROUP_W]  = context_now.group;
        word[RPT_FLOW +: FLOW_W]    = flow[FLOW_W-1:0];
        word[RPT_LOST]              = (index == 0) ? context_now.lost : 1'b0;
        word[RPT_SAT]               = context_now.sat;
        word[RPT_EOS]               = made_eos[index];
        entry.generation = generation[flow];
        entry.word       = word;
        entry.beat_cycle = beat_cycle;
        entry.byte_index = byte_index;
        entry.start_beat = start_beat;
        expected[flow].push_back(entry);
        reports_made++;
      end
      if (made.size() > 0) begin
        flows[flow].lost = 1'b0;
      end
      made.delete();
      made_eos.delete();
    endfunction

    // -------------------------------------------------------------------------
    // Stream control
    // -------------------------------------------------------------------------

    function void start_stream(int flow, bit [GROUP_W-1:0] group);
      flows[flow]       = '0;
      flows[flow].open  = 1'b1;
      flows[flow].group = group;
      generation[flow]++;
    endfunction

    // End without a byte: held and then pending match, both with EOS
    function void end_stream(int flow);
      if (flows[flow].held.valid) begin
        made.push_back(flows[flow].held);
        made_eos.push_back(1'b1);
      end
      if (flows[flow].pending.valid) begin
        made.push_back(flows[flow].pending);
        made_eos.push_back(1'b1);
      end
      flows[flow].held.valid    = 1'b0;
      flows[flow].pending.valid = 1'b0;
      release_reports(flow);
      flows[flow].open = 1'b0;
    endfunction

    // -------------------------------------------------------------------------
    // One byte, steps 1 to 10
    // -------------------------------------------------------------------------

    function void scan_byte(int flow, bit [7:0] value, bit stream_end);
      flow_t                          x = flows[flow];
      bit [OFFSET_W-1:0]              o = x.offset;
      bit [STATE_W-1:0]               state;
      bit [CLASS_W-1:0]               byte_class;
      bit [7:0]                       row;
      bit [STATE_W-1:0]               next_state;
      bit [OPIDX_W-1:0]               opcode_index;
      bit [OPCODE_W-1:0]              opcode;
      bit [SLOTS-1:0]                 new_valid;
      bit [SLOTS-1:0][OFFSET_W-1:0]   new_start;
      bit [SLOTS-1:0]                 accept;
      bit [SLOTS-1:0][RULE_W-1:0]     rule;
      int                             oldest;
      int                             chosen;
      bit                             lost;
      match_t                         m;
      bit                             dead;

      // Step 1 and 2: state, class and table reads
      state        = (x.state == 0) ? group_start[x.group] : x.state;
      byte_class   = class_table[value][CLASS_W*x.group +: CLASS_W];
      row          = {state, byte_class[3]};
      next_state   = next_table[row][8*byte_class[2:0] +: STATE_W];
      opcode_index = opidx_table[row][8*byte_class[2:0] +: OPIDX_W];
      opcode       = opcode_table[opcode_index];
      if (!row_known[0][value] || !row_known[1][row] || !row_known[2][row] ||
          (next_state != 0 && !row_known[3][opcode_index])) begin
        if (unknown_reads == 0) begin
          unknown_text = $sformatf("flow %0d byte %02h, state %0d: known class row %0d, state row %0d %0d, opcode row %0d",
                                   flow, value, state, row_known[0][value], row_known[1][row], row_known[2][row],
                                   row_known[3][opcode_index]);
        end
        unknown_reads++;
      end

      // Step 3: new slots
      for (int j = 0; j < SLOTS; j++) begin
        bit [FIELD_W-1:0] field = opcode[FIELD_W*j +: FIELD_W];
        oldest       = -1;
        new_valid[j] = 1'b0;
        new_start[j] = '0;
        accept[j]    = field[SLOTS+1];
        rule[j]      = field[SLOTS+2 +: RULE_W];
        for (int i = 0; i < SLOTS; i++) begin
          if (field[i] && x.slot_valid[i] && age(o, x.slot_start[i]) > oldest) begin
            oldest       = age(o, x.slot_start[i]);
            new_valid[j] = 1'b1;
            new_start[j] = x.slot_start[i];
          end
        end
        if (!new_valid[j] && field[SLOTS]) begin
          new_valid[j] = 1'b1;
          new_start[j] = o;
        end
        if (next_state == 0) begin
          new_valid[j] = 1'b0;
        end
      end

      // Step 4: oldest accepting slot, lower slot on a tie
      chosen = -1;
      oldest = -1;
      for (int j = 0; j < SLOTS; j++) begin
        if (new_valid[j] && accept[j] && age(o, new_start[j]) > oldest) begin
          oldest = age(o, new_start[j]);
          chosen = j;
        end
      end

      // Step 5: held and pending update
      lost = 1'b0;
      if (chosen >= 0) begin
        m.valid = 1'b1;
        m.rule  = rule[chosen];
        m.first = new_start[chosen];
        m.last  = o;
        if (!x.held.valid) begin
          x.held = m;
        end
        else if (age(o, m.first) > age(o, x.held.first)) begin
          x.held          = m;
          x.pending.valid = 1'b0;
        end
        else if (m.first == x.held.first) begin
          x.held.last     = o;
          x.held.rule     = m.rule;
          x.pending.valid = 1'b0;
        end
        else if (age(o, m.first) >= age(o, x.held.last)) begin
          // inside the held match
        end
        else if (!x.pending.valid) begin
          x.pending = m;
        end
        else if (age(o, m.first) > age(o, x.pending.first)) begin
          x.pending = m;
        end
        else if (m.first == x.pending.first) begin
          x.pending.last = o;
          x.pending.rule = m.rule;
        end
        else if (age(o, m.first) >= age(o, x.pending.last)) begin
          // inside the pending match
        end
        else begin
          lost = 1'b1;
        end
      end

      // Step 6: drop slots inside the held and pending matches
      for (int j = 0; j < SLOTS; j++) begin
        int slot_age = age(o, new_start[j]);
        if (x.held.valid && slot_age < age(o, x.held.first) && slot_age >= age(o, x.held.last)) begin
          new_valid[j] = 1'b0;
        end
        if (x.pending.valid && slot_age < age(o, x.pending.first) && slot_age >= age(o, x.pending.last)) begin
          new_valid[j] = 1'b0;
        end
      end

      // Step 7: starts that have reached the age limit
      for (int j = 0; j < SLOTS; j++) begin
        if (new_valid[j] && age(o, new_start[j]) == 65535) begin
          new_valid[j] = 1'b0;
          lost         = 1'b1;
        end
      end

      // Step 8: dead held matches, at most two
      for (int round = 0; round < 2; round++) begin
        if (x.held.valid) begin
          dead = 1'b1;
          for (int j = 0; j < SLOTS; j++) begin
            if (new_valid[j] && age(o, new_start[j]) >= age(o, x.held.first)) begin
              dead = 1'b0;
            end
          end
          if (age(o, x.held.first) == 65535) begin
            dead = 1'b1;
            lost = 1'b1;
          end
          if (dead) begin
            made.push_back(x.held);
            made_eos.push_back(1'b0);
            x.held          = x.pending;
            x.pending.valid = 1'b0;
          end
        end
      end

      // Step 9: dead state or end of stream
      if (next_state == 0 || stream_end) begin
        if (x.held.valid) begin
          made.push_back(x.held);
          made_eos.push_back(stream_end);
        end
        if (x.pending.valid) begin
          made.push_back(x.pending);
          made_eos.push_back(stream_end);
        end
        x.held.valid    = 1'b0;
        x.pending.valid = 1'b0;
      end

      // Step 10: offset, WRAP, SAT and LOST
      if (x.wrap) begin
        x.sat = 1'b1;
      end
      if (o == 16'hFFFF) begin
        x.wrap = 1'b1;
      end
      x.offset     = o + 1;
      x.lost       = x.lost | lost;
      x.state      = next_state;
      x.slot_valid = new_valid;
      x.slot_start = new_start;
      if (stream_end) begin
        x.open = 1'b0;
      end
      flows[flow] = x;
      release_reports(flow);
    endfunction

    // -------------------------------------------------------------------------
    // One accepted ingress beat, with the outcomes of the flow residency table
    // -------------------------------------------------------------------------

    function void take_beat(bit [127:0] data, bit [15:0] keep, bit stream_last, bit [7:0] flow,
                            bit [3:0] user, longint cycle);
      int run = 0;
      bit starts = user[3];

      while (run < 16 && keep[run]) begin
        run++;
      end
      if (run < 16 && (keep >> run) != 0) begin
        malformed_beats++;
      end

      beat_cycle = cycle;
      start_beat = 1'b0;
      byte_index = -1;

      if (starts) begin
        if (flows[flow].open) begin
          end_stream(flow);
          malformed_beats++;
        end
        start_stream(flow, user[2:0]);
        start_beat = 1'b1;
      end
      else if (!flows[flow].open) begin
        start_stream(flow, user[2:0]);
        malformed_beats++;
        start_beat = 1'b1;
      end

      for (int k = 0; k < run; k++) begin
        byte_index = k;
        scan_byte(flow, data[8*k +: 8], stream_last && k == run - 1);
      end
      bytes_accepted += run;

      if (stream_last && run == 0) begin
        end_stream(flow);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------

    // Reports of one stream leave in order, so only the oldest expected report
    // of each stream of the flow can match.
    function bit match_report(bit [63:0] word, output expected_t found);
      int flow = int'(word[RPT_FLOW +: FLOW_W]);
      int seen [$];
      for (int index = 0; index < expected[flow].size(); index++) begin
        int stream = expected[flow][index].generation;
        bit earlier = 1'b0;
        foreach (seen[s]) begin
          if (seen[s] == stream) begin
            earlier = 1'b1;
          end
        end
        if (!earlier) begin
          if ((expected[flow][index].word & COMPARE_MASK) == (word & COMPARE_MASK)) begin
            found = expected[flow][index];
            expected[flow].delete(index);
            return 1'b1;
          end
          seen.push_back(stream);
        end
      end
      return 1'b0;
    endfunction

    function string heads(int flow);
      string text = "";
      int seen [$];
      foreach (expected[flow][index]) begin
        bit earlier = 1'b0;
        foreach (seen[s]) begin
          if (seen[s] == expected[flow][index].generation) begin
            earlier = 1'b1;
          end
        end
        if (!earlier) begin
          text = {text, "\n    expected ", report_text(expected[flow][index].word)};
          seen.push_back(expected[flow][index].generation);
        end
      end
      return (text == "") ? "\n    nothing expected for this flow" : text;
    endfunction

  endclass

endpackage
