// -----------------------------------------------------------------------------
// rme_lane.sv : match lane with four interleaved flows
// -----------------------------------------------------------------------------

module rme_lane
  import rme_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_se,
  input  logic [$clog2(LANES)-1:0] lane_id,

  input  logic                     in_valid,
  input  logic [1:0]               in_slot,
  input  logic [1:0]               in_type,
  input  logic [2:0]               in_count,
  input  logic                     in_last,
  input  logic [LINK_W-1:0]        in_data,
  output logic                     in_credit_valid,
  output logic [1:0]               in_credit_slot,
  output logic [2:0]               in_credit_count,

  output logic                     out_valid,
  output logic                     out_type,
  output logic [1:0]               out_index,
  output logic [LINK_W-1:0]        out_data,
  input  logic                     out_credit,

  input  logic                     cfg_valid,
  input  logic [1:0]               cfg_op,
  input  logic [1:0]               cfg_table,
  input  logic [7:0]               cfg_addr,
  input  logic [1:0]               cfg_word,
  input  logic [31:0]              cfg_data,
  output logic                     cfg_rvalid,
  output logic [31:0]              cfg_rdata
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

  localparam int CONTEXT_USED = CTX_ENDED + 1;
  localparam int REST_W       = CONTEXT_USED - STATE_W;

  localparam logic [2:0] KIND_NONE    = 3'd0;
  localparam logic [2:0] KIND_BYTE    = 3'd1;
  localparam logic [2:0] KIND_CONTROL = 3'd2;
  localparam logic [2:0] KIND_LOAD    = 3'd3;
  localparam logic [2:0] KIND_EVICT   = 3'd4;
  localparam logic [2:0] KIND_TABLE   = 3'd5;

  // Operation as it moves from F to M
  typedef struct packed {
    logic [2:0]         kind;
    logic [1:0]         slot;
    logic               finish;
    logic               reserve;
    logic [FLOW_W-1:0]  flow;
    logic [GROUP_W-1:0] group;
    logic               stream_end;
    logic               stream_start;
    logic [1:0]         head;
  } operation_t;

  // Table access as it moves from F to O
  typedef struct packed {
    logic               write;
    logic [1:0]         table_index;
    logic [7:0]         addr;
    logic [1:0]         word;
  } access_t;

  function automatic logic slot_operation(input logic [2:0] kind);
    return kind == KIND_BYTE || kind == KIND_CONTROL || kind == KIND_LOAD || kind == KIND_EVICT;
  endfunction

  // ---------------------------------------------------------------------------
  // Flow contexts
  // ---------------------------------------------------------------------------

  localparam int SLOTS_W = SLOTS * CTX_SLOT_W;

  logic [LANE_SLOTS-1:0][CONTEXT_USED-1:0] context_word;
  logic [LANE_SLOTS-1:0][STATE_W-1:0]      context_state;
  logic [LANE_SLOTS-1:0][GROUP_W-1:0]      context_group;
  logic [LANE_SLOTS-1:0][OFFSET_W-1:0]     context_offset;
  logic [LANE_SLOTS-1:0][SLOTS_W-1:0]      context_slots;
  logic [LANE_SLOTS-1:0][4*OFFSET_W-1:0]   context_bounds;

  logic [LANE_SLOTS-1:0]                   state_write;
  logic [LANE_SLOTS-1:0][STATE_W-1:0]      state_data;
  logic [LANE_SLOTS-1:0]                   rest_write;
  logic [REST_W-1:0]                       rest_data;

  for (genvar s = 0; s < LANE_SLOTS; s++) begin : g_context
    logic state_gclk;
    logic rest_gclk;

    rme_clock_gate u_state_gate (
      .clk     (clk),
      .enable  (state_write[s]),
      .test_se (test_se),
      .gclk    (state_gclk)
    );

    rme_clock_gate u_rest_gate (
      .clk     (clk),
      .enable  (rest_write[s]),
      .test_se (test_se),
      .gclk    (rest_gclk)
    );

    logic [STATE_W-1:0] state;
    logic [REST_W-1:0]  rest;

    always_ff @(posedge state_gclk) begin
      state <= state_data[s];
    end

    always_ff @(posedge rest_gclk) begin
      rest <= rest_data;
    end

    // Each stage selects only the fields that it reads.
    assign context_word[s]   = {rest, state};
    assign context_state[s]  = state;
    assign context_group[s]  = context_word[s][CTX_GROUP +: GROUP_W];
    assign context_offset[s] = context_word[s][CTX_OFFSET +: OFFSET_W];
    assign context_slots[s]  = context_word[s][CTX_SLOT +: SLOTS_W];
    assign context_bounds[s] = {context_word[s][CTX_PEND +: OFFSET_W],
                                context_word[s][CTX_PSTART +: OFFSET_W],
                                context_word[s][CTX_HEND +: OFFSET_W],
                                context_word[s][CTX_HSTART +: OFFSET_W]};
  end

  // ---------------------------------------------------------------------------
  // Rotation and slot buffers
  // ---------------------------------------------------------------------------

  logic [1:0] rotation;
  logic [1:0] turn_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end
    else begin
      rotation <= rotation + 2'd1;
    end
  end

  assign turn_next = rotation + 2'd1;

  logic                 look_ready;
  logic                 look_full;
  logic [1:0]           look_type;
  logic [1:0]           look_head;
  logic [7:0]           look_byte;
  logic                 look_entry_end;
  logic                 look_last;
  logic [FLOW_W-1:0]    look_flow;
  logic [GROUP_W-1:0]   look_group;
  logic                 look_end;
  logic                 look_start;

  logic                 take_advance;
  logic                 take_pop;
  logic                 take_context;
  logic                    load_free;
  logic [CONTEXT_USED-1:0] load_context;

  operation_t           f_op;
  operation_t           m_op;

  rme_slot_buffer u_slot_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_se        (test_se),
    .in_valid       (in_valid),
    .in_slot        (in_slot),
    .in_type        (in_type),
    .in_count       (in_count),
    .in_last        (in_last),
    .in_data        (in_data),
    .look_slot      (turn_next),
    .look_ready     (look_ready),
    .look_full      (look_full),
    .look_type      (look_type),
    .look_head      (look_head),
    .look_byte      (look_byte),
    .look_entry_end (look_entry_end),
    .look_last      (look_last),
    .look_flow      (look_flow),
    .look_group     (look_group),
    .look_end       (look_end),
    .look_start     (look_start),
    .take_slot      (f_op.slot),
    .take_advance   (take_advance),
    .take_pop       (take_pop),
    .take_context   (take_context),
    .load_slot      (m_op.slot),
    .load_head      (m_op.head),
    .load_free      (load_free),
    .load_context   (load_context),
    .credit_valid   (in_credit_valid),
    .credit_slot    (in_credit_slot),
    .credit_count   (in_credit_count)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic table_command;

  assign table_command = cfg_valid && (cfg_op == CFG_WRITE || cfg_op == CFG_READ);

  logic [GROUPS-1:0][STATE_W-1:0] group_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_start <= '0;
    end
    else if (cfg_valid && cfg_op == CFG_REGISTER) begin
      group_start[cfg_addr[2:0]] <= cfg_data[STATE_W-1:0];
    end
  end

  logic [3:0][31:0] staged;

  for (genvar w = 0; w < 4; w++) begin : g_staged
    logic gclk;

    rme_clock_gate u_gate (
      .clk     (clk),
      .enable  (cfg_valid && cfg_op == CFG_DATA && cfg_word == 2'(w)),
      .test_se (test_se),
      .gclk    (gclk)
    );

    logic [31:0] word;

    always_ff @(posedge gclk) begin
      word <= cfg_data;
    end

    assign staged[w] = word;
  end

  // ---------------------------------------------------------------------------
  // Lookahead: operation for the next turn
  // ---------------------------------------------------------------------------

  // A table command takes the next turn from whichever slot owns it.
  operation_t s_op;

  always_comb begin
    s_op.kind = KIND_NONE;
    if (table_command) begin
      s_op.kind = KIND_TABLE;
    end
    else if (look_ready) begin
      case (look_type)
        IN_PAYLOAD: s_op.kind = KIND_BYTE;
        IN_CONTEXT: s_op.kind = look_full ? KIND_LOAD : KIND_NONE;
        IN_START:   s_op.kind = KIND_CONTROL;
        IN_EVICT:   s_op.kind = KIND_EVICT;
        default:    s_op.kind = KIND_NONE;
      endcase
    end

    s_op.slot         = turn_next;
    s_op.finish       = look_last & look_entry_end;
    s_op.reserve      = s_op.kind == KIND_BYTE || (s_op.kind == KIND_CONTROL && look_end);
    s_op.flow         = look_flow;
    s_op.group        = look_group;
    s_op.stream_end   = look_end;
    s_op.stream_start = look_start;
    s_op.head         = look_head;
  end

  access_t s_access;

  assign s_access = '{cfg_op == CFG_WRITE, cfg_table, cfg_addr, cfg_word};

  access_t    f_access;
  logic [7:0] f_byte;
  logic       f_entry_end;

  always_ff @(posedge clk) begin
    f_op        <= s_op;
    f_access    <= s_access;
    f_byte      <= look_byte;
    f_entry_end <= look_entry_end;
    if (rst) begin
      f_op.kind <= KIND_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // F stage: entry check and byte-class read
  // ---------------------------------------------------------------------------

  operation_t c_op;
  operation_t t_op;
  operation_t o_op;
  operation_t f_pass;
  access_t    c_access;
  access_t    t_access;
  logic       report_room;
  logic       f_enter;

  assign f_enter = slot_operation(f_op.kind) && (!f_op.reserve || report_room);

  always_comb begin
    f_pass = f_op;
    if (!f_enter && f_op.kind != KIND_TABLE) begin
      f_pass.kind    = KIND_NONE;
      f_pass.reserve = 1'b0;
    end
  end

  assign take_advance = f_enter && f_op.kind == KIND_BYTE && !f_entry_end;
  assign take_pop     = f_enter && ((f_op.kind == KIND_BYTE && f_entry_end)
                                    || f_op.kind == KIND_CONTROL || f_op.kind == KIND_EVICT);
  assign take_context = f_enter && f_op.kind == KIND_LOAD;

  logic                f_table;
  logic                class_ce;
  logic                class_we;
  logic [7:0]          class_addr;
  logic [31:0]         class_rdata;

  assign f_table    = f_op.kind == KIND_TABLE && f_access.table_index == TABLE_CLASS;
  assign class_ce   = (f_enter && f_op.kind == KIND_BYTE) || f_table;
  assign class_we   = f_table && f_access.write;
  assign class_addr = f_op.kind == KIND_TABLE ? f_access.addr : f_byte;

  rme_sram_256x32 u_class (
    .clk     (clk),
    .test_se (test_se),
    .ce      (class_ce),
    .we      (class_we),
    .addr    (class_addr),
    .wdata   (staged[0]),
    .rdata   (class_rdata)
  );

  always_ff @(posedge clk) begin
    c_op     <= f_pass;
    c_access <= f_access;
    if (rst) begin
      c_op.kind <= KIND_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // C stage: class pick and transition read
  // ---------------------------------------------------------------------------

  logic [GROUP_W-1:0]  c_group;
  logic [STATE_W-1:0]  c_state;
  logic [STATE_W-1:0]  c_current;
  logic [CLASS_W-1:0]  c_class;
  logic [7:0]          transition_addr;
  logic                c_byte;
  logic                next_ce;
  logic                next_we;
  logic                opidx_ce;
  logic                opidx_we;
  logic [63:0]         next_rdata;
  logic [63:0]         opidx_rdata;

  always_comb begin
    c_group         = context_group[c_op.slot];
    c_state         = context_state[c_op.slot];
    c_current       = c_state == '0 ? group_start[c_group] : c_state;
    c_class         = class_rdata[CLASS_W*c_group +: CLASS_W];
    c_byte          = c_op.kind == KIND_BYTE;
    transition_addr = c_op.kind == KIND_TABLE ? c_access.addr : {c_current, c_class[3]};

    next_ce  = c_byte || (c_op.kind == KIND_TABLE && c_access.table_index == TABLE_NEXT);
    next_we  = c_op.kind == KIND_TABLE && c_access.table_index == TABLE_NEXT && c_access.write;
    opidx_ce = c_byte || (c_op.kind == KIND_TABLE && c_access.table_index == TABLE_OPIDX);
    opidx_we = c_op.kind == KIND_TABLE && c_access.table_index == TABLE_OPIDX && c_access.write;
  end

  rme_sram_256x64 u_next (
    .clk     (clk),
    .test_se (test_se),
    .ce      (next_ce),
    .we      (next_we),
    .addr    (transition_addr),
    .wdata   ({staged[1], staged[0]}),
    .rdata   (next_rdata)
  );

  rme_sram_256x64 u_opidx (
    .clk     (clk),
    .test_se (test_se),
    .ce      (opidx_ce),
    .we      (opidx_we),
    .addr    (transition_addr),
    .wdata   ({staged[1], staged[0]}),
    .rdata   (opidx_rdata)
  );

  // Old slots and match bounds for the merge network
  logic [OFFSET_W-1:0]            c_offset;
  logic [SLOTS_W-1:0]             c_slots;
  logic [SLOTS-1:0]               c_slot_valid;
  logic [SLOTS-1:0][OFFSET_W-1:0] c_slot_start;
  logic [3:0][OFFSET_W-1:0]       c_bounds;

  always_comb begin
    c_offset = context_offset[c_op.slot];
    c_slots  = context_slots[c_op.slot];
    c_bounds = context_bounds[c_op.slot];
    for (int j = 0; j < SLOTS; j++) begin
      c_slot_valid[j] = c_slots[CTX_SLOT_W*j];
      c_slot_start[j] = c_slots[CTX_SLOT_W*j + 1 +: OFFSET_W];
    end
  end

  logic [2:0] t_entry;

  always_ff @(posedge clk) begin
    t_op     <= c_op;
    t_access <= c_access;
    t_entry  <= c_class[2:0];
    if (rst) begin
      t_op.kind <= KIND_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // T stage: next state and opcode read
  // ---------------------------------------------------------------------------

  logic [STATE_W-1:0]              t_next_state;
  logic [OPIDX_W-1:0]              t_opidx;
  logic                            t_byte;
  logic                            opcode_ce;
  logic                            opcode_we;
  logic [7:0]                      opcode_addr;
  logic [127:0]                    opcode_word;
  logic [OPCODE_W-1:0]             opcode_rdata;

  // Bits of the opcode word above the S fields are stored and read back, but
  // never decoded.
  assign opcode_rdata = opcode_word[OPCODE_W-1:0];

  always_comb begin
    t_next_state = next_rdata[8*t_entry +: STATE_W];
    t_opidx      = opidx_rdata[8*t_entry +: OPIDX_W];
    t_byte       = t_op.kind == KIND_BYTE;
    opcode_ce    = t_byte || (t_op.kind == KIND_TABLE && t_access.table_index == TABLE_OPCODE);
    opcode_we    = t_op.kind == KIND_TABLE && t_access.table_index == TABLE_OPCODE && t_access.write;
    opcode_addr  = t_op.kind == KIND_TABLE ? t_access.addr : t_opidx;
  end

  rme_sram_256x128 u_opcode (
    .clk     (clk),
    .test_se (test_se),
    .ce      (opcode_ce),
    .we      (opcode_we),
    .addr    (opcode_addr),
    .wdata   (staged),
    .rdata   (opcode_word)
  );

  logic       o_kill;
  logic       o_read;
  logic       o_table_opcode;
  logic [1:0] o_word;

  always_ff @(posedge clk) begin
    o_op           <= t_op;
    o_kill         <= t_next_state == '0;
    o_word         <= t_access.word;
    o_table_opcode <= t_access.table_index == TABLE_OPCODE;
    if (rst) begin
      o_op.kind <= KIND_NONE;
      o_read    <= 1'b0;
    end
    else begin
      o_read    <= t_op.kind == KIND_TABLE && !t_access.write;
    end
  end

  // ---------------------------------------------------------------------------
  // O stage: new-slot selection
  // ---------------------------------------------------------------------------

  logic o_byte;

  assign o_byte = o_op.kind == KIND_BYTE;

  always_ff @(posedge clk) begin
    m_op <= o_op;
    if (rst) begin
      m_op.kind <= KIND_NONE;
    end
  end

  logic [CONTEXT_USED-1:0]        m_context;
  logic [OFFSET_W-1:0]            m_offset;
  logic [SLOTS-1:0]               m_slot_valid;
  logic [SLOTS-1:0]               m_slot_oldest;
  logic [SLOTS-1:0][OFFSET_W-1:0] m_slot_start;
  logic [SLOTS-1:0]               m_by_held_start;
  logic [SLOTS-1:0]               m_with_held_start;
  logic [SLOTS-1:0]               m_by_held_end;
  logic [SLOTS-1:0]               m_by_pend_start;
  logic [SLOTS-1:0]               m_with_pend_start;
  logic [SLOTS-1:0]               m_by_pend_end;
  logic                           m_held_oldest;
  logic                           m_pend_oldest;
  logic                           m_accept;
  logic [SLOTS-1:0]               m_accept_select;
  logic [RULE_W-1:0]              m_accept_rule;
  logic [OFFSET_W-1:0]            m_accept_start;
  logic [SLOTS-1:0]               m_after_accept;

  assign m_context = context_word[m_op.slot];
  assign m_offset  = m_context[CTX_OFFSET +: OFFSET_W];

  rme_merge u_merge (
    .clk               (clk),
    .test_se           (test_se),
    .c_load            (c_byte),
    .c_offset          (c_offset),
    .c_valid           (c_slot_valid),
    .c_start           (c_slot_start),
    .c_bound           (c_bounds),
    .t_load            (t_byte),
    .o_load            (o_byte),
    .o_kill            (o_kill),
    .o_opcode          (opcode_rdata),
    .m_offset          (m_offset),
    .m_valid           (m_slot_valid),
    .m_oldest          (m_slot_oldest),
    .m_start           (m_slot_start),
    .m_by_held_start   (m_by_held_start),
    .m_with_held_start (m_with_held_start),
    .m_by_held_end     (m_by_held_end),
    .m_by_pend_start   (m_by_pend_start),
    .m_with_pend_start (m_with_pend_start),
    .m_by_pend_end     (m_by_pend_end),
    .m_held_oldest     (m_held_oldest),
    .m_pend_oldest     (m_pend_oldest),
    .m_accept          (m_accept),
    .m_accept_select   (m_accept_select),
    .m_accept_rule     (m_accept_rule),
    .m_accept_start    (m_accept_start),
    .m_after_accept    (m_after_accept)
  );

  // ---------------------------------------------------------------------------
  // M stage: match update, reports and context write
  // ---------------------------------------------------------------------------

  logic                m_scan;
  logic                m_finish;
  logic                m_wrap;
  logic                m_sat;
  logic                next_wrap;
  logic                next_sat;

  logic [SLOTS-1:0]    next_slot_valid;
  logic                next_lost;
  logic                next_held_valid;
  logic [RULE_W-1:0]   next_held_rule;
  logic [OFFSET_W-1:0] next_held_start;
  logic [OFFSET_W-1:0] next_held_end;
  logic                next_pend_valid;
  logic [RULE_W-1:0]   next_pend_rule;
  logic [OFFSET_W-1:0] next_pend_start;
  logic [OFFSET_W-1:0] next_pend_end;

  logic                first_valid;
  logic [RULE_W-1:0]   first_rule;
  logic [OFFSET_W-1:0] first_start;
  logic [OFFSET_W-1:0] first_end;
  logic                first_lost;
  logic                first_eos;
  logic                second_valid;
  logic [RULE_W-1:0]   second_rule;
  logic [OFFSET_W-1:0] second_start;
  logic [OFFSET_W-1:0] second_end;
  logic                second_eos;

  always_comb begin
    m_scan    = m_op.kind == KIND_BYTE;
    m_finish  = (m_scan && m_op.finish) || (m_op.kind == KIND_CONTROL && m_op.stream_end);
    m_wrap    = m_context[CTX_WRAP];
    m_sat     = m_context[CTX_SAT];
    next_wrap = m_wrap | (m_scan & (&m_offset));
    next_sat  = m_sat | (m_scan & m_wrap);
  end

  rme_lane_match u_match (
    .scan                 (m_scan),
    .finish               (m_finish),
    .offset               (m_offset),
    .lost                 (m_context[CTX_LOST]),
    .held_valid           (m_context[CTX_HVALID]),
    .held_rule            (m_context[CTX_HRULE +: RULE_W]),
    .held_start           (m_context[CTX_HSTART +: OFFSET_W]),
    .held_end             (m_context[CTX_HEND +: OFFSET_W]),
    .held_oldest          (m_held_oldest),
    .pend_valid           (m_context[CTX_PVALID]),
    .pend_rule            (m_context[CTX_PRULE +: RULE_W]),
    .pend_start           (m_context[CTX_PSTART +: OFFSET_W]),
    .pend_end             (m_context[CTX_PEND +: OFFSET_W]),
    .pend_oldest          (m_pend_oldest),
    .slot_valid           (m_slot_valid),
    .slot_oldest          (m_slot_oldest),
    .slot_by_held_start   (m_by_held_start),
    .slot_with_held_start (m_with_held_start),
    .slot_by_held_end     (m_by_held_end),
    .slot_by_pend_start   (m_by_pend_start),
    .slot_with_pend_start (m_with_pend_start),
    .slot_by_pend_end     (m_by_pend_end),
    .accept               (m_accept),
    .accept_select        (m_accept_select),
    .accept_rule          (m_accept_rule),
    .accept_start         (m_accept_start),
    .after_accept         (m_after_accept),
    .next_slot_valid      (next_slot_valid),
    .next_lost            (next_lost),
    .next_held_valid      (next_held_valid),
    .next_held_rule       (next_held_rule),
    .next_held_start      (next_held_start),
    .next_held_end        (next_held_end),
    .next_pend_valid      (next_pend_valid),
    .next_pend_rule       (next_pend_rule),
    .next_pend_start      (next_pend_start),
    .next_pend_end        (next_pend_end),
    .first_valid          (first_valid),
    .first_rule           (first_rule),
    .first_start          (first_start),
    .first_end            (first_end),
    .first_lost           (first_lost),
    .first_eos            (first_eos),
    .second_valid         (second_valid),
    .second_rule          (second_rule),
    .second_start         (second_start),
    .second_end           (second_end),
    .second_eos           (second_eos)
  );

  // Context after a byte or an end of stream
  logic [CONTEXT_USED-1:0] m_update;

  always_comb begin
    m_update                         = m_context;
    m_update[CTX_OFFSET +: OFFSET_W] = m_offset + OFFSET_W'(m_scan);
    m_update[CTX_WRAP]               = next_wrap;
    m_update[CTX_SAT]                = next_sat;
    m_update[CTX_LOST]               = next_lost;
    m_update[CTX_HVALID]             = next_held_valid;
    m_update[CTX_HRULE +: RULE_W]    = next_held_rule;
    m_update[CTX_HSTART +: OFFSET_W] = next_held_start;
    m_update[CTX_HEND +: OFFSET_W]   = next_held_end;
    m_update[CTX_PVALID]             = next_pend_valid;
    m_update[CTX_PRULE +: RULE_W]    = next_pend_rule;
    m_update[CTX_PSTART +: OFFSET_W] = next_pend_start;
    m_update[CTX_PEND +: OFFSET_W]   = next_pend_end;
    m_update[CTX_ENDED]              = m_context[CTX_ENDED] | m_finish;
    for (int j = 0; j < SLOTS; j++) begin
      m_update[CTX_SLOT + CTX_SLOT_W*j]                 = next_slot_valid[j];
      m_update[CTX_SLOT + CTX_SLOT_W*j + 1 +: OFFSET_W] = m_slot_start[j];
    end
  end

  // Context of a new stream
  logic [CONTEXT_USED-1:0] m_fresh;

  always_comb begin
    m_fresh                       = '0;
    m_fresh[CTX_GROUP +: GROUP_W] = m_op.group;
    m_fresh[CTX_FLOW +: FLOW_W]   = m_op.flow;
  end

  logic                    m_load;
  logic                    m_open;
  logic [CONTEXT_USED-1:0] m_written;

  assign m_load    = m_op.kind == KIND_LOAD;
  assign m_open    = m_op.kind == KIND_CONTROL && m_op.stream_start;
  assign load_free = m_load;

  // A byte writes its state in T, so M writes the state only for a new
  // stream or a loaded context.
  always_comb begin
    if (m_load) begin
      m_written = load_context;
    end
    else if (m_open) begin
      m_written = m_fresh;
    end
    else begin
      m_written = m_update;
    end
    rest_data = m_written[CONTEXT_USED-1:STATE_W];

    for (int s = 0; s < LANE_SLOTS; s++) begin
      logic m_here;
      logic t_here;

      m_here = m_op.slot == 2'(s);
      t_here = t_byte && t_op.slot == 2'(s);

      rest_write[s]  = m_here && (m_scan || m_finish || m_open || m_load);
      state_write[s] = t_here || (m_here && (m_open || m_load));
      if (m_here && (m_open || m_load)) begin
        state_data[s] = m_written[CTX_STATE +: STATE_W];
      end
      else begin
        state_data[s] = t_next_state;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reports and evicted contexts
  // ---------------------------------------------------------------------------

  logic [1:0]           context_slot;
  logic [1:0]           context_index;
  logic [CONTEXT_W-1:0] context_evicted;
  logic [LINK_W-1:0]    context_beat;
  logic [2:0]           reserved;

  assign context_evicted = CONTEXT_W'(context_word[context_slot]);
  assign context_beat    = context_evicted[LINK_W*context_index +: LINK_W];
  assign reserved        = 3'(c_op.reserve) + 3'(t_op.reserve) + 3'(o_op.reserve) + 3'(m_op.reserve);

  rme_lane_report u_report (
    .clk           (clk),
    .rst           (rst),
    .test_se       (test_se),
    .lane_id       (lane_id),
    .flow          (m_context[CTX_FLOW +: FLOW_W]),
    .group         (m_context[CTX_GROUP +: GROUP_W]),
    .slot          (m_op.slot),
    .sat           (next_sat),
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
    .room          (report_room),
    .evict_valid   (m_op.kind == KIND_EVICT),
    .evict_slot    (m_op.slot),
    .context_slot  (context_slot),
    .context_index (context_index),
    .context_beat  (context_beat),
    .out_valid     (out_valid),
    .out_type      (out_type),
    .out_index     (out_index),
    .out_data      (out_data),
    .out_credit    (out_credit)
  );

  // ---------------------------------------------------------------------------
  // Table read-back
  // ---------------------------------------------------------------------------

  logic        read_class;
  logic        read_transition;
  logic        read_opcode;
  logic [31:0] read_word;

  always_comb begin
    read_class      = c_op.kind == KIND_TABLE && !c_access.write && c_access.table_index == TABLE_CLASS;
    read_transition = t_op.kind == KIND_TABLE && !t_access.write
                      && (t_access.table_index == TABLE_NEXT || t_access.table_index == TABLE_OPIDX);
    read_opcode     = o_read && o_table_opcode;

    // Words beyond the width of the table read as 0.
    read_word = '0;
    if (read_class) begin
      if (c_access.word == 2'd0) begin
        read_word = class_rdata;
      end
    end
    else if (read_transition) begin
      if (!t_access.word[1]) begin
        read_word = t_access.table_index == TABLE_NEXT ? next_rdata[32*t_access.word[0] +: 32]
                                                       : opidx_rdata[32*t_access.word[0] +: 32];
      end
    end
    else begin
      read_word = opcode_word[32*o_word +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (read_class || read_transition || read_opcode) begin
      cfg_rdata <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
    end
    else begin
      cfg_rvalid <= o_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A slot takes at most one turn in any four cycles.
  a_slot_turn: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(f_enter && ((slot_operation(c_op.kind) && c_op.slot == f_op.slot)
                  || (slot_operation(t_op.kind) && t_op.slot == f_op.slot)
                  || (slot_operation(o_op.kind) && o_op.slot == f_op.slot))));

  // No earlier operation of the slot is still to write its context when C
  // reads the state, so the state is the one of the previous byte.
  a_state_ready: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(c_op.kind == KIND_BYTE && ((slot_operation(t_op.kind) && t_op.slot == c_op.slot)
                                 || (slot_operation(o_op.kind) && o_op.slot == c_op.slot)
                                 || (slot_operation(m_op.kind) && m_op.slot == c_op.slot))));

  a_single_credit: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(take_pop && load_free));

endmodule
