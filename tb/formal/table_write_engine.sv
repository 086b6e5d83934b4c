// -----------------------------------------------------------------------------
// table_write_engine.sv : config unit completes table writes after the lanes
// -----------------------------------------------------------------------------

// The top is taken with its partitions, spine units, APB slave and
// crossing cut out, so that the crossing's outputs are free inputs under
// the crossing's rules, which table_write_crossing.sv proves.
// Each partition is replaced by lane_table_writes on its config pins. The
// claims are that the engine sends the rows of a TABLE_CMD write taken by
// the unit in order (every row for a fill), that every addressed lane
// writes each row a fixed number of cycles after its command, and that the
// unit completes the access only after the last of those writes. The unit
// must also complete only an access that it has taken. DRAIN_CYCLES is the
// engine's count from its last row command to its completion, 16 in the
// design. WITHOUT_LANE_MODEL lets the lanes write at any time, or never.
// Read with the Yosys front end, which takes the widths as numbers.
module table_write_engine (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb
);

`ifndef DRAIN_CYCLES
  `define DRAIN_CYCLES 16
`endif

  localparam logic [4:0] DRAIN_CYCLES = `DRAIN_CYCLES;

  // The APB slave and crossing are cut out, so the APB inputs reach nothing.
  apb_harness harness (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pready  (),
    .apb_pslverr (),
    .in_access   ()
  );

  // Nets of the top that the script joins after flattening
  logic        core_rst;
  logic        partition_rst;
  logic [3:0]  pin_valid;
  logic [7:0]  pin_op;
  logic [7:0]  pin_lane_mask;
  logic [7:0]  pin_table;
  logic [31:0] pin_addr;
  logic        access_take;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_complete;
  logic [2:0]  engine_state;
  logic        engine_done;
  logic        send;
  logic [7:0]  command_addr;
  logic [7:0]  engine_row;
  logic [3:0]  engine_drain;
  logic [7:0]  cmd_row;
  logic [1:0]  cmd_table;
  logic        cmd_write;
  logic        cmd_fill;
  logic [7:0]  cmd_lane_mask;

  // ---------------------------------------------------------------------------
  // Crossing outputs
  // ---------------------------------------------------------------------------

  // They change only in the step of a rising clk edge.
  logic        clk_last      = 1'b0;
  logic [49:0] crossing;
  logic [49:0] crossing_last = 50'h0;

  assign crossing = {access_take, access_write, access_addr, access_wdata, access_strb};

  always @($global_clock) begin
    clk_last      <= clk;
    crossing_last <= crossing;
  end

  always @(*) begin
    assume ((clk && !clk_last) || crossing == crossing_last);
  end

  // ---------------------------------------------------------------------------
  // Crossing rules
  // ---------------------------------------------------------------------------

  // No take in a core reset, and none while an earlier take is still to be
  // completed. A completion in the cycle of its take counts.
  logic outstanding = 1'b0;

  always_ff @(posedge clk) begin
    outstanding <= !core_rst && (outstanding || access_take) && !access_complete;
  end

  always @(*) begin
    assume (!(access_take && core_rst));
    assume (!(access_take && outstanding));
  end

  // ---------------------------------------------------------------------------
  // Access of the latest take
  // ---------------------------------------------------------------------------

  logic       take_table_write;
  logic       op_table_write = 1'b0;
  logic [7:0] op_row         = 8'h00;
  logic [1:0] op_table       = 2'd0;
  logic       op_fill        = 1'b0;
  logic [7:0] op_lane_mask   = 8'h00;

  assign take_table_write = access_write && access_addr == 12'h100 && access_strb == 4'hF && access_wdata[10];

  always_ff @(posedge clk) begin
    if (access_take) begin
      op_table_write <= take_table_write;
      op_row         <= access_wdata[7:0];
      op_table       <= access_wdata[9:8];
      op_fill        <= access_wdata[11];
      op_lane_mask   <= access_wdata[23:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Partition c writes table t of its lane l where bit 8c+4l+t is set, at
  // bits 32c+8t+7:32c+8t of the address.
  logic [31:0]  write;
  logic [127:0] write_addr;

  for (genvar c = 0; c < 4; c++) begin : g_partition
`ifdef WITHOUT_LANE_MODEL
    (* anyseq *) logic [7:0]  free_write;
    (* anyseq *) logic [31:0] free_addr;

    assign write[8*c +: 8]        = free_write;
    assign write_addr[32*c +: 32] = free_addr;
`else
    lane_table_writes model (
      .clk           (clk),
      .core_rst      (partition_rst),
      .cfg_valid     (pin_valid[c]),
      .cfg_op        (pin_op[2*c +: 2]),
      .cfg_lane_mask (pin_lane_mask[2*c +: 2]),
      .cfg_table     (pin_table[2*c +: 2]),
      .cfg_addr      (pin_addr[8*c +: 8]),
      .write         (write[8*c +: 8]),
      .write_addr    (write_addr[32*c +: 32])
    );
`endif
  end

  // ---------------------------------------------------------------------------
  // Rows sent
  // ---------------------------------------------------------------------------

  // ENGINE_DATA is 1, ENGINE_ROWS 2 and ENGINE_DRAIN 3.
  logic       row_send;
  logic [7:0] next_row  = 8'h00;
  logic       rows_sent = 1'b0;

  assign row_send = send && engine_state == 3'd2;

  always_ff @(posedge clk) begin
    if (access_take) begin
      next_row  <= 8'h00;
      rows_sent <= 1'b0;
    end
    else if (row_send) begin
      next_row  <= next_row + 8'h01;
      rows_sent <= !op_fill || next_row == 8'hFF;
    end
  end

  // ---------------------------------------------------------------------------
  // Row commands in flight
  // ---------------------------------------------------------------------------

  // Bit k-1 holds the row command sent k cycles ago, for k = 1 to 6. The
  // lanes write it at k = 4 (byte class), 5 (next state, opcode index) or
  // 6 (opcode). A core reset on the way may drop it, and the unit then
  // never completes the access. A take starts afresh.
  logic [5:0]  flight_valid = 6'h00;
  logic [5:0]  flight_reset = 6'h00;
  logic [47:0] flight_row;
  logic [2:0]  write_stage;
  logic        stage_valid;
  logic        stage_reset;
  logic [7:0]  stage_row;
  logic [5:0]  pending;

  always_ff @(posedge clk) begin
    flight_valid <= {flight_valid[4:0] & ~{5{access_take}}, row_send};
    flight_reset <= {flight_reset[4:0] | {5{core_rst}}, core_rst};
    flight_row   <= {flight_row[39:0], command_addr};
  end

  always @(*) begin
    case (op_table)
      2'd0:    {write_stage, stage_valid, stage_reset, stage_row} = {3'd4, flight_valid[3], flight_reset[3], flight_row[31:24]};
      2'd3:    {write_stage, stage_valid, stage_reset, stage_row} = {3'd6, flight_valid[5], flight_reset[5], flight_row[47:40]};
      default: {write_stage, stage_valid, stage_reset, stage_row} = {3'd5, flight_valid[4], flight_reset[4], flight_row[39:32]};
    endcase
  end

  for (genvar k = 1; k <= 6; k++) begin : g_stage
    assign pending[k-1] = flight_valid[k-1] && 3'(k) <= write_stage;
  end

  // ---------------------------------------------------------------------------
  // Drain length
  // ---------------------------------------------------------------------------

  // Cycles since the engine sent its latest row command
  logic [4:0] since_row = 5'd31;

  always_ff @(posedge clk) begin
    if (row_send) begin
      since_row <= 5'd1;
    end
    else if (since_row != 5'd31) begin
      since_row <= since_row + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim
  // ---------------------------------------------------------------------------

  logic table_complete;

  assign table_complete = access_complete && !access_take && op_table_write;

  // Completions, row order and drain length
  always @(*) begin
    assert (!access_complete || outstanding || access_take);
    assert (!(access_complete && access_take && take_table_write));
    assert (!(row_send && op_table_write) || (!rows_sent && command_addr == (op_fill ? next_row : op_row)));
    assert (!table_complete || (rows_sent && pending == 6'h00));
    assert (!(engine_done && engine_state == 3'd3) || since_row == DRAIN_CYCLES);
  end

  // Every addressed lane writes the row in its table's stage.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_claim
    logic [4:0] macro;
    logic [3:0] table_index;

    assign macro       = {3'(lane), op_table};
    assign table_index = {2'(lane / 2), op_table};

    always @(*) begin
      assert (!(op_table_write && op_lane_mask[lane] && stage_valid && !stage_reset)
              || (write[macro] && write_addr[8*table_index +: 8] == stage_row));
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // ENGINE_IDLE is 0 and ENGINE_REGISTER 6. In the drain, the cycles since
  // the last row are the engine's count plus DRAIN_CYCLES - 15.
  logic table_state;
  logic op_same;

  assign table_state = engine_state == 3'd1 || engine_state == 3'd2 || engine_state == 3'd3;
  assign op_same     = cmd_write && cmd_row == op_row && cmd_table == op_table && cmd_fill == op_fill
                    && cmd_lane_mask == op_lane_mask;

  always @(*) begin
    assert (engine_state <= 3'd6);
    assert (outstanding == (engine_state != 3'd0));
    assert (!outstanding || table_state == op_table_write);
    assert (!table_state || op_same);
    assert (engine_state != 3'd1 || (next_row == 8'h00 && !rows_sent && engine_row == 8'h00 && flight_valid == 6'h00));
    assert (engine_state != 3'd2 || (next_row == engine_row && !rows_sent && (op_fill || next_row == 8'h00)));
    assert (engine_state != 3'd3 || (next_row == engine_row && rows_sent && (op_fill || next_row == 8'h01)));
    assert (engine_state != 3'd3 || (since_row == 5'(engine_drain) + DRAIN_CYCLES - 5'd15 && since_row <= DRAIN_CYCLES));
  end

endmodule
