// -----------------------------------------------------------------------------
// rme_top_tb.sv : self-checking testbench of rme_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rme_top_tb;

  import rme_pkg::*;
  import rme_tb_model::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CONTROL      = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_BYTE_COUNT   = 12'h010;
  localparam bit [11:0] ADDR_REPORT_COUNT = 12'h014;
  localparam bit [11:0] ADDR_LOST_COUNT   = 12'h018;
  localparam bit [11:0] ADDR_ERROR_COUNT  = 12'h01C;
  localparam bit [11:0] ADDR_EVICT_COUNT  = 12'h020;
  localparam bit [11:0] ADDR_GROUP_START  = 12'h040;
  localparam bit [11:0] ADDR_TABLE_CMD    = 12'h100;
  localparam bit [11:0] ADDR_TABLE_WDATA  = 12'h110;
  localparam bit [11:0] ADDR_TABLE_RDATA  = 12'h120;

  localparam bit [31:0] ID_VALUE          = 32'h524D4501;

  // Minimum reset lengths: four pclk periods cover the sixteen and four clk
  // periods as well.
  localparam real       PCLK_NS           = 10.0;
  localparam real       RST_N_MIN_NS      = 4.0 * PCLK_NS + 0.05;
  localparam real       PRESETN_MIN_NS    = 4.0 * PCLK_NS + 0.05;

  localparam int        TABLE_WORDS [4]   = '{1, 2, 2, 4};

  // Flows 251 to 255 carry the long streams
  localparam int        LONG_FLOW         = 251;
  localparam int        LONG_STREAMS      = 5;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    period_ns;
  longint watchdog_cycles;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic   clk     = 1'b0;
  logic   pclk    = 1'b0;
  logic   rst_n   = 1'b0;
  logic   presetn = 1'b0;
  real    clk_high_ns;
  real    clk_low_ns;
  real    pclk_stretch_ns = 0.0;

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

  // The pclk phase starts odd, and the reset sweeps move it with a stretched
  // low phase.
  initial begin
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic [7:0]   s_axis_tid    = '0;
  logic [3:0]   s_axis_tuser  = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [3:0]   apb_pstrb     = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode     = 1'b0;
  logic         test_se       = 1'b0;
  logic [9:0]   test_si       = '0;
  logic [9:0]   test_so;

  rme_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .test_si       (test_si),
    .test_so       (test_so)
  );

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------

  logic armed = 1'b0;
  int   protocol_errors;
  logic core_quiet;
  logic apb_quiet;

  rme_tb_protocol protocol (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .armed         (armed),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .errors        (protocol_errors),
    .core_quiet    (core_quiet),
    .apb_quiet     (apb_quiet)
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

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model and report log
  // ---------------------------------------------------------------------------

  typedef struct {
    longint    report_cycle;
    longint    beat_cycle;
    int        byte_index;
    bit        start_beat;
    bit [63:0] word;
  } timing_t;

  rme_model  model;
  timing_t   timing_log [$];
  bit        timing_logging = 1'b0;
  bit        judging        = 1'b0;
  longint    reports_seen   = 0;
  longint    reports_total  = 0;
  longint    lane_reports   [8];
  longint    lost_seen      = 0;
  longint    last_progress  = 0;
  bit [7:0]  flow_lanes     [FLOWS];
  int        flow_lane      [FLOWS];
  int        flow_slot      [FLOWS];
  int        flow_reports   [FLOWS];
  bit [63:0] flow_last_word [FLOWS];

  function automatic void clear_flow_log(int low = 0, int high = FLOWS - 1);
    for (int flow = low; flow <= high; flow++) begin
      flow_lanes[flow]   = '0;
      flow_lane[flow]    = -1;
      flow_slot[flow]    = -1;
      flow_reports[flow] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Report sink
  // ---------------------------------------------------------------------------

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;

  ready_mode_t ready_mode    = READY_ALWAYS;
  int          ready_percent = 100;

  function automatic void take_report(bit [63:0] word);
    expected_t found;
    int        flow = int'(word[RPT_FLOW +: FLOW_W]);
    int        lane = int'(word[RPT_LANE +: 3]);

    reports_seen++;
    reports_total++;
    lane_reports[lane]++;
    last_progress = cycle;
    if (word[RPT_LOST]) begin
      lost_seen++;
    end
    if (word[63:57] != 0) begin
      fail($sformatf("report with bits 63:57 set: %016h", word));
    end
    flow_lanes[flow]     |= 8'(1 << lane);
    flow_lane[flow]       = lane;
    flow_slot[flow]       = int'(word[RPT_SLOT +: 2]);
    flow_reports[flow]++;
    flow_last_word[flow]  = word;

    if (!model.match_report(word, found)) begin
      fail($sformatf("unexpected report %016h: %s%s", word, report_text(word), model.heads(flow)));
    end
    else if (timing_logging) begin
      timing_t entry;
      entry.report_cycle = cycle;
      entry.beat_cycle   = found.beat_cycle;
      entry.byte_index   = found.byte_index;
      entry.start_beat   = found.start_beat;
      entry.word         = word;
      timing_log.push_back(entry);
    end
  endfunction

  always @(posedge clk) begin
    if (judging && m_axis_tvalid && m_axis_tready) begin
      take_report(m_axis_tdata);
    end
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_LOW:    m_axis_tready <= 1'b0;
      default:      m_axis_tready <= (random_range(0, 99) < ready_percent);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Ingress driver
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [127:0] data;
    bit [15:0]  keep;
    bit         last;
    bit [7:0]   flow;
    bit [3:0]   user;
    longint     not_before;
  } beat_t;

  beat_t   ingress_queue [$];
  beat_t   urgent_queue  [$];
  beat_t   ingress_beat;
  bit      ingress_busy     = 1'b0;
  bit      enable_written   = 1'b0;
  longint  beats_accepted   = 0;
  longint  bytes_accepted   = 0;
  int      flow_beats       [FLOWS];
  longint  flow_accepted_at [FLOWS];
  longint  presented_at     = 0;
  int      recent_flows     [$];
  int      long_lateness    [LONG_STREAMS];
  longint  urgent_waits     = 0;
  longint  other_waits      = 0;

  function automatic int keep_run(bit [15:0] keep);
    int run = 0;
    while (run < 16 && keep[run]) begin
      run++;
    end
    return run;
  endfunction

  always @(posedge clk) begin
    if (ingress_busy && s_axis_tvalid && !s_axis_tready) begin
      if (ingress_beat.flow >= LONG_FLOW) begin
        urgent_waits++;
      end
      else begin
        other_waits++;
      end
    end
    if (ingress_busy && s_axis_tvalid && s_axis_tready) begin
      // The ingress holds up to three beats before it knows whether their
      // slots have room. A beat that waits long at the port therefore waits
      // for the oldest of them, and a long-stream beat among those was sent
      // too early by about that time.
      if (cycle - presented_at > 2) begin
        foreach (recent_flows[index]) begin
          if (recent_flows[index] >= LONG_FLOW) begin
            long_lateness[recent_flows[index] - LONG_FLOW] += int'(cycle - presented_at);
            break;
          end
        end
      end
      recent_flows.push_back(int'(ingress_beat.flow));
      if (recent_flows.size() > 3) begin
        void'(recent_flows.pop_front());
      end
      if (judging && !enable_written) begin
        fail("ingress beat accepted before CONTROL.ENABLE was written");
      end
      model.take_beat(ingress_beat.data, ingress_beat.keep, ingress_beat.last, ingress_beat.flow,
                      ingress_beat.user, cycle);
      beats_accepted++;
      bytes_accepted += keep_run(ingress_beat.keep);
      flow_beats[ingress_beat.flow]++;
      flow_accepted_at[ingress_beat.flow] = cycle;
      last_progress   = cycle;
      ingress_busy    = 1'b0;
    end
    // Urgent beats (long streams, busy flows) pass the others once they are
    // due, the earliest first
    if (!ingress_busy) begin
      presented_at = cycle + 1;
    end
    // An initialiser here would make due static, so it is assigned instead
    if (!ingress_busy && urgent_queue.size() != 0) begin
      int due;
      due = 0;
      foreach (urgent_queue[index]) begin
        if (urgent_queue[index].not_before < urgent_queue[due].not_before) begin
          due = index;
        end
      end
      if (urgent_queue[due].not_before <= cycle + 1) begin
        ingress_beat = urgent_queue[due];
        urgent_queue.delete(due);
        ingress_busy = 1'b1;
      end
    end
    if (!ingress_busy && ingress_queue.size() != 0 && ingress_queue[0].not_before <= cycle + 1) begin
      ingress_beat = ingress_queue.pop_front();
      ingress_busy = 1'b1;
    end
    s_axis_tvalid <= ingress_busy;
    if (ingress_busy) begin
      s_axis_tdata <= ingress_beat.data;
      s_axis_tkeep <= ingress_beat.keep;
      s_axis_tlast <= ingress_beat.last;
      s_axis_tid   <= ingress_beat.flow;
      s_axis_tuser <= ingress_beat.user;
    end
  end

  bit [7:0] byte_buffer [$];

  task automatic queue_beat(int flow, int group, bit start, bit last, int from, int count,
                            bit [15:0] extra_keep = '0, longint not_before = 0, bit urgent = 1'b0);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    for (int k = 0; k < count; k++) begin
      beat.data[8*k +: 8] = byte_buffer[from + k];
      beat.keep[k]        = 1'b1;
    end
    beat.keep       = beat.keep | extra_keep;
    beat.last       = last;
    beat.flow       = 8'(flow);
    beat.user       = {start, 3'(group)};
    beat.not_before = not_before;
    if (urgent) begin
      urgent_queue.push_back(beat);
    end
    else begin
      ingress_queue.push_back(beat);
    end
  endtask

  // Beats of chunk bytes, or of random sizes when chunk is 0
  task automatic queue_bytes(int flow, int group, bit start, bit last, int from, int count, int chunk);
    bit first = 1'b1;
    if (count == 0) begin
      queue_beat(flow, group, start, last, from, 0);
      return;
    end
    while (count > 0) begin
      int size = (chunk != 0) ? ((chunk < count) ? chunk : count) : random_range(1, (count < 16) ? count : 16);
      queue_beat(flow, group, start && first, last && size == count, from, size);
      from  += size;
      count -= size;
      first  = 1'b0;
    end
  endtask

  function automatic void fill_buffer(string text);
    byte_buffer.delete();
    for (int k = 0; k < text.len(); k++) begin
      byte_buffer.push_back(text[k]);
    end
  endfunction

  task automatic wait_ingress_space(int limit);
    while (ingress_queue.size() > limit) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ingress_empty();
    while (ingress_queue.size() != 0 || urgent_queue.size() != 0 || ingress_busy) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit apb_abandon  = 1'b0;
  int apb_accesses = 0;

  // The master samples at the pclk edge and drives a little after it, so that
  // no input changes in the same time step as the edge that samples it.
  localparam real APB_HOLD_NS = 0.3;

  realtime apb_done_at = -1.0;

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                              output bit completed);
    int waited = 0;
    bit gave_up = 1'b0;
    apb_accesses++;

    // An access that follows another at once starts its setup phase in the
    // cycle after the last one's ready
    if ($realtime != apb_done_at) begin
      @(posedge pclk);
      #(APB_HOLD_NS);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random32();
    apb_pstrb   = write ? strobe : 4'h0;
    @(posedge pclk);
    #(APB_HOLD_NS);
    apb_penable = 1'b1;
    completed = 1'b0;
    read_data = '0;
    error     = 1'b0;
    while (!completed && !gave_up && waited < 3000) begin
      @(posedge pclk);
      waited++;
      if (apb_pready) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error     = apb_pslverr;
      end
      gave_up = apb_abandon && !completed;
    end
    #(APB_HOLD_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_done_at = $realtime;
    if (!completed && !gave_up) begin
      fail($sformatf("APB %s of 0x%03h did not end", write ? string'("write") : string'("read"), address));
    end
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] read_data;
    bit        error;
    bit        completed;
    apb_transfer(1'b1, address, data, strobe, read_data, error, completed);
    if (completed && error) begin
      fail($sformatf("APB write of %08h to 0x%03h ended with pslverr", data, address));
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, 4'h0, data, error, completed);
    if (completed && error) begin
      fail($sformatf("APB read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe, string what);
    bit [31:0] read_data;
    bit        error;
    bit        completed;
    apb_transfer(write, address, data, strobe, read_data, error, completed);
    if (completed && !error) begin
      fail($sformatf("%s: %s of 0x%03h ended without pslverr", what, write ? string'("write") : string'("read"), address));
    end
    if (completed && !write && read_data != 0) begin
      fail($sformatf("%s: read of unmapped 0x%03h returned %08h", what, address, read_data));
    end
  endtask

  task automatic enable_block();
    enable_written = 1'b1;
    apb_write(ADDR_CONTROL, 32'h1);
  endtask

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  bit [127:0] dut_image   [4][256];
  bit         row_unknown [4][256];
  bit [31:0]  wdata_shadow [4];
  bit         wdata_known  [4];
  bit [6:0]   start_shadow [GROUPS];
  bit         start_known = 1'b0;

  function automatic bit [127:0] table_mask(int table_number);
    return (table_number == 0) ? 128'hFFFF_FFFF : (table_number == 3) ? '1 : 128'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic bit [31:0] table_command(int row, int table_number, bit write, bit fill, int read_lane,
                                              bit [7:0] lane_mask);
    bit [31:0] command = '0;
    command[7:0]   = 8'(row);
    command[9:8]   = 2'(table_number);
    command[10]    = write;
    command[11]    = fill;
    command[14:12] = 3'(read_lane);
    command[23:16] = lane_mask;
    return command;
  endfunction

  task automatic stage_words(int table_number, bit [127:0] word);
    for (int w = 0; w < TABLE_WORDS[table_number]; w++) begin
      if (!wdata_known[w] || wdata_shadow[w] != word[32*w +: 32]) begin
        apb_write(ADDR_TABLE_WDATA + 12'(4*w), word[32*w +: 32]);
        wdata_shadow[w] = word[32*w +: 32];
        wdata_known[w]  = 1'b1;
      end
    end
  endtask

  task automatic table_write(int table_number, int row, bit [127:0] word, bit [7:0] lane_mask = 8'hFF);
    word = word & table_mask(table_number);
    stage_words(table_number, word);
    apb_write(ADDR_TABLE_CMD, table_command(row, table_number, 1'b1, 1'b0, 0, lane_mask));
    if (lane_mask == 8'hFF) begin
      dut_image[table_number][row]   = word;
      row_unknown[table_number][row] = 1'b0;
      model.set_row(table_number, row, word);
    end
    else begin
      row_unknown[table_number][row] = 1'b1;
      model.row_known[table_number][row] = 1'b0;
    end
  endtask

  // A fill of some lanes only leaves the model with the other lanes' words
  task automatic table_fill(int table_number, bit [127:0] word, bit [7:0] lane_mask = 8'hFF);
    word = word & table_mask(table_number);
    stage_words(table_number, word);
    apb_write(ADDR_TABLE_CMD, table_command(0, table_number, 1'b1, 1'b1, 0, lane_mask));
    for (int row = 0; row < 256; row++) begin
      if (lane_mask == 8'hFF) begin
        dut_image[table_number][row]   = word;
        row_unknown[table_number][row] = 1'b0;
        model.set_row(table_number, row, word);
      end
      else begin
        row_unknown[table_number][row] = 1'b1;
      end
    end
  endtask

  task automatic table_read(int table_number, int row, int lane, output bit [127:0] word);
    bit [31:0] data;
    apb_write(ADDR_TABLE_CMD, table_command(row, table_number, 1'b0, 1'b0, lane, 8'h00));
    word = '0;
    for (int w = 0; w < 4 && w <= TABLE_WORDS[table_number]; w++) begin
      apb_read(ADDR_TABLE_RDATA + 12'(4*w), data);
      word[32*w +: 32] = data;
    end
    if ((word & ~table_mask(table_number)) != 0) begin
      fail($sformatf("table %0d row %0d lane %0d reads bits beyond its width: %032h", table_number, row, lane, word));
    end
  endtask

  task automatic write_group_start(int group, bit [6:0] state);
    apb_write(ADDR_GROUP_START + 12'(4*group), 32'(state));
    model.group_start[group] = state;
  endtask

  // Core reset: every core register is 0 again and the tables are taken as unknown
  task automatic forget_core_state();
    for (int t = 0; t < 4; t++) begin
      for (int row = 0; row < 256; row++) begin
        row_unknown[t][row] = 1'b1;
      end
    end
    model.forget_rows();
    start_known    = 1'b0;
    enable_written = 1'b0;
    for (int w = 0; w < 4; w++) begin
      wdata_shadow[w] = '0;
      wdata_known[w]  = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case images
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
  bit [7:0]   stream_bytes  [$];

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
    stream_bytes.delete();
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

    for (int row = 0; row < 256; row++) begin
      for (int t = 0; t < 4; t++) begin
        if (case_word(t, row) != 0 && !case_used[t][row]) begin
          $display("note: case %s table %0d row %0d is nonzero but not marked used", name, t, row);
        end
      end
    end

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
        stream_first.push_back(stream_bytes.size());
        for (int k = 0; k < int'(case_streams[index + 1]); k++) begin
          stream_bytes.push_back(case_streams[index + 2 + k][7:0]);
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
      foreach (stream_bytes[k]) begin
        case_used[0][stream_bytes[k]] = 1'b1;
      end
    end
  endtask

  // Streams that the case files leave open at their last byte
  function automatic bit stream_left_open(string name, int stream);
    return name == "c2_pending" && stream == 1;
  endfunction

  // A FILL costs about as much as this many row writes, because the lanes
  // take its 256 rows at one every five cycles
  localparam int FILL_ROWS = 8;

  function automatic bit row_differs(int table_number, int row);
    return row_unknown[table_number][row] ||
           dut_image[table_number][row] != (case_word(table_number, row) & table_mask(table_number));
  endfunction

  // The most frequent word among the rows in use, with its count
  function automatic bit [127:0] common_word(int table_number, output int count);
    bit [127:0] words [$];
    bit [127:0] best = '0;
    count = 0;
    for (int row = 0; row < 256; row++) begin
      if (case_used[table_number][row]) begin
        words.push_back(case_word(table_number, row) & table_mask(table_number));
      end
    end
    words.sort();
    for (int first = 0; first < words.size();) begin
      int last = first;
      while (last + 1 < words.size() && words[last + 1] == words[first]) begin
        last++;
      end
      if (last - first + 1 > count) begin
        count = last - first + 1;
        best  = words[first];
      end
      first = last + 1;
    end
    return best;
  endfunction

  // Only rows in use are written, and only where the device holds another
  // word. A table is first filled with its most frequent word when that
  // saves row writes. Rows are taken in order of their words, so that equal
  // upper words follow each other and are staged once. Beside scanning flows
  // no FILL is allowed, because it rewrites their rows as well.
  task automatic load_image(bit fill_allowed = 1'b1);
    for (int t = 0; t < 4; t++) begin
      int         rows [$];
      int         common_count;
      bit [127:0] common = common_word(t, common_count);
      int         used = 0;
      int         differing = 0;
      for (int row = 0; row < 256; row++) begin
        if (case_used[t][row]) begin
          used++;
          differing += row_differs(t, row);
        end
      end
      if (fill_allowed && differing - (used - common_count) > FILL_ROWS) begin
        table_fill(t, common);
      end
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
      if (!start_known || start_shadow[group] != case_start[group][6:0]) begin
        write_group_start(group, case_start[group][6:0]);
        start_shadow[group] = case_start[group][6:0];
      end
    end
    start_known = 1'b1;
  endtask

  // The model runs a case's streams on its own and must give the expected file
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
          data[8*k +: 8] = stream_bytes[from + k];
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
    $display("case %s: model against expect file, %0d reports", name, produced.size());
  endtask

  // ---------------------------------------------------------------------------
  // Bench tables
  // ---------------------------------------------------------------------------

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

  // Group 0 holds rule 0 `ab+` and group 1 holds rule 5 `x`. Moves depend
  // on the class alone, so the two states share one row word in each table
  // and the tables load in about 20 accesses. Class 0 leads to the dead
  // state, and slot 0 carries every candidate.
  function automatic void build_bench_tables();
    clear_case();
    set_class("a", 0, 1);
    set_class("b", 0, 2);
    set_class("x", 1, 3);
    set_class("q", 0, 0);
    case_start[0] = 8'd1;
    case_start[1] = 8'd5;
    foreach (case_start[group]) begin
      if (case_start[group] != 0) begin
        set_move(case_start[group], 0, 0, 0);
        set_move(case_start[group], 1, 1, 1);
        set_move(case_start[group], 2, 1, 2);
        set_move(case_start[group], 3, 5, 3);
      end
    end
    set_field(1, 0, 'h0, 1'b1, 1'b0, 0);
    set_field(2, 0, 'h1, 1'b0, 1'b1, 0);
    set_field(3, 0, 'h0, 1'b1, 1'b1, 5);

    // A group without a start state scans in state 0, and a beat left
    // waiting across a core reset may open a stream in any group.
    set_move(0, 0, 0, 0);
    set_move(0, 8, 0, 0);
  endfunction

  // A few states, random moves and random opcode words in groups 0 and 1
  bit [7:0] random_alphabet [$];

  function automatic void build_random_tables();
    int states = random_range(3, 5);
    int opcodes = random_range(3, 7);
    clear_case();
    random_alphabet.delete();
    for (int k = 0; k < 8; k++) begin
      bit [7:0] value = 8'(random_range(33, 126));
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
    for (int index = 1; index <= opcodes; index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [SLOTS-1:0] feed = SLOTS'(random32() & random32() & random32());
        set_field(index, slot, feed, random_range(0, 2) == 0, random_range(0, 4) == 0, random_range(0, 63));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------

  event core_reset_taken;

  // Reports already on their way may still leave in the two edges of the
  // synchronizer. From the third edge the model drops everything in flight.
  always @(negedge rst_n) begin
    if (judging) begin
      repeat (3) @(posedge clk);
      if (!rst_n) begin
        model.clear();
        ingress_queue.delete();
        urgent_queue.delete();
        reports_seen = 0;
        lost_seen    = 0;
        foreach (lane_reports[lane]) begin
          lane_reports[lane] = 0;
        end
        forget_core_state();
        -> core_reset_taken;
      end
    end
  end

  task automatic pulse_core_reset(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // The APB master gives up its access once the APB domain is in reset. At
  // the minimum length it does so before the release, so the task returns
  // at the release and the next access can start in the first pclk cycle.
  task automatic pulse_apb_reset(real low_ns);
    presetn = 1'b0;
    fork
      begin
        repeat (3) @(posedge pclk);
        apb_abandon = 1'b1;
      end
      #(low_ns);
    join
    presetn = 1'b1;
    apb_abandon = 1'b0;
  endtask

  task automatic wait_core_out_of_reset();
    repeat (4) @(posedge pclk);
    repeat (8) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Draining and register checks
  // ---------------------------------------------------------------------------

  task automatic drain(string where, int patience = 4000);
    last_progress = cycle;
    while ((ingress_queue.size() != 0 || urgent_queue.size() != 0 || ingress_busy ||
            model.pending_reports() != 0) && cycle - last_progress < patience) begin
      @(posedge clk);
    end
    if (model.pending_reports() != 0 || ingress_busy) begin
      int listed = 0;
      fail($sformatf("%s: %0d reports missing after %0d idle cycles, %0d beats not accepted", where,
                     model.pending_reports(), patience, ingress_queue.size() + urgent_queue.size() + ingress_busy));
      for (int flow = 0; flow < FLOWS && listed < 8; flow++) begin
        foreach (model.expected[flow][index]) begin
          if (listed < 8) begin
            $display("    missing %s", report_text(model.expected[flow][index].word));
          end
          listed++;
        end
      end
      for (int flow = 0; flow < FLOWS; flow++) begin
        model.expected[flow].delete();
      end
    end
  endtask

  function automatic int pending_in(int low, int high);
    int total = 0;
    for (int flow = low; flow <= high; flow++) begin
      total += model.expected[flow].size();
    end
    return total;
  endfunction

  function automatic bit beats_waiting(int low, int high);
    if (ingress_busy && ingress_beat.flow >= low && ingress_beat.flow <= high) begin
      return 1'b1;
    end
    foreach (ingress_queue[index]) begin
      if (ingress_queue[index].flow >= low && ingress_queue[index].flow <= high) begin
        return 1'b1;
      end
    end
    foreach (urgent_queue[index]) begin
      if (urgent_queue[index].flow >= low && urgent_queue[index].flow <= high) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit flows_busy(int low, int high);
    return beats_waiting(low, high) || pending_in(low, high) != 0;
  endfunction

  // A byte is scanned within this many cycles of the acceptance of its beat:
  // six cycles to the slot buffer, four a byte for the 32 bytes that the
  // buffer holds, and the lane stages
  localparam int SCAN_SETTLE = 160;

  task automatic settle_flows(int low, int high);
    longint latest = 0;
    for (int flow = low; flow <= high; flow++) begin
      latest = (flow_accepted_at[flow] > latest) ? flow_accepted_at[flow] : latest;
    end
    while (cycle < latest + SCAN_SETTLE) begin
      @(posedge clk);
    end
  endtask

  // Waits for the reports of a range of flows while others keep running, and
  // then long enough for every byte still in a slot buffer to be scanned
  task automatic drain_flows(string where, int low, int high, int patience = 4000);
    wait_flows(where, low, high, patience);
    settle_flows(low, high);
  endtask

  task automatic wait_flows(string where, int low, int high, int patience = 4000);
    last_progress = cycle;
    while (flows_busy(low, high) && cycle - last_progress < patience) begin
      @(posedge clk);
    end
    if (flows_busy(low, high)) begin
      fail($sformatf("%s: reports of flows %0d to %0d missing after %0d idle cycles", where, low, high, patience));
      for (int flow = low; flow <= high; flow++) begin
        foreach (model.expected[flow][index]) begin
          $display("    missing %s", report_text(model.expected[flow][index].word));
        end
        model.expected[flow].delete();
      end
    end
  endtask

  task automatic check_counters(string where, bit check_bytes = 1'b1);
    bit [31:0] data;
    wait_cycles(20);
    apb_read(ADDR_REPORT_COUNT, data);
    if (data != 32'(reports_seen)) begin
      fail($sformatf("%s: REPORT_COUNT %0d, reports taken %0d", where, data, reports_seen));
    end
    apb_read(ADDR_LOST_COUNT, data);
    if (data != 32'(lost_seen)) begin
      fail($sformatf("%s: LOST_COUNT %0d, reports taken with LOST %0d", where, data, lost_seen));
    end
    apb_read(ADDR_ERROR_COUNT, data);
    if (data != model.malformed_beats) begin
      fail($sformatf("%s: ERROR_COUNT %0d, malformed beats %0d", where, data, model.malformed_beats));
    end
    apb_read(ADDR_BYTE_COUNT, data);
    if (check_bytes && data != 32'(model.bytes_accepted)) begin
      fail($sformatf("%s: BYTE_COUNT %0d, bytes accepted %0d", where, data, model.bytes_accepted));
    end
    apb_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b11) begin
      fail($sformatf("%s: STATUS %08h after draining, expected IDLE and ENABLED", where, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  bit traffic_stop    = 1'b0;
  int traffic_running = 0;
  bit feed_stop       = 1'b0;

  function automatic bit [7:0] traffic_byte(int kind);
    case (kind)
      0: return random_alphabet[random_range(0, random_alphabet.size() - 1)];
      1: begin
        int pick = random_range(0, 9);
        return (pick < 3) ? "a" : (pick < 6) ? "b" : (pick < 8) ? "x" : "q";
      end
      default: return 8'(random32());
    endcase
  endfunction

  // Streams over a pool of flows, each beat to a random open flow, so that
  // flows beyond the 32 slots are evicted and resumed
  task automatic random_traffic(int open_limit, int flow_base, int flow_count, int streams, int shortest,
                                int longest, int kind, int group_low, int group_high);
    int open_flows [$];
    int remaining  [FLOWS];
    bit started    [FLOWS];
    int group_of   [FLOWS];
    bit busy       [FLOWS];
    int launched = 0;

    traffic_running++;
    for (int flow = 0; flow < FLOWS; flow++) begin
      busy[flow] = 1'b0;
    end
    while (!traffic_stop && (launched < streams || open_flows.size() != 0)) begin
      while (launched < streams && open_flows.size() < open_limit) begin
        int flow = flow_base + random_range(0, flow_count - 1);
        int tries = 0;
        while (busy[flow] && tries < flow_count) begin
          flow = flow_base + (flow - flow_base + 1) % flow_count;
          tries++;
        end
        if (busy[flow]) begin
          break;
        end
        busy[flow]      = 1'b1;
        remaining[flow] = random_range(shortest, longest);
        started[flow]   = 1'b0;
        group_of[flow]  = random_range(group_low, group_high);
        open_flows.push_back(flow);
        launched++;
      end
      if (open_flows.size() != 0) begin
        int pick = random_range(0, open_flows.size() - 1);
        int flow = open_flows[pick];
        int size = (remaining[flow] == 0 || random_range(0, 15) == 0) ? 0 :
                   random_range(1, (remaining[flow] < 16) ? remaining[flow] : 16);
        bit last = (size == remaining[flow]) && (remaining[flow] == 0 || random_range(0, 3) != 0);
        int group = started[flow] ? random_range(0, 7) : group_of[flow];
        byte_buffer.delete();
        for (int k = 0; k < size; k++) begin
          byte_buffer.push_back(traffic_byte(kind));
        end
        queue_beat(flow, group, !started[flow], last, 0, size);
        started[flow]    = 1'b1;
        remaining[flow] -= size;
        if (last) begin
          busy[flow] = 1'b0;
          open_flows.delete(pick);
        end
      end
      wait_ingress_space(4);
      if (random_range(0, 63) == 0) begin
        wait_cycles(random_range(1, 40));
      end
    end
    traffic_running--;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    while (traffic_running != 0) begin
      @(posedge clk);
    end
    traffic_stop = 1'b0;
  endtask

  // Every open stream of the model is ended by an empty last beat
  task automatic end_open_streams();
    for (int flow = 0; flow < FLOWS; flow++) begin
      if (model.flows[flow].open) begin
        queue_beat(flow, 0, 1'b0, 1'b1, 0, 0);
      end
    end
    wait_ingress_empty();
  endtask

  // Streams of a case file interleaved beat by beat in random sizes. Paced
  // streams get a beat only once the flow has about scanned its last one,
  // so that no beat waits at the ingress for room in a slot buffer.
  task automatic case_traffic(string name, bit paced = 1'b0);
    int position [$];
    int active   [$];
    int sent     [$];
    int base     [$];
    int size_of  [$];
    foreach (stream_flow[s]) begin
      position.push_back(0);
      active.push_back(s);
      sent.push_back(0);
      base.push_back(flow_beats[stream_flow[s]]);
      size_of.push_back(0);
    end
    while (active.size() != 0) begin
      int ready [$];
      foreach (active[index]) begin
        int s = active[index];
        if (!paced || sent[s] == 0 || (flow_beats[stream_flow[s]] - base[s] == sent[s] &&
                                       cycle >= flow_accepted_at[stream_flow[s]] + 4 * size_of[s])) begin
          ready.push_back(index);
        end
      end
      if (ready.size() == 0) begin
        @(posedge clk);
      end
      else begin
        int pick = ready[random_range(0, ready.size() - 1)];
        int s = active[pick];
        int left = stream_length[s] - position[s];
        int size = (left == 0) ? 0 : random_range(1, (left < 16) ? left : 16);
        bit ends = !stream_left_open(name, s);
        byte_buffer.delete();
        for (int k = 0; k < size; k++) begin
          byte_buffer.push_back(stream_bytes[stream_first[s] + position[s] + k]);
        end
        queue_beat(stream_flow[s], stream_group[s], position[s] == 0, ends && size == left, 0, size);
        position[s] += (size == 0) ? 1 : size;
        sent[s]++;
        size_of[s] = size;
        if (size == left) begin
          active.delete(pick);
        end
        wait_ingress_space(4);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Set-up shared by the runs
  // ---------------------------------------------------------------------------

  task automatic power_up(real core_ns, real apb_ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    armed   = 1'b1;
    judging = 1'b1;
    forget_core_state();
    wait_core_out_of_reset();
  endtask

  // Tables first: a beat held at the ingress is taken as soon as the block
  // is enabled.
  task automatic setup_bench_tables();
    build_bench_tables();
    load_image();
    enable_block();
  endtask

  // A short check that the block scans and reports after a disturbance
  task automatic check_function(string where);
    random_traffic(12, 64, 32, 12, 1, 24, 1, 0, 1);
    drain(where);
    check_counters(where, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: directed
  // ---------------------------------------------------------------------------

  // Group that a case's group was moved to by relocate_case
  int group_map [GROUPS];

  function automatic void swap_entries(int state, int first, int second);
    int        row_first  = 2 * state + first / 8;
    int        row_second = 2 * state + second / 8;
    bit [7:0]  next_first = case_next[row_first][8*(first % 8) +: 8];
    bit [7:0]  index_first = case_opidx[row_first][8*(first % 8) +: 8];
    case_next[row_first][8*(first % 8) +: 8]   = case_next[row_second][8*(second % 8) +: 8];
    case_opidx[row_first][8*(first % 8) +: 8]  = case_opidx[row_second][8*(second % 8) +: 8];
    case_next[row_second][8*(second % 8) +: 8]  = next_first;
    case_opidx[row_second][8*(second % 8) +: 8] = index_first;
  endfunction

  // Class numbers are free within a group. The most frequent class of each
  // group is swapped with class 0, so that the class fields of a group that
  // several cases take in turn stay 0 for most bytes and few class rows are
  // written when the next case moves in.
  function automatic void normalize_classes();
    for (int group = 0; group < GROUPS; group++) begin
      int count [16];
      int common = 0;
      bit member [128];
      int todo [$];
      if (case_start[group] == 0) begin
        continue;
      end
      foreach (count[c]) begin
        count[c] = 0;
      end
      for (int value = 0; value < 256; value++) begin
        count[case_class[value][4*group +: 4]]++;
      end
      foreach (count[c]) begin
        common = (count[c] > count[common]) ? c : common;
      end
      if (common == 0) begin
        continue;
      end
      for (int value = 0; value < 256; value++) begin
        int byte_class = int'(case_class[value][4*group +: 4]);
        case_class[value][4*group +: 4] = (byte_class == common) ? 4'd0 : (byte_class == 0) ? 4'(common) :
                                          4'(byte_class);
      end

      // States of the group, from its start state
      foreach (member[state]) begin
        member[state] = 1'b0;
      end
      todo.push_back(int'(case_start[group]));
      while (todo.size() != 0) begin
        int state = todo.pop_back();
        if (state == 0 || member[state]) begin
          continue;
        end
        member[state] = 1'b1;
        for (int row = 2 * state; row < 2 * state + 2; row++) begin
          if (case_used[1][row]) begin
            for (int k = 0; k < 8; k++) begin
              todo.push_back(int'(case_next[row][8*k +: 7]));
            end
          end
        end
      end
      foreach (member[state]) begin
        if (member[state]) begin
          swap_entries(state, 0, common);
        end
      end
    end
  endfunction

  // Moves a case beside the rows that the device holds: its states from
  // state_base + 1 up, its opcode words from index_base + 1 up, and its
  // groups to the lowest groups other than the kept one. Every other row,
  // class field and group start keeps the device's word, so loading the
  // moved case writes none of them.
  function automatic bit relocate_case(string name, int state_base, int index_base, int kept_group);
    bit [31:0]  moved_class  [256];
    bit [63:0]  moved_next   [256];
    bit [63:0]  moved_opidx  [256];
    bit [127:0] moved_opcode [256];
    bit [255:0] moved_used   [4];
    bit [7:0]   moved_start  [GROUPS];
    int         free_group = 0;

    normalize_classes();
    foreach (group_map[group]) begin
      group_map[group] = -1;
      if (case_start[group] != 0) begin
        free_group += (free_group == kept_group);
        group_map[group] = free_group;
        free_group++;
      end
    end
    for (int row = 0; row < 256; row++) begin
      moved_class[row]  = dut_image[0][row][31:0];
      moved_next[row]   = dut_image[1][row][63:0];
      moved_opidx[row]  = dut_image[2][row][63:0];
      moved_opcode[row] = dut_image[3][row];
    end
    moved_used = '{case_used[0], '0, '0, '0};
    for (int group = 0; group < GROUPS; group++) begin
      moved_start[group] = 8'(start_shadow[group]);
    end

    for (int group = 0; group < GROUPS; group++) begin
      if (group_map[group] >= 0) begin
        if (group_map[group] >= GROUPS || case_start[group] + state_base > 127) begin
          fail($sformatf("case %s does not fit beside the rows in use", name));
          return 1'b0;
        end
        for (int value = 0; value < 256; value++) begin
          moved_class[value][4*group_map[group] +: 4] = case_class[value][4*group +: 4];
        end
        moved_start[group_map[group]] = case_start[group] + 8'(state_base);
      end
    end
    for (int row = 2; row < 256; row++) begin
      if (case_used[1][row] || case_used[2][row]) begin
        int target = row + 2 * state_base;
        if (target > 255) begin
          fail($sformatf("case %s: state row %0d does not fit beside the rows in use", name, row));
          return 1'b0;
        end
        for (int k = 0; k < 8; k++) begin
          int next_state = int'(case_next[row][8*k +: 7]);
          int index      = int'(case_opidx[row][8*k +: 8]);
          if (next_state + state_base > 127 || index + index_base > 255) begin
            fail($sformatf("case %s: row %0d does not fit beside the rows in use", name, row));
            return 1'b0;
          end
          moved_next[target][8*k +: 8]  = (next_state == 0) ? 8'd0 : 8'(next_state + state_base);
          moved_opidx[target][8*k +: 8] = (index == 0) ? 8'd0 : 8'(index + index_base);
        end
        moved_used[1][target] = case_used[1][row];
        moved_used[2][target] = case_used[2][row];
      end
    end
    for (int index = 0; index < 256; index++) begin
      if (case_used[3][index]) begin
        int target = (index == 0) ? 0 : index + index_base;
        if (index == 0 && (case_opcode[0] & table_mask(3)) != dut_image[3][0]) begin
          fail($sformatf("case %s: opcode word 0 differs from the one in use", name));
          return 1'b0;
        end
        moved_opcode[target] = case_opcode[index];
        moved_used[3][target] = 1'b1;
      end
    end

    for (int row = 0; row < 256; row++) begin
      case_class[row]  = moved_class[row];
      case_next[row]   = moved_next[row];
      case_opidx[row]  = moved_opidx[row];
      case_opcode[row] = moved_opcode[row];
    end
    case_used  = moved_used;
    case_start = moved_start;
    foreach (stream_group[s]) begin
      stream_group[s] = group_map[stream_group[s]];
    end
    return 1'b1;
  endfunction

  // Highest state and opcode index that the loaded case uses
  function automatic void case_extent(output int states, output int indices);
    states  = 0;
    indices = 0;
    for (int group = 0; group < GROUPS; group++) begin
      states = (int'(case_start[group]) > states) ? int'(case_start[group]) : states;
    end
    for (int row = 0; row < 256; row++) begin
      if (case_used[1][row] || case_used[2][row]) begin
        states = (row / 2 > states) ? row / 2 : states;
        for (int k = 0; k < 8; k++) begin
          states  = (int'(case_next[row][8*k +: 7]) > states) ? int'(case_next[row][8*k +: 7]) : states;
          indices = (int'(case_opidx[row][8*k +: 8]) > indices) ? int'(case_opidx[row][8*k +: 8]) : indices;
        end
      end
    end
  endfunction

  // Slots that reported for the copies of a case beside the long streams.
  // Once 27 are known, the other five hold the long streams.
  bit [31:0] copy_slots = '0;

  // Rows that a moved case may take when it runs beside the long streams
  int  beside_states  = 0;
  int  beside_indices = 0;
  int  beside_group   = -1;

  task automatic prepare_case(string name, output bit ok);
    read_case(name, ok);
    if (!ok) begin
      return;
    end
    if (case_has_expect) begin
      check_model_against_expect(name);
    end
    if (beside_group >= 0) begin
      ok = relocate_case(name, beside_states, beside_indices, beside_group);
      if (!ok) begin
        return;
      end
    end
    begin
      longint start_cycle = cycle;
      int     start_accesses = apb_accesses;
      load_image(beside_group < 0);
      $display("case %s: tables loaded in %0d cycles, %0d APB accesses, at cycle %0d", name,
               cycle - start_cycle, apb_accesses - start_accesses, cycle);
    end
  endtask

  // The first count bytes of byte_buffer in full beats to every flow from
  // low to high in turn. A flow gets its next beat only once it has about
  // scanned the last one, so that no beat waits at the ingress for room.
  // Other processes fill byte_buffer meanwhile, so it is refilled before
  // each beat and left as it was found.
  task automatic queue_copies_paced(int low, int high, int group, int count);
    bit [7:0] text [$] = byte_buffer;
    int sent   [$];
    int queued [$];
    int base   [$];
    int left = high - low + 1;
    for (int flow = low; flow <= high; flow++) begin
      sent.push_back(0);
      queued.push_back(0);
      base.push_back(flow_beats[flow]);
    end
    while (left > 0) begin
      bit moved = 1'b0;
      for (int flow = low; flow <= high; flow++) begin
        int copy = flow - low;
        if (sent[copy] < count && flow_beats[flow] - base[copy] == queued[copy] &&
            (queued[copy] == 0 || cycle >= flow_accepted_at[flow] + 64)) begin
          int size = (count - sent[copy] < 16) ? count - sent[copy] : 16;
          byte_buffer = text;
          queue_beat(flow, group, sent[copy] == 0, 1'b0, sent[copy], size);
          sent[copy] += size;
          queued[copy]++;
          left -= (sent[copy] == count);
          moved = 1'b1;
        end
      end
      if (!moved) begin
        @(posedge clk);
      end
      wait_ingress_space(4);
    end
    byte_buffer = text;
  endtask

  // Each stream runs on as many flows as there are free slots, all open
  // together, so that every lane scans it. Beside the long streams there are
  // 27 copies, which leave flows 251 to 255 to them.
  task automatic run_case_on_every_lane(string name, int copies);
    bit ok;
    prepare_case(name, ok);
    if (!ok) begin
      return;
    end
    if (!case_has_streams) begin
      fail($sformatf("case %s: no streams file", name));
      return;
    end

    foreach (stream_flow[s]) begin
      int       low   = 32 * (s % 8);
      int       high  = low + copies - 1;
      int       length = stream_length[s];
      int       reports = 0;
      bit [7:0] lanes = '0;

      clear_flow_log(low, high);
      byte_buffer.delete();
      for (int k = 0; k < length; k++) begin
        byte_buffer.push_back(stream_bytes[stream_first[s] + k]);
      end
      if (length > 32) begin
        queue_copies_paced(low, high, stream_group[s], stream_left_open(name, s) ? length : length - 1);
      end
      else begin
        for (int flow = low; flow <= high; flow++) begin
          queue_bytes(flow, stream_group[s], 1'b1, 1'b0, 0, stream_left_open(name, s) ? length : length - 1, 16);
        end
      end
      if (stream_left_open(name, s)) begin
        int waited = 0;
        while (beats_waiting(low, high)) begin
          @(posedge clk);
        end
        while (pending_in(low, high) != 0 && waited < 600) begin
          @(posedge clk);
          waited++;
        end
        if (pending_in(low, high) != 0) begin
          fail($sformatf("case %s stream %0d: %0d reports did not leave without a further byte", name, s,
                         pending_in(low, high)));
        end
        for (int flow = low; flow <= high; flow++) begin
          queue_beat(flow, stream_group[s], 1'b0, 1'b1, 0, 0);
        end
      end
      else begin
        for (int flow = low; flow <= high; flow++) begin
          queue_bytes(flow, stream_group[s], 1'b0, 1'b1, length - 1, 1, 16);
        end
      end

      wait_flows($sformatf("case %s stream %0d", name, s), low, high);
      for (int flow = low; flow <= high; flow++) begin
        lanes   |= flow_lanes[flow];
        reports += flow_reports[flow];
        if (flow_reports[flow] != 0) begin
          copy_slots[4 * flow_lane[flow] + flow_slot[flow]] = 1'b1;
        end
      end
      if (reports != 0 && lanes != 8'hFF) begin
        fail($sformatf("case %s stream %0d: reports came from lanes %08b only", name, s, lanes));
      end
      $display("case %s stream %0d: %0d reports from %0d flows, lanes %08b, at cycle %0d", name, s, reports,
               copies, lanes, cycle);
    end
    settle_flows(0, LONG_FLOW - 1);
  endtask

  // The streams of a case interleaved beat by beat, once each
  task automatic run_case_streams(string name);
    bit ok;
    prepare_case(name, ok);
    if (!ok) begin
      return;
    end
    case_traffic(name, beside_group >= 0);
    wait_flows(name, 0, LONG_FLOW - 1);
    settle_flows(0, LONG_FLOW - 1);
    $display("case %s: %0d streams at cycle %0d", name, stream_flow.size(), cycle);
  endtask

  // The other named cases run on every lane beside the long streams. Their
  // model is still checked against the expect files here.
  localparam int DIRECTED_CASES = 2;

  string named_cases [11] = '{"dr1_aaaa", "dr1_abab", "dr1_evil", "dr1_abca", "dr1_lost", "basic", "dr2_order",
                               "c2_pending", "c3_overlap", "c5_tie", "slot_roles"};

  // The slot-roles streams make about one report in eight bytes, so they
  // run on fewer copies to stay under the report rate of the queue, which
  // would otherwise hold back the lanes of the long streams as well. The
  // lowest 13 free slots are the first that reach every lane.
  function automatic int beside_copies(string name);
    return (name == "slot_roles") ? 13 : 32 - LONG_STREAMS;
  endfunction

  task automatic run_directed();
    enable_block();
    foreach (named_cases[n]) begin
      if (n < DIRECTED_CASES) begin
        run_case_on_every_lane(named_cases[n], 32);
      end
      else begin
        bit ok;
        read_case(named_cases[n], ok);
        if (ok) begin
          check_model_against_expect(named_cases[n]);
        end
      end
    end
    check_counters("directed");
  endtask

  // ---------------------------------------------------------------------------
  // Run: random
  // ---------------------------------------------------------------------------

  // The random case files rand1 and rand2 run beside the long streams
  task automatic run_random();
    enable_block();
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    build_random_tables();
    load_image();
    random_traffic(40, 0, 96, 64, 1, 40, 0, 0, 1);
    drain("random tables");
    ready_mode = READY_ALWAYS;
    check_counters("random");
  endtask

  // ---------------------------------------------------------------------------
  // Run: flows, with the eviction case of the out link
  // ---------------------------------------------------------------------------

  // Two idle slots of one lane are evicted while a third slot of that lane
  // reaches the dead state, and the report must still meet the bound of 13
  // (design review DR-11).
  task automatic eviction_beside_report();
    int        lane;
    int        lane_flows [$];
    int        others [$];
    int        dying;
    int        dying_slot;
    int        kept;
    int        idle_pair [$];
    int        suspended [$];
    int        fresh = 64;
    int        calibration [4];
    int        lowest = 1000;
    bit [31:0] evictions_before;
    bit [31:0] evictions_after;
    bit [31:0] slots_seen = '0;

    // Every slot holds an open marker flow; its report shows lane and slot
    clear_flow_log();
    fill_buffer("xq");
    for (int flow = 0; flow < 32; flow++) begin
      queue_bytes(flow, 1, 1'b1, 1'b0, 0, 2, 16);
    end
    drain("slot map");
    for (int flow = 0; flow < 32; flow++) begin
      if (flow_lane[flow] < 0) begin
        fail($sformatf("slot map: flow %0d made no report", flow));
        return;
      end
      slots_seen[4 * flow_lane[flow] + flow_slot[flow]] = 1'b1;
    end
    if (slots_seen != 32'hFFFF_FFFF) begin
      fail($sformatf("32 open flows hold the slots %08h, not all 32", slots_seen));
      return;
    end

    // Busy beats go to the lanes in turn, so that no lane queue holds the
    // ingress back
    lane = random_range(0, 7);
    for (int slot = 0; slot < 4; slot++) begin
      for (int other = 0; other < 8; other++) begin
        for (int flow = 0; flow < 32; flow++) begin
          if (flow_lane[flow] == other && flow_slot[flow] == slot) begin
            if (other == lane) begin
              lane_flows.push_back(flow);
            end
            else begin
              others.push_back(flow);
            end
          end
        end
      end
    end
    begin
      int turn = random_range(0, 3);
      dying = lane_flows[turn];
      kept  = lane_flows[(turn + 1) % 4];
      idle_pair.push_back(lane_flows[(turn + 2) % 4]);
      idle_pair.push_back(lane_flows[(turn + 3) % 4]);
    end
    others.push_front(kept);

    // The four phases of the dying flow's slot, measured on an idle block
    timing_logging = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      longint base = cycle + 16 - (cycle % 4) + phase;
      timing_log.delete();
      fill_buffer("xq");
      queue_beat(dying, 1, 1'b0, 1'b0, 0, 2, '0, base);
      drain("calibration");
      if (timing_log.size() != 1) begin
        fail("calibration: no single report");
        return;
      end
      calibration[int'(timing_log[0].beat_cycle % 4)] =
        int'(timing_log[0].report_cycle - timing_log[0].beat_cycle) - 4 * timing_log[0].byte_index;
    end
    foreach (calibration[phase]) begin
      lowest = (calibration[phase] < lowest) ? calibration[phase] : lowest;
    end
    dying_slot = flow_slot[dying];
    $display("eviction case: lane %0d, dying flow %0d slot %0d, calibration %0d %0d %0d %0d, latency %0d", lane,
             dying, dying_slot, calibration[0], calibration[1], calibration[2], calibration[3], lowest - 7);

    for (int trial = 0; trial < 4; trial++) begin
      int extra [$];
      int byte_index = 1 + trial % 4;
      apb_read(ADDR_EVICT_COUNT, evictions_before);

      // Keep every other slot busy for about 128 cycles
      byte_buffer.delete();
      for (int k = 0; k < 16; k++) begin
        byte_buffer.push_back("q");
      end
      for (int round = 0; round < 2; round++) begin
        foreach (others[index]) begin
          queue_beat(others[index], 1, 1'b0, 1'b0, 0, 16);
        end
      end

      // The dying byte, then a new flow and a resumed or second new flow.
      // The dying flow gets two full beats, so that its slot is not idle
      // while the two evictions are chosen.
      timing_log.delete();
      byte_buffer.delete();
      for (int k = 0; k < 32; k++) begin
        byte_buffer.push_back((k == byte_index - 1) ? "x" : "q");
      end
      queue_beat(dying, 1, 1'b0, 1'b0, 0, 16);
      queue_beat(dying, 1, 1'b0, 1'b0, 16, 16);
      fill_buffer("qqqqqqqqxq");
      extra.push_back(fresh);
      queue_beat(fresh, 1, 1'b1, 1'b0, 0, 10);
      fresh++;
      if (suspended.size() == 0) begin
        extra.push_back(fresh);
        queue_beat(fresh, 1, 1'b1, 1'b0, 0, 10);
        fresh++;
      end
      else begin
        extra.push_back(suspended[0]);
        queue_beat(suspended.pop_front(), 1, 1'b0, 1'b0, 0, 10);
      end
      clear_flow_log();
      drain($sformatf("eviction trial %0d", trial));

      if (flow_lane[dying] != lane || flow_slot[dying] != dying_slot) begin
        fail($sformatf("eviction trial %0d: the dying flow moved to lane %0d slot %0d", trial, flow_lane[dying],
                       flow_slot[dying]));
      end
      foreach (timing_log[index]) begin
        if (int'(timing_log[index].word[RPT_FLOW +: FLOW_W]) == dying) begin
          int measured = int'(timing_log[index].report_cycle - timing_log[index].beat_cycle) -
                         4 * timing_log[index].byte_index;
          int latency = measured - calibration[int'(timing_log[index].beat_cycle % 4)] + lowest - 7;
          $display("eviction trial %0d: dying byte %0d, report latency %0d cycles", trial, byte_index, latency);
          if (latency > 13) begin
            fail($sformatf("eviction trial %0d: report latency %0d cycles is over the bound of 13", trial, latency));
          end
        end
      end
      foreach (extra[index]) begin
        if (flow_lane[extra[index]] != lane) begin
          fail($sformatf("eviction trial %0d: flow %0d went to lane %0d, not lane %0d", trial, extra[index],
                         flow_lane[extra[index]], lane));
        end
      end
      apb_read(ADDR_EVICT_COUNT, evictions_after);
      if (evictions_after - evictions_before != 2) begin
        fail($sformatf("eviction trial %0d: EVICT_COUNT rose by %0d, expected 2", trial,
                       evictions_after - evictions_before));
      end
      foreach (idle_pair[index]) begin
        suspended.push_back(idle_pair[index]);
      end
      idle_pair = extra;
    end
    timing_logging = 1'b0;
    end_open_streams();
    drain("eviction case end");
  endtask

  // A stream ends and a new flow takes its slot at once, while the reports
  // of the old stream wait behind m_axis_tready. Every report must carry the
  // flow that made it.
  task automatic slot_handover();
    int holder [32];
    int old_flows [$];
    int new_flows [$];
    int fresh = 32;

    clear_flow_log();
    fill_buffer("xq");
    for (int flow = 0; flow < 32; flow++) begin
      holder[flow] = flow;
      queue_bytes(flow, 1, 1'b1, 1'b0, 0, 2, 16);
    end
    drain("handover set-up");

    ready_mode = READY_LOW;
    for (int round = 0; round < 24; round++) begin
      int index = random_range(0, 31);
      fill_buffer("xqxx");
      queue_bytes(holder[index], 1, 1'b0, 1'b1, 0, 4, 16);
      fill_buffer("xqx");
      queue_bytes(fresh, 1, 1'b1, 1'b0, 0, 3, 16);
      old_flows.push_back(holder[index]);
      new_flows.push_back(fresh);
      holder[index] = fresh;
      fresh++;
    end
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    drain("handover");
    foreach (old_flows[index]) begin
      if (flow_lane[old_flows[index]] != flow_lane[new_flows[index]] ||
          flow_slot[old_flows[index]] != flow_slot[new_flows[index]]) begin
        fail($sformatf("handover: flow %0d ran in lane %0d slot %0d, not in the slot of ended flow %0d (lane %0d slot %0d)",
                       new_flows[index], flow_lane[new_flows[index]], flow_slot[new_flows[index]], old_flows[index],
                       flow_lane[old_flows[index]], flow_slot[old_flows[index]]));
      end
    end
    end_open_streams();
    drain("handover end");
  endtask

  // Opens one stream of the given bytes on each flow from low to low + 31,
  // one flow for each slot, and returns the flow of each lane and slot as
  // its first report shows it. The bytes must make a report.
  task automatic map_slots(int low, int group, string text, output int holder [8][4], output bit ok);
    bit [31:0] seen = '0;
    ok = 1'b0;
    clear_flow_log(low, low + 31);
    fill_buffer(text);
    for (int flow = low; flow < low + 32; flow++) begin
      queue_bytes(flow, group, 1'b1, 1'b0, 0, text.len(), 16);
    end
    drain("slot map");
    for (int flow = low; flow < low + 32; flow++) begin
      if (flow_lane[flow] < 0) begin
        fail($sformatf("slot map: flow %0d made no report", flow));
        return;
      end
      holder[flow_lane[flow]][flow_slot[flow]] = flow;
      seen[4 * flow_lane[flow] + flow_slot[flow]] = 1'b1;
    end
    if (seen != 32'hFFFF_FFFF) begin
      fail($sformatf("32 open flows hold the slots %08h, not all 32", seen));
      return;
    end
    ok = 1'b1;
  endtask

  // A control END takes no byte, so the lane's match stage still holds the
  // accepting slot of the last byte that it scanned, which here extends the
  // held match of another slot. The END must report its own flow's held
  // match unchanged, on every lane.
  task automatic end_after_extension();
    int holder [8][4];
    bit ok;

    // Each flow holds the growing match (3,4) of `ab+`
    map_slots(96, 0, "abqab", holder, ok);
    if (!ok) begin
      return;
    end
    fill_buffer("b");
    for (int lane = 0; lane < 8; lane++) begin
      queue_bytes(holder[lane][1], 0, 1'b0, 1'b1, 0, 1, 16);
    end
    drain("extension before an end");
    for (int lane = 0; lane < 8; lane++) begin
      queue_beat(holder[lane][0], 0, 1'b0, 1'b1, 0, 0);
    end
    drain("end after an extension");
    end_open_streams();
    drain("end after an extension, other slots");
  endtask

  // Every lane slot in turn is the only idle one, with a byte waiting in
  // every other slot, when a new flow arrives. The new flow must take that
  // slot, and each flow evicted here must resume with its context.
  task automatic victim_sweep();
    int        holder [8][4];
    int        evicted [$];
    int        order [$];
    int        fresh = 160;
    bit        ok;
    bit [31:0] evictions_start;
    bit [31:0] evictions_end;

    map_slots(128, 1, "xq", holder, ok);
    if (!ok) begin
      return;
    end
    apb_read(ADDR_EVICT_COUNT, evictions_start);
    for (int slot = 0; slot < 32; slot++) begin
      order.insert(random_range(0, order.size()), slot);
    end
    foreach (order[index]) begin
      int     lane = order[index] % 8;
      int     slot = order[index] / 8;
      longint last_busy = 0;
      int     waited = 0;

      // Busy beats go to the lanes in turn, so that no lane queue holds the
      // ingress back
      fill_buffer("qqqqqqqqqqqqqqqq");
      for (int other_slot = 0; other_slot < 4; other_slot++) begin
        for (int other_lane = 0; other_lane < 8; other_lane++) begin
          if (other_lane != lane || other_slot != slot) begin
            queue_bytes(holder[other_lane][other_slot], 1, 1'b0, 1'b0, 0, 16, 16);
          end
        end
      end
      clear_flow_log(fresh, fresh);
      fill_buffer("xq");
      queue_bytes(fresh, 1, 1'b1, 1'b0, 0, 2, 16);
      while (flow_reports[fresh] == 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (flow_lane[fresh] != lane || flow_slot[fresh] != slot) begin
        fail($sformatf("victim sweep: with only lane %0d slot %0d idle, flow %0d went to lane %0d slot %0d", lane,
                       slot, fresh, flow_lane[fresh], flow_slot[fresh]));
        break;
      end
      evicted.push_back(holder[lane][slot]);
      holder[lane][slot] = fresh;
      fresh++;

      // Every busy slot must be idle again before the next turn
      for (int other = 128; other < fresh; other++) begin
        last_busy = (flow_accepted_at[other] > last_busy) ? flow_accepted_at[other] : last_busy;
      end
      while (cycle < last_busy + 100) begin
        @(posedge clk);
      end
    end
    apb_read(ADDR_EVICT_COUNT, evictions_end);
    $display("victim sweep: %0d slots, EVICT_COUNT rose by %0d, cycle %0d", evicted.size(),
             evictions_end - evictions_start, cycle);
    if (evictions_end - evictions_start != 32'(evicted.size())) begin
      fail($sformatf("victim sweep: EVICT_COUNT rose by %0d for %0d evictions", evictions_end - evictions_start,
                     evicted.size()));
    end

    // The evicted flows resume with a byte and end; the new flows end
    fill_buffer("x");
    foreach (evicted[index]) begin
      queue_bytes(evicted[index], 1, 1'b0, 1'b1, 0, 1, 16);
    end
    end_open_streams();
    drain("victim sweep end");
  endtask

  // Beats of 16 `q` to a set of resident flows on a fixed schedule of one
  // every 64 cycles each, the time that a slot takes to scan them, after two
  // at once. Each slot then holds one or two beats and is never idle. The
  // flows are due two cycles apart, as fast as the first beats go in, and
  // the later beats BUSY_LAG cycles after the schedule, once the slot has
  // room for them, so that they do not wait at the ingress.
  localparam int BUSY_LAG = 20;

  bit busy_stop = 1'b0;

  task automatic keep_busy(int flows [$]);
    longint due = cycle + 4;
    for (int round = 0; !busy_stop; round++) begin
      fill_buffer("qqqqqqqqqqqqqqqq");
      foreach (flows[index]) begin
        repeat ((round == 0) ? 2 : 1) begin
          queue_beat(flows[index], 1, 1'b0, 1'b0, 0, 16, '0, due + 2 * index + ((round == 0) ? 0 : BUSY_LAG),
                     1'b1);
        end
      end
      due += 64;
      while (cycle < due - 8 && !busy_stop) begin
        @(posedge clk);
      end
    end
  endtask

  // The beat goes with the busy beats of keep_busy, due at once, so that it
  // passes those that are due later
  task automatic send_and_wait(int flow, bit start, bit last, string text);
    int beats = flow_beats[flow];
    fill_buffer(text);
    queue_beat(flow, 1, start, last, 0, text.len(), '0, cycle, 1'b1);
    while (flow_beats[flow] == beats) begin
      @(posedge clk);
    end
  endtask

  // Every flow ID is suspended and resumed once. Thirty-one flows are kept
  // busy while the others take the last slot in turn with one byte `x`,
  // each one evicting the flow before it. Each then resumes with a second
  // `x`, which reports the first one from its context. Flows 0 to 30 are
  // busy in the first round and take the slot in the second.
  task automatic suspend_every_flow();
    for (int round = 0; round < 2; round++) begin
      int        busy [$];
      int        churn [$];
      bit [31:0] evictions_start;
      bit [31:0] evictions_end;

      for (int flow = 0; flow < FLOWS; flow++) begin
        if ((round == 0) ? (flow < 31) : (flow >= 31 && flow < 62)) begin
          busy.push_back(flow);
        end
        else if (round == 0 || flow < 31) begin
          churn.push_back(flow);
        end
      end

      fill_buffer("q");
      foreach (busy[index]) begin
        queue_bytes(busy[index], 1, 1'b1, 1'b0, 0, 1, 16);
      end
      drain("busy flows");
      busy_stop = 1'b0;
      fork
        keep_busy(busy);
      join_none
      wait_cycles(40);

      apb_read(ADDR_EVICT_COUNT, evictions_start);
      foreach (churn[index]) begin
        send_and_wait(churn[index], 1'b1, 1'b0, "x");
      end
      wait_cycles(60);
      apb_read(ADDR_EVICT_COUNT, evictions_end);
      $display("suspend every flow, round %0d: %0d flows took one slot in turn, EVICT_COUNT rose by %0d, cycle %0d",
               round, churn.size(), evictions_end - evictions_start, cycle);
      if (evictions_end - evictions_start != 32'(churn.size() - 1)) begin
        fail($sformatf("suspend every flow, round %0d: EVICT_COUNT rose by %0d for %0d flows in one slot", round,
                       evictions_end - evictions_start, churn.size()));
      end

      foreach (churn[index]) begin
        send_and_wait(churn[index], 1'b0, 1'b1, "x");
      end
      busy_stop = 1'b1;
      while (urgent_queue.size() != 0 || ingress_busy) begin
        @(posedge clk);
      end
      end_open_streams();
      drain($sformatf("suspend every flow, round %0d", round));
    end
  endtask

  task automatic run_flows();
    bit [31:0] evictions;
    setup_bench_tables();
    random_traffic(48, 0, 256, 256, 4, 20, 1, 0, 1);
    drain("256 flows");
    apb_read(ADDR_EVICT_COUNT, evictions);
    $display("256 flows: EVICT_COUNT %0d", evictions);
    if (evictions == 0) begin
      fail("256 flows ran without an eviction");
    end
    check_counters("256 flows");
    eviction_beside_report();
    slot_handover();
    end_after_extension();
    victim_sweep();
    suspend_every_flow();
    check_counters("flows");
  endtask

  // ---------------------------------------------------------------------------
  // Run: back-pressure
  // ---------------------------------------------------------------------------

  // Flow f repeats the bytes of case stream f modulo the stream count
  task automatic feed_pattern(int flows);
    int position [32];
    for (int flow = 0; flow < flows; flow++) begin
      position[flow] = 0;
    end
    for (int beat = 0; !feed_stop; beat++) begin
      for (int flow = 0; flow < flows && !feed_stop; flow++) begin
        int s = flow % stream_flow.size();
        byte_buffer.delete();
        for (int k = 0; k < 16; k++) begin
          byte_buffer.push_back(stream_bytes[stream_first[s] + position[flow]]);
          position[flow] = (position[flow] + 1) % stream_length[s];
        end
        queue_beat(flow, stream_group[s], beat == 0, 1'b0, 0, 16);
        wait_ingress_space(8);
      end
    end
  endtask

  task automatic run_backpressure();
    bit     ok;
    longint reports_start;
    longint bytes_start;
    longint window_start;

    read_case("heavy", ok);
    if (!ok) begin
      return;
    end
    enable_block();
    load_image();
    if (!case_has_streams || stream_flow.size() == 0) begin
      fail("heavy: no streams to take the byte pattern from");
      return;
    end

    ready_mode = READY_LOW;
    feed_stop = 1'b0;
    fork
      feed_pattern(32);
    join_none
    wait_cycles(200);
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    wait_cycles(150);
    reports_start = reports_seen;
    bytes_start   = bytes_accepted;
    window_start  = cycle;
    wait_cycles(800);
    $display("FIGURE report_per_kcycle %0d", (reports_seen - reports_start) * 1000 / (cycle - window_start));
    $display("FIGURE scan_bytes_per_kcycle_heavy %0d", (bytes_accepted - bytes_start) * 1000 / (cycle - window_start));
    feed_stop = 1'b1;
    wait_cycles(40);
    wait_ingress_empty();
    end_open_streams();
    drain("back-pressure");
    full_report_buffers();
    check_counters("back-pressure");
    scan_rates();
  endtask

  // The report buffer of a lane fills behind a full report path. A count of
  // ten lets no byte in, and `n` in `abcn` for the rules of case c2_pending
  // reports a held and a pending match at once, so these bytes alone leave
  // the count at its parity. The reports that leave the lane before it stops
  // are the same number each round, so the singles `an` sent before a round
  // move the head by one, and one single at the start of rounds 10 to 19
  // turns the parity. Half of the 20 rounds of each lane fill all 11 entries
  // and the other half stop at ten. The singles step the head modulo 10, so
  // a full buffer is seen at 10 of its 11 head positions at most. Lanes 0
  // and 1 form the partition that sign-off also judges alone.
  localparam int FULL_ROUND_BEATS = 6;

  task automatic full_report_buffers();
    int holder [8][4];
    bit ok;

    read_case("c2_pending", ok);
    if (!ok) begin
      return;
    end
    load_image();
    map_slots(0, 0, "abcn", holder, ok);
    if (!ok) begin
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int round = 0; round < 20; round++) begin
        int singles = int'((round % 10 + 10 - lane_reports[lane] % 10) % 10);
        longint reports_before;

        if (singles != 0) begin
          byte_buffer.delete();
          for (int k = 0; k < singles; k++) begin
            byte_buffer.push_back("a");
            byte_buffer.push_back("n");
          end
          queue_bytes(holder[lane][0], 0, 1'b0, 1'b0, 0, 2 * singles, 16);
          wait_flows("report buffer singles", 0, 31);
        end

        reports_before = lane_reports[lane];
        ready_mode = READY_LOW;
        if (round >= 10) begin
          fill_buffer("an");
          queue_bytes(holder[lane][1], 0, 1'b0, 1'b0, 0, 2, 16);
        end
        fill_buffer("abcnabcnabcnabcn");
        for (int beat = 0; beat < FULL_ROUND_BEATS; beat++) begin
          for (int slot = 0; slot < 4; slot++) begin
            queue_bytes(holder[lane][slot], 0, 1'b0, 1'b0, 0, 16, 16);
          end
        end

        // Once the report path is full the lane scans ever slower, and beats
        // can wait more than 100 cycles before it stops, so the round waits
        // for 256 cycles without a beat
        last_progress = cycle;
        while (cycle - last_progress < 256) begin
          @(posedge clk);
        end
        ready_mode = READY_ALWAYS;
        wait_flows($sformatf("full report buffer, lane %0d round %0d", lane, round), 0, 31);
        if (round == 0) begin
          $display("full report buffer: lane %0d, %0d reports in a round, cycle %0d", lane,
                   lane_reports[lane] - reports_before, cycle);
        end
      end
    end
    end_open_streams();
    drain("full report buffers");
  endtask

  // ---------------------------------------------------------------------------
  // Scan rate with reports and with a table fill
  // ---------------------------------------------------------------------------

  // Rule 0 `a` in group 0. Byte x moves to the dead state, which ends the
  // match of an `a` before it. The class word of x also gives x a class in
  // group 1, so that a fill with that word shows in every row.
  function automatic void build_rate_tables();
    clear_case();
    set_class("a", 0, 1);
    set_class("x", 0, 0);
    set_class("x", 1, 3);
    case_start[0] = 8'd1;
    set_move(1, 0, 0, 0);
    set_move(1, 1, 1, 1);
    set_field(1, 0, 'h0, 1'b1, 1'b1, 0);
  endfunction

  localparam int RATE_FLOWS  = 32;
  localparam int RATE_WARMUP = 3000;
  localparam int RATE_WINDOW = 20000;
  localparam int FILL_WINDOW = 12000;
  localparam int FILL_DELAY  = 500;

  // The count of a window also takes in what the slot buffers gained or
  // lost between its ends, so two windows of one source can differ by some
  // beats with no byte turn lost. 25 beats are allowed, where a turn lost
  // to each report costs a window over 250.
  localparam int RATE_NOISE  = 25 * 16;

  // A fill takes 64 turns, or 256 cycles of scanning, from each slot
  // (interface specification, section 6.3), and a beat waits only for room
  // in its slot buffer (section 3.2), so no longer than that and the 64
  // cycles in which its slot scans a beat.
  localparam int FILL_LONGEST_WAIT = 256 + 64;

  // One `a` in every beat, or in every second beat, of each flow
  int     rate_report_beats = 0;
  longint taken_last        = 0;
  longint taken_gap         = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (cycle - taken_last > taken_gap) begin
        taken_gap = cycle - taken_last;
      end
      taken_last = cycle;
    end
  end

  // An empty start beat of each flow, then full beats of x from each flow
  // in turn
  task automatic feed_rate();
    for (int flow = 0; flow < RATE_FLOWS; flow++) begin
      queue_beat(flow, 0, 1'b1, 1'b0, 0, 0);
    end
    for (int beat = 0; !feed_stop; beat++) begin
      for (int flow = 0; flow < RATE_FLOWS && !feed_stop; flow++) begin
        fill_buffer("xxxxxxxxxxxxxxxx");
        if (rate_report_beats != 0 && (beat + flow) % rate_report_beats == 0) begin
          byte_buffer[random_range(0, 15)] = "a";
        end
        queue_beat(flow, 0, 1'b0, 1'b0, 0, 16);
        wait_ingress_space(12);
      end
    end
  endtask

  // Bytes taken in a window, and the longest run of cycles without a beat
  task automatic count_window(int length, output longint bytes, output longint reports, output longint longest_wait);
    longint bytes_start   = bytes_accepted;
    longint reports_start = reports_seen;
    taken_last = cycle;
    taken_gap  = 0;
    wait_cycles(length);
    bytes        = bytes_accepted - bytes_start;
    reports      = reports_seen - reports_start;
    longest_wait = ((cycle - taken_last > taken_gap) ? cycle - taken_last : taken_gap) - 1;
  endtask

  // A fill of the class table with the word that x already has, 500 cycles
  // into a window of full-rate traffic without reports. The lanes must lose
  // no more than the fill's 256 bubbles each, and the ingress must keep
  // taking beats.
  task automatic fill_in_traffic(longint plain_bytes);
    bit [127:0] word = 128'(case_class["x"]);
    longint     bytes;
    longint     reports;
    longint     longest_wait;
    longint     access_cycles;
    longint     lost;

    stage_words(0, word);
    fork
      count_window(FILL_WINDOW, bytes, reports, longest_wait);
      begin
        longint access_start;
        wait_cycles(FILL_DELAY);
        access_start = cycle;
        table_fill(0, word);
        access_cycles = cycle - access_start;
      end
    join
    lost = plain_bytes - bytes;
    $display("fill in traffic: access %0d cycles, %0d bytes in %0d cycles against %0d without the fill, longest wait %0d cycles",
             access_cycles, bytes, FILL_WINDOW, plain_bytes, longest_wait);
    $display("FIGURE fill_bytes_per_kcycle %0d", bytes * 1000 / FILL_WINDOW);
    $display("FIGURE fill_bytes_lost %0d", lost);
    $display("FIGURE fill_longest_stall_cycles %0d", longest_wait);
    $display("FIGURE fill_access_core_cycles %0d", access_cycles);
    if (lost > 256 * LANES + RATE_NOISE) begin
      fail($sformatf("fill in traffic: %0d bytes lost, over the %0d of 256 bubbles in each lane", lost, 256 * LANES));
    end
    if (longest_wait > FILL_LONGEST_WAIT) begin
      fail($sformatf("fill in traffic: the ingress took no beat for %0d cycles, over %0d", longest_wait,
                     FILL_LONGEST_WAIT));
    end

    // Row `a` held another word before the fill
    check_row(0, "a", random_range(0, LANES - 1), word, "after the fill");
    for (int lane = 0; lane < LANES; lane++) begin
      check_row(0, random_range(0, 255), lane, word, "after the fill");
    end
    check_row(0, 0, 0, word, "after the fill");
    check_row(0, 255, LANES - 1, word, "after the fill");
    table_write(0, "a", 128'(case_class["a"]));
  endtask

  // One report for every 32 and for every 16 bytes must leave the scan rate
  // at that of the same source without reports
  task automatic rate_with_reports(longint plain_bytes);
    for (int spacing = 2; spacing >= 1; spacing--) begin
      longint bytes;
      longint reports;
      longint longest_wait;
      rate_report_beats = spacing;
      wait_cycles(RATE_WARMUP);
      count_window(RATE_WINDOW, bytes, reports, longest_wait);
      $display("rate with reports: one per %0d bytes, %0d bytes and %0d reports in %0d cycles against %0d bytes without",
               16 * spacing, bytes, reports, RATE_WINDOW, plain_bytes);
      $display("FIGURE scan_bytes_per_kcycle_reports_%0d %0d", 16 * spacing, bytes * 1000 / RATE_WINDOW);
      if (bytes < plain_bytes - RATE_NOISE) begin
        fail($sformatf("rate with reports: one per %0d bytes scans %0d bytes in %0d cycles, %0d without reports",
                       16 * spacing, bytes, RATE_WINDOW, plain_bytes));
      end
    end
    rate_report_beats = 0;
  endtask

  task automatic scan_rates();
    longint fill_plain;
    longint rest_plain;
    longint reports;
    longint longest_wait;

    build_rate_tables();
    load_image();
    enable_block();

    feed_stop         = 1'b0;
    rate_report_beats = 0;
    fork
      feed_rate();
    join_none
    wait_cycles(RATE_WARMUP);
    count_window(FILL_WINDOW, fill_plain, reports, longest_wait);
    $display("scan rates: no reports, %0d bytes in %0d cycles, longest wait %0d cycles", fill_plain, FILL_WINDOW,
             longest_wait);
    count_window(RATE_WINDOW - FILL_WINDOW, rest_plain, reports, longest_wait);
    $display("FIGURE scan_bytes_per_kcycle_no_reports %0d", (fill_plain + rest_plain) * 1000 / RATE_WINDOW);
    fill_in_traffic(fill_plain);
    rate_with_reports(fill_plain + rest_plain);

    feed_stop = 1'b1;
    wait_cycles(40);
    wait_ingress_empty();
    end_open_streams();
    drain("scan rates");
    check_counters("scan rates");
  endtask

  // ---------------------------------------------------------------------------
  // Run: malformed beats
  // ---------------------------------------------------------------------------

  // Every slot holds an idle flow, so a slot taken by an empty closing beat
  // of a closed flow would evict one of them. Flows 201 and 203 get two such
  // beats in a row, the second one while the first is still being decided.
  task automatic empty_closing_beats();
    int        holder [8][4];
    int        closing [8] = '{200, 201, 201, 202, 203, 203, 204, 205};
    int        errors_expected = 0;
    longint    reports_before;
    bit [31:0] evictions_before;
    bit [31:0] evictions_after;
    bit [31:0] errors_before;
    bit [31:0] errors_after;
    bit        ok;

    // Idle resident flows in all 32 slots
    map_slots(160, 1, "xq", holder, ok);
    if (!ok) begin
      return;
    end
    wait_cycles(64);
    apb_read(ADDR_EVICT_COUNT, evictions_before);
    apb_read(ADDR_ERROR_COUNT, errors_before);
    reports_before = reports_seen;

    // Empty closing beats, with start of stream on every second one
    foreach (closing[index]) begin
      bit start = (index % 2) == 1;
      queue_beat(closing[index], 2, start, 1'b1, 0, 0);
      errors_expected += start ? 0 : 1;
    end
    wait_ingress_empty();
    wait_cycles(100);

    apb_read(ADDR_EVICT_COUNT, evictions_after);
    apb_read(ADDR_ERROR_COUNT, errors_after);
    $display("empty closing beats: %0d beats, EVICT_COUNT rose by %0d, ERROR_COUNT by %0d, %0d reports",
             $size(closing), evictions_after - evictions_before, errors_after - errors_before,
             reports_seen - reports_before);
    if (evictions_after != evictions_before) begin
      fail($sformatf("empty closing beats: EVICT_COUNT rose by %0d with every slot idle",
                     evictions_after - evictions_before));
    end
    if (errors_after - errors_before != 32'(errors_expected)) begin
      fail($sformatf("empty closing beats: ERROR_COUNT rose by %0d, expected %0d", errors_after - errors_before,
                     errors_expected));
    end
    if (reports_seen != reports_before) begin
      fail($sformatf("empty closing beats: %0d reports appeared", reports_seen - reports_before));
    end

    // The resident flows scan on in their own slots
    clear_flow_log(160, 191);
    fill_buffer("xq");
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        queue_bytes(holder[lane][slot], 1, 1'b0, 1'b0, 0, 2, 16);
      end
    end
    drain("after empty closing beats");
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int flow = holder[lane][slot];
        if (flow_reports[flow] != 1 || flow_lane[flow] != lane || flow_slot[flow] != slot) begin
          fail($sformatf("after empty closing beats: flow %0d of lane %0d slot %0d made %0d reports, in lane %0d slot %0d",
                         flow, lane, slot, flow_reports[flow], flow_lane[flow], flow_slot[flow]));
        end
      end
    end
    apb_read(ADDR_EVICT_COUNT, evictions_after);
    if (evictions_after != evictions_before) begin
      fail($sformatf("after empty closing beats: EVICT_COUNT rose by %0d", evictions_after - evictions_before));
    end
    end_open_streams();
    drain("empty closing beats end");
  endtask

  task automatic run_malformed();
    bit [31:0] data;
    bit [31:0] evictions;
    setup_bench_tables();

    // Start of stream on a resident flow ends the open stream first
    fill_buffer("qab");
    queue_bytes(1, 0, 1'b1, 1'b0, 0, 3, 16);
    fill_buffer("abb");
    queue_bytes(1, 0, 1'b1, 1'b1, 0, 3, 16);
    drain("start on resident");

    // Two idle flows are evicted while 30 others hold bytes behind a full
    // report path, so that they are the only idle slots
    fill_buffer("qab");
    queue_bytes(2, 0, 1'b1, 1'b0, 0, 3, 16);
    fill_buffer("qa");
    queue_bytes(3, 0, 1'b1, 1'b0, 0, 2, 16);
    drain("suspend set-up");
    wait_cycles(100);
    ready_mode = READY_LOW;
    fill_buffer("xxxxxxxxxxxxxxxx");
    for (int flow = 100; flow < 130; flow++) begin
      queue_bytes(flow, 1, 1'b1, 1'b0, 0, 16, 16);
    end
    wait_ingress_empty();
    wait_cycles(300);
    fill_buffer("x");
    queue_bytes(40, 1, 1'b1, 1'b0, 0, 1, 16);
    queue_bytes(41, 1, 1'b1, 1'b0, 0, 1, 16);
    wait_cycles(300);
    ready_mode = READY_ALWAYS;
    wait_ingress_empty();

    // Start of stream on a suspended flow, and bytes for a suspended flow
    fill_buffer("ab");
    queue_bytes(2, 0, 1'b1, 1'b1, 0, 2, 16);
    fill_buffer("bbq");
    queue_bytes(3, 0, 1'b0, 1'b1, 0, 3, 16);
    drain("suspended flows");
    apb_read(ADDR_EVICT_COUNT, evictions);
    if (evictions < 2) begin
      fail($sformatf("suspend set-up: EVICT_COUNT %0d, expected at least 2", evictions));
    end

    // Bytes for a closed flow start a stream in the beat's group
    fill_buffer("xqx");
    queue_bytes(5, 1, 1'b0, 1'b1, 0, 3, 16);
    drain("closed flow");

    // Non-contiguous keep: only the run from bit 0 is scanned
    fill_buffer("xxxxxxxxxxxxxxxx");
    queue_beat(6, 1, 1'b1, 1'b0, 0, 2, 16'h0008);
    queue_beat(6, 1, 1'b0, 1'b0, 0, 0, 16'h0006);
    queue_beat(6, 1, 1'b0, 1'b0, 0, 3, 16'hF000);
    queue_beat(6, 1, 1'b0, 1'b1, 0, 1, 16'h8000);
    drain("keep with gaps");

    // Empty beats with and without last
    queue_beat(7, 0, 1'b1, 1'b0, 0, 0);
    fill_buffer("qab");
    queue_beat(7, 0, 1'b0, 1'b0, 0, 3);
    queue_beat(7, 0, 1'b0, 1'b0, 0, 0);
    fill_buffer("b");
    queue_beat(7, 0, 1'b0, 1'b0, 0, 1);
    queue_beat(7, 0, 1'b0, 1'b1, 0, 0);
    queue_beat(8, 1, 1'b1, 1'b1, 0, 0);
    fill_buffer("xx");
    queue_beat(9, 1, 1'b1, 1'b0, 0, 2);
    queue_beat(9, 1, 1'b1, 1'b1, 0, 0);
    drain("empty beats");

    end_open_streams();
    drain("malformed end");
    empty_closing_beats();
    apb_read(ADDR_ERROR_COUNT, data);
    $display("malformed: ERROR_COUNT %0d, model %0d", data, model.malformed_beats);
    check_counters("malformed", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: tables and registers
  // ---------------------------------------------------------------------------

  task automatic check_row(int table_number, int row, int lane, bit [127:0] expected, string what);
    bit [127:0] word;
    table_read(table_number, row, lane, word);
    if (word != (expected & table_mask(table_number))) begin
      fail($sformatf("%s: table %0d row %0d lane %0d reads %032h, expected %032h", what, table_number, row, lane,
                     word, expected & table_mask(table_number)));
    end
  endtask

  function automatic bit [127:0] random_table_word(int table_number);
    bit [127:0] word = random128();
    // Bits that the formats give as 0 are kept 0: bit 7 of each next state
    // and the opcode bits above the S fields.
    if (table_number == 1) begin
      word = word & {2{64'h7F7F_7F7F_7F7F_7F7F}};
    end
    if (table_number == 3) begin
      word = word & ((128'h1 << OPCODE_W) - 1);
    end
    return word & table_mask(table_number);
  endfunction

  // Read-back of every table on several lanes, LANE_MASK, strobes, read-only
  // registers and unmapped addresses. The rows are taken from the top of
  // each table and the group is 7, which the flows running meanwhile do not
  // use, so these checks also run beside the long streams.
  task automatic register_checks();
    bit [127:0] word;
    bit [127:0] lane_words [8];
    int         row;

    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 2; n++) begin
        row  = random_range(224, 255);
        word = random_table_word(t);
        table_write(t, row, word);
        check_row(t, row, random_range(0, 7), word, "read-back");
      end
      word = random_table_word(t);
      row  = random_range(224, 255);
      table_write(t, row, word);
      for (int lane = t % 2; lane < 8; lane += 2) begin
        check_row(t, row, lane, word, "read-back on four lanes");
      end
    end

    // LANE_MASK writes one lane at a time, and a mask of 0 writes nothing
    for (int t = 0; t < 4; t += 3) begin
      row = random_range(224, 255);
      for (int lane = 0; lane < 8; lane++) begin
        lane_words[lane] = random_table_word(t);
        table_write(t, row, lane_words[lane], 8'(1 << lane));
      end
      table_write(t, row, random_table_word(t), 8'h00);
      for (int lane = 0; lane < 8; lane++) begin
        check_row(t, row, lane, lane_words[lane], "lane mask");
      end
    end

    apb_write(ADDR_GROUP_START + 12'h1C, 32'h0000_007F);
    apb_write(ADDR_GROUP_START + 12'h1C, 32'hFFFF_FF12, 4'b0000);
    apb_expect(ADDR_GROUP_START + 12'h1C, 32'h7F, 32'h7F, "pstrb 0000");
    apb_write(ADDR_GROUP_START + 12'h1C, 32'h0000_0011, 4'b0001);
    apb_expect(ADDR_GROUP_START + 12'h1C, 32'h11, 32'h7F, "pstrb 0001");
    start_shadow[7]      = 7'h11;
    model.group_start[7] = 7'h11;
    apb_write(ADDR_TABLE_WDATA + 12'h4, 32'h1122_3344);
    apb_write(ADDR_TABLE_WDATA + 12'h4, 32'hAABB_CCDD, 4'b1010);
    apb_expect(ADDR_TABLE_WDATA + 12'h4, 32'hAA22_CC44, '1, "pstrb 1010");
    apb_write(ADDR_TABLE_WDATA + 12'h4, 32'h5566_7788, 4'b0101);
    apb_expect(ADDR_TABLE_WDATA + 12'h4, 32'hAA66_CC88, '1, "pstrb 0101");
    wdata_known[1] = 1'b0;
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_expect_error(1'b1, ADDR_ID, 32'h0, 4'hF, "write to ID");
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID after write");
    apb_expect_error(1'b1, ADDR_STATUS, 32'h0, 4'hF, "write to STATUS");
    apb_expect_error(1'b1, ADDR_TABLE_RDATA + 12'h8, 32'hFFFF_FFFF, 4'hF, "write to TABLE_RDATA2");

    // A fill refused for its strobes must leave a row written before it,
    // with another word staged
    row  = random_range(224, 255);
    word = random_table_word(0);
    table_write(0, row, word);
    stage_words(0, ~word);
    apb_expect_error(1'b1, ADDR_TABLE_CMD, table_command(row, 0, 1'b1, 1'b1, 0, 8'hFF), 4'b0111,
                     "TABLE_CMD strobes");
    check_row(0, row, 2, word, "after refused TABLE_CMD");
    begin
      bit [11:0] unmapped [$] = '{12'h00C, 12'h024, 12'h03C, 12'h060, 12'h0FC, 12'h104, 12'h10C, 12'h130,
                                  12'h200, 12'h800, 12'hFFC};
      foreach (unmapped[index]) begin
        apb_expect_error(1'b0, unmapped[index], 32'h0, 4'h0, "unmapped read");
        apb_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 4'hF, "unmapped write");
      end
    end
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
    apb_expect(ADDR_GROUP_START + 12'h0, 32'(start_shadow[0]), 32'h7F, "GROUP_START0");
  endtask

  // The register checks and the fills run beside the long streams
  task automatic run_tables();
    bit [127:0] word;
    int         row;

    // A table access before the block is enabled
    forget_core_state();
    word = random_table_word(0);
    table_write(0, 7, word);
    check_row(0, 7, 3, word, "before enable");

    build_bench_tables();
    load_image();
    enable_block();

    // Writes while flows scan. Group 1 flows run throughout, and rows that
    // no flow uses are written under them and under group 0 flows. A row
    // that group 0 uses is written only after its flows have drained, and
    // the beats after the access must see the new word.
    fork
      random_traffic(8, 128, 64, 1000000, 8, 32, 1, 1, 1);
    join_none
    random_traffic(8, 0, 64, 8, 8, 32, 1, 0, 0);
    for (int n = 0; n < 12; n++) begin
      int t = random_range(0, 3);
      row = (t == 0) ? random_range(128, 255) : random_range(12, 255);
      table_write(t, row, random_table_word(t));
      if (n == 6) begin
        random_traffic(8, 0, 64, 6, 8, 32, 1, 0, 0);
      end
    end
    drain_flows("unused rows written while scanning", 0, 63);

    // Byte `b` leaves group 0 rule `ab+`, then comes back
    for (int change = 0; change < 2; change++) begin
      bit [127:0] class_word = 128'(case_class["b"]);
      if (change == 0) begin
        class_word[3:0] = 4'd0;
      end
      table_write(0, "b", class_word);
      random_traffic(8, 0, 64, 8, 8, 32, 1, 0, 0);
      drain_flows($sformatf("used class row written, change %0d", change), 0, 63);
    end

    // An opcode row in use changes its rule
    begin
      bit [127:0] opcode_word = case_opcode[2];
      opcode_word[FIELD_W - 1 -: RULE_W] = 6'd33;
      table_write(3, 2, opcode_word);
      random_traffic(8, 0, 64, 8, 8, 32, 1, 0, 0);
      drain_flows("used opcode row written", 0, 63);
      table_write(3, 2, case_opcode[2]);
      random_traffic(8, 0, 64, 6, 8, 32, 1, 0, 0);
      drain_flows("used opcode row restored", 0, 63);
    end
    stop_traffic();
    end_open_streams();
    drain("writes while scanning");

    // Counters clear on any write
    apb_write(ADDR_REPORT_COUNT, 32'h1234);
    apb_expect(ADDR_REPORT_COUNT, 32'h0, '1, "REPORT_COUNT after write");
    reports_seen = 0;
    apb_write(ADDR_BYTE_COUNT, 32'h0);
    apb_expect(ADDR_BYTE_COUNT, 32'h0, '1, "BYTE_COUNT after write");
    model.bytes_accepted = 0;
    apb_write(ADDR_LOST_COUNT, 32'h0);
    lost_seen = 0;
    check_counters("tables");
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets
  // ---------------------------------------------------------------------------

  bit [31:0] held_data;
  bit        held_error;
  bit        held_done;
  bit        held_running = 1'b0;

  task automatic held_access(bit write, bit [11:0] address, bit [31:0] data);
    held_running = 1'b1;
    apb_transfer(write, address, data, 4'hF, held_data, held_error, held_done);
    held_running = 1'b0;
  endtask

  task automatic wait_held_access();
    while (held_running) begin
      @(posedge pclk);
    end
  endtask

  task automatic check_core_registers_cleared(string where);
    apb_expect(ADDR_CONTROL, 32'h0, 32'h1, where);
    apb_expect(ADDR_REPORT_COUNT, 32'h0, '1, where);
    apb_expect(ADDR_BYTE_COUNT, 32'h0, '1, where);
    apb_expect(ADDR_GROUP_START + 12'h4, 32'h0, 32'h7F, where);
    apb_expect(ADDR_TABLE_WDATA + 12'h8, 32'h0, '1, where);
  endtask

  // A read of ID started in the first pclk cycle after a reset: the word, or
  // pslverr while the APB side still sees the core in reset
  task automatic first_access_after_reset(string where, bit error_allowed);
    bit [31:0] data;
    bit        error;
    bit        completed;
    apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error, completed);
    if (completed && error && !error_allowed) begin
      fail($sformatf("%s: first access after the reset ended with pslverr", where));
    end
    if (completed && !error && data != ID_VALUE) begin
      fail($sformatf("%s: first access after the reset read %08h", where, data));
    end
  endtask

  task automatic core_reset_in_traffic(int iteration);
    string where = $sformatf("core reset %0d", iteration);
    $display("resets: %s at cycle %0d", where, cycle);
    fork
      random_traffic(16, 0, 64, 1000000, 8, 48, 1, 0, 1);
    join_none
    wait_cycles(random_range(60, 300));
    fork
      held_access(1'b0, ADDR_ID, '0);
    join_none
    #(random_range(0, 20000) * 0.001);
    traffic_stop = 1'b1;
    pulse_core_reset(RST_N_MIN_NS);
    if (!ingress_busy) begin
      fill_buffer("xq");
      queue_beat(250, 1, 1'b1, 1'b0, 0, 2);
    end
    wait_held_access();
    first_access_after_reset(where, 1'b1);
    stop_traffic();
    if (held_done && !held_error && held_data != ID_VALUE) begin
      fail($sformatf("%s: ID read across the reset returned %08h", where, held_data));
    end
    wait_core_out_of_reset();
    wait_cycles(50);
    check_core_registers_cleared(where);
    setup_bench_tables();
    check_function(where);
  endtask

  task automatic apb_reset_in_traffic(int iteration);
    string     where = $sformatf("APB reset %0d", iteration);
    bit [31:0] old_word = random32();
    bit [31:0] new_word = ~old_word;
    bit [31:0] data;
    $display("resets: %s at cycle %0d", where, cycle);
    apb_write(ADDR_TABLE_WDATA + 12'hC, old_word);
    fork
      random_traffic(16, 0, 64, 1000000, 8, 48, 1, 0, 1);
    join_none
    wait_cycles(random_range(60, 250));
    fork
      held_access(1'b1, ADDR_TABLE_WDATA + 12'hC, new_word);
    join_none
    repeat (random_range(0, 5)) @(posedge pclk);
    #(random_range(0, 9999) * 0.001);
    pulse_apb_reset(PRESETN_MIN_NS);
    fork
      first_access_after_reset(where, 1'b0);
      begin
        fill_buffer("xq");
        queue_beat(251, 1, 1'b1, 1'b1, 0, 2, '0, cycle + 1);
      end
    join
    if (held_running) begin
      fail($sformatf("%s: the held access did not give up in reset", where));
    end
    apb_read(ADDR_TABLE_WDATA + 12'hC, data);
    if (data != old_word && data != new_word) begin
      fail($sformatf("%s: write across the reset left %08h, neither %08h nor %08h", where, data, old_word, new_word));
    end
    wdata_known[3] = 1'b0;
    apb_expect(ADDR_CONTROL, 32'h1, 32'h1, where);
    stop_traffic();
    end_open_streams();
    drain(where);
    check_counters(where, 1'b1);
  endtask

  task automatic both_resets_in_traffic(int iteration);
    string where = $sformatf("both resets %0d", iteration);
    $display("resets: %s at cycle %0d", where, cycle);
    fork
      random_traffic(16, 0, 64, 1000000, 8, 48, 1, 0, 1);
    join_none
    wait_cycles(random_range(60, 250));
    fork
      held_access(1'b1, ADDR_GROUP_START + 12'h8, 32'h33);
    join_none
    #(random_range(0, 30000) * 0.001);
    traffic_stop = 1'b1;
    fork
      pulse_core_reset(RST_N_MIN_NS + random_range(0, 5000) * 0.001);
      begin
        #(random_range(0, 5000) * 0.001);
        pulse_apb_reset(PRESETN_MIN_NS);
      end
    join
    wait_held_access();
    first_access_after_reset(where, 1'b1);
    stop_traffic();
    wait_core_out_of_reset();
    check_core_registers_cleared(where);
    setup_bench_tables();
    check_function(where);
  endtask

  // Resets at their minimum length in each pclk cycle of a register write
  task automatic resets_across_transfer(int which);
    string names [3] = '{"rst_n", "presetn", "both"};
    for (int offset = 0; offset < 8; offset++) begin
      string     where = $sformatf("%s in cycle %0d of a write", names[which], offset);
      bit [31:0] data;
      bit [31:0] value = 32'(random_range(1, 127));
      $display("resets: %s at cycle %0d", where, cycle);
      pclk_stretch_ns = random_range(0, 9999) * 0.001;
      wait_cycles(4);
      fork
        held_access(1'b1, ADDR_GROUP_START + 12'h14, value);
      join_none
      repeat (offset) @(posedge pclk);
      #(random_range(0, 9999) * 0.001);
      fork
        if (which != 1) begin
          pulse_core_reset(RST_N_MIN_NS);
        end
        if (which != 0) begin
          pulse_apb_reset(PRESETN_MIN_NS);
        end
      join
      wait_held_access();
      if (which == 1 && held_done && held_error) begin
        fail($sformatf("%s: the write ended with pslverr", where));
      end

      // The APB reset alone leaves the core side running, so the first access
      // after it is the read of the written register
      if (which == 1) begin
        bit error;
        bit completed;
        apb_transfer(1'b0, ADDR_GROUP_START + 12'h14, '0, 4'h0, data, error, completed);
        if (completed && error) begin
          fail($sformatf("%s: first access after the reset ended with pslverr", where));
        end
      end
      else begin
        first_access_after_reset(where, 1'b1);
        wait_core_out_of_reset();
        apb_read(ADDR_GROUP_START + 12'h14, data);
      end
      if (which != 1 && data[6:0] != 0) begin
        fail($sformatf("%s: GROUP_START5 %08h after the core reset", where, data));
      end
      if (which == 1 && data[6:0] != value[6:0] && data[6:0] != start_shadow[5]) begin
        fail($sformatf("%s: GROUP_START5 %08h, neither old nor new", where, data));
      end
      start_shadow[5] = data[6:0];
      model.group_start[5] = data[6:0];
    end
    start_known = 1'b0;
  endtask

  // rst_n alone over every core cycle of an ID read, and presetn alone over
  // every pclk cycle (design review DR-3)
  task automatic reset_sweeps();
    int length_cycles;
    int length_pclk;
    int words = 0;
    int refused = 0;
    int abandoned = 0;
    longint start_cycle;
    bit [31:0] data;
    bit [31:0] known = 32'hC0DE_0000 | random32() & 32'hFFFF;

    start_cycle = cycle;
    apb_read(ADDR_ID, data);
    length_cycles = int'(cycle - start_cycle);
    length_pclk = length_cycles / 9 + 1;
    $display("reset sweeps: an ID read takes %0d clk cycles", length_cycles);

    for (int offset = 0; offset <= length_cycles + 4; offset++) begin
      pclk_stretch_ns = random_range(0, 9999) * 0.001;
      wait_cycles(2);
      fork
        held_access(1'b0, ADDR_ID, '0);
      join_none
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      #(random_range(0, 1000) * 0.001);
      pulse_core_reset(RST_N_MIN_NS);
      wait_held_access();
      if (!held_done) begin
        fail($sformatf("rst_n sweep %0d: the read did not end", offset));
      end
      else if (!held_error && held_data != ID_VALUE) begin
        fail($sformatf("rst_n sweep %0d: the read returned %08h without pslverr", offset, held_data));
      end
      words   += held_done && !held_error;
      refused += held_done && held_error;
      wait_core_out_of_reset();
    end
    $display("rst_n sweep: %0d reads returned the word, %0d ended with pslverr", words, refused);
    words = 0;

    apb_write(ADDR_TABLE_WDATA + 12'h8, known);
    for (int offset = 0; offset <= length_pclk + 2; offset++) begin
      pclk_stretch_ns = random_range(0, 9999) * 0.001;
      wait_cycles(2);
      fork
        held_access(1'b0, ADDR_ID, '0);
      join_none
      repeat (offset + 1) @(posedge pclk);
      #(random_range(0, 9999) * 0.001);
      pulse_apb_reset(PRESETN_MIN_NS);
      wait_held_access();
      if (held_done && !held_error && held_data != ID_VALUE) begin
        fail($sformatf("presetn sweep %0d: the read returned %08h", offset, held_data));
      end
      if (held_done && held_error) begin
        fail($sformatf("presetn sweep %0d: the read ended with pslverr", offset));
      end
      words     += held_done;
      abandoned += !held_done;
      apb_expect(ADDR_TABLE_WDATA + 12'h8, known, '1, $sformatf("presetn sweep %0d, next read", offset));
      apb_expect(ADDR_ID, ID_VALUE, '1, $sformatf("presetn sweep %0d, ID", offset));
    end
    $display("presetn sweep: %0d reads returned the word, %0d were abandoned", words, abandoned);
    wdata_known[2] = 1'b0;
  endtask

  // An ingress beat and an APB access held while each reset asserts (design
  // review DR-4)
  task automatic held_ports_at_reset(int iteration);
    string where = $sformatf("held ports %0d", iteration);
    $display("resets: %s at cycle %0d", where, cycle);
    wait_ingress_empty();
    ready_mode = READY_LOW;
    fill_buffer("xqxq");
    for (int n = 0; n < 6; n++) begin
      queue_bytes(201 + n, 1, 1'b1, 1'b0, 0, 4, 16);
    end

    // Six full beats of one flow: from the third on, each waits for room
    fill_buffer("qqqqqqqqqqqqqqqq");
    queue_bytes(200, 1, 1'b1, 1'b0, 0, 16, 16);
    for (int n = 0; n < 5; n++) begin
      queue_bytes(200, 1, 1'b0, 1'b0, 0, 16, 16);
    end
    wait_cycles(random_range(20, 80));
    if (!ingress_busy) begin
      fail($sformatf("%s: no ingress beat is waiting", where));
    end
    fork
      held_access(1'b0, ADDR_ID, '0);
    join_none
    repeat (random_range(1, 4)) @(posedge pclk);
    #(random_range(0, 9999) * 0.001);
    if (iteration % 2 == 0) begin
      pulse_core_reset(RST_N_MIN_NS);
      ready_mode = READY_ALWAYS;
      wait_held_access();
      first_access_after_reset(where, 1'b1);
      wait_core_out_of_reset();
      wait_cycles(30);
      check_core_registers_cleared(where);
      setup_bench_tables();
      end_open_streams();
      drain(where);
    end
    else begin
      pulse_apb_reset(PRESETN_MIN_NS);
      ready_mode = READY_ALWAYS;
      wait_held_access();
      first_access_after_reset(where, 1'b0);
      end_open_streams();
      drain(where);
    end
  endtask

  localparam int CORE_RESETS_IN_TRAFFIC = 6;

  task automatic run_resets();
    setup_bench_tables();
    check_function("power-up at minimum reset length");

    // Several core resets in traffic, so that some fall on a beat that waits
    // at the ingress
    for (int iteration = 0; iteration < CORE_RESETS_IN_TRAFFIC; iteration++) begin
      core_reset_in_traffic(iteration);
    end
    apb_reset_in_traffic(0);
    both_resets_in_traffic(0);
    for (int iteration = 0; iteration < 2; iteration++) begin
      held_ports_at_reset(iteration);
    end
    for (int which = 0; which < 3; which++) begin
      resets_across_transfer(which);
    end
    reset_sweeps();
    setup_bench_tables();
    check_function("after the sweeps");
  endtask

  // ---------------------------------------------------------------------------
  // Run: config
  // ---------------------------------------------------------------------------

  // Every register but ID at its reset value of 0
  task automatic check_reset_values(string where);
    $display("config: %s at cycle %0d", where, cycle);
    apb_expect(ADDR_ID, ID_VALUE, '1, where);
    apb_expect(ADDR_CONTROL, 32'h0, '1, where);
    for (int i = 0; i < 5; i++) begin
      apb_expect(ADDR_BYTE_COUNT + 12'(4*i), 32'h0, '1, where);
    end
    for (int group = 0; group < GROUPS; group++) begin
      apb_expect(ADDR_GROUP_START + 12'(4*group), 32'h0, '1, where);
    end
    apb_expect(ADDR_TABLE_CMD, 32'h0, '1, where);
    for (int w = 0; w < 4; w++) begin
      apb_expect(ADDR_TABLE_WDATA + 12'(4*w), 32'h0, '1, where);
      apb_expect(ADDR_TABLE_RDATA + 12'(4*w), 32'h0, '1, where);
    end
    wait_cycles(20);
    apb_expect(ADDR_STATUS, 32'h1, '1, where);
  endtask

  // A read of the row on one lane, with all four words of TABLE_RDATA
  task automatic check_row_words(int table_number, int row, int lane, bit [127:0] expected, string what,
                                 bit check_command = 1'b0);
    bit [31:0]  data;
    bit [127:0] word = '0;
    bit [31:0]  command = table_command(row, table_number, 1'b0, 1'b0, lane, 8'h00);

    apb_write(ADDR_TABLE_CMD, command);
    if (check_command) begin
      apb_expect(ADDR_TABLE_CMD, command, '1, $sformatf("%s, TABLE_CMD", what));
    end
    for (int w = 0; w < 4; w++) begin
      apb_read(ADDR_TABLE_RDATA + 12'(4*w), data);
      word[32*w +: 32] = data;
    end
    expected = expected & table_mask(table_number);
    if (word != expected) begin
      fail($sformatf("%s: table %0d row %0d lane %0d reads %032h, expected %032h", what, table_number, row, lane,
                     word, expected));
    end
  endtask

  // One word per lane in one row of each table on the lanes of two
  // partitions, each read back after reads of other tables on that lane,
  // so that no word staged for one table or lane shows in another
  task automatic lane_words_by_table();
    bit [127:0] words [4][4];
    int         rows  [4];

    $display("config: lane words at cycle %0d", cycle);
    for (int t = 0; t < 4; t++) begin
      rows[t] = random_range(224, 255);
      for (int lane = 0; lane < 4; lane++) begin
        words[t][lane] = random_table_word(t);
        table_write(t, rows[t], words[t][lane], 8'(1 << lane));
      end
      apb_expect(ADDR_TABLE_CMD, table_command(rows[t], t, 1'b1, 1'b0, 0, 8'h08), '1, "TABLE_CMD after a write");
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 4; n++) begin
        int t = (lane + 3 * n) % 4;
        check_row_words(t, rows[t], lane, words[t][lane], "lane words", n == 0);
      end
    end

    // A narrow write on a lane whose last read was the whole opcode word
    for (int lane = 0; lane < 2; lane++) begin
      words[lane][lane] = random_table_word(lane);
      check_row_words(3, rows[3], lane, words[3][lane], "opcode before a write");
      table_write(lane, rows[lane], words[lane][lane], 8'(1 << lane));
      check_row_words(lane, rows[lane], lane, words[lane][lane], "written after an opcode read");
      check_row_words(3, rows[3], lane, words[3][lane], "opcode after a narrow write");
    end
  endtask

  // Rows in use rewritten with their own words, and read back, while flows
  // scan on every lane. The bytes see the same word on either side of each
  // bubble, so every report is as the model gives it.
  task automatic rewrite_rows_in_use();
    int rows_written = 0;

    $display("config: rows rewritten in use at cycle %0d", cycle);
    fork
      random_traffic(16, 0, 64, 1000000, 8, 48, 1, 0, 1);
    join_none
    wait_cycles(200);
    for (int t = 0; t < 4; t++) begin
      for (int row = 0; row < 256; row++) begin
        if (case_used[t][row]) begin
          table_write(t, row, case_word(t, row));
          rows_written++;
          if (rows_written % 2 == 0) begin
            check_row_words(t, row, random_range(0, 7), case_word(t, row), "row in use");
          end
        end
      end
    end
    write_group_start(0, case_start[0][6:0]);
    stop_traffic();
    end_open_streams();
    drain("rows rewritten in use");
    check_counters("rows rewritten in use");
  endtask

  // STATUS.IDLE reads 0 while the block holds work and 1 once it has
  // drained (interface specification section 6.2: no byte buffered or in a
  // lane, no report in the report queue or waiting at the report port). Two
  // kinds of work are held across a read of STATUS: a report held at the
  // report port by m_axis_tready at 0, and bytes in a lane behind a slot
  // buffer that is full. The bench checks that the work is still there once
  // the read has ended, and a read with the work gone is a bench fault, not
  // a pass.
  localparam int STATUS_REPORT_FLOW = 70;
  localparam int STATUS_STREAM_FLOW = 71;
  localparam int STATUS_BEATS       = 40;

  task automatic status_while_busy();
    bit [31:0] data;
    int        waited;
    int        base;

    $display("config: STATUS while busy at cycle %0d", cycle);

    // A report held at the report port: "ab" matches rule 0 `ab+` of group
    // 0 in the bench tables.
    ready_mode = READY_LOW;
    fill_buffer("qab");
    queue_bytes(STATUS_REPORT_FLOW, 0, 1'b1, 1'b1, 0, 3, 0);
    wait_ingress_empty();
    waited = 0;
    while (!m_axis_tvalid && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!m_axis_tvalid || model.pending_reports() == 0) begin
      fail($sformatf("STATUS while busy: no report waits at the report port %0d cycles after the stream", waited));
    end
    else begin
      // Long enough for every other part of the block to empty
      wait_cycles(200);
      apb_read(ADDR_STATUS, data);
      if (!m_axis_tvalid || m_axis_tready) begin
        fail("STATUS while busy: bench fault, the held report left during the read");
      end
      else if (data[1:0] != 2'b10) begin
        fail($sformatf("STATUS while busy: STATUS %08h with a report waiting at the report port, expected ENABLED without IDLE",
                       data));
      end
    end
    ready_mode = READY_ALWAYS;
    drain("STATUS with a report held");

    // Bytes in a lane: one flow's slot scans a 16-byte beat in 64 cycles and
    // buffers two, so the beats behind them wait at the ingress
    fill_buffer("qqqqqqqqqqqqqqqq");
    base = flow_beats[STATUS_STREAM_FLOW];
    for (int beat = 0; beat < STATUS_BEATS; beat++) begin
      queue_beat(STATUS_STREAM_FLOW, 0, beat == 0, beat == STATUS_BEATS - 1, 0, 16);
    end
    waited = 0;
    while (flow_beats[STATUS_STREAM_FLOW] == base && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    apb_read(ADDR_STATUS, data);
    if (flow_beats[STATUS_STREAM_FLOW] == base || ingress_queue.size() == 0) begin
      fail($sformatf("STATUS while busy: bench fault, %0d beats of the stream accepted and %0d waiting after the read",
                     flow_beats[STATUS_STREAM_FLOW] - base, ingress_queue.size()));
    end
    else if (data[1:0] != 2'b10) begin
      fail($sformatf("STATUS while busy: STATUS %08h with bytes of flow %0d in a lane, expected ENABLED without IDLE",
                     data, STATUS_STREAM_FLOW));
    end
    wait_ingress_empty();
    drain("STATUS with bytes in a lane");
    settle_flows(STATUS_STREAM_FLOW, STATUS_STREAM_FLOW);
    check_counters("STATUS while busy");
  endtask

  task automatic run_config();
    bit [127:0] word;
    int         row;

    check_reset_values("reset values");
    lane_words_by_table();

    // A core reset clears TABLE_RDATA and the other registers, and the next
    // read fills TABLE_RDATA again
    row  = random_range(224, 255);
    word = random_table_word(3) | 128'h1;
    table_write(3, row, word);
    apb_write(ADDR_GROUP_START + 12'h18, 32'h55);
    check_row_words(3, row, 1, word, "before the core reset");
    pulse_core_reset(RST_N_MIN_NS);
    forget_core_state();
    wait_core_out_of_reset();
    check_reset_values("after a core reset");
    table_write(3, row, word);
    check_row_words(3, row, 1, word, "after the core reset");

    setup_bench_tables();
    rewrite_rows_in_use();
    check_function("after the rewrites");
    status_while_busy();
  endtask

  // ---------------------------------------------------------------------------
  // Run: long streams
  // ---------------------------------------------------------------------------

  int long_running = 0;

  // Streams 3 and 4 are stream 0 after this many bytes q. The held match c
  // then ends at an offset with its low eight bits set, and is still held
  // while the age of that end comes within 256 of the age limit. An end bit
  // read as 0 there makes that age wrap and drops the pending match e+.
  localparam int WRAP_LEAD = 255;

  // Bytes of the long streams, for the rules of the long case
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

  // One long stream of 16-byte beats. Its slot scans a beat in 64 cycles and
  // buffers two, and the ingress takes a beat before it knows whether the
  // slot has room. A beat is therefore offered on a fixed 64-cycle schedule
  // from the start, as late as the lateness of the stream says. Every beat
  // that then waits long at the port raises the lateness of the long stream
  // ahead of it, by the wait, and every second beat lowers it by one cycle,
  // so the beats arrive about when the room does, also when table writes
  // take turns of the slot.
  task automatic feed_long(int stream, int flow, int group, int length);
    longint started = 0;
    int     sent = 0;
    long_lateness[stream] = 4;
    for (int beat = 0; sent < length; beat++) begin
      int     size = (length - sent < 16) ? length - sent : 16;
      int     beats_before = flow_beats[flow];
      longint due = 0;
      byte_buffer.delete();
      for (int k = 0; k < size; k++) begin
        byte_buffer.push_back(long_byte(stream, sent + k, length));
      end

      // The start and the first eight bytes leave the slot buffer about 45
      // cycles after the first beat, and each later beat 64 cycles after the
      // one before
      if (beat == 1) begin
        due = started + 45 + long_lateness[stream];
      end
      else if (beat > 1) begin
        due = started + 13 + 64 * (beat - 1) + long_lateness[stream];
        if (beat % 2 == 0) begin
          long_lateness[stream]--;
        end
      end
      queue_beat(flow, group, sent == 0, sent + size == length, 0, size, '0, due, 1'b1);
      sent += size;
      while (flow_beats[flow] == beats_before) begin
        @(posedge clk);
      end
      if (beat == 0) begin
        started = flow_accepted_at[flow];
      end
    end
    long_running--;
  endtask

  // Streams 3 and 4 run in slot 1 of lanes 0 and 1, the two lanes of the
  // partition that sign-off also judges on its own. Idle flows hold every
  // other free slot while the two streams start, so that their slots are
  // the only free ones. The idle flows then end.
  task automatic start_second_streams(int group, int length [LONG_STREAMS]);
    int fillers = 32 - 3;
    int closing [$];
    int kept [$];

    while (flow_beats[LONG_FLOW + 2] == 0) begin
      @(posedge clk);
    end
    clear_flow_log(0, fillers - 1);
    fill_buffer("zq");
    for (int flow = 0; flow < fillers; flow++) begin
      queue_bytes(flow, group, 1'b1, 1'b0, 0, 2, 16);
    end
    wait_flows("slot map beside the long streams", 0, fillers - 1);
    for (int flow = 0; flow < fillers; flow++) begin
      if (flow_lane[flow] < 2 && flow_slot[flow] == 1) begin
        closing.push_back(flow);
      end
      else begin
        kept.push_back(flow);
      end
    end
    if (closing.size() != 2) begin
      fail($sformatf("slot map beside the long streams: %0d flows in slot 1 of lanes 0 and 1", closing.size()));
      return;
    end

    // Both slots must be free before the first beats of the streams arrive
    foreach (closing[index]) begin
      queue_beat(closing[index], group, 1'b0, 1'b1, 0, 0);
    end
    wait_flows("slots for the second long streams", 0, fillers - 1);
    wait_cycles(32);
    long_running += 2;
    for (int s = 3; s < LONG_STREAMS; s++) begin
      automatic int stream = s;
      fork
        feed_long(stream, LONG_FLOW + stream, group, length[stream]);
      join_none
      wait_cycles(21);
    end
    while (flow_beats[LONG_FLOW + 3] == 0 || flow_beats[LONG_FLOW + 4] == 0) begin
      @(posedge clk);
    end
    wait_cycles(32);
    foreach (kept[index]) begin
      queue_beat(kept[index], group, 1'b0, 1'b1, 0, 0);
    end
    wait_flows("idle flows beside the long streams", 0, fillers - 1);
  endtask

  // Most named cases on every lane, the random cases and the register checks
  // run on the other 27 slots while the long streams scan. The cases are
  // moved to states, opcode words and groups that the long case does not
  // use.
  task automatic run_longstream();
    bit       ok;
    int       length [LONG_STREAMS] = '{65536, 65537, 70004, WRAP_LEAD + 65536, WRAP_LEAD + 65536};
    string    random_cases [$] = '{"rand1", "rand2"};
    bit [7:0] long_bytes [9] = '{"c", "d", "e", "r", "t", "q", "z", "a", "b"};
    bit [7:0] long_lanes = '0;
    int       group = 0;
    longint   background_end;

    read_case("long", ok);
    if (!ok) begin
      return;
    end

    // The long streams send these bytes only
    case_used[0] = '0;
    foreach (long_bytes[k]) begin
      case_used[0][long_bytes[k]] = 1'b1;
    end
    enable_block();
    load_image();
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (case_start[g] != 0) begin
        group = g;
      end
    end
    clear_flow_log();

    // Streams 0 to 2 start 21 cycles apart, so that their beats do not
    // meet at the ingress
    long_running = 3;
    for (int s = 0; s < 3; s++) begin
      automatic int stream = s;
      fork
        feed_long(stream, LONG_FLOW + stream, group, length[stream]);
      join_none
      wait_cycles(21);
    end
    start_second_streams(group, length);

    case_extent(beside_states, beside_indices);
    beside_group = group;
    foreach (named_cases[n]) begin
      if (n >= DIRECTED_CASES) begin
        run_case_on_every_lane(named_cases[n], beside_copies(named_cases[n]));
      end
    end
    foreach (random_cases[n]) begin
      run_case_streams(random_cases[n]);
    end
    beside_group = -1;
    register_checks();

    begin
      bit [31:0] evictions;
      apb_read(ADDR_EVICT_COUNT, evictions);
      $display("long streams: EVICT_COUNT %0d", evictions);
    end

    // FILL of every table in the lanes without a long stream. The long
    // streams hold the slots that no copy of a case reported from, and they
    // never leave them, because a slot stays free for every other flow.
    if ($countones(copy_slots) != 32 - LONG_STREAMS) begin
      fail($sformatf("the copies of the cases reported from %0d slots, not %0d", $countones(copy_slots),
                     32 - LONG_STREAMS));
    end
    else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (!copy_slots[slot]) begin
          long_lanes[slot / 4] = 1'b1;
        end
      end
      for (int t = 0; t < 4; t++) begin
        bit [127:0] word = random_table_word(t);
        int         lane;
        do begin
          lane = random_range(0, 7);
        end while (long_lanes[lane]);
        table_fill(t, word, ~long_lanes);
        check_row(t, random_range(0, 255), lane, word, "fill");
      end
    end
    background_end = cycle;

    while (long_running != 0) begin
      @(posedge clk);
    end
    $display("long streams: the work beside them ended at cycle %0d, the streams were sent by cycle %0d",
             background_end, cycle);
    $display("long streams: the ingress waited %0d cycles on long-stream beats and %0d on others, lateness %0d %0d %0d %0d %0d",
             urgent_waits, other_waits, long_lateness[0], long_lateness[1], long_lateness[2], long_lateness[3],
             long_lateness[4]);
    drain("long streams");
    for (int s = 0; s < LONG_STREAMS; s++) begin
      $display("long streams: stream %0d ran in lane %0d slot %0d", s, flow_lane[LONG_FLOW + s],
               flow_slot[LONG_FLOW + s]);
    end

    // On the idle block stream s takes the lowest free entry, which is slot 0
    // of lane s. Streams 0 and 1 must reach the age limit in lanes 0 and 1.
    for (int s = 0; s < 3; s++) begin
      if (flow_lane[LONG_FLOW + s] != s || flow_slot[LONG_FLOW + s] != 0) begin
        fail($sformatf("long stream %0d ran in lane %0d slot %0d, not in slot 0 of lane %0d", s,
                       flow_lane[LONG_FLOW + s], flow_slot[LONG_FLOW + s], s));
      end
    end
    if (flow_slot[LONG_FLOW + 3] != 1 || flow_slot[LONG_FLOW + 4] != 1 ||
        flow_lane[LONG_FLOW + 3] + flow_lane[LONG_FLOW + 4] != 1 || flow_lane[LONG_FLOW + 3] < 0 ||
        flow_lane[LONG_FLOW + 4] < 0) begin
      fail($sformatf("long streams 3 and 4 ran in lane %0d slot %0d and lane %0d slot %0d, not in slot 1 of lanes 0 and 1",
                     flow_lane[LONG_FLOW + 3], flow_slot[LONG_FLOW + 3], flow_lane[LONG_FLOW + 4],
                     flow_slot[LONG_FLOW + 4]));
    end
    for (int s = 0; s < LONG_STREAMS; s++) begin
      if (flow_lane[LONG_FLOW + s] < 0 || !long_lanes[flow_lane[LONG_FLOW + s]] ||
          copy_slots[4 * flow_lane[LONG_FLOW + s] + flow_slot[LONG_FLOW + s]]) begin
        fail($sformatf("long stream %0d ran in lane %0d slot %0d, not in a slot left by the copies", s,
                       flow_lane[LONG_FLOW + s], flow_slot[LONG_FLOW + s]));
      end
    end
    if (flow_reports[LONG_FLOW] != 2 || flow_last_word[LONG_FLOW][RPT_SAT] != 1'b0 ||
        flow_last_word[LONG_FLOW][15:0] != 16'hFFFF) begin
      fail($sformatf("65,536 bytes: %0d reports, last %s", flow_reports[LONG_FLOW],
                     report_text(flow_last_word[LONG_FLOW])));
    end
    if (flow_reports[LONG_FLOW + 1] != 2 || flow_last_word[LONG_FLOW + 1][RPT_SAT] != 1'b1 ||
        flow_last_word[LONG_FLOW + 1][15:0] != 16'h0000) begin
      fail($sformatf("65,537 bytes: %0d reports, last %s", flow_reports[LONG_FLOW + 1],
                     report_text(flow_last_word[LONG_FLOW + 1])));
    end
    if (flow_reports[LONG_FLOW + 2] != 2 || flow_last_word[LONG_FLOW + 2][RPT_SAT] != 1'b1 ||
        flow_last_word[LONG_FLOW + 2][15:0] != 16'(70003)) begin
      fail($sformatf("70,004 bytes: %0d reports, last %s", flow_reports[LONG_FLOW + 2],
                     report_text(flow_last_word[LONG_FLOW + 2])));
    end
    for (int s = 3; s < LONG_STREAMS; s++) begin
      if (flow_reports[LONG_FLOW + s] != 2 || flow_last_word[LONG_FLOW + s][RPT_SAT] != 1'b1 ||
          flow_last_word[LONG_FLOW + s][15:0] != 16'(length[s] - 1)) begin
        fail($sformatf("%0d bytes after a match held at %0d: %0d reports, last %s", length[s], WRAP_LEAD,
                       flow_reports[LONG_FLOW + s], report_text(flow_last_word[LONG_FLOW + s])));
      end
    end
    check_counters("long streams");
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  // Each stream is one start beat with last, sent at all four phases of the
  // slot rotation on an idle block. A byte's second report may leave one
  // cycle after its first.
  task automatic run_latency();
    bit ok;
    int lowest [int];
    int phases [int];
    int worst = 0;

    read_case("latency", ok);
    if (!ok) begin
      return;
    end
    if (!case_has_streams || stream_flow.size() < 2) begin
      fail("latency: the case has no streams");
      return;
    end
    enable_block();
    load_image();

    // Two reports of one byte: `x` twice in the group of the first stream
    stream_flow.push_back(stream_flow[0]);
    stream_group.push_back(stream_group[0]);
    stream_first.push_back(stream_bytes.size());
    stream_length.push_back(2);
    stream_bytes.push_back("x");
    stream_bytes.push_back("x");

    timing_logging = 1'b1;
    foreach (stream_flow[s]) begin
      if (stream_length[s] > 16) begin
        fail($sformatf("latency: stream %0d has more than one beat", s));
        continue;
      end
      for (int phase = 0; phase < 4; phase++) begin
        longint base;
        int     flow = 16;
        int     order = 0;
        wait_cycles(20);
        base = cycle + 16 - (cycle % 4) + phase;
        byte_buffer.delete();
        for (int k = 0; k < stream_length[s]; k++) begin
          byte_buffer.push_back(stream_bytes[stream_first[s] + k]);
        end
        timing_log.delete();
        queue_beat(flow, stream_group[s], 1'b1, 1'b1, 0, stream_length[s], '0, base);
        drain("latency");
        foreach (timing_log[index]) begin
          int measured = int'(timing_log[index].report_cycle - timing_log[index].beat_cycle) -
                         4 * timing_log[index].byte_index;
          int key = 4 * (4 * int'(timing_log[index].word[RPT_LANE +: 3]) +
                         int'(timing_log[index].word[RPT_SLOT +: 2]));
          order = (index > 0 && timing_log[index - 1].byte_index == timing_log[index].byte_index) ? order + 1 : 0;
          key += order;
          if (timing_log[index].beat_cycle != base) begin
            fail($sformatf("latency: the beat waited %0d cycles on an idle block",
                           timing_log[index].beat_cycle - base));
          end
          $display("latency: stream %0d byte %0d report %0d phase %0d lane %0d slot %0d: A+4k+%0d",
                   s, timing_log[index].byte_index, order, phase, timing_log[index].word[RPT_LANE +: 3],
                   timing_log[index].word[RPT_SLOT +: 2], measured);
          if (measured < 22 + order || measured > 25 + order) begin
            fail($sformatf("latency: report %0d of byte %0d left at A+4k+%0d, outside A+4k+%0d to A+4k+%0d",
                           order, timing_log[index].byte_index, measured, 22 + order, 25 + order));
          end
          if (!lowest.exists(key) || measured < lowest[key]) begin
            lowest[key] = measured;
          end
          phases[key] = (phases.exists(key) ? phases[key] : 0) | (1 << (measured % 4));
        end
      end
    end

    // A slot seen at all four phases gives the latency from F itself: the
    // earliest phase issues the start at A+7 and byte k at A+4k+11.
    foreach (lowest[key]) begin
      if (phases[key] == 4'hF) begin
        int latency = lowest[key] - 11;
        $display("latency: lane %0d slot %0d report %0d leaves at F+%0d", key / 16, (key / 4) % 4, key % 4, latency);
        worst = (latency > worst) ? latency : worst;
        if (latency > 13) begin
          fail($sformatf("latency: F+%0d is over the bound of 13", latency));
        end
      end
    end
    $display("FIGURE report_latency_cycles %0d", worst);
    timing_logging = 1'b0;
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------
  // Run: power virus
  // ---------------------------------------------------------------------------

  bit [7:0] class_members [GROUPS][16][$];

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

  // Each flow gets burst beats in a row in its turn
  task automatic feed_virus(int flows, int burst, bit started);
    bit [7:0] previous [32];
    int       group_of [32];
    int       groups [$];
    for (int g = 0; g < GROUPS; g++) begin
      if (case_start[g] != 0) begin
        groups.push_back(g);
      end
    end
    if (groups.size() == 0) begin
      groups.push_back(0);
    end
    for (int flow = 0; flow < flows; flow++) begin
      group_of[flow] = groups[flow % groups.size()];
      previous[flow] = 8'(random32());
    end
    for (int beat = 0; !feed_stop; beat++) begin
      for (int flow = 0; flow < flows && !feed_stop; flow++) begin
        for (int part = 0; part < burst; part++) begin
          byte_buffer.delete();
          for (int k = 0; k < 16; k++) begin
            previous[flow] = virus_byte(group_of[flow], previous[flow]);
            byte_buffer.push_back(previous[flow]);
          end
          queue_beat(flow, group_of[flow], beat == 0 && part == 0 && !started, 1'b0, 0, 16);
        end
        wait_ingress_space(12);
      end
    end
  endtask

  // On an idle block a burst of seven full beats of one flow. At least the
  // two that fill the slot buffer must go in at once, and once the ingress
  // waits, each further beat must wait about the 64 cycles that the slot
  // takes to scan a beat (interface specification, section 3.3). The
  // number of beats taken before the first wait is printed.
  localparam int BURST_BEATS = 7;

  task automatic burst_acceptance();
    longint accepted [$];
    int     beats = flow_beats[40];
    int     at_once = 1;
    byte_buffer.delete();
    for (int k = 0; k < 16 * BURST_BEATS; k++) begin
      byte_buffer.push_back(class_members[0][k % 8][0]);
    end
    queue_bytes(40, 0, 1'b1, 1'b0, 0, 16 * BURST_BEATS, 16);
    for (int beat = 0; beat < BURST_BEATS; beat++) begin
      while (flow_beats[40] == beats + beat) begin
        @(posedge clk);
      end
      accepted.push_back(flow_accepted_at[40]);
    end
    while (at_once < BURST_BEATS && accepted[at_once] - accepted[at_once - 1] <= 16) begin
      at_once++;
    end
    $display("burst of %0d beats: %0d taken at once, then %0d each after the one before", BURST_BEATS, at_once,
             (at_once < BURST_BEATS) ? accepted[at_once] - accepted[at_once - 1] : 0);
    if (at_once < 2 || at_once > BURST_BEATS - 2) begin
      fail($sformatf("burst of %0d beats: %0d beats taken before the ingress waits", BURST_BEATS, at_once));
    end
    for (int beat = at_once; beat < BURST_BEATS; beat++) begin
      int gap = int'(accepted[beat] - accepted[beat - 1]);
      if (gap < 56 || gap > 72) begin
        fail($sformatf("burst of %0d beats: beat %0d taken %0d cycles after the one before, not about 64",
                       BURST_BEATS, beat, gap));
      end
    end
    end_open_streams();
    drain("burst of one flow");
    settle_flows(40, 40);
  endtask

  task automatic run_virus();
    bit                                ok;
    longint                            bytes_start;
    longint                            window_start;
    longint                            window_cycles;
    rme_tb_sram_reads::problem_list_t  idle_reads;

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
    end
    enable_block();
    load_image();

    feed_stop = 1'b0;
    fork
      feed_virus(32, 1, 1'b0);
    join_none
    wait_cycles(200);
    bytes_start  = bytes_accepted;
    window_start = cycle;
    rme_tb_sram_reads::open_window($realtime);
    wait_cycles(2050);
    window_cycles = cycle - window_start;
    rme_tb_sram_reads::close_window($realtime);
    $display("FIGURE scan_bytes_per_kcycle %0d", (bytes_accepted - bytes_start) * 1000 / window_cycles);
    feed_stop = 1'b1;
    wait_cycles(40);

    // Every lane SRAM read at every edge of the power window. The counters
    // take the window's last edge in its own time step, so they are read
    // later.
    idle_reads = rme_tb_sram_reads::judge_window(LANES, window_cycles);
    foreach (idle_reads[i]) begin
      fail($sformatf("virus: %s", idle_reads[i]));
    end
    wait_ingress_empty();

    // Bursts of two full beats, the most that a slot buffer holds, from each
    // flow in turn (design review DR-17). The rate is printed.
    feed_stop = 1'b0;
    fork
      feed_virus(32, 2, 1'b1);
    join_none
    wait_cycles(600);
    bytes_start  = bytes_accepted;
    window_start = cycle;
    wait_cycles(3000);
    window_cycles = cycle - window_start;
    $display("FIGURE scan_bytes_per_kcycle_burst %0d", (bytes_accepted - bytes_start) * 1000 / window_cycles);
    feed_stop = 1'b1;
    wait_cycles(40);
    wait_ingress_empty();
    end_open_streams();
    drain("virus");
    burst_acceptance();
    check_counters("virus");
    $display("FIGURE cycles %0d", cycle);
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
    watchdog_cycles = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    model = new();
    clear_flow_log();
    for (int flow = 0; flow < FLOWS; flow++) begin
      flow_beats[flow]       = 0;
      flow_accepted_at[flow] = 0;
    end
    foreach (lane_reports[lane]) begin
      lane_reports[lane] = 0;
    end
    for (int t = 0; t < 4; t++) begin
      for (int row = 0; row < 256; row++) begin
        dut_image[t][row]   = '0;
        row_unknown[t][row] = 1'b0;
      end
    end

    // A few times the length of each run, so that a hung run ends soon. The
    // long streams set the length of their run, which has less margin.
    case (test_name)
      "directed":     watchdog_cycles = 20000;
      "random":       watchdog_cycles = 40000;
      "flows":        watchdog_cycles = 100000;
      "backpressure": watchdog_cycles = 300000;
      "malformed":    watchdog_cycles = 20000;
      "tables":       watchdog_cycles = 50000;
      "resets":       watchdog_cycles = 100000;
      "longstream":   watchdog_cycles = 340000;
      "latency":      watchdog_cycles = 20000;
      "virus":        watchdog_cycles = 40000;
      "config":       watchdog_cycles = 40000;
      default:        watchdog_cycles = 1000;
    endcase

    if (test_name == "resets") begin
      power_up(RST_N_MIN_NS, PRESETN_MIN_NS);
    end
    else begin
      power_up(100.0, 100.0);
    end

    case (test_name)
      "directed":     run_directed();
      "random":       run_random();
      "flows":        run_flows();
      "backpressure": run_backpressure();
      "malformed":    run_malformed();
      "tables":       run_tables();
      "resets":       run_resets();
      "longstream":   run_longstream();
      "latency":      run_latency();
      "virus":        run_virus();
      "config":       run_config();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain("end of run");
    if (model.unknown_reads != 0) begin
      fail($sformatf("%0d bytes read table rows that were not loaded, first %s", model.unknown_reads,
                     model.unknown_text));
    end
    $display("run %s: %0d cycles, %0d beats, %0d bytes, %0d reports, %0d APB accesses, %0d errors, %0d protocol errors",
             test_name, cycle, beats_accepted, bytes_accepted, reports_total, apb_accesses, errors, protocol_errors);
    if (errors == 0 && protocol_errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors + protocol_errors);
    end
    $finish;
  end

endmodule
