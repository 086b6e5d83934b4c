// -----------------------------------------------------------------------------
// rme_cluster.sv : partition of two match lanes
// -----------------------------------------------------------------------------

module rme_cluster
  import rme_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst,
  input  logic [$clog2(CLUSTERS)-1:0] cluster_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic                        test_se,
  input  logic [7:0]                  test_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  test_so,

  input  logic                        l0_in_valid,
  input  logic [1:0]                  l0_in_slot,
  input  logic [1:0]                  l0_in_type,
  input  logic [2:0]                  l0_in_count,
  input  logic                        l0_in_last,
  input  logic [LINK_W-1:0]           l0_in_data,
  output logic                        l0_in_credit_valid,
  output logic [1:0]                  l0_in_credit_slot,
  output logic [2:0]                  l0_in_credit_count,
  output logic                        l0_out_valid,
  output logic                        l0_out_type,
  output logic [1:0]                  l0_out_index,
  output logic [LINK_W-1:0]           l0_out_data,
  input  logic                        l0_out_credit,

  input  logic                        l1_in_valid,
  input  logic [1:0]                  l1_in_slot,
  input  logic [1:0]                  l1_in_type,
  input  logic [2:0]                  l1_in_count,
  input  logic                        l1_in_last,
  input  logic [LINK_W-1:0]           l1_in_data,
  output logic                        l1_in_credit_valid,
  output logic [1:0]                  l1_in_credit_slot,
  output logic [2:0]                  l1_in_credit_count,
  output logic                        l1_out_valid,
  output logic                        l1_out_type,
  output logic [1:0]                  l1_out_index,
  output logic [LINK_W-1:0]           l1_out_data,
  input  logic                        l1_out_credit,

  input  logic                        cfg_valid,
  input  logic [1:0]                  cfg_op,
  input  logic [1:0]                  cfg_lane_mask,
  input  logic [1:0]                  cfg_table,
  input  logic [7:0]                  cfg_addr,
  input  logic [1:0]                  cfg_word,
  input  logic [31:0]                 cfg_data,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata
);

  // Scan chains are stitched after synthesis.
  assign test_so = '0;

  // ---------------------------------------------------------------------------
  // Reset and identity
  // ---------------------------------------------------------------------------

  logic                        reset_port;
  logic                        rst;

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

  logic [$clog2(CLUSTERS)-1:0] cluster_port;

  always_ff @(posedge clk) begin
    reset_port   <= core_rst;
    rst          <= reset_port;
    cluster_port <= cluster_id;
  end

  // ---------------------------------------------------------------------------
  // Input port registers
  // ---------------------------------------------------------------------------

  logic [1:0]              in_valid;
  logic [1:0][1:0]         in_slot;
  logic [1:0][1:0]         in_type;
  logic [1:0][2:0]         in_count;
  logic [1:0]              in_last;
  logic [1:0][LINK_W-1:0]  in_data;
  logic [1:0]              out_credit;

  logic                    config_valid;
  logic [1:0]              config_op;
  logic [1:0]              config_lane_mask;
  logic [1:0]              config_table;
  logic [7:0]              config_addr;
  logic [1:0]              config_word;
  logic [31:0]             config_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid     <= '0;
      out_credit   <= '0;
      config_valid <= 1'b0;
    end
    else begin
      in_valid     <= {l1_in_valid, l0_in_valid};
      out_credit   <= {l1_out_credit, l0_out_credit};
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_slot          <= {l1_in_slot, l0_in_slot};
    in_type          <= {l1_in_type, l0_in_type};
    in_count         <= {l1_in_count, l0_in_count};
    in_last          <= {l1_in_last, l0_in_last};
    in_data          <= {l1_in_data, l0_in_data};
    config_op        <= cfg_op;
    config_lane_mask <= cfg_lane_mask;
    config_table     <= cfg_table;
    config_addr      <= cfg_addr;
    config_word      <= cfg_word;
    config_data      <= cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [1:0]             credit_valid;
  logic [1:0][1:0]        credit_slot;
  logic [1:0][2:0]        credit_count;
  logic [1:0]             out_valid;
  logic [1:0]             out_type;
  logic [1:0][1:0]        out_index;
  logic [1:0][LINK_W-1:0] out_data;
  logic [1:0]             read_valid;
  logic [1:0][31:0]       read_data;

  rme_lane u_lane_0 (
    .clk             (clk),
    .rst             (rst),
    .test_se         (test_se),
    .lane_id         ({cluster_port, 1'b0}),
    .in_valid        (in_valid[0]),
    .in_slot         (in_slot[0]),
    .in_type         (in_type[0]),
    .in_count        (in_count[0]),
    .in_last         (in_last[0]),
    .in_data         (in_data[0]),
    .in_credit_valid (credit_valid[0]),
    .in_credit_slot  (credit_slot[0]),
    .in_credit_count (credit_count[0]),
    .out_valid       (out_valid[0]),
    .out_type        (out_type[0]),
    .out_index       (out_index[0]),
    .out_data        (out_data[0]),
    .out_credit      (out_credit[0]),
    .cfg_valid       (config_valid & config_lane_mask[0]),
    .cfg_op          (config_op),
    .cfg_table       (config_table),
    .cfg_addr        (config_addr),
    .cfg_word        (config_word),
    .cfg_data        (config_data),
    .cfg_rvalid      (read_valid[0]),
    .cfg_rdata       (read_data[0])
  );

  rme_lane u_lane_1 (
    .clk             (clk),
    .rst             (rst),
    .test_se         (test_se),
    .lane_id         ({cluster_port, 1'b1}),
    .in_valid        (in_valid[1]),
    .in_slot         (in_slot[1]),
    .in_type         (in_type[1]),
    .in_count        (in_count[1]),
    .in_last         (in_last[1]),
    .in_data         (in_data[1]),
    .in_credit_valid (credit_valid[1]),
    .in_credit_slot  (credit_slot[1]),
    .in_credit_count (credit_count[1]),
    .out_valid       (out_valid[1]),
    .out_type        (out_type[1]),
    .out_index       (out_index[1]),
    .out_data        (out_data[1]),
    .out_credit      (out_credit[1]),
    .cfg_valid       (config_valid & config_lane_mask[1]),
    .cfg_op          (config_op),
    .cfg_table       (config_table),
    .cfg_addr        (config_addr),
    .cfg_word        (config_word),
    .cfg_data        (config_data),
    .cfg_rvalid      (read_valid[1]),
    .cfg_rdata       (read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Output port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      l0_in_credit_valid <= 1'b0;
      l1_in_credit_valid <= 1'b0;
      l0_out_valid       <= 1'b0;
      l1_out_valid       <= 1'b0;
      cfg_rvalid         <= 1'b0;
    end
    else begin
      l0_in_credit_valid <= credit_valid[0];
      l1_in_credit_valid <= credit_valid[1];
      l0_out_valid       <= out_valid[0];
      l1_out_valid       <= out_valid[1];
      cfg_rvalid         <= |read_valid;
    end
  end

  always_ff @(posedge clk) begin
    l0_in_credit_slot  <= credit_slot[0];
    l0_in_credit_count <= credit_count[0];
    l1_in_credit_slot  <= credit_slot[1];
    l1_in_credit_count <= credit_count[1];
    l0_out_type        <= out_type[0];
    l0_out_index       <= out_index[0];
    l0_out_data        <= out_data[0];
    l1_out_type        <= out_type[1];
    l1_out_index       <= out_index[1];
    l1_out_data        <= out_data[1];
    cfg_rdata          <= read_valid[0] ? read_data[0] : read_data[1];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Each lane's out link reaches the pins one cycle after the lane offers
  // it, which completes the six lane cycles of the report latency.
  a_out_port: assert property (@(posedge clk) disable iff (rst || !checks_on)
    (l0_out_valid == $past(out_valid[0])) && (l1_out_valid == $past(out_valid[1])));

endmodule
