// -----------------------------------------------------------------------------
// sram_read_binds.sv : read counters on the lane macro models
// -----------------------------------------------------------------------------

// Each counter watches the chip enable at the pin of a macro model, after
// the wrapper's scan gating.
bind fakeram7_256x32 sram_read_counter read_counter (.clk(clk), .ce(ce_in));
bind fakeram_256x64  sram_read_counter read_counter (.clk(clk), .ce(ce_in));
bind fakeram_256x128 sram_read_counter read_counter (.clk(clk), .ce(ce_in));
