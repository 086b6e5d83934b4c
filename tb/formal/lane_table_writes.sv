// -----------------------------------------------------------------------------
// lane_table_writes.sv : table writes of one partition, seen from its pins
// -----------------------------------------------------------------------------

// A row write at the config pins in cycle P reaches the macros of lane l
// in cycle P+2 (byte class), P+3 (next state and opcode index) or P+4
// (opcode), unless the partition's reset, two registers behind core_rst,
// clears it first. Task lane_proof of table_write_survivor.sby shows that
// rme_cluster writes its macros in exactly these cycles. With
// WITHOUT_RESET_PORT the reset is taken one register early.
// Read with the Yosys front end, which takes the widths as numbers.
module lane_table_writes (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 cfg_valid,
  input  logic [1:0]           cfg_op,
  input  logic [1:0]           cfg_lane_mask,
  input  logic [1:0]           cfg_table,
  input  logic [7:0]           cfg_addr,
  output logic [7:0]           write,
  output logic [31:0]          write_addr
);

  localparam logic [1:0] OP_WRITE = 2'd1;

  // ---------------------------------------------------------------------------
  // Reset and port registers
  // ---------------------------------------------------------------------------

  logic       reset_port;
  logic       rst;
  logic       port_valid;
  logic [1:0] port_op;
  logic [1:0] port_lane_mask;
  logic [1:0] port_table;
  logic [7:0] port_addr;

  always_ff @(posedge clk) begin
    reset_port     <= core_rst;
`ifdef WITHOUT_RESET_PORT
    rst            <= core_rst;
`else
    rst            <= reset_port;
`endif
    port_valid     <= !rst && cfg_valid;
    port_op        <= cfg_op;
    port_lane_mask <= cfg_lane_mask;
    port_table     <= cfg_table;
    port_addr      <= cfg_addr;
  end

  // ---------------------------------------------------------------------------
  // Stages F, C and T
  // ---------------------------------------------------------------------------

  logic [1:0] f_write;
  logic [1:0] c_write;
  logic [1:0] t_write;
  logic [1:0] f_table;
  logic [1:0] c_table;
  logic [1:0] t_table;
  logic [7:0] f_addr;
  logic [7:0] c_addr;
  logic [7:0] t_addr;

  always_ff @(posedge clk) begin
    f_write <= (!rst && port_valid && port_op == OP_WRITE) ? port_lane_mask : 2'b00;
    c_write <= !rst ? f_write : 2'b00;
    t_write <= !rst ? c_write : 2'b00;
    f_table <= port_table;
    c_table <= f_table;
    t_table <= c_table;
    f_addr  <= port_addr;
    c_addr  <= f_addr;
    t_addr  <= c_addr;
  end

  // ---------------------------------------------------------------------------
  // Macro writes by table
  // ---------------------------------------------------------------------------

  // Lane l writes table t where bit 4l+t is set, at bits 8t+7:8t of the
  // address.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign write[4*l]   = f_write[l] && f_table == 2'd0;
    assign write[4*l+1] = c_write[l] && c_table == 2'd1;
    assign write[4*l+2] = c_write[l] && c_table == 2'd2;
    assign write[4*l+3] = t_write[l] && t_table == 2'd3;
  end

  assign write_addr = {t_addr, c_addr, c_addr, f_addr};

endmodule
