// -----------------------------------------------------------------------------
// rme_cdc_handshake.sv : four-phase register access crossing, pclk to clk
// -----------------------------------------------------------------------------

module rme_cdc_handshake (
  // Request side, pclk
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        request_start,
  input  logic        request_drop,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        request_idle,
  output logic        request_done,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // Acknowledge side, clk
  input  logic        clk,
  input  logic        core_rst,
  input  logic        apb_in_reset,
  output logic        access_take,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_complete,
  input  logic [31:0] access_rdata,
  input  logic        access_error,

  input  logic        test_se
);

  logic request;
  logic request_load;
  logic request_clk;
  logic ack_sync;
  logic busy_sync;
  logic request_sync;
  logic busy;
  logic ack;
  logic response_clk;

  // ---------------------------------------------------------------------------
  // Request side
  // ---------------------------------------------------------------------------

  assign request_idle = ~request & ~ack_sync & ~busy_sync;
  assign request_done = request & ack_sync;
  assign request_load = request_start & request_idle;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
    end
    else if (request_load) begin
      request <= 1'b1;
    end
    else if (request_drop) begin
      request <= 1'b0;
    end
  end

  // Request data
  // These registers have no reset. They load only while the request, the
  // acknowledge and busy are all low, and the core side reads them for the
  // whole of an access, even after an APB reset has dropped the request.
  rme_clock_gate u_gate_request (
    .clk     (pclk),
    .enable  (request_load),
    .test_se (test_se),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= request_write;
    access_addr  <= request_addr;
    access_wdata <= request_wdata;
    access_strb  <= request_strb;
  end

  rme_synchronizer u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  rme_synchronizer u_busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (busy_sync)
  );

  // ---------------------------------------------------------------------------
  // Acknowledge side
  // ---------------------------------------------------------------------------

  rme_synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Busy is high from the take until the acknowledge falls. It keeps an APB
  // side that was reset in mid-access from raising its next request before
  // the core side has finished with the request data.
  assign access_take = request_sync & ~busy & ~apb_in_reset & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
    end
    else if (access_take) begin
      busy <= 1'b1;
    end
    else if (ack & ~request_sync) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
    end
    else if (access_complete) begin
      ack <= 1'b1;
    end
    else if (~request_sync) begin
      ack <= 1'b0;
    end
  end

  // Response data
  rme_clock_gate u_gate_response (
    .clk     (clk),
    .enable  (access_complete),
    .test_se (test_se),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= access_rdata;
    response_error <= access_error;
  end

endmodule
