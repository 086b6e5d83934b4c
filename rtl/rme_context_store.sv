// -----------------------------------------------------------------------------
// rme_context_store.sv : suspended flow contexts and their valid bits
// -----------------------------------------------------------------------------

module rme_context_store
  import rme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_se,

  input  logic                              rd_valid,
  input  logic [FLOW_W-1:0]                 rd_flow,
  output logic                              rd_data_valid,
  output logic [CONTEXT_W-1:0]              rd_data,

  input  logic [FLOW_W-1:0]                 query_flow,
  output logic                              query_suspended,

  input  logic [LANES-1:0]                  cb_valid,
  input  logic [LANES-1:0][1:0]             cb_index,
  input  logic [LANES-1:0][LINK_W-1:0]      cb_data,

  output logic [LANES-1:0]                  buffer_empty,
  output logic                              stored_valid,
  output logic [FLOW_W-1:0]                 stored_flow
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

  localparam int LANE_W = $clog2(LANES);
  localparam int BEATS  = CONTEXT_W / LINK_W;
  localparam int HALF_W = CONTEXT_W / 2;

  // ---------------------------------------------------------------------------
  // Context buffers, one per lane
  // ---------------------------------------------------------------------------

  // Each beat register is loaded through its own clock gate, which saves a
  // hold multiplexer on each of the 2048 buffer bits.
  logic [LANES-1:0][BEATS-1:0][LINK_W-1:0] buffer_data;
  logic [LANES-1:0][BEATS-1:0]             beat_clock;
  logic [LANES-1:0][2:0]                   buffer_count;
  logic [LANES-1:0]                        buffer_full;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic [LINK_W-1:0] beat;

      rme_clock_gate u_gate (
        .clk     (clk),
        .enable  (cb_valid[l] & (cb_index[l] == 2'(b))),
        .test_se (test_se),
        .gclk    (beat_clock[l][b])
      );

      always_ff @(posedge beat_clock[l][b]) begin
        beat <= cb_data[l];
      end

      assign buffer_data[l][b] = beat;
    end

    assign buffer_full[l]  = buffer_count[l] == 3'(BEATS);
    assign buffer_empty[l] = buffer_count[l] == 3'd0;
  end

  // ---------------------------------------------------------------------------
  // Write arbitration, round robin in cycles without a read
  // ---------------------------------------------------------------------------

  logic [LANE_W-1:0]       next_lane;
  logic [LANE_W-1:0]       grant;
  logic                    write;
  logic [FLOW_W-1:0]       write_flow;
  logic [LANES-1:0][2:0]   count_next;
  logic [LANES-1:0]        full_next;
  logic [LANE_W-1:0]       lane_next;
  logic [LANE_W-1:0]       grant_next;
  logic [LANES-1:0]        grant_select;

  // First full buffer at or after a lane, else that lane
  function automatic logic [LANE_W-1:0] first_full(input logic [LANES-1:0] full,
                                                   input logic [LANE_W-1:0] first);
    first_full = first;
    for (int i = LANES-1; i >= 0; i--) begin
      if (full[LANE_W'(32'(first) + i)]) begin
        first_full = LANE_W'(32'(first) + i);
      end
    end
  endfunction

  // The grant is a register, chosen a cycle ahead from the buffers' and the
  // pointer's next states, so that the 256-bit write-data select starts at
  // flip-flops, and it is kept one-hot as well (grant_select) for that
  // select. Chosen in the same cycle from the buffer counts, the select and
  // its hold cells missed setup into the macros by up to 168 ps at the top's
  // global route, and with a binary grant register its fanout tree still
  // missed by 69 ps (top run 6 trials). A read in the cycle of a write only
  // holds the write back; the grant still selects write data, but the
  // macros are not written and their address is the read's.
  assign write = (|buffer_full) & ~rd_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_next[l] = buffer_count[l];
      if (write && grant == LANE_W'(l)) begin
        count_next[l] = 3'd0;
      end
      else if (cb_valid[l]) begin
        count_next[l] = buffer_count[l] + 3'd1;
      end
      full_next[l] = count_next[l] == 3'(BEATS);
    end
    lane_next  = write ? grant + LANE_W'(1) : next_lane;
    grant_next = first_full(full_next, lane_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      next_lane    <= '0;
      grant        <= '0;
      grant_select <= LANES'(1);
    end
    else begin
      buffer_count <= count_next;
      next_lane    <= lane_next;
      grant        <= grant_next;
      grant_select <= LANES'(1) << grant_next;
    end
  end

  logic [CONTEXT_W-1:0] granted;

  always_comb begin
    granted = '0;
    for (int l = 0; l < LANES; l++) begin
      granted = granted | (buffer_data[l] & {CONTEXT_W{grant_select[l]}});
    end
  end

  assign write_flow = granted[CTX_FLOW +: FLOW_W];

  // ---------------------------------------------------------------------------
  // Store macros, read and written together
  // ---------------------------------------------------------------------------

  logic                    store_ce;
  logic                    store_we;
  logic [FLOW_W-1:0]       store_addr;
  logic [CONTEXT_W-1:0]    store_wdata;

  assign store_ce    = rd_valid | write;
  assign store_we    = ~rd_valid & write;
  assign store_addr  = rd_valid ? rd_flow : write_flow;
  assign store_wdata = granted;

  rme_sram_256x128 u_store_lo (
    .clk     (clk),
    .test_se (test_se),
    .ce      (store_ce),
    .we      (store_we),
    .addr    (store_addr),
    .wdata   (store_wdata[HALF_W-1:0]),
    .rdata   (rd_data[HALF_W-1:0])
  );

  rme_sram_256x128 u_store_hi (
    .clk     (clk),
    .test_se (test_se),
    .ce      (store_ce),
    .we      (store_we),
    .addr    (store_addr),
    .wdata   (store_wdata[CONTEXT_W-1:HALF_W]),
    .rdata   (rd_data[CONTEXT_W-1:HALF_W])
  );

  // ---------------------------------------------------------------------------
  // Valid bits, set by a write and cleared by a read
  // ---------------------------------------------------------------------------

  logic [FLOWS-1:0] suspended;

  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (rst) begin
        suspended[f] <= 1'b0;
      end
      else if (rd_valid && rd_flow == FLOW_W'(f)) begin
        suspended[f] <= 1'b0;
      end
      else if (write && write_flow == FLOW_W'(f)) begin
        suspended[f] <= 1'b1;
      end
    end
  end

  assign query_suspended = suspended[query_flow];

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
      stored_valid  <= 1'b0;
      stored_flow   <= '0;
    end
    else begin
      rd_data_valid <= rd_valid;
      stored_valid  <= write;
      if (write) begin
        stored_flow <= write_flow;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !rd_valid || suspended[rd_flow]);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    !write || !suspended[write_flow]);

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    grant == first_full(buffer_full, next_lane));

  assert property (@(posedge clk) disable iff (rst || !checks_on)
    grant_select == LANES'(1) << grant);

  for (genvar l = 0; l < LANES; l++) begin : g_beat_order
    assert property (@(posedge clk) disable iff (rst || !checks_on)
      !cb_valid[l] || !buffer_full[l] && cb_index[l] == buffer_count[l][1:0]);
  end

endmodule
