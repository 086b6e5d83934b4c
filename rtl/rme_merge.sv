// -----------------------------------------------------------------------------
// rme_merge.sv : masked oldest-start network over the start slots
// -----------------------------------------------------------------------------

module rme_merge
  import rme_pkg::*;
(
  input  logic                           clk,
  input  logic                           test_se,

  input  logic                           c_load,
  input  logic [OFFSET_W-1:0]            c_offset,
  input  logic [SLOTS-1:0]               c_valid,
  input  logic [SLOTS-1:0][OFFSET_W-1:0] c_start,
  input  logic [3:0][OFFSET_W-1:0]       c_bound,

  input  logic                           t_load,

  input  logic                           o_load,
  input  logic                           o_kill,
  input  logic [OPCODE_W-1:0]            o_opcode,

  input  logic [OFFSET_W-1:0]            m_offset,
  output logic [SLOTS-1:0]               m_valid,
  output logic [SLOTS-1:0]               m_oldest,
  output logic [SLOTS-1:0][OFFSET_W-1:0] m_start,
  output logic [SLOTS-1:0]               m_by_held_start,
  output logic [SLOTS-1:0]               m_with_held_start,
  output logic [SLOTS-1:0]               m_by_held_end,
  output logic [SLOTS-1:0]               m_by_pend_start,
  output logic [SLOTS-1:0]               m_with_pend_start,
  output logic [SLOTS-1:0]               m_by_pend_end,
  output logic                           m_held_oldest,
  output logic                           m_pend_oldest,
  output logic                           m_accept,
  output logic [SLOTS-1:0]               m_accept_select,
  output logic [RULE_W-1:0]              m_accept_rule,
  output logic [OFFSET_W-1:0]            m_accept_start,
  output logic [SLOTS-1:0]               m_after_accept
);

  localparam int PAIRS  = SLOTS * (SLOTS - 1) / 2;
  localparam int RANK_W = $clog2(SLOTS) + 1;

  // Relations of a start to the held and pending match, in this bit order
  localparam int BY_HELD_START   = 0;
  localparam int WITH_HELD_START = 1;
  localparam int BY_HELD_END     = 2;
  localparam int BY_PEND_START   = 3;
  localparam int WITH_PEND_START = 4;
  localparam int BY_PEND_END     = 5;
  localparam int RELATIONS       = 6;

  // Bit of the pair (first, second) with first < second in a pair vector.
  function automatic int pair(input int first, input int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Relations of a start of the given age. Bounds are held start, held end,
  // pending start and pending end.
  function automatic logic [RELATIONS-1:0] relate(input logic [OFFSET_W-1:0] age,
                                                  input logic [3:0][OFFSET_W-1:0] bound);
    logic [RELATIONS-1:0] relation;
    relation[BY_HELD_START]   = age >= bound[0];
    relation[WITH_HELD_START] = age == bound[0];
    relation[BY_HELD_END]     = age >= bound[1];
    relation[BY_PEND_START]   = age >= bound[2];
    relation[WITH_PEND_START] = age == bound[2];
    relation[BY_PEND_END]     = age >= bound[3];
    return relation;
  endfunction

  // ---------------------------------------------------------------------------
  // C stage: ages of the old slots and of the match bounds
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][OFFSET_W-1:0] c_age;
  logic [3:0][OFFSET_W-1:0]       c_bound_age;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      c_age[i] = c_offset - c_start[i];
    end
    for (int b = 0; b < 4; b++) begin
      c_bound_age[b] = c_offset - c_bound[b];
    end
  end

  logic                           c_gclk;
  logic [SLOTS-1:0]               t_valid;
  logic [SLOTS-1:0][OFFSET_W-1:0] t_age;
  logic [3:0][OFFSET_W-1:0]       t_bound_age;

  rme_clock_gate u_c_gate (
    .clk     (clk),
    .enable  (c_load),
    .test_se (test_se),
    .gclk    (c_gclk)
  );

  always_ff @(posedge c_gclk) begin
    t_valid     <= c_valid;
    t_age       <= c_age;
    t_bound_age <= c_bound_age;
  end

  // ---------------------------------------------------------------------------
  // T stage: order, rank and match relations of the old slots
  // ---------------------------------------------------------------------------

  // The rank of an old slot is the number of valid old slots that start
  // strictly before it, so equal starts share a rank. New slots are then
  // ordered by comparing ranks instead of ages.
  logic [PAIRS-1:0]                    t_ahead;
  logic [PAIRS-1:0]                    t_same;
  logic [SLOTS-1:0][RANK_W-1:0]        t_rank;
  logic [SLOTS-1:0][RELATIONS-1:0]     t_relation;
  logic [RELATIONS-1:0]                t_open_relation;
  logic [1:0]                          t_bound_oldest;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (k > i) begin
          t_ahead[pair(i, k)] = t_age[i] >= t_age[k];
          t_same[pair(i, k)]  = t_age[i] == t_age[k];
        end
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      t_rank[i] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        logic earlier;

        earlier = 1'b0;
        if (k < i) begin
          earlier = t_ahead[pair(k, i)] & ~t_same[pair(k, i)];
        end
        else if (k > i) begin
          earlier = ~t_ahead[pair(i, k)];
        end
        t_rank[i] = t_rank[i] + RANK_W'(t_valid[k] & earlier);
      end
    end

    for (int i = 0; i < SLOTS; i++) begin
      t_relation[i] = relate(t_age[i], t_bound_age);
    end
    t_open_relation = relate('0, t_bound_age);

    t_bound_oldest[0] = &t_bound_age[0];
    t_bound_oldest[1] = &t_bound_age[2];
  end

  logic                            t_gclk;
  logic [SLOTS-1:0]                o_old_valid;
  logic [SLOTS-1:0][OFFSET_W-1:0]  o_old_age;
  logic [PAIRS-1:0]                o_ahead;
  logic [SLOTS-1:0][RANK_W-1:0]    o_old_rank;
  logic [SLOTS-1:0][RELATIONS-1:0] o_old_relation;
  logic [RELATIONS-1:0]            o_open_relation;
  logic [1:0]                      o_bound_oldest;

  rme_clock_gate u_t_gate (
    .clk     (clk),
    .enable  (t_load),
    .test_se (test_se),
    .gclk    (t_gclk)
  );

  always_ff @(posedge t_gclk) begin
    o_old_valid     <= t_valid;
    o_old_age       <= t_age;
    o_ahead         <= t_ahead;
    o_old_rank      <= t_rank;
    o_old_relation  <= t_relation;
    o_open_relation <= t_open_relation;
    o_bound_oldest  <= t_bound_oldest;
  end

  // ---------------------------------------------------------------------------
  // O stage: oldest fed start for each new slot
  // ---------------------------------------------------------------------------

  // Old slot i goes ahead of old slot k. Equal ages go to the lower number,
  // which is arbitrary here because equal starts are interchangeable.
  function automatic logic old_ahead(input logic [PAIRS-1:0] ahead, input int i, input int k);
    if (i < k) begin
      return ahead[pair(i, k)];
    end
    return ~ahead[pair(k, i)];
  endfunction

  logic [SLOTS-1:0]                o_valid;
  logic [SLOTS-1:0]                o_accept;
  logic [SLOTS-1:0]                o_accept_select;
  logic [SLOTS-1:0][RULE_W-1:0]    o_rule;
  logic [SLOTS-1:0][OFFSET_W-1:0]  o_age;
  logic [SLOTS-1:0][RANK_W-1:0]    o_rank;
  logic [SLOTS-1:0][RELATIONS-1:0] o_relation;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [SLOTS-1:0] fed;
      logic [SLOTS-1:0] oldest;
      logic             open;

      fed  = o_opcode[j*FIELD_W +: SLOTS] & o_old_valid;
      open = o_opcode[j*FIELD_W + SLOTS];

      for (int i = 0; i < SLOTS; i++) begin
        oldest[i] = fed[i];
        for (int k = 0; k < SLOTS; k++) begin
          if (k != i) begin
            oldest[i] = oldest[i] & (~fed[k] | old_ahead(o_ahead, i, k));
          end
        end
      end

      // An opened slot has age 0 and comes after every old slot.
      if (|fed) begin
        o_rank[j]     = '0;
        o_relation[j] = '0;
      end
      else begin
        o_rank[j]     = RANK_W'(SLOTS);
        o_relation[j] = o_open_relation;
      end
      o_age[j] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        o_age[j]      = o_age[j]      | ({OFFSET_W{oldest[i]}}  & o_old_age[i]);
        o_rank[j]     = o_rank[j]     | ({RANK_W{oldest[i]}}    & o_old_rank[i]);
        o_relation[j] = o_relation[j] | ({RELATIONS{oldest[i]}} & o_old_relation[i]);
      end

      o_valid[j]  = ~o_kill & ((|fed) | open);
      o_accept[j] = o_valid[j] & o_opcode[j*FIELD_W + SLOTS + 1];
      o_rule[j]   = o_opcode[j*FIELD_W + SLOTS + 2 +: RULE_W];
    end

    // Oldest accepting slot, with equal ranks to the lower slot number
    for (int j = 0; j < SLOTS; j++) begin
      o_accept_select[j] = o_accept[j];
      for (int k = 0; k < SLOTS; k++) begin
        if (k < j) begin
          o_accept_select[j] = o_accept_select[j] & (~o_accept[k] | (o_rank[j] < o_rank[k]));
        end
        else if (k > j) begin
          o_accept_select[j] = o_accept_select[j] & (~o_accept[k] | (o_rank[j] <= o_rank[k]));
        end
      end
    end
  end

  logic                            o_gclk;
  logic [SLOTS-1:0][RULE_W-1:0]    m_rule;
  logic [SLOTS-1:0][OFFSET_W-1:0]  m_age;
  logic [SLOTS-1:0][RANK_W-1:0]    m_rank;
  logic [SLOTS-1:0][RELATIONS-1:0] m_relation;

  rme_clock_gate u_o_gate (
    .clk     (clk),
    .enable  (o_load),
    .test_se (test_se),
    .gclk    (o_gclk)
  );

  always_ff @(posedge o_gclk) begin
    m_valid         <= o_valid;
    m_accept        <= |o_accept;
    m_accept_select <= o_accept_select;
    m_rule          <= o_rule;
    m_age           <= o_age;
    m_rank          <= o_rank;
    m_relation      <= o_relation;
    m_held_oldest   <= o_bound_oldest[0];
    m_pend_oldest   <= o_bound_oldest[1];
  end

  // ---------------------------------------------------------------------------
  // M stage: new starts and the candidate
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [RELATIONS-1:0] relation;

      relation             = m_relation[j];
      m_start[j]           = m_offset - m_age[j];
      m_oldest[j]          = &m_age[j];
      m_by_held_start[j]   = relation[BY_HELD_START];
      m_with_held_start[j] = relation[WITH_HELD_START];
      m_by_held_end[j]     = relation[BY_HELD_END];
      m_by_pend_start[j]   = relation[BY_PEND_START];
      m_with_pend_start[j] = relation[WITH_PEND_START];
      m_by_pend_end[j]     = relation[BY_PEND_END];
    end

    m_accept_rule  = '0;
    m_accept_start = '0;
    for (int j = 0; j < SLOTS; j++) begin
      m_accept_rule  = m_accept_rule  | ({RULE_W{m_accept_select[j]}}   & m_rule[j]);
      m_accept_start = m_accept_start | ({OFFSET_W{m_accept_select[j]}} & m_start[j]);
    end

    for (int j = 0; j < SLOTS; j++) begin
      m_after_accept[j] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (k != j) begin
          m_after_accept[j] = m_after_accept[j] | (m_accept_select[k] & (m_rank[j] > m_rank[k]));
        end
      end
    end
  end

endmodule
