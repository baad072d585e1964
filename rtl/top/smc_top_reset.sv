// Reset of one domain, asserted and released on its own clock.
module smc_top_reset (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n            // synchronous, active low
);

  logic sync_rst_n;
  logic stage;

  smc_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // Two plain stages after the synchronizer, so that assertion is synchronous as well.
  always_ff @(posedge clk) begin
    stage <= sync_rst_n;
    rst_n <= stage;
  end

endmodule
