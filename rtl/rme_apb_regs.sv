// -----------------------------------------------------------------------------
// rme_apb_regs.sv : APB slave and request side of the crossing
// -----------------------------------------------------------------------------

module rme_apb_regs (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        test_se,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing
  output logic        request_start,
  output logic        request_drop,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        request_idle,
  input  logic        request_done,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  state;
  apb_state_t  state_next;
  logic        capture;
  logic        refuse;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        prdata_clk;

  // The crossing's data registers hold the access fields.
  assign request_write = pwrite;
  assign request_addr  = paddr;
  assign request_wdata = pwdata;
  assign request_strb  = pstrb;

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // The request is raised in the setup phase to overlap the crossing with
  // the APB handshake. An access that finds the core in reset, or sees it
  // enter reset while waiting, ends with an error.
  always_comb begin
    state_next    = state;
    request_start = 1'b0;
    request_drop  = 1'b0;
    capture       = 1'b0;
    refuse        = 1'b0;
    case (state)
      APB_IDLE: begin
        if (psel & core_in_reset) begin
          capture    = 1'b1;
          refuse     = 1'b1;
          state_next = APB_RESPOND;
        end
        else if (psel & request_idle) begin
          request_start = 1'b1;
          state_next    = APB_WAIT;
        end
      end
      APB_WAIT: begin
        if (penable & core_in_reset) begin
          request_drop = 1'b1;
          capture      = 1'b1;
          refuse       = 1'b1;
          state_next   = APB_RESPOND;
        end
        else if (penable & request_done) begin
          request_drop = 1'b1;
          capture      = 1'b1;
          state_next   = APB_RESPOND;
        end
      end
      default: begin
        state_next = APB_IDLE;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      state     <= APB_IDLE;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end
    else begin
      state     <= state_next;
      pready_q  <= capture;
      pslverr_q <= capture & (refuse | response_error);
    end
  end

  // Read data
  rme_clock_gate u_gate_prdata (
    .clk     (pclk),
    .enable  (capture),
    .test_se (test_se),
    .gclk    (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (refuse) begin
      prdata_q <= 32'h0;
    end
    else begin
      prdata_q <= response_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign pready  = pready_q & ~rst;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge pclk) !(rst && pready));

endmodule
