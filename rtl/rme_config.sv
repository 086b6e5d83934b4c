// -----------------------------------------------------------------------------
// rme_config.sv : register map, counters and table-access engine
// -----------------------------------------------------------------------------

module rme_config
  import rme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_se,

  // Register access from the crossing
  input  logic                access_take,
  input  logic                access_write,
  input  logic [11:0]         access_addr,
  input  logic [31:0]         access_wdata,
  input  logic [3:0]          access_strb,
  output logic                access_complete,
  output logic [31:0]         access_rdata,
  output logic                access_error,

  // Control and status
  output logic                enable,
  input  logic                path_idle,

  // Counter events
  input  logic [4:0]          ev_bytes,
  input  logic                ev_error,
  input  logic                ev_evict,
  input  logic                ev_report,
  input  logic                ev_lost,

  // Config links, one per cluster
  output logic [3:0]          cfg_valid,
  output logic [3:0][1:0]     cfg_lane_mask,
  output logic [1:0]          cfg_op,
  output logic [1:0]          cfg_table,
  output logic [7:0]          cfg_addr,
  output logic [1:0]          cfg_word,
  output logic [31:0]         cfg_data,
  input  logic [3:0]          cfg_rvalid,
  input  logic [3:0][31:0]    cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h524D_4501;

  localparam int COUNTERS      = 5;
  localparam int COUNT_BYTES   = 0;
  localparam int COUNT_REPORTS = 1;
  localparam int COUNT_LOST    = 2;
  localparam int COUNT_ERRORS  = 3;
  localparam int COUNT_EVICTS  = 4;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DATA,
    ENGINE_ROWS,
    ENGINE_DRAIN,
    ENGINE_READ,
    ENGINE_READ_WAIT,
    ENGINE_REGISTER
  } engine_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                         aligned;
  logic                         select_id;
  logic                         select_control;
  logic                         select_status;
  logic [COUNTERS-1:0]          select_counter;
  logic                         select_group;
  logic                         select_table_cmd;
  logic                         select_wdata;
  logic                         select_rdata;
  logic [2:0]                   group_index;
  logic [1:0]                   word_index;
  logic                         mapped;
  logic                         read_only;
  logic                         access_fault;
  logic                         write_ok;
  logic                         start_table;
  logic                         start_group;
  logic [31:0]                  read_value;
  logic [31:0]                  strobe_mask;

  logic [31:0]                  counter [COUNTERS];
  logic [31:0]                  counter_step [COUNTERS];
  logic [COUNTERS-1:0]          counter_load;
  logic [COUNTERS-1:0]          counter_clk;
  logic [4:0]                   ev_bytes_q;
  logic                         ev_error_q;
  logic                         ev_evict_q;
  logic                         ev_report_q;
  logic                         ev_lost_q;

  logic [4:0]                   quiet_count;
  logic                         status_idle;

  logic [GROUPS-1:0][STATE_W-1:0] group_start;

  logic [7:0]                   cmd_row;
  logic [1:0]                   cmd_table;
  logic                         cmd_write;
  logic                         cmd_fill;
  logic [2:0]                   cmd_read_lane;
  logic [7:0]                   cmd_lane_mask;
  logic [31:0]                  table_cmd_value;

  logic [31:0]                  table_wdata [4];
  logic [31:0]                  table_rdata [4];
  logic [3:0]                   wdata_load;
  logic [3:0]                   wdata_clk;
  logic [3:0]                   rdata_load;
  logic [3:0]                   rdata_clk;

  engine_state_t                engine_state;
  engine_state_t                engine_next;
  logic [1:0]                   engine_word;
  logic [1:0]                   engine_last_word;
  logic [7:0]                   engine_row;
  logic [2:0]                   engine_spacing;
  logic [3:0]                   engine_drain;
  logic [2:0]                   engine_group;
  logic                         engine_done;
  logic                         engine_free;
  logic [1:0]                   read_cluster;
  logic                         read_returned;

  logic                         send;
  logic [3:0]                   command_valid;
  logic [3:0][1:0]              command_lane_mask;
  logic [1:0]                   command_op;
  logic [7:0]                   command_addr;
  logic [31:0]                  command_data;
  logic                         link_clk;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign aligned          = access_addr[1:0] == 2'b00;
  assign select_id        = aligned & (access_addr[11:2] == 10'h000);
  assign select_control   = aligned & (access_addr[11:2] == 10'h001);
  assign select_status    = aligned & (access_addr[11:2] == 10'h002);
  assign select_group     = aligned & (access_addr[11:5] == 7'h02);
  assign select_table_cmd = aligned & (access_addr[11:2] == 10'h040);
  assign select_wdata     = aligned & (access_addr[11:4] == 8'h11);
  assign select_rdata     = aligned & (access_addr[11:4] == 8'h12);
  assign group_index      = access_addr[4:2];
  assign word_index       = access_addr[3:2];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      select_counter[i] = aligned & (access_addr[11:2] == 10'(4 + i));
    end
  end

  assign mapped = select_id | select_control | select_status | (|select_counter)
                | select_group | select_table_cmd | select_wdata | select_rdata;

  assign read_only = select_id | select_status | select_rdata;

  // A partial write of TABLE_CMD is refused, because the write starts an
  // operation.
  assign access_fault = ~mapped
                      | (access_write & read_only)
                      | (access_write & select_table_cmd & (access_strb != 4'hF));

  assign write_ok    = access_take & access_write & ~access_fault;
  assign start_table = write_ok & select_table_cmd;
  assign start_group = write_ok & select_group;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{access_strb[b]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign table_cmd_value = {8'h00, cmd_lane_mask, 1'b0, cmd_read_lane, cmd_fill, cmd_write,
                            cmd_table, cmd_row};

  // Flat AND-OR of exclusive selects
  always_comb begin
    read_value = (ID_VALUE & {32{select_id}})
               | ({31'h0, enable} & {32{select_control}})
               | ({30'h0, enable, status_idle} & {32{select_status}})
               | ({25'h0, group_start[group_index]} & {32{select_group}})
               | (table_cmd_value & {32{select_table_cmd}});
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | (counter[i] & {32{select_counter[i]}});
    end
    for (int w = 0; w < 4; w++) begin
      read_value = read_value
                 | (table_wdata[w] & {32{select_wdata & (word_index == 2'(w))}})
                 | (table_rdata[w] & {32{select_rdata & (word_index == 2'(w))}});
    end
  end

  // Accesses that start the engine complete when it is done. The access
  // fields stay valid until then, so the response is decoded the same way.
  assign access_complete = (access_take & ~start_table & ~start_group) | engine_done;
  assign access_rdata    = (access_write | access_fault) ? 32'h0 : read_value;
  assign access_error    = access_fault;

  // ---------------------------------------------------------------------------
  // Control and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end
    else if (write_ok & select_control & access_strb[0]) begin
      enable <= access_wdata[0];
    end
  end

  // IDLE waits 16 quiet cycles, which covers a byte in the lane pipeline and
  // its report on the way to the arbiter after the last credit is home.
  always_ff @(posedge clk) begin
    if (rst | ~path_idle) begin
      quiet_count <= 5'd0;
    end
    else if (~quiet_count[4]) begin
      quiet_count <= quiet_count + 5'd1;
    end
  end

  assign status_idle = quiet_count[4];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_bytes_q  <= 5'd0;
      ev_error_q  <= 1'b0;
      ev_evict_q  <= 1'b0;
      ev_report_q <= 1'b0;
      ev_lost_q   <= 1'b0;
    end
    else begin
      ev_bytes_q  <= ev_bytes;
      ev_error_q  <= ev_error;
      ev_evict_q  <= ev_evict;
      ev_report_q <= ev_report;
      ev_lost_q   <= ev_lost;
    end
  end

  assign counter_step[COUNT_BYTES]   = {27'h0, ev_bytes_q};
  assign counter_step[COUNT_REPORTS] = {31'h0, ev_report_q};
  assign counter_step[COUNT_LOST]    = {31'h0, ev_lost_q};
  assign counter_step[COUNT_ERRORS]  = {31'h0, ev_error_q};
  assign counter_step[COUNT_EVICTS]  = {31'h0, ev_evict_q};

  // A write clears the counter, and an event in the same cycle is counted
  // after the clear.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear           = write_ok & select_counter[i];
    assign counter_load[i] = rst | clear | (counter_step[i] != 32'h0);

    rme_clock_gate u_gate_counter (
      .clk     (clk),
      .enable  (counter_load[i]),
      .test_se (test_se),
      .gclk    (counter_clk[i])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[i]) begin
      if (rst) begin
        value <= 32'h0;
      end
      else if (clear) begin
        value <= counter_step[i];
      end
      else begin
        value <= value + counter_step[i];
      end
    end

    assign counter[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Group start states
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      group_start <= '0;
    end
    else if (start_group & access_strb[0]) begin
      group_start[group_index] <= access_wdata[STATE_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Table command and data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_row       <= 8'h00;
      cmd_table     <= 2'd0;
      cmd_write     <= 1'b0;
      cmd_fill      <= 1'b0;
      cmd_read_lane <= 3'd0;
      cmd_lane_mask <= 8'h00;
    end
    else if (start_table) begin
      cmd_row       <= access_wdata[7:0];
      cmd_table     <= access_wdata[9:8];
      cmd_write     <= access_wdata[10];
      cmd_fill      <= access_wdata[11];
      cmd_read_lane <= access_wdata[14:12];
      cmd_lane_mask <= access_wdata[23:16];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_table_word
    assign wdata_load[w] = rst | (write_ok & select_wdata & (word_index == 2'(w)));

    rme_clock_gate u_gate_wdata (
      .clk     (clk),
      .enable  (wdata_load[w]),
      .test_se (test_se),
      .gclk    (wdata_clk[w])
    );

    logic [31:0] wdata_value;
    logic [31:0] rdata_value;

    always_ff @(posedge wdata_clk[w]) begin
      if (rst) begin
        wdata_value <= 32'h0;
      end
      else begin
        wdata_value <= (access_wdata & strobe_mask) | (wdata_value & ~strobe_mask);
      end
    end

    assign table_wdata[w] = wdata_value;

    // A read clears every word first, so words beyond the table width read 0.
    assign rdata_load[w] = rst
                         | (start_table & ~access_wdata[10])
                         | (read_returned & (engine_word == 2'(w)));

    rme_clock_gate u_gate_rdata (
      .clk     (clk),
      .enable  (rdata_load[w]),
      .test_se (test_se),
      .gclk    (rdata_clk[w])
    );

    always_ff @(posedge rdata_clk[w]) begin
      if (rst | start_table) begin
        rdata_value <= 32'h0;
      end
      else begin
        rdata_value <= cfg_rdata[read_cluster];
      end
    end

    assign table_rdata[w] = rdata_value;
  end

  // ---------------------------------------------------------------------------
  // Table-access engine
  // ---------------------------------------------------------------------------

  // Commands to a cluster are five cycles apart, so that successive row
  // writes take their turns from the four slots in rotation. A write is done
  // 16 cycles after its last command, past the link and a lane's 8 cycles.
  assign engine_free  = engine_spacing == 3'd0;
  assign read_cluster = cmd_read_lane[2:1];

  always_comb begin
    case (cmd_table)
      TABLE_CLASS:  engine_last_word = 2'd0;
      TABLE_OPCODE: engine_last_word = 2'd3;
      default:      engine_last_word = 2'd1;
    endcase
  end

  assign read_returned = (engine_state == ENGINE_READ_WAIT) & cfg_rvalid[read_cluster];

  always_comb begin
    engine_next  = engine_state;
    engine_done  = 1'b0;
    send         = 1'b0;
    command_op   = CFG_DATA;
    command_addr = 8'h00;
    command_data = 32'h0;
    for (int c = 0; c < CLUSTERS; c++) begin
      command_lane_mask[c] = cmd_lane_mask[2*c +: 2];
      command_valid[c]     = |cmd_lane_mask[2*c +: 2];
    end
    case (engine_state)
      ENGINE_IDLE: begin
        if (start_table & access_wdata[10]) begin
          engine_next = ENGINE_DATA;
        end
        else if (start_table) begin
          engine_next = ENGINE_READ;
        end
        else if (start_group) begin
          engine_next = ENGINE_REGISTER;
        end
      end
      ENGINE_DATA: begin
        command_op   = CFG_DATA;
        command_data = table_wdata[engine_word];
        if (engine_free) begin
          send = 1'b1;
          if (engine_word == engine_last_word) begin
            engine_next = ENGINE_ROWS;
          end
        end
      end
      ENGINE_ROWS: begin
        command_op   = CFG_WRITE;
        command_addr = cmd_fill ? engine_row : cmd_row;
        if (engine_free) begin
          send = 1'b1;
          if (~cmd_fill | (engine_row == 8'hFF)) begin
            engine_next = ENGINE_DRAIN;
          end
        end
      end
      ENGINE_DRAIN: begin
        if (engine_drain == 4'hF) begin
          engine_done = 1'b1;
          engine_next = ENGINE_IDLE;
        end
      end
      ENGINE_READ: begin
        command_op   = CFG_READ;
        command_addr = cmd_row;
        for (int c = 0; c < CLUSTERS; c++) begin
          command_valid[c]     = read_cluster == 2'(c);
          command_lane_mask[c] = cmd_read_lane[0] ? 2'b10 : 2'b01;
        end
        if (engine_free) begin
          send        = 1'b1;
          engine_next = ENGINE_READ_WAIT;
        end
      end
      ENGINE_READ_WAIT: begin
        if (read_returned & (engine_word == engine_last_word)) begin
          engine_done = 1'b1;
          engine_next = ENGINE_IDLE;
        end
        else if (read_returned) begin
          engine_next = ENGINE_READ;
        end
      end
      ENGINE_REGISTER: begin
        command_op   = CFG_REGISTER;
        command_addr = {5'h00, engine_group};
        command_data = {25'h0, group_start[engine_group]};
        for (int c = 0; c < CLUSTERS; c++) begin
          command_valid[c]     = 1'b1;
          command_lane_mask[c] = 2'b11;
        end
        if (engine_free) begin
          send        = 1'b1;
          engine_done = 1'b1;
          engine_next = ENGINE_IDLE;
        end
      end
      default: begin
        engine_next = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state   <= ENGINE_IDLE;
      engine_word    <= 2'd0;
      engine_row     <= 8'h00;
      engine_spacing <= 3'd0;
      engine_drain   <= 4'h0;
      engine_group   <= 3'd0;
    end
    else begin
      engine_state <= engine_next;

      if (engine_state == ENGINE_IDLE) begin
        engine_word <= 2'd0;
      end
      else if ((send & (engine_state == ENGINE_DATA)) | read_returned) begin
        engine_word <= engine_word + 2'd1;
      end

      if (engine_state == ENGINE_IDLE) begin
        engine_row <= 8'h00;
      end
      else if (send & (engine_state == ENGINE_ROWS)) begin
        engine_row <= engine_row + 8'h01;
      end

      if (send) begin
        engine_spacing <= 3'd4;
      end
      else if (~engine_free) begin
        engine_spacing <= engine_spacing - 3'd1;
      end

      if (send) begin
        engine_drain <= 4'h0;
      end
      else if (engine_state == ENGINE_DRAIN) begin
        engine_drain <= engine_drain + 4'h1;
      end

      if (start_group) begin
        engine_group <= group_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Config link output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 4'h0;
    end
    else begin
      cfg_valid <= send ? command_valid : 4'h0;
    end
  end

  rme_clock_gate u_gate_link (
    .clk     (clk),
    .enable  (send),
    .test_se (test_se),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    cfg_lane_mask <= command_lane_mask;
    cfg_op        <= command_op;
    cfg_table     <= cmd_table;
    cfg_addr      <= command_addr;
    cfg_word      <= engine_word;
    cfg_data      <= command_data;
  end

endmodule
