// West input stage of the report stream.
module smc_top_input
  import smc_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,     // core reset alone
  input  logic              both_reset,     // core and APB reset together
  input  logic              scan_en,

  // AXI4-Stream from the MAC
  input  logic [BEAT_W-1:0] rpt_tdata,
  input  logic              rpt_tvalid,
  input  logic              rpt_tlast,
  output logic              rpt_tready,

  // credit stream to the expander
  output logic              rpt_valid,
  output logic [BEAT_W-1:0] rpt_data,
  output logic              rpt_last,
  input  logic              rpt_credit
);

  localparam int CREDIT_W = $clog2(RPT_DEPTH + 1);

  logic                accept;
  logic                forward;
  logic                in_report;
  logic                in_report_next;
  logic                drop;
  logic                drop_next;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_spent;
  logic                credits_many;
  logic                credits_one;
  logic                ready_next;
  logic                data_clk;

  assign accept = rpt_tvalid & rpt_tready;
  assign forward = accept & ~drop & ~core_reset;

  // REPORT TRACKING
  // The flag survives a core reset so that the rest of a report cut by it is dropped.
  always_comb begin
    in_report_next = in_report;
    if (accept) begin
      in_report_next = ~rpt_tlast;
    end
    if (both_reset) begin
      in_report_next = 1'b0;
    end
  end

  always_comb begin
    drop_next = drop;
    if (core_reset) begin
      drop_next = in_report_next;
    end else if (accept && rpt_tlast) begin
      drop_next = 1'b0;
    end
    if (both_reset) begin
      drop_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    in_report <= in_report_next;
    drop <= drop_next;
  end

  // CREDITS
  // Both sums are formed ahead of the handshake, so rpt_tvalid only selects one.
  assign credits_kept = credits + CREDIT_W'(rpt_credit);
  assign credits_spent = credits_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CREDIT_W'(RPT_DEPTH);
    end else if (forward) begin
      credits <= credits_spent;
    end else begin
      credits <= credits_kept;
    end
  end

  assign credits_many = credits > CREDIT_W'(1);
  assign credits_one = credits == CREDIT_W'(1);

  // READY
  assign ready_next = drop_next | credits_many | (credits_one & ~forward) | rpt_credit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rpt_tready <= 1'b0;
    end else begin
      rpt_tready <= ready_next;
    end
  end

  // BEAT REGISTER
  smc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rpt_data <= rpt_tdata;
    rpt_last <= rpt_tlast;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= forward;
    end
  end

endmodule
