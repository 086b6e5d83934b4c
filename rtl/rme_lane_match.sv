// -----------------------------------------------------------------------------
// rme_lane_match.sv : held and pending match update and reports
// -----------------------------------------------------------------------------

module rme_lane_match
  import rme_pkg::*;
(
  input  logic                scan,
  input  logic                finish,
  input  logic [OFFSET_W-1:0] offset,
  input  logic                lost,

  input  logic                held_valid,
  input  logic [RULE_W-1:0]   held_rule,
  input  logic [OFFSET_W-1:0] held_start,
  input  logic [OFFSET_W-1:0] held_end,
  input  logic                held_oldest,

  input  logic                pend_valid,
  input  logic [RULE_W-1:0]   pend_rule,
  input  logic [OFFSET_W-1:0] pend_start,
  input  logic [OFFSET_W-1:0] pend_end,
  input  logic                pend_oldest,

  input  logic [SLOTS-1:0]    slot_valid,
  input  logic [SLOTS-1:0]    slot_oldest,
  input  logic [SLOTS-1:0]    slot_by_held_start,
  input  logic [SLOTS-1:0]    slot_with_held_start,
  input  logic [SLOTS-1:0]    slot_by_held_end,
  input  logic [SLOTS-1:0]    slot_by_pend_start,
  input  logic [SLOTS-1:0]    slot_with_pend_start,
  input  logic [SLOTS-1:0]    slot_by_pend_end,
  input  logic                accept,
  input  logic [SLOTS-1:0]    accept_select,
  input  logic [RULE_W-1:0]   accept_rule,
  input  logic [OFFSET_W-1:0] accept_start,
  input  logic [SLOTS-1:0]    after_accept,

  output logic [SLOTS-1:0]    next_slot_valid,
  output logic                next_lost,
  output logic                next_held_valid,
  output logic [RULE_W-1:0]   next_held_rule,
  output logic [OFFSET_W-1:0] next_held_start,
  output logic [OFFSET_W-1:0] next_held_end,
  output logic                next_pend_valid,
  output logic [RULE_W-1:0]   next_pend_rule,
  output logic [OFFSET_W-1:0] next_pend_start,
  output logic [OFFSET_W-1:0] next_pend_end,

  output logic                first_valid,
  output logic [RULE_W-1:0]   first_rule,
  output logic [OFFSET_W-1:0] first_start,
  output logic [OFFSET_W-1:0] first_end,
  output logic                first_lost,
  output logic                first_eos,
  output logic                second_valid,
  output logic [RULE_W-1:0]   second_rule,
  output logic [OFFSET_W-1:0] second_start,
  output logic [OFFSET_W-1:0] second_end,
  output logic                second_eos
);

  // ---------------------------------------------------------------------------
  // Candidate against the held and pending match
  // ---------------------------------------------------------------------------

  // The candidate's own relations are those of the accepting slot.
  logic candidate;
  logic candidate_oldest;
  logic candidate_before_held;
  logic candidate_with_held;
  logic candidate_in_held;
  logic candidate_before_pend;
  logic candidate_with_pend;
  logic candidate_in_pend;

  always_comb begin
    candidate             = scan & accept;
    candidate_oldest      = |(accept_select & slot_oldest);
    candidate_with_held   = |(accept_select & slot_with_held_start);
    candidate_before_held = |(accept_select & slot_by_held_start & ~slot_with_held_start);
    candidate_in_held     = |(accept_select & slot_by_held_end);
    candidate_with_pend   = |(accept_select & slot_with_pend_start);
    candidate_before_pend = |(accept_select & slot_by_pend_start & ~slot_with_pend_start);
    candidate_in_pend     = |(accept_select & slot_by_pend_end);
  end

  // ---------------------------------------------------------------------------
  // Held and pending update
  // ---------------------------------------------------------------------------

  logic new_held;
  logic extend_held;
  logic beyond_held;
  logic new_pend;
  logic extend_pend;
  logic lose_candidate;
  logic clear_pend;
  logic keep_pend;

  always_comb begin
    new_held       = candidate & (~held_valid | candidate_before_held);
    extend_held    = candidate & held_valid & candidate_with_held;
    beyond_held    = candidate & held_valid & ~candidate_before_held & ~candidate_with_held
                   & ~candidate_in_held;
    new_pend       = beyond_held & (~pend_valid | candidate_before_pend);
    extend_pend    = beyond_held & pend_valid & candidate_with_pend;
    lose_candidate = beyond_held & pend_valid & ~candidate_before_pend & ~candidate_with_pend
                   & ~candidate_in_pend;
    clear_pend     = new_held | extend_held;
    keep_pend      = pend_valid & ~clear_pend & ~new_pend & ~extend_pend;
  end

  logic                held_now;
  logic [RULE_W-1:0]   held_now_rule;
  logic [OFFSET_W-1:0] held_now_start;
  logic [OFFSET_W-1:0] held_now_end;
  logic                pend_now;
  logic [RULE_W-1:0]   pend_now_rule;
  logic [OFFSET_W-1:0] pend_now_start;
  logic [OFFSET_W-1:0] pend_now_end;

  always_comb begin
    held_now       = held_valid | new_held;
    held_now_rule  = (new_held | extend_held) ? accept_rule : held_rule;
    held_now_start = new_held ? accept_start : held_start;
    held_now_end   = (new_held | extend_held) ? offset : held_end;

    pend_now       = keep_pend | new_pend | extend_pend;
    pend_now_rule  = (new_pend | extend_pend) ? accept_rule : pend_rule;
    pend_now_start = new_pend ? accept_start : pend_start;
    pend_now_end   = (new_pend | extend_pend) ? offset : pend_end;
  end

  // ---------------------------------------------------------------------------
  // Slot drop and dead test
  // ---------------------------------------------------------------------------

  // The drop and the dead test are evaluated for each outcome of the update
  // at once, and the outcome then selects one, to keep the update off the
  // long path. A match that was just made or grown ends at the current byte,
  // so every slot after its start lies dropped it.
  localparam int UNCHANGED   = 0;
  localparam int NEW_HELD    = 1;
  localparam int EXTEND_HELD = 2;
  localparam int NEW_PEND    = 3;
  localparam int EXTEND_PEND = 4;
  localparam int OUTCOMES    = 5;

  logic [SLOTS-1:0]                dropped_held;
  logic [SLOTS-1:0]                dropped_pend;
  logic [OUTCOMES-1:0][SLOTS-1:0]  dropped;
  logic [OUTCOMES-1:0][SLOTS-1:0]  covers_held;
  logic [OUTCOMES-1:0][SLOTS-1:0]  covers_pend;
  logic [OUTCOMES-1:0]             outcome_held;
  logic [OUTCOMES-1:0]             outcome_pend;
  logic [OUTCOMES-1:0]             outcome_held_oldest;
  logic [OUTCOMES-1:0]             outcome_pend_oldest;
  logic [OUTCOMES-1:0][SLOTS-1:0]  outcome_keep;
  logic [OUTCOMES-1:0]             outcome_held_dead;
  logic [OUTCOMES-1:0]             outcome_pend_dead;
  logic [OUTCOMES-1:0]             outcome_lose;
  logic [OUTCOMES-1:0]             outcome;

  always_comb begin
    dropped_held = {SLOTS{held_valid}} & ~slot_by_held_start & slot_by_held_end;
    dropped_pend = {SLOTS{pend_valid}} & ~slot_by_pend_start & slot_by_pend_end;

    dropped[UNCHANGED]   = dropped_held | dropped_pend;
    dropped[NEW_HELD]    = after_accept;
    dropped[EXTEND_HELD] = ~slot_by_held_start;
    dropped[NEW_PEND]    = dropped_held | after_accept;
    dropped[EXTEND_PEND] = dropped_held | ~slot_by_pend_start;

    covers_held[UNCHANGED]   = slot_by_held_start;
    covers_held[NEW_HELD]    = ~after_accept;
    covers_held[EXTEND_HELD] = slot_by_held_start;
    covers_held[NEW_PEND]    = slot_by_held_start;
    covers_held[EXTEND_PEND] = slot_by_held_start;

    covers_pend[UNCHANGED]   = slot_by_pend_start;
    covers_pend[NEW_HELD]    = '0;
    covers_pend[EXTEND_HELD] = '0;
    covers_pend[NEW_PEND]    = ~after_accept;
    covers_pend[EXTEND_PEND] = slot_by_pend_start;

    outcome_held[UNCHANGED]   = held_valid;
    outcome_held[NEW_HELD]    = 1'b1;
    outcome_held[EXTEND_HELD] = held_valid;
    outcome_held[NEW_PEND]    = held_valid;
    outcome_held[EXTEND_PEND] = held_valid;

    outcome_pend[UNCHANGED]   = pend_valid;
    outcome_pend[NEW_HELD]    = 1'b0;
    outcome_pend[EXTEND_HELD] = 1'b0;
    outcome_pend[NEW_PEND]    = 1'b1;
    outcome_pend[EXTEND_PEND] = 1'b1;

    outcome_held_oldest              = {OUTCOMES{held_oldest}};
    outcome_held_oldest[NEW_HELD]    = candidate_oldest;
    outcome_pend_oldest              = {OUTCOMES{pend_oldest}};
    outcome_pend_oldest[NEW_PEND]    = candidate_oldest;

    for (int x = 0; x < OUTCOMES; x++) begin
      logic [SLOTS-1:0] surviving;

      surviving            = {SLOTS{scan}} & slot_valid & ~dropped[x];
      outcome_keep[x]      = surviving & ~slot_oldest;
      outcome_lose[x]      = |(surviving & slot_oldest);
      outcome_held_dead[x] = scan & outcome_held[x]
                           & (outcome_held_oldest[x] | ~|(outcome_keep[x] & covers_held[x]));
      outcome_pend_dead[x] = outcome_held_dead[x] & outcome_pend[x]
                           & (outcome_pend_oldest[x] | ~|(outcome_keep[x] & covers_pend[x]));
    end

    outcome              = '0;
    outcome[NEW_HELD]    = new_held;
    outcome[EXTEND_HELD] = extend_held;
    outcome[NEW_PEND]    = new_pend;
    outcome[EXTEND_PEND] = extend_pend;
    outcome[UNCHANGED]   = ~new_held & ~extend_held & ~new_pend & ~extend_pend;
  end

  logic [SLOTS-1:0] keep;
  logic             held_dead;
  logic             pend_dead;
  logic             lose_slot;
  logic             lose_match;

  always_comb begin
    keep      = '0;
    held_dead = 1'b0;
    pend_dead = 1'b0;
    lose_slot = 1'b0;
    for (int x = 0; x < OUTCOMES; x++) begin
      keep      = keep      | ({SLOTS{outcome[x]}} & outcome_keep[x]);
      held_dead = held_dead | (outcome[x] & outcome_held_dead[x]);
      pend_dead = pend_dead | (outcome[x] & outcome_pend_dead[x]);
      lose_slot = lose_slot | (outcome[x] & outcome_lose[x]);
    end
    lose_match = scan & |(outcome & ((outcome_held & outcome_held_oldest)
                                     | (outcome_pend & outcome_pend_oldest)));
  end

  // ---------------------------------------------------------------------------
  // Reports and next context
  // ---------------------------------------------------------------------------

  always_comb begin
    first_valid  = held_now & (held_dead | finish);
    first_rule   = held_now_rule;
    first_start  = held_now_start;
    first_end    = held_now_end;
    first_lost   = lost | lose_candidate | lose_slot | lose_match;
    first_eos    = finish & ~held_dead;

    second_valid = first_valid & pend_now & (pend_dead | finish);
    second_rule  = pend_now_rule;
    second_start = pend_now_start;
    second_end   = pend_now_end;
    second_eos   = finish & ~pend_dead;

    next_slot_valid = keep;
    next_lost       = first_lost & ~first_valid;

    // A reported held match hands its place to the pending match.
    if (first_valid) begin
      next_held_valid = pend_now & ~second_valid;
      next_held_rule  = pend_now_rule;
      next_held_start = pend_now_start;
      next_held_end   = pend_now_end;
      next_pend_valid = 1'b0;
    end
    else begin
      next_held_valid = held_now;
      next_held_rule  = held_now_rule;
      next_held_start = held_now_start;
      next_held_end   = held_now_end;
      next_pend_valid = pend_now;
    end
    next_pend_rule  = pend_now_rule;
    next_pend_start = pend_now_start;
    next_pend_end   = pend_now_end;
  end

endmodule
