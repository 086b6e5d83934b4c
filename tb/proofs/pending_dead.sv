// -----------------------------------------------------------------------------
// pending_dead.sv : match update with the pending dead test mutated
// -----------------------------------------------------------------------------

module pending_dead (
  input  logic        scan,
  input  logic        finish,
  input  logic [15:0] offset,
  input  logic        lost,
  input  logic        held_valid,
  input  logic [5:0]  held_rule,
  input  logic [15:0] held_start,
  input  logic [15:0] held_end,
  input  logic        held_oldest,
  input  logic        pend_valid,
  input  logic [5:0]  pend_rule,
  input  logic [15:0] pend_start,
  input  logic [15:0] pend_end,
  input  logic        pend_oldest,
  input  logic [5:0]  slot_valid,
  input  logic [5:0]  slot_oldest,
  input  logic [5:0]  slot_by_held_start,
  input  logic [5:0]  slot_with_held_start,
  input  logic [5:0]  slot_by_held_end,
  input  logic [5:0]  slot_by_pend_start,
  input  logic [5:0]  slot_with_pend_start,
  input  logic [5:0]  slot_by_pend_end,
  input  logic        accept,
  input  logic [5:0]  accept_select,
  input  logic [5:0]  accept_rule,
  input  logic [15:0] accept_start,
  input  logic [5:0]  after_accept
);

  // ---------------------------------------------------------------------------
  // Update as built and with the mutated dead test
  // ---------------------------------------------------------------------------

  logic [1:0][5:0]   next_slot_valid;
  logic [1:0]        next_lost;
  logic [1:0]        next_held_valid;
  logic [1:0][5:0]   next_held_rule;
  logic [1:0][15:0]  next_held_start;
  logic [1:0][15:0]  next_held_end;
  logic [1:0]        next_pend_valid;
  logic [1:0][5:0]   next_pend_rule;
  logic [1:0][15:0]  next_pend_start;
  logic [1:0][15:0]  next_pend_end;
  logic [1:0]        first_valid;
  logic [1:0][5:0]   first_rule;
  logic [1:0][15:0]  first_start;
  logic [1:0][15:0]  first_end;
  logic [1:0]        first_lost;
  logic [1:0]        first_eos;
  logic [1:0]        second_valid;
  logic [1:0][5:0]   second_rule;
  logic [1:0][15:0]  second_start;
  logic [1:0][15:0]  second_end;
  logic [1:0]        second_eos;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    rme_lane_match u_match (
      .scan                 (scan),
      .finish               (finish),
      .offset               (offset),
      .lost                 (lost),
      .held_valid           (held_valid),
      .held_rule            (held_rule),
      .held_start           (held_start),
      .held_end             (held_end),
      .held_oldest          (held_oldest),
      .pend_valid           (pend_valid),
      .pend_rule            (pend_rule),
      .pend_start           (pend_start),
      .pend_end             (pend_end),
      .pend_oldest          (pend_oldest),
      .slot_valid           (slot_valid),
      .slot_oldest          (slot_oldest),
      .slot_by_held_start   (slot_by_held_start),
      .slot_with_held_start (slot_with_held_start),
      .slot_by_held_end     (slot_by_held_end),
      .slot_by_pend_start   (slot_by_pend_start),
      .slot_with_pend_start (slot_with_pend_start),
      .slot_by_pend_end     (slot_by_pend_end),
      .accept               (accept),
      .accept_select        (accept_select),
      .accept_rule          (accept_rule),
      .accept_start         (accept_start),
      .after_accept         (after_accept),
      .next_slot_valid      (next_slot_valid[copy]),
      .next_lost            (next_lost[copy]),
      .next_held_valid      (next_held_valid[copy]),
      .next_held_rule       (next_held_rule[copy]),
      .next_held_start      (next_held_start[copy]),
      .next_held_end        (next_held_end[copy]),
      .next_pend_valid      (next_pend_valid[copy]),
      .next_pend_rule       (next_pend_rule[copy]),
      .next_pend_start      (next_pend_start[copy]),
      .next_pend_end        (next_pend_end[copy]),
      .first_valid          (first_valid[copy]),
      .first_rule           (first_rule[copy]),
      .first_start          (first_start[copy]),
      .first_end            (first_end[copy]),
      .first_lost           (first_lost[copy]),
      .first_eos            (first_eos[copy]),
      .second_valid         (second_valid[copy]),
      .second_rule          (second_rule[copy]),
      .second_start         (second_start[copy]),
      .second_end           (second_end[copy]),
      .second_eos           (second_eos[copy])
    );

  end

  // ---------------------------------------------------------------------------
  // Every output, with second_eos compared where second_valid is 1, since
  // the report buffer stores it only in an entry that second_valid writes
  // ---------------------------------------------------------------------------

  logic same;

  always_comb begin
    same = next_slot_valid[0] == next_slot_valid[1]
        && next_lost[0] == next_lost[1]
        && next_held_valid[0] == next_held_valid[1]
        && next_held_rule[0] == next_held_rule[1]
        && next_held_start[0] == next_held_start[1]
        && next_held_end[0] == next_held_end[1]
        && next_pend_valid[0] == next_pend_valid[1]
        && next_pend_rule[0] == next_pend_rule[1]
        && next_pend_start[0] == next_pend_start[1]
        && next_pend_end[0] == next_pend_end[1]
        && first_valid[0] == first_valid[1]
        && first_rule[0] == first_rule[1]
        && first_start[0] == first_start[1]
        && first_end[0] == first_end[1]
        && first_lost[0] == first_lost[1]
        && first_eos[0] == first_eos[1]
        && second_valid[0] == second_valid[1]
        && second_rule[0] == second_rule[1]
        && second_start[0] == second_start[1]
        && second_end[0] == second_end[1]
        && (!second_valid[0] || second_eos[0] == second_eos[1]);
`ifdef EVERY_OUTPUT
    same = same && second_eos[0] == second_eos[1];
`endif
  end

  always_comb begin
    assert (same);
  end

endmodule
