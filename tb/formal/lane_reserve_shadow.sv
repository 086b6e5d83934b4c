// -----------------------------------------------------------------------------
// lane_reserve_shadow.sv : lane beside the reserve bits of survivor 104
// -----------------------------------------------------------------------------

// Survivor 104 drops the kind test from f_enter. For a slot operation and
// for a table command that changes nothing, so the mutant differs from the
// lane only where F holds no operation and its reserve bit is set: it then
// passes that bit on to C while the report buffer has room. The reserve
// bits of C to M reach nothing but the report buffer's room, and room
// reaches nothing but f_enter. The mutant therefore equals the lane with
// shadow reserve bits in C to M, as long as every slot operation in F sees
// the same number of reserved entries in both. The shadow takes any value
// where the mutant's room would decide it.
// Read with the Yosys front end, which takes the widths as numbers.
module lane_reserve_shadow (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  lane_id,
  input  logic        in_valid,
  input  logic [1:0]  in_slot,
  input  logic [1:0]  in_type,
  input  logic [2:0]  in_count,
  input  logic        in_last,
  input  logic [63:0] in_data,
  input  logic        out_credit,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [1:0]  cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [1:0]  cfg_word,
  input  logic [31:0] cfg_data
);

  // Operations of F and C to M, and the F operation after its entry check,
  // which the script joins after flattening. Kind is bits 21:19 and reserve
  // bit 15 of the packed operation.
  logic [21:0] f_op;
  logic [21:0] f_pass;
  logic [21:0] c_op;
  logic [21:0] t_op;
  logic [21:0] o_op;
  logic [21:0] m_op;

  rme_lane lane (
    .clk        (clk),
    .rst        (rst),
    .test_se    (1'b0),
    .lane_id    (lane_id),
    .in_valid   (in_valid),
    .in_slot    (in_slot),
    .in_type    (in_type),
    .in_count   (in_count),
    .in_last    (in_last),
    .in_data    (in_data),
    .out_credit (out_credit),
    .cfg_valid  (cfg_valid),
    .cfg_op     (cfg_op),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_word   (cfg_word),
    .cfg_data   (cfg_data)
  );

  logic [2:0] f_kind;
  logic       f_slot_operation;
  logic       f_table;

  assign f_kind           = f_op[21:19];
  assign f_slot_operation = f_kind >= 3'd1 && f_kind <= 3'd4;
  assign f_table          = f_kind == 3'd5;

  // Input rule: the reset is high in the first cycle, and each reset lasts
  // at least 16 cycles (specification, section 2.3)
  logic [4:0] reset_age = 5'd0;
  logic       started   = 1'b0;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    reset_age <= !rst ? 5'd0 : (reset_age == 5'd16) ? 5'd16 : reset_age + 5'd1;
  end

  always_comb begin
    assume (started || rst);
`ifndef SHORT_RESETS
    assume (rst || reset_age == 5'd0 || reset_age == 5'd16);
`endif
  end

  // Reserve bits of C, T, O and M in the mutant
  (* anyseq *) logic room_choice;
  logic [3:0]         shadow = 4'd0;

  always_ff @(posedge clk) begin
    shadow[0] <= (f_slot_operation || f_table) ? f_pass[15] : f_op[15] & room_choice;
    shadow[1] <= shadow[0];
    shadow[2] <= shadow[1];
    shadow[3] <= shadow[2];
  end

  logic [2:0] reserved;
  logic [2:0] shadow_reserved;

  assign reserved        = 3'(c_op[15]) + 3'(t_op[15]) + 3'(o_op[15]) + 3'(m_op[15]);
  assign shadow_reserved = 3'(shadow[0]) + 3'(shadow[1]) + 3'(shadow[2]) + 3'(shadow[3]);

  // The first assertion is the claim, the others its induction invariant,
  // which only the specified reset length makes true:
  // a reserve bit with no operation in F comes only from the reset's first
  // edge, and a shadow bit that differs moves from C to M in the next four
  // reset cycles.
  always_comb begin
    assert (!(f_slot_operation && f_op[15]) || shadow_reserved == reserved);
`ifndef SHORT_RESETS
    assert (f_slot_operation || !f_op[15] || reset_age == 5'd1);
    assert (shadow[0] == c_op[15] || reset_age == 5'd2);
    assert (shadow[1] == t_op[15] || reset_age == 5'd3);
    assert (shadow[2] == o_op[15] || reset_age == 5'd4);
    assert (shadow[3] == m_op[15] || reset_age == 5'd5);
`endif
  end

endmodule
