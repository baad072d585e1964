// Integrated clock gate, open while its domain is in reset.
module smc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // synchronous reset of the gated registers, active high
  input  logic test_enable,  // scan_en
  output logic gated_clk
);

  // The gate opens during reset so that synchronously reset registers behind it see an edge.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
