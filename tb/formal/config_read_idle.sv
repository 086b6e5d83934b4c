// -----------------------------------------------------------------------------
// config_read_idle.sv : config unit beside one fed other read answers
// -----------------------------------------------------------------------------

// Both units take the same inputs except the read links. The mutant's
// answers from a partition may differ in any way while the engine does not
// wait for a read of that partition, and its words also where cfg_rvalid is
// 0. Every output must be the same.
// Read with the Yosys front end, which takes the widths as numbers.
module config_read_idle (
  input  logic         clk,
  input  logic         rst,
  input  logic         access_take,
  input  logic         access_write,
  input  logic [11:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_strb,
  input  logic         path_idle,
  input  logic [4:0]   ev_bytes,
  input  logic         ev_error,
  input  logic         ev_evict,
  input  logic         ev_report,
  input  logic         ev_lost,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   mutant_rvalid,
  input  logic [127:0] mutant_rdata
);

  logic         access_complete;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic         enable;
  logic [3:0]   cfg_valid;
  logic [7:0]   cfg_lane_mask;
  logic [1:0]   cfg_op;
  logic [1:0]   cfg_table;
  logic [7:0]   cfg_addr;
  logic [1:0]   cfg_word;
  logic [31:0]  cfg_data;

  rme_config original (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .access_take     (access_take),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .access_complete (access_complete),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .enable          (enable),
    .path_idle       (path_idle),
    .ev_bytes        (ev_bytes),
    .ev_error        (ev_error),
    .ev_evict        (ev_evict),
    .ev_report       (ev_report),
    .ev_lost         (ev_lost),
    .cfg_valid       (cfg_valid),
    .cfg_lane_mask   (cfg_lane_mask),
    .cfg_op          (cfg_op),
    .cfg_table       (cfg_table),
    .cfg_addr        (cfg_addr),
    .cfg_word        (cfg_word),
    .cfg_data        (cfg_data),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  logic         mutant_access_complete;
  logic [31:0]  mutant_access_rdata;
  logic         mutant_access_error;
  logic         mutant_enable;
  logic [3:0]   mutant_cfg_valid;
  logic [7:0]   mutant_cfg_lane_mask;
  logic [1:0]   mutant_cfg_op;
  logic [1:0]   mutant_cfg_table;
  logic [7:0]   mutant_cfg_addr;
  logic [1:0]   mutant_cfg_word;
  logic [31:0]  mutant_cfg_data;

  rme_config mutant (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .access_take     (access_take),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .access_complete (mutant_access_complete),
    .access_rdata    (mutant_access_rdata),
    .access_error    (mutant_access_error),
    .enable          (mutant_enable),
    .path_idle       (path_idle),
    .ev_bytes        (ev_bytes),
    .ev_error        (ev_error),
    .ev_evict        (ev_evict),
    .ev_report       (ev_report),
    .ev_lost         (ev_lost),
    .cfg_valid       (mutant_cfg_valid),
    .cfg_lane_mask   (mutant_cfg_lane_mask),
    .cfg_op          (mutant_cfg_op),
    .cfg_table       (mutant_cfg_table),
    .cfg_addr        (mutant_cfg_addr),
    .cfg_word        (mutant_cfg_word),
    .cfg_data        (mutant_cfg_data),
    .cfg_rvalid      (mutant_rvalid),
    .cfg_rdata       (mutant_rdata)
  );

  // Engine state and read lane of the original, and the registers of both
  // units, which the script joins after flattening (ENGINE_READ_WAIT is 5)
  logic [2:0]   engine_state;
  logic [2:0]   read_lane;
  logic [604:0] original_state;
  logic [604:0] mutant_state;

  // A formal step is half a clk period, and the inputs change only in the
  // step of a rising edge.
  logic         clk_last    = 1'b0;
  logic [324:0] inputs;
  logic [324:0] inputs_last = '0;

  assign inputs = {rst, access_take, access_write, access_addr, access_wdata, access_strb, path_idle, ev_bytes,
                   ev_error, ev_evict, ev_report, ev_lost, cfg_rvalid, cfg_rdata, mutant_rvalid, mutant_rdata};

  always @($global_clock) begin
    clk_last    <= clk;
    inputs_last <= inputs;
  end

  always @(*) begin
    assume (clk != clk_last);
    assume ((clk && !clk_last) || inputs == inputs_last);
  end

  // Input rule: while the engine waits for partition c, its answers are the
  // same, words only where cfg_rvalid is 1
  for (genvar c = 0; c < 4; c++) begin : g_rule
    logic waiting;

    assign waiting = engine_state == 3'd5 && read_lane[2:1] == 2'(c);

`ifndef WITHOUT_WAIT_RULE
    always @(*) begin
      assume (!waiting || mutant_rvalid[c] == cfg_rvalid[c]);
      assume (!waiting || !cfg_rvalid[c] || mutant_rdata[32*c +: 32] == cfg_rdata[32*c +: 32]);
    end
`endif
  end

  // The claim, and the induction's invariant that every register is the
  // same in both units
  always @(*) begin
    assert (mutant_state == original_state);
    assert (mutant_access_complete == access_complete);
    assert (mutant_access_rdata == access_rdata);
    assert (mutant_access_error == access_error);
    assert (mutant_enable == enable);
    assert (mutant_cfg_valid == cfg_valid);
    assert (mutant_cfg_lane_mask == cfg_lane_mask);
    assert ({mutant_cfg_op, mutant_cfg_table, mutant_cfg_addr, mutant_cfg_word, mutant_cfg_data}
            == {cfg_op, cfg_table, cfg_addr, cfg_word, cfg_data});
  end

endmodule
