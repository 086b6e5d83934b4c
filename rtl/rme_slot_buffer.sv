// -----------------------------------------------------------------------------
// rme_slot_buffer.sv : in-order entry buffers of the four lane slots
// -----------------------------------------------------------------------------

module rme_slot_buffer
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_se,

  input  logic               in_valid,
  input  logic [1:0]         in_slot,
  input  logic [1:0]         in_type,
  input  logic [2:0]         in_count,
  input  logic               in_last,
  input  logic [LINK_W-1:0]  in_data,

  input  logic [1:0]         look_slot,
  output logic               look_ready,
  output logic               look_full,
  output logic [1:0]         look_type,
  output logic [1:0]         look_head,
  output logic [7:0]         look_byte,
  output logic               look_entry_end,
  output logic               look_last,
  output logic [FLOW_W-1:0]  look_flow,
  output logic [GROUP_W-1:0] look_group,
  output logic               look_end,
  output logic               look_start,

  input  logic [1:0]         take_slot,
  input  logic               take_advance,
  input  logic               take_pop,
  input  logic               take_context,

  input  logic [1:0]         load_slot,
  input  logic [1:0]         load_head,
  input  logic               load_free,
  output logic [CTX_ENDED:0] load_context,

  output logic               credit_valid,
  output logic [1:0]         credit_slot,
  output logic [2:0]         credit_count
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

  localparam int ENTRY_W = 2 + 3 + 1 + LINK_W;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [LANE_SLOTS-1:0][1:0] write_pointer;
  logic [LANE_SLOTS-1:0][1:0] read_pointer;
  logic [LANE_SLOTS-1:0][2:0] available;
  logic [LANE_SLOTS-1:0][2:0] byte_index;

  always_ff @(posedge clk) begin
    for (int s = 0; s < LANE_SLOTS; s++) begin
      logic written;
      logic popped;
      logic drained;

      written = in_valid && in_slot == 2'(s);
      popped  = take_pop && take_slot == 2'(s);
      drained = take_context && take_slot == 2'(s);

      if (rst) begin
        write_pointer[s] <= '0;
        read_pointer[s]  <= '0;
        available[s]     <= '0;
        byte_index[s]    <= '0;
      end
      else begin
        if (written) begin
          write_pointer[s] <= write_pointer[s] + 2'd1;
        end

        if (popped) begin
          read_pointer[s] <= read_pointer[s] + 2'd1;
        end

        // Four entries taken at once leave the read pointer where it was.
        if (drained) begin
          available[s] <= 3'(written);
        end
        else begin
          available[s] <= available[s] + 3'(written) - 3'(popped);
        end

        if (popped) begin
          byte_index[s] <= '0;
        end
        else if (take_advance && take_slot == 2'(s)) begin
          byte_index[s] <= byte_index[s] + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [LANE_SLOTS-1:0][SLOT_ENTRIES-1:0][ENTRY_W-1:0] entry;
  logic [LANE_SLOTS-1:0][SLOT_ENTRIES-1:0][LINK_W-1:0]  entry_data;

  for (genvar s = 0; s < LANE_SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < SLOT_ENTRIES; e++) begin : g_entry
      logic gclk;

      rme_clock_gate u_gate (
        .clk     (clk),
        .enable  (in_valid && in_slot == 2'(s) && write_pointer[s] == 2'(e)),
        .test_se (test_se),
        .gclk    (gclk)
      );

      logic [ENTRY_W-1:0] stored;

      always_ff @(posedge gclk) begin
        stored <= {in_type, in_count, in_last, in_data};
      end

      assign entry[s][e]      = stored;
      assign entry_data[s][e] = stored[LINK_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the slot for the next turn
  // ---------------------------------------------------------------------------

  logic [SLOT_ENTRIES-1:0][ENTRY_W-1:0] look_entries;
  logic [ENTRY_W-1:0]                   head;
  logic [LINK_W-1:0]                    head_data;
  logic [2:0]                           head_count;
  logic [2:0]                           head_byte_index;

  always_comb begin
    look_entries    = entry[look_slot];
    head            = look_entries[read_pointer[look_slot]];
    head_byte_index = byte_index[look_slot];
    head_data       = head[LINK_W-1:0];
    head_count      = head[LINK_W+1 +: 3];

    look_ready     = available[look_slot] != 3'd0;
    look_full      = available[look_slot] == 3'(SLOT_ENTRIES);
    look_type      = head[LINK_W+4 +: 2];
    look_head      = read_pointer[look_slot];
    look_last      = head[LINK_W];
    look_byte      = head_data[8*head_byte_index +: 8];
    look_entry_end = head_byte_index == head_count;
    look_flow      = head_data[7:0];
    look_group     = head_data[10:8];
    look_end       = head_data[16];
    look_start     = head_data[17];
  end

  // ---------------------------------------------------------------------------
  // Context read and credits
  // ---------------------------------------------------------------------------

  // The four beats of a context fill the slot, so beat i sits i entries after
  // the head. The slot is selected once and the beats are then rotated into
  // place. Bits above the used context are zero in the format.
  logic [SLOT_ENTRIES-1:0][LINK_W-1:0] load_entries;
  logic [SLOT_ENTRIES-1:0][LINK_W-1:0] load_beats;
  logic [CONTEXT_W-1:0]                load_word;

  always_comb begin
    load_entries = entry_data[load_slot];
    for (int i = 0; i < SLOT_ENTRIES; i++) begin
      load_beats[i] = load_entries[load_head + 2'(i)];
    end
  end

  assign load_word    = load_beats;
  assign load_context = load_word[CTX_ENDED:0];

  assign credit_valid = take_pop | load_free;
  assign credit_slot  = load_free ? load_slot : take_slot;
  assign credit_count = load_free ? 3'(SLOT_ENTRIES) : 3'd1;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The bits of a context word above the used fields are zero.
  a_context_format: assert property (@(posedge clk) disable iff (rst || !checks_on)
    !(load_free && load_word[CONTEXT_W-1:CTX_ENDED+1] != '0));

endmodule
