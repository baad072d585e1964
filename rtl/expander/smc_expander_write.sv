// Column write port with credit flow control.
module smc_expander_write
  import smc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         col_valid,
  input  logic         col_column,
  input  logic [255:0] col_data,
  input  logic [1:0]   col_client,
  input  logic [7:0]   col_tone,
  input  logic [2:0]   col_sounding,
  input  logic [8:0]   col_tones,
  output logic         credit_ok,
  output logic         sounding_done,

  input  logic         credit_in,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [1:0]   wr_client,
  output logic [7:0]   wr_tone,
  output logic         wr_column,
  output logic [2:0]   wr_sounding,
  output logic [8:0]   wr_tones
);

  localparam int CREDIT_W = $clog2(WR_DEPTH + 1);

  logic [CREDIT_W-1:0] credits;
  logic                clk_data;

  // A client-tone needs both column credits before its first column leaves.
  assign credit_ok = credits >= CREDIT_W'(2);
  assign sounding_done = col_valid && col_column && col_client == 2'd3 && {1'b0, col_tone} == col_tones - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(WR_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(col_valid);
    end
  end

  // PORT REGISTERS
  smc_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (col_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  always_ff @(posedge clk_data) begin
    wr_data <= col_data;
    wr_client <= col_client;
    wr_tone <= col_tone;
    wr_column <= col_column;
    wr_sounding <= col_sounding;
    wr_tones <= col_tones;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= col_valid;
    end
  end

endmodule
