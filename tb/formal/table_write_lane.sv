// -----------------------------------------------------------------------------
// table_write_lane.sv : partition macro writes against lane_table_writes
// -----------------------------------------------------------------------------

// Every input of the partition is free, its resets too. In every cycle the
// write enables of the eight lane macros, and their addresses where they
// write, must be those of the model.
// Read with the Yosys front end, which takes the widths as numbers.
module table_write_lane (
  input  logic        clk,
  input  logic        core_rst,
  input  logic [1:0]  cluster_id,
  input  logic [1:0]  in_valid,
  input  logic [3:0]  in_slot,
  input  logic [3:0]  in_type,
  input  logic [5:0]  in_count,
  input  logic [1:0]  in_last,
  input  logic [127:0] in_data,
  input  logic [1:0]  out_credit,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_op,
  input  logic [1:0]  cfg_lane_mask,
  input  logic [1:0]  cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [1:0]  cfg_word,
  input  logic [31:0] cfg_data
);

  rme_cluster cluster (
    .clk                (clk),
    .core_rst           (core_rst),
    .cluster_id         (cluster_id),
    .test_mode          (1'b0),
    .test_se            (1'b0),
    .test_si            (8'h00),
    .test_so            (),
    .l0_in_valid        (in_valid[0]),
    .l0_in_slot         (in_slot[1:0]),
    .l0_in_type         (in_type[1:0]),
    .l0_in_count        (in_count[2:0]),
    .l0_in_last         (in_last[0]),
    .l0_in_data         (in_data[63:0]),
    .l0_in_credit_valid (),
    .l0_in_credit_slot  (),
    .l0_in_credit_count (),
    .l0_out_valid       (),
    .l0_out_type        (),
    .l0_out_index       (),
    .l0_out_data        (),
    .l0_out_credit      (out_credit[0]),
    .l1_in_valid        (in_valid[1]),
    .l1_in_slot         (in_slot[3:2]),
    .l1_in_type         (in_type[3:2]),
    .l1_in_count        (in_count[5:3]),
    .l1_in_last         (in_last[1]),
    .l1_in_data         (in_data[127:64]),
    .l1_in_credit_valid (),
    .l1_in_credit_slot  (),
    .l1_in_credit_count (),
    .l1_out_valid       (),
    .l1_out_type        (),
    .l1_out_index       (),
    .l1_out_data        (),
    .l1_out_credit      (out_credit[1]),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_lane_mask      (cfg_lane_mask),
    .cfg_table          (cfg_table),
    .cfg_addr           (cfg_addr),
    .cfg_word           (cfg_word),
    .cfg_data           (cfg_data),
    .cfg_rvalid         (),
    .cfg_rdata          ()
  );

  logic [7:0]  write;
  logic [31:0] write_addr;

  lane_table_writes model (
    .clk           (clk),
    .core_rst      (core_rst),
    .cfg_valid     (cfg_valid),
    .cfg_op        (cfg_op),
    .cfg_lane_mask (cfg_lane_mask),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .write         (write),
    .write_addr    (write_addr)
  );

  // Macro pins of lane l and table t at index 4l+t (byte class, next state,
  // opcode index, opcode), which the script joins after flattening
  logic [7:0]  macro_ce;
  logic [7:0]  macro_we;
  logic [63:0] macro_addr;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    always @(*) begin
      assert ((macro_ce[m] && macro_we[m]) == write[m]);
      assert (!write[m] || macro_addr[8*m +: 8] == write_addr[8*(m%4) +: 8]);
    end
  end

endmodule
