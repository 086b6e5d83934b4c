// -----------------------------------------------------------------------------
// rme_top.sv : match engine top with four clusters and spine
// -----------------------------------------------------------------------------

module rme_top
  import rme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Ingress stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tid,
  input  logic [3:0]   s_axis_tuser,

  // Report stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic [9:0]   test_si,
  output logic [9:0]   test_so
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Resets
  logic                           core_rst;
  logic                           apb_rst;
  logic                           core_in_reset_apb;
  logic                           apb_in_reset_core;
  logic                           partition_rst;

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
    if (!core_rst) begin
      reset_run <= 4'd0;
    end
    else if (reset_run != 4'd8) begin
      reset_run <= reset_run + 4'd1;
    end
    if (reset_run == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  // Ingress to dispatcher
  logic                           beat_valid;
  logic                           beat_ready;
  logic [127:0]                   beat_data;
  logic [15:0]                    beat_keep;
  logic                           beat_last;
  logic [7:0]                     beat_id;
  logic [3:0]                     beat_user;

  // Dispatcher in links and credits
  logic [LANES-1:0]               link_valid;
  logic [LANES-1:0][1:0]          link_slot;
  logic [LANES-1:0][1:0]          link_type;
  logic [LANES-1:0][2:0]          link_count;
  logic [LANES-1:0]               link_last;
  logic [LANES-1:0][LINK_W-1:0]   link_data;
  logic [LANES-1:0]               credit_valid;
  logic [LANES-1:0][1:0]          credit_slot;
  logic [LANES-1:0][2:0]          credit_count;

  // Partition pins, per lane
  logic [LANES-1:0]               pin_in_valid;
  logic [LANES-1:0][1:0]          pin_in_slot;
  logic [LANES-1:0][1:0]          pin_in_type;
  logic [LANES-1:0][2:0]          pin_in_count;
  logic [LANES-1:0]               pin_in_last;
  logic [LANES-1:0][LINK_W-1:0]   pin_in_data;
  logic [LANES-1:0]               pin_credit_valid;
  logic [LANES-1:0][1:0]          pin_credit_slot;
  logic [LANES-1:0][2:0]          pin_credit_count;
  logic [LANES-1:0]               pin_out_valid;
  logic [LANES-1:0]               pin_out_type;
  logic [LANES-1:0][1:0]          pin_out_index;
  logic [LANES-1:0][LINK_W-1:0]   pin_out_data;
  logic [LANES-1:0]               pin_out_credit;

  // Out-link registers
  logic [LANES-1:0]               near_valid;
  logic [LANES-1:0]               near_type;
  logic [LANES-1:0]               spine_valid;
  logic [LANES-1:0]               spine_type;
  logic [LANES-1:0][1:0]          spine_index;
  logic [LANES-1:0][LINK_W-1:0]   spine_data;

  // Report path
  logic [LANES-1:0]               report_valid;
  logic [LANES-1:0][RPT_EOS:0]    report_data;
  logic [LANES-1:0]               report_credit;
  logic                           arbiter_valid;
  logic                           arbiter_ready;
  logic [REPORT_W-1:0]            arbiter_data;
  logic                           arbiter_empty;
  logic                           queue_empty;
  logic                           ev_report;
  logic                           ev_lost;

  // Context store
  logic                           ctx_rd_valid;
  logic [FLOW_W-1:0]              ctx_rd_flow;
  logic                           ctx_rd_data_valid;
  logic [CONTEXT_W-1:0]           ctx_rd_data;
  logic [FLOW_W-1:0]              ctx_query_flow;
  logic                           ctx_query_suspended;
  logic [LANES-1:0]               context_valid;
  logic [LANES-1:0]               ctx_buffer_empty;
  logic                           ctx_stored_valid;
  logic [FLOW_W-1:0]              ctx_stored_flow;

  // Dispatcher status and events
  logic                           enable;
  logic                           dispatcher_idle;
  logic [4:0]                     ev_bytes;
  logic                           ev_error;
  logic                           ev_evict;
  logic                           path_idle;

  // Register crossing
  logic                           request_start;
  logic                           request_drop;
  logic                           request_write;
  logic [11:0]                    request_addr;
  logic [31:0]                    request_wdata;
  logic [3:0]                     request_strb;
  logic                           request_idle;
  logic                           request_done;
  logic [31:0]                    response_rdata;
  logic                           response_error;
  logic                           access_take;
  logic                           access_write;
  logic [11:0]                    access_addr;
  logic [31:0]                    access_wdata;
  logic [3:0]                     access_strb;
  logic                           access_complete;
  logic [31:0]                    access_rdata;
  logic                           access_error;

  // Config links
  logic [CLUSTERS-1:0]            cfg_valid;
  logic [CLUSTERS-1:0][1:0]       cfg_lane_mask;
  logic [1:0]                     cfg_op;
  logic [1:0]                     cfg_table;
  logic [7:0]                     cfg_addr;
  logic [1:0]                     cfg_word;
  logic [31:0]                    cfg_data;
  logic [CLUSTERS-1:0]            cfg_rvalid;
  logic [CLUSTERS-1:0][31:0]      cfg_rdata;
  logic [CLUSTERS-1:0]            pin_cfg_valid;
  logic [CLUSTERS-1:0][1:0]       pin_cfg_op;
  logic [CLUSTERS-1:0][1:0]       pin_cfg_lane_mask;
  logic [CLUSTERS-1:0][1:0]       pin_cfg_table;
  logic [CLUSTERS-1:0][7:0]       pin_cfg_addr;
  logic [CLUSTERS-1:0][1:0]       pin_cfg_word;
  logic [CLUSTERS-1:0][31:0]      pin_cfg_data;
  logic [CLUSTERS-1:0]            pin_cfg_rvalid;
  logic [CLUSTERS-1:0][31:0]      pin_cfg_rdata;

  // Partition scan ports, stitched after synthesis
  logic [CLUSTERS-1:0][7:0]       cluster_test_so;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  rme_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .rst     (core_rst)
  );

  rme_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .rst     (apb_rst)
  );

  rme_synchronizer u_core_reset_to_apb (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset_apb)
  );

  rme_synchronizer u_apb_reset_to_core (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_in_reset_core)
  );

  always_ff @(posedge clk) begin
    partition_rst <= core_rst;
  end

  // ---------------------------------------------------------------------------
  // Ingress and dispatcher
  // ---------------------------------------------------------------------------

  rme_ingress u_ingress (
    .clk           (clk),
    .rst           (core_rst),
    .test_se       (test_se),
    .enable        (enable),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tuser  (s_axis_tuser),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_data      (beat_data),
    .out_keep      (beat_keep),
    .out_last      (beat_last),
    .out_id        (beat_id),
    .out_user      (beat_user)
  );

  rme_dispatcher u_dispatcher (
    .clk                 (clk),
    .rst                 (core_rst),
    .enable              (enable),
    .in_valid            (beat_valid),
    .in_ready            (beat_ready),
    .in_data             (beat_data),
    .in_keep             (beat_keep),
    .in_last             (beat_last),
    .in_id               (beat_id),
    .in_user             (beat_user),
    .link_valid          (link_valid),
    .link_slot           (link_slot),
    .link_type           (link_type),
    .link_count          (link_count),
    .link_last           (link_last),
    .link_data           (link_data),
    .credit_valid        (credit_valid),
    .credit_slot         (credit_slot),
    .credit_count        (credit_count),
    .ctx_rd_valid        (ctx_rd_valid),
    .ctx_rd_flow         (ctx_rd_flow),
    .ctx_rd_data_valid   (ctx_rd_data_valid),
    .ctx_rd_data         (ctx_rd_data),
    .ctx_query_flow      (ctx_query_flow),
    .ctx_query_suspended (ctx_query_suspended),
    .ctx_buffer_empty    (ctx_buffer_empty),
    .ctx_stored_valid    (ctx_stored_valid),
    .ctx_stored_flow     (ctx_stored_flow),
    .ev_bytes            (ev_bytes),
    .ev_error            (ev_error),
    .ev_evict            (ev_evict),
    .idle                (dispatcher_idle)
  );

  // ---------------------------------------------------------------------------
  // Lane links
  // ---------------------------------------------------------------------------

  // Every link has one register next to the partition pins. The out link
  // has a second in the spine, because the arbiter and context store sit at
  // the die center.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic              in_valid_q;
    logic [1:0]        in_slot_q;
    logic [1:0]        in_type_q;
    logic [2:0]        in_count_q;
    logic              in_last_q;
    logic [LINK_W-1:0] in_data_q;
    logic              in_clk;
    logic              credit_valid_q;
    logic [1:0]        credit_slot_q;
    logic [2:0]        credit_count_q;
    logic              near_valid_q;
    logic              near_type_q;
    logic [1:0]        near_index_q;
    logic [LINK_W-1:0] near_data_q;
    logic              near_clk;
    logic              spine_valid_q;
    logic              spine_type_q;
    logic [1:0]        spine_index_q;
    logic [LINK_W-1:0] spine_data_q;
    logic              spine_clk;
    logic              out_credit_q;

    // In link
    always_ff @(posedge clk) begin
      if (core_rst) begin
        in_valid_q <= 1'b0;
      end
      else begin
        in_valid_q <= link_valid[l];
      end
    end

    rme_clock_gate u_gate_in (
      .clk     (clk),
      .enable  (link_valid[l]),
      .test_se (test_se),
      .gclk    (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_slot_q  <= link_slot[l];
      in_type_q  <= link_type[l];
      in_count_q <= link_count[l];
      in_last_q  <= link_last[l];
      in_data_q  <= link_data[l];
    end

    assign pin_in_valid[l] = in_valid_q;
    assign pin_in_slot[l]  = in_slot_q;
    assign pin_in_type[l]  = in_type_q;
    assign pin_in_count[l] = in_count_q;
    assign pin_in_last[l]  = in_last_q;
    assign pin_in_data[l]  = in_data_q;

    // Slot buffer credits
    always_ff @(posedge clk) begin
      if (core_rst) begin
        credit_valid_q <= 1'b0;
      end
      else begin
        credit_valid_q <= pin_credit_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      credit_slot_q  <= pin_credit_slot[l];
      credit_count_q <= pin_credit_count[l];
    end

    assign credit_valid[l] = credit_valid_q;
    assign credit_slot[l]  = credit_slot_q;
    assign credit_count[l] = credit_count_q;

    // Out link, register next to the partition
    always_ff @(posedge clk) begin
      if (core_rst) begin
        near_valid_q <= 1'b0;
      end
      else begin
        near_valid_q <= pin_out_valid[l];
      end
    end

    rme_clock_gate u_gate_near (
      .clk     (clk),
      .enable  (pin_out_valid[l]),
      .test_se (test_se),
      .gclk    (near_clk)
    );

    always_ff @(posedge near_clk) begin
      near_type_q  <= pin_out_type[l];
      near_index_q <= pin_out_index[l];
      near_data_q  <= pin_out_data[l];
    end

    assign near_valid[l] = near_valid_q;
    assign near_type[l]  = near_type_q;

    // Out link, register in the spine
    always_ff @(posedge clk) begin
      if (core_rst) begin
        spine_valid_q <= 1'b0;
      end
      else begin
        spine_valid_q <= near_valid_q;
      end
    end

    rme_clock_gate u_gate_spine (
      .clk     (clk),
      .enable  (near_valid_q),
      .test_se (test_se),
      .gclk    (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_type_q  <= near_type_q;
      spine_index_q <= near_index_q;
      spine_data_q  <= near_data_q;
    end

    assign spine_valid[l] = spine_valid_q;
    assign spine_type[l]  = spine_type_q;
    assign spine_index[l] = spine_index_q;
    assign spine_data[l]  = spine_data_q;

    // Reports to the arbiter, context beats to the store
    assign report_valid[l]  = spine_valid_q & (spine_type_q == OUT_REPORT);
    assign report_data[l]   = spine_data_q[RPT_EOS:0];
    assign context_valid[l] = spine_valid_q & (spine_type_q == OUT_CONTEXT);

    // Report credit
    always_ff @(posedge clk) begin
      if (core_rst) begin
        out_credit_q <= 1'b0;
      end
      else begin
        out_credit_q <= report_credit[l];
      end
    end

    assign pin_out_credit[l] = out_credit_q;
  end

  // ---------------------------------------------------------------------------
  // Clusters
  // ---------------------------------------------------------------------------

  rme_cluster u_cluster_0 (
    .clk                (clk),
    .core_rst           (partition_rst),
    .cluster_id         (2'd0),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (8'h00),
    .test_so            (cluster_test_so[0]),
    .l0_in_valid        (pin_in_valid[0]),
    .l0_in_slot         (pin_in_slot[0]),
    .l0_in_type         (pin_in_type[0]),
    .l0_in_count        (pin_in_count[0]),
    .l0_in_last         (pin_in_last[0]),
    .l0_in_data         (pin_in_data[0]),
    .l0_in_credit_valid (pin_credit_valid[0]),
    .l0_in_credit_slot  (pin_credit_slot[0]),
    .l0_in_credit_count (pin_credit_count[0]),
    .l0_out_valid       (pin_out_valid[0]),
    .l0_out_type        (pin_out_type[0]),
    .l0_out_index       (pin_out_index[0]),
    .l0_out_data        (pin_out_data[0]),
    .l0_out_credit      (pin_out_credit[0]),
    .l1_in_valid        (pin_in_valid[1]),
    .l1_in_slot         (pin_in_slot[1]),
    .l1_in_type         (pin_in_type[1]),
    .l1_in_count        (pin_in_count[1]),
    .l1_in_last         (pin_in_last[1]),
    .l1_in_data         (pin_in_data[1]),
    .l1_in_credit_valid (pin_credit_valid[1]),
    .l1_in_credit_slot  (pin_credit_slot[1]),
    .l1_in_credit_count (pin_credit_count[1]),
    .l1_out_valid       (pin_out_valid[1]),
    .l1_out_type        (pin_out_type[1]),
    .l1_out_index       (pin_out_index[1]),
    .l1_out_data        (pin_out_data[1]),
    .l1_out_credit      (pin_out_credit[1]),
    .cfg_valid          (pin_cfg_valid[0]),
    .cfg_op             (pin_cfg_op[0]),
    .cfg_lane_mask      (pin_cfg_lane_mask[0]),
    .cfg_table          (pin_cfg_table[0]),
    .cfg_addr           (pin_cfg_addr[0]),
    .cfg_word           (pin_cfg_word[0]),
    .cfg_data           (pin_cfg_data[0]),
    .cfg_rvalid         (pin_cfg_rvalid[0]),
    .cfg_rdata          (pin_cfg_rdata[0])
  );

  rme_cluster u_cluster_1 (
    .clk                (clk),
    .core_rst           (partition_rst),
    .cluster_id         (2'd1),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (8'h00),
    .test_so            (cluster_test_so[1]),
    .l0_in_valid        (pin_in_valid[2]),
    .l0_in_slot         (pin_in_slot[2]),
    .l0_in_type         (pin_in_type[2]),
    .l0_in_count        (pin_in_count[2]),
    .l0_in_last         (pin_in_last[2]),
    .l0_in_data         (pin_in_data[2]),
    .l0_in_credit_valid (pin_credit_valid[2]),
    .l0_in_credit_slot  (pin_credit_slot[2]),
    .l0_in_credit_count (pin_credit_count[2]),
    .l0_out_valid       (pin_out_valid[2]),
    .l0_out_type        (pin_out_type[2]),
    .l0_out_index       (pin_out_index[2]),
    .l0_out_data        (pin_out_data[2]),
    .l0_out_credit      (pin_out_credit[2]),
    .l1_in_valid        (pin_in_valid[3]),
    .l1_in_slot         (pin_in_slot[3]),
    .l1_in_type         (pin_in_type[3]),
    .l1_in_count        (pin_in_count[3]),
    .l1_in_last         (pin_in_last[3]),
    .l1_in_data         (pin_in_data[3]),
    .l1_in_credit_valid (pin_credit_valid[3]),
    .l1_in_credit_slot  (pin_credit_slot[3]),
    .l1_in_credit_count (pin_credit_count[3]),
    .l1_out_valid       (pin_out_valid[3]),
    .l1_out_type        (pin_out_type[3]),
    .l1_out_index       (pin_out_index[3]),
    .l1_out_data        (pin_out_data[3]),
    .l1_out_credit      (pin_out_credit[3]),
    .cfg_valid          (pin_cfg_valid[1]),
    .cfg_op             (pin_cfg_op[1]),
    .cfg_lane_mask      (pin_cfg_lane_mask[1]),
    .cfg_table          (pin_cfg_table[1]),
    .cfg_addr           (pin_cfg_addr[1]),
    .cfg_word           (pin_cfg_word[1]),
    .cfg_data           (pin_cfg_data[1]),
    .cfg_rvalid         (pin_cfg_rvalid[1]),
    .cfg_rdata          (pin_cfg_rdata[1])
  );

  rme_cluster u_cluster_2 (
    .clk                (clk),
    .core_rst           (partition_rst),
    .cluster_id         (2'd2),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (8'h00),
    .test_so            (cluster_test_so[2]),
    .l0_in_valid        (pin_in_valid[4]),
    .l0_in_slot         (pin_in_slot[4]),
    .l0_in_type         (pin_in_type[4]),
    .l0_in_count        (pin_in_count[4]),
    .l0_in_last         (pin_in_last[4]),
    .l0_in_data         (pin_in_data[4]),
    .l0_in_credit_valid (pin_credit_valid[4]),
    .l0_in_credit_slot  (pin_credit_slot[4]),
    .l0_in_credit_count (pin_credit_count[4]),
    .l0_out_valid       (pin_out_valid[4]),
    .l0_out_type        (pin_out_type[4]),
    .l0_out_index       (pin_out_index[4]),
    .l0_out_data        (pin_out_data[4]),
    .l0_out_credit      (pin_out_credit[4]),
    .l1_in_valid        (pin_in_valid[5]),
    .l1_in_slot         (pin_in_slot[5]),
    .l1_in_type         (pin_in_type[5]),
    .l1_in_count        (pin_in_count[5]),
    .l1_in_last         (pin_in_last[5]),
    .l1_in_data         (pin_in_data[5]),
    .l1_in_credit_valid (pin_credit_valid[5]),
    .l1_in_credit_slot  (pin_credit_slot[5]),
    .l1_in_credit_count (pin_credit_count[5]),
    .l1_out_valid       (pin_out_valid[5]),
    .l1_out_type        (pin_out_type[5]),
    .l1_out_index       (pin_out_index[5]),
    .l1_out_data        (pin_out_data[5]),
    .l1_out_credit      (pin_out_credit[5]),
    .cfg_valid          (pin_cfg_valid[2]),
    .cfg_op             (pin_cfg_op[2]),
    .cfg_lane_mask      (pin_cfg_lane_mask[2]),
    .cfg_table          (pin_cfg_table[2]),
    .cfg_addr           (pin_cfg_addr[2]),
    .cfg_word           (pin_cfg_word[2]),
    .cfg_data           (pin_cfg_data[2]),
    .cfg_rvalid         (pin_cfg_rvalid[2]),
    .cfg_rdata          (pin_cfg_rdata[2])
  );

  rme_cluster u_cluster_3 (
    .clk                (clk),
    .core_rst           (partition_rst),
    .cluster_id         (2'd3),
    .test_mode          (test_mode),
    .test_se            (test_se),
    .test_si            (8'h00),
    .test_so            (cluster_test_so[3]),
    .l0_in_valid        (pin_in_valid[6]),
    .l0_in_slot         (pin_in_slot[6]),
    .l0_in_type         (pin_in_type[6]),
    .l0_in_count        (pin_in_count[6]),
    .l0_in_last         (pin_in_last[6]),
    .l0_in_data         (pin_in_data[6]),
    .l0_in_credit_valid (pin_credit_valid[6]),
    .l0_in_credit_slot  (pin_credit_slot[6]),
    .l0_in_credit_count (pin_credit_count[6]),
    .l0_out_valid       (pin_out_valid[6]),
    .l0_out_type        (pin_out_type[6]),
    .l0_out_index       (pin_out_index[6]),
    .l0_out_data        (pin_out_data[6]),
    .l0_out_credit      (pin_out_credit[6]),
    .l1_in_valid        (pin_in_valid[7]),
    .l1_in_slot         (pin_in_slot[7]),
    .l1_in_type         (pin_in_type[7]),
    .l1_in_count        (pin_in_count[7]),
    .l1_in_last         (pin_in_last[7]),
    .l1_in_data         (pin_in_data[7]),
    .l1_in_credit_valid (pin_credit_valid[7]),
    .l1_in_credit_slot  (pin_credit_slot[7]),
    .l1_in_credit_count (pin_credit_count[7]),
    .l1_out_valid       (pin_out_valid[7]),
    .l1_out_type        (pin_out_type[7]),
    .l1_out_index       (pin_out_index[7]),
    .l1_out_data        (pin_out_data[7]),
    .l1_out_credit      (pin_out_credit[7]),
    .cfg_valid          (pin_cfg_valid[3]),
    .cfg_op             (pin_cfg_op[3]),
    .cfg_lane_mask      (pin_cfg_lane_mask[3]),
    .cfg_table          (pin_cfg_table[3]),
    .cfg_addr           (pin_cfg_addr[3]),
    .cfg_word           (pin_cfg_word[3]),
    .cfg_data           (pin_cfg_data[3]),
    .cfg_rvalid         (pin_cfg_rvalid[3]),
    .cfg_rdata          (pin_cfg_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Report path
  // ---------------------------------------------------------------------------

  rme_report_arbiter u_report_arbiter (
    .clk       (clk),
    .rst       (core_rst),
    .test_se   (test_se),
    .in_valid  (report_valid),
    .in_data   (report_data),
    .in_credit (report_credit),
    .out_valid (arbiter_valid),
    .out_ready (arbiter_ready),
    .out_data  (arbiter_data),
    .empty     (arbiter_empty)
  );

  rme_report_queue u_report_queue (
    .clk           (clk),
    .rst           (core_rst),
    .test_se       (test_se),
    .in_valid      (arbiter_valid),
    .in_ready      (arbiter_ready),
    .in_data       (arbiter_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .ev_report     (ev_report),
    .ev_lost       (ev_lost),
    .empty         (queue_empty)
  );

  // ---------------------------------------------------------------------------
  // Context store
  // ---------------------------------------------------------------------------

  rme_context_store u_context_store (
    .clk             (clk),
    .rst             (core_rst),
    .test_se         (test_se),
    .rd_valid        (ctx_rd_valid),
    .rd_flow         (ctx_rd_flow),
    .rd_data_valid   (ctx_rd_data_valid),
    .rd_data         (ctx_rd_data),
    .query_flow      (ctx_query_flow),
    .query_suspended (ctx_query_suspended),
    .cb_valid        (context_valid),
    .cb_index        (spine_index),
    .cb_data         (spine_data),
    .buffer_empty    (ctx_buffer_empty),
    .stored_valid    (ctx_stored_valid),
    .stored_flow     (ctx_stored_flow)
  );

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  rme_apb_regs u_apb_regs (
    .pclk           (pclk),
    .rst            (apb_rst),
    .core_in_reset  (core_in_reset_apb),
    .test_se        (test_se),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request_start  (request_start),
    .request_drop   (request_drop),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .request_idle   (request_idle),
    .request_done   (request_done),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  rme_cdc_handshake u_cdc_handshake (
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .request_start   (request_start),
    .request_drop    (request_drop),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .request_idle    (request_idle),
    .request_done    (request_done),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .clk             (clk),
    .core_rst        (core_rst),
    .apb_in_reset    (apb_in_reset_core),
    .access_take     (access_take),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .access_complete (access_complete),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .test_se         (test_se)
  );

  // The whole path must be empty for IDLE. The OR is registered, because
  // its inputs come from all over the spine.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      path_idle <= 1'b0;
    end
    else begin
      path_idle <= dispatcher_idle
                 & arbiter_empty
                 & queue_empty
                 & (&ctx_buffer_empty)
                 & ~(|pin_in_valid)
                 & ~(|credit_valid)
                 & ~(|near_valid)
                 & ~(|spine_valid);
    end
  end

  rme_config u_config (
    .clk             (clk),
    .rst             (core_rst),
    .test_se         (test_se),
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

  // ---------------------------------------------------------------------------
  // Config link registers
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic        command_valid_q;
    logic [1:0]  command_op_q;
    logic [1:0]  command_lane_mask_q;
    logic [1:0]  command_table_q;
    logic [7:0]  command_addr_q;
    logic [1:0]  command_word_q;
    logic [31:0] command_data_q;
    logic        command_clk;
    logic        read_valid_q;
    logic [31:0] read_data_q;
    logic        read_clk;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        command_valid_q <= 1'b0;
        read_valid_q    <= 1'b0;
      end
      else begin
        command_valid_q <= cfg_valid[c];
        read_valid_q    <= pin_cfg_rvalid[c];
      end
    end

    rme_clock_gate u_gate_command (
      .clk     (clk),
      .enable  (cfg_valid[c]),
      .test_se (test_se),
      .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
      command_op_q        <= cfg_op;
      command_lane_mask_q <= cfg_lane_mask[c];
      command_table_q     <= cfg_table;
      command_addr_q      <= cfg_addr;
      command_word_q      <= cfg_word;
      command_data_q      <= cfg_data;
    end

    rme_clock_gate u_gate_read (
      .clk     (clk),
      .enable  (pin_cfg_rvalid[c]),
      .test_se (test_se),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= pin_cfg_rdata[c];
    end

    assign pin_cfg_valid[c]     = command_valid_q;
    assign pin_cfg_op[c]        = command_op_q;
    assign pin_cfg_lane_mask[c] = command_lane_mask_q;
    assign pin_cfg_table[c]     = command_table_q;
    assign pin_cfg_addr[c]      = command_addr_q;
    assign pin_cfg_word[c]      = command_word_q;
    assign pin_cfg_data[c]      = command_data_q;
    assign cfg_rvalid[c]        = read_valid_q;
    assign cfg_rdata[c]         = read_data_q;
  end

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  assign test_so = 10'h000;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) !(core_rst && (s_axis_tready || m_axis_tvalid)));

  // A report that is alone on the out links, with nothing ahead of it in the
  // link registers, the arbiter or the queue, leaves in exactly 5 cycles.
  for (genvar l = 0; l < LANES; l++) begin : g_latency
    assert property (@(posedge clk) disable iff (core_rst || !checks_on)
      !($past(pin_out_valid[l] && (pin_out_type[l] == OUT_REPORT)
              && ((pin_out_valid & ~pin_out_type) == LANES'(1 << l))
              && !(|(near_valid & ~near_type))
              && !(|(spine_valid & ~spine_type))
              && arbiter_empty
              && queue_empty, 5)
        && !$past(core_rst, 1) && !$past(core_rst, 2) && !$past(core_rst, 3)
        && !$past(core_rst, 4) && !$past(core_rst, 5))
      || (m_axis_tvalid && (m_axis_tdata == $past(pin_out_data[l], 5))));
  end

endmodule
