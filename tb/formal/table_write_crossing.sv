// -----------------------------------------------------------------------------
// table_write_crossing.sv : APB access ends only after its take completes
// -----------------------------------------------------------------------------

// The top is taken with its partitions, spine units and config unit cut
// out, so that the unit's answers are free inputs under the rule that it
// completes only an access that it has taken, which table_write_engine.sv
// proves. The claims are the crossing rules that table_write_engine.sv
// takes as given, and that an access that ends with apb_pready and no
// apb_pslverr has been taken with its own fields and completed after its
// latest take. WITHOUT_COMPLETE_RULE drops the unit's rule.
// Read with the Yosys front end, which takes the widths as numbers.
module table_write_crossing (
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

  logic apb_pready;
  logic apb_pslverr;
  logic in_access;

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
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .in_access   (in_access)
  );

  // Nets of the top that the script joins after flattening
  logic        core_rst;
  logic        access_take;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_complete;

  // ---------------------------------------------------------------------------
  // Access fields
  // ---------------------------------------------------------------------------

  // The fields of an access are taken at its setup phase and held through
  // it (APB protocol).
  logic [48:0] access_fields = 49'h0;

  always_ff @(posedge pclk) begin
    if (!in_access && apb_psel) begin
      access_fields <= {apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb};
    end
  end

  always @(*) begin
    assume (!in_access || access_fields == {apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb});
  end

  // ---------------------------------------------------------------------------
  // Config unit rule
  // ---------------------------------------------------------------------------

  // The unit completes only in the cycle of a take or while a take is
  // still to be completed, and a core reset ends every take.
  logic outstanding = 1'b0;

  always_ff @(posedge clk) begin
    outstanding <= !core_rst && (outstanding || access_take) && !access_complete;
  end

`ifndef WITHOUT_COMPLETE_RULE
  always @(*) begin
    assume (!access_complete || outstanding || access_take);
  end
`endif

  // ---------------------------------------------------------------------------
  // Takes and completions of the access
  // ---------------------------------------------------------------------------

  // An access is taken once the config unit takes a request after the
  // access began. Its request reaches the unit at least two clk edges after
  // its setup phase, and the start of the access is seen at the first. A
  // master that stays in its access through an APB reset is taken again,
  // and its latest take counts.
  logic access_seen = 1'b0;
  logic take_seen   = 1'b0;
  logic completed   = 1'b0;
  logic taken;
  logic table_end;

  always_ff @(posedge clk) begin
    access_seen <= in_access;
    if (in_access && !access_seen) begin
      take_seen <= 1'b0;
    end
    else if (access_take) begin
      take_seen <= 1'b1;
    end
    if (access_take) begin
      completed <= access_complete;
    end
    else if (access_complete) begin
      completed <= 1'b1;
    end
  end

  assign taken     = take_seen && !(in_access && !access_seen);
  assign table_end = apb_pready && !apb_pslverr && in_access;

  // ---------------------------------------------------------------------------
  // Claim
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (!(access_take && core_rst));
    assert (!(access_take && outstanding));
    assert (!(access_take && in_access && access_seen)
            || {access_write, access_addr, access_wdata, access_strb} == access_fields);
    assert (!table_end || (taken && completed));
  end

endmodule
