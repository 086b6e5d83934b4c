// -----------------------------------------------------------------------------
// context_store_pair.sv : context store beside its survivor 10 macro
// -----------------------------------------------------------------------------

// Survivor 10 changes only we_in of the low macro, and no register of the
// store reads rd_data, so the mutant's registers and high macro stay equal
// to the original's. The mutant is therefore one store with a second low
// macro on the same pins and we_in at 1, and only rd_data[127:0] can differ.
// Read with the Yosys front end, which takes the widths as numbers.
module context_store_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         rd_valid,
  input  logic [7:0]   rd_flow,
  input  logic [7:0]   query_flow,
  input  logic [7:0]   cb_valid,
  input  logic [15:0]  cb_index,
  input  logic [511:0] cb_data
);

  // The row that the macro models hold, a free word in place of the lane
  // buffers' granted context, and nets of the store that the script joins
  // after flattening. With the granted word free, the beat registers and
  // their clock gates drop out, and any flow can be written with any data.
  (* anyconst *) logic [7:0]   watch;
  (* anyseq *)   logic [255:0] granted;
  logic [255:0]             store_suspended;
  logic                     store_ce;
  logic [7:0]               store_addr;
  logic [127:0]             store_wdata_low;
  logic [127:0]             watched_row;
  logic [127:0]             mutant_watched_row;

  logic         rd_data_valid;
  logic [255:0] rd_data;
  logic         query_suspended;
  logic [7:0]   buffer_empty;
  logic         stored_valid;
  logic [7:0]   stored_flow;
  logic [127:0] mutant_rd_data_low;

  rme_context_store store (
    .clk             (clk),
    .rst             (rst),
    .test_se         (1'b0),
    .rd_valid        (rd_valid),
    .rd_flow         (rd_flow),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .query_flow      (query_flow),
    .query_suspended (query_suspended),
    .cb_valid        (cb_valid),
    .cb_index        (cb_index),
    .cb_data         (cb_data),
    .buffer_empty    (buffer_empty),
    .stored_valid    (stored_valid),
    .stored_flow     (stored_flow)
  );

  fakeram_256x128 mutant_low (
    .clk     (clk),
    .ce_in   (store_ce),
    .we_in   (1'b1),
    .addr_in (store_addr),
    .wd_in   (store_wdata_low),
    .rd_out  (mutant_rd_data_low),
    .watch   (watch)
  );

  // Input rule of the dispatcher: a flow is read only while it is suspended
`ifndef WITHOUT_READ_RULE
  always_comb begin
    assume (!rd_valid || store_suspended[rd_flow]);
  end
`endif

  logic read_watch = 1'b0;

  always_ff @(posedge clk) begin
    read_watch <= rd_valid && rd_flow == watch;
  end

  // The second assertion is the induction's invariant: a suspended flow's
  // low row is the same in both macros.
  always_comb begin
    assert (!(rd_data_valid && read_watch) || rd_data[127:0] == mutant_rd_data_low);
    assert (!store_suspended[watch] || watched_row == mutant_watched_row);
  end

endmodule
