// -----------------------------------------------------------------------------
// sram_read_binds_bad.sv : counters on write enables, for the self-test
// -----------------------------------------------------------------------------

// The virus run writes no table row in its window, so every count is 0.
bind fakeram7_256x32 sram_read_counter read_counter (.clk(clk), .ce(we_in));
bind fakeram_256x64  sram_read_counter read_counter (.clk(clk), .ce(we_in));
bind fakeram_256x128 sram_read_counter read_counter (.clk(clk), .ce(we_in));
