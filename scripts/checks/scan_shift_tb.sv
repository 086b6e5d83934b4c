// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift a pattern through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int DEPTH  = 16384;
  localparam int WINDOW = 256;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                parity [CHAINS];
  logic [31:0]       table_words [2*CHAINS];
  logic              pattern [CHAINS][DEPTH];
  int                errors [CHAINS];
  int                early [CHAINS];
  int                checked [CHAINS];
  int                longest;
  int                cycles;
  int                failed;
  int                run;
  logic [31:0]       state;
  string             note;
  string             chains_file;

  // Shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  `ifdef TWO_CLOCKS
  `DUT dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .test_se   (1'b1),
    .test_si   (scan_in),
    .test_so   (scan_out)
  );
  `else
  `DUT dut (
    .clk       (clk),
    .test_mode (1'b1),
    .test_se   (1'b1),
    .test_si   (scan_in),
    .test_so   (scan_out)
  );
  `endif

  // Chain table
  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: FAIL no +chains= file");
      $finish;
    end
    $readmemh(chains_file, table_words);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(table_words[2*k]) || $isunknown(table_words[2*k+1])) begin
        $display("scan_shift: FAIL chain %0d missing from %s", k, chains_file);
        $finish;
      end
      length[k] = table_words[2*k];
      parity[k] = table_words[2*k+1];
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // Pattern: a fixed 0011 start, then runs of 1 to 16 equal bits with
    // lengths from a linear congruential sequence. Long runs keep the
    // functional logic behind the chains quieter, and every run edge still
    // shows a chain that is one flop too long or too short.
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'd7919 * (k + 1);
      run   = 0;
      for (int n = 0; n < DEPTH; n++) begin
        if (n < 4) begin
          pattern[k][n] = (n >= 2);
        end
        else if (run == 0) begin
          state = state * 32'd1103515245 + 32'd12345;
          run   = state[19:16];
          pattern[k][n] = ~pattern[k][n-1];
        end
        else begin
          run--;
          pattern[k][n] = pattern[k][n-1];
        end
      end
    end

    // Every chain is filled, then a window of WINDOW bits is read out.
    cycles = longest + WINDOW;
    if (cycles > DEPTH) begin
      $display("scan_shift: FAIL chain of %0d flops is longer than the pattern", longest);
      $finish;
    end
  end

  // Shift and compare
  initial begin
    scan_in = 'x;
    failed  = 0;
    for (int k = 0; k < CHAINS; k++) begin
      errors[k]  = 0;
      early[k]   = 0;
      checked[k] = 0;
    end
    #1;

    // Bit m is applied at falling edge m and shifted in at the next rising
    // edge, so it is on test_so at falling edge m + length.
    for (int m = 0; m <= cycles; m++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (m >= length[k] && m < length[k] + WINDOW) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][m - length[k]] ^ parity[k][0])) begin
            if (errors[k] < 4) begin
              $display("scan_shift: chain %0d cycle %0d: test_so %b, expected %b", k, m,
                       scan_out[k], pattern[k][m - length[k]] ^ parity[k][0]);
            end
            errors[k]++;
          end
        end
        else if (m == length[k] - 1 && !$isunknown(scan_out[k])) begin
          // The first bit shifted in is unknown, so a known value one cycle
          // before the pattern arrives means the chain is shorter than traced.
          early[k]++;
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][m];
      end
    end

    // Result per chain
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] > 0 || early[k] > 0 || checked[k] == 0) begin
        failed++;
        note = "";
        if (early[k] > 0) begin
          note = ", known before the pattern arrived";
        end
        $display("scan_shift: FAIL chain %0d length %0d parity %0d: %0d of %0d bits wrong%s",
                 k, length[k], parity[k], errors[k], checked[k], note);
      end
      else begin
        $display("scan_shift: ok   chain %0d length %0d parity %0d: %0d bits out as shifted in",
                 k, length[k], parity[k], checked[k]);
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
