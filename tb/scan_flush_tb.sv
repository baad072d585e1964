// Scan shift bench that feeds a pseudo-random pattern to every chain and prints both ends each cycle.
`timescale 1ns/1ps

`ifndef SCAN_FLUSH_DUT
`define SCAN_FLUSH_DUT smc_expander
`endif

module scan_flush_tb #(
  parameter int CHAINS = 4
);

  // SHIFT CLOCK
  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DESIGN
  // Functional inputs stay open: with scan_en high every flop loads its scan input.
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_FLUSH_DUT dut (
    .clk       (clk),
`ifdef SCAN_FLUSH_PCLK
    .pclk      (clk),
    .presetn   (1'b1),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // One xorshift generator a chain, each from its own seed.
  logic [31:0] state [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1024;
    end
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9E37_79B9 ^ (32'(i + 1) * 32'h0101_0101);
    end

    // Each cycle: read scan_out settled since the last rising edge, then drive the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        scan_in[i] = state[i][0];
      end
      #1;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
