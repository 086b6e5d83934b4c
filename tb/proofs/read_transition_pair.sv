// -----------------------------------------------------------------------------
// read_transition_pair.sv : lane with the read register of the mutant beside
// -----------------------------------------------------------------------------

module read_transition_pair
  import rme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        lane_id,
  input  logic              in_valid,
  input  logic [1:0]        in_slot,
  input  logic [1:0]        in_type,
  input  logic [2:0]        in_count,
  input  logic              in_last,
  input  logic [63:0]       in_data,
  input  logic              out_credit,
  input  logic              cfg_valid,
  input  logic [1:0]        cfg_op,
  input  logic [1:0]        cfg_table,
  input  logic [7:0]        cfg_addr,
  input  logic [1:0]        cfg_word,
  input  logic [31:0]       cfg_data,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,
  output logic [31:0]       mutant_rdata
);

  rme_lane u_lane (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .lane_id         (lane_id),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_type         (in_type),
    .in_count        (in_count),
    .in_last         (in_last),
    .in_data         (in_data),
    .in_credit_valid (),
    .in_credit_slot  (),
    .in_credit_count (),
    .out_valid       (),
    .out_type        (),
    .out_index       (),
    .out_data        (),
    .out_credit      (out_credit),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_word        (cfg_word),
    .cfg_data        (cfg_data),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read register of the mutant
  // ---------------------------------------------------------------------------

  // The mutant takes !t_access.write as 1 in read_transition, whose only
  // readers are the selection of read_word and the load of cfg_rdata. Those
  // lines are repeated here with that one change, on the lane's own signals.
  logic        mutant_transition;
  logic [31:0] mutant_word;

  always_comb begin
    mutant_transition = u_lane.t_op.kind == 3'd5
                        && (u_lane.t_access.table_index == TABLE_NEXT || u_lane.t_access.table_index == TABLE_OPIDX);

    mutant_word = '0;
    if (u_lane.read_class) begin
      if (u_lane.c_access.word == 2'd0) begin
        mutant_word = u_lane.class_rdata;
      end
    end
    else if (mutant_transition) begin
      if (!u_lane.t_access.word[1]) begin
        mutant_word = u_lane.t_access.table_index == TABLE_NEXT ? u_lane.next_rdata[32*u_lane.t_access.word[0] +: 32]
                                                                : u_lane.opidx_rdata[32*u_lane.t_access.word[0] +: 32];
      end
    end
    else begin
      mutant_word = u_lane.opcode_word[32*u_lane.o_word +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (u_lane.read_class || mutant_transition || u_lane.read_opcode) begin
      mutant_rdata <= mutant_word;
    end
  end

endmodule
