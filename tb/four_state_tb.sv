// Four-state reset check of the top's control outputs.
`timescale 1ns/1ps

`ifndef FOUR_STATE_DUT
`define FOUR_STATE_DUT smc_top
`endif

module four_state_tb;

  import smc_pkg::*;

  // CLOCKS
  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 2.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int SETTLE_CLK_CYCLES = 16;
  localparam int WATCH_CLK_CYCLES = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // INPUTS
  // Every input is known from time zero. Only the registers start unknown.
  logic                   rst_n = 1'b0;
  logic                   presetn = 1'b0;
  logic [BEAT_W-1:0]      rpt_tdata = '0;
  logic                   rpt_tvalid = 1'b0;
  logic                   rpt_tlast = 1'b0;
  logic                   prec_tready = 1'b1;
  logic [11:0]            apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [31:0]            apb_pwdata = '0;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // OUTPUTS
  wire                    rpt_tready;
  wire [BEAT_W-1:0]       prec_tdata;
  wire                    prec_tvalid;
  wire                    prec_tlast;
  wire [7:0]              prec_tuser;
  wire [31:0]             apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire                    irq;
  wire [SCAN_CHAINS-1:0]  scan_out;

  `FOUR_STATE_DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rpt_tdata   (rpt_tdata),
    .rpt_tvalid  (rpt_tvalid),
    .rpt_tlast   (rpt_tlast),
    .rpt_tready  (rpt_tready),
    .prec_tdata  (prec_tdata),
    .prec_tvalid (prec_tvalid),
    .prec_tlast  (prec_tlast),
    .prec_tuser  (prec_tuser),
    .prec_tready (prec_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHECKED OUTPUTS
  localparam int CHECKED = 8;

  string names [CHECKED] = '{"rpt_tready", "prec_tvalid", "prec_tlast", "prec_tuser",
                             "apb_pready", "apb_pslverr", "irq", "scan_out"};
  int unknown_samples [CHECKED];
  bit watching = 1'b0;

  function automatic logic [SCAN_CHAINS-1:0] value (int index);
    case (index)
      0: value = rpt_tready;
      1: value = prec_tvalid;
      2: value = prec_tlast;
      3: value = prec_tuser;
      4: value = apb_pready;
      5: value = apb_pslverr;
      6: value = irq;
      default: value = scan_out;
    endcase
  endfunction

  function automatic int width (int index);
    case (index)
      3: width = 8;
      7: width = SCAN_CHAINS;
      default: width = 1;
    endcase
  endfunction

  // Outputs of each domain are sampled at the falling edge of their own clock.
  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < CHECKED; i++) begin
        if (i != 4 && i != 5 && i != 6 && $isunknown(value(i))) begin
          unknown_samples[i]++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      for (int i = 4; i <= 6; i++) begin
        if ($isunknown(value(i))) begin
          unknown_samples[i]++;
        end
      end
    end
  end

  // RESET SEQUENCE
  // Checks start once reset has had eight pclk cycles to act, and run on through release.
  int failures;

  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    @(negedge clk);
    watching = 1'b1;
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (WATCH_CLK_CYCLES) @(posedge clk);
    @(negedge pclk);
    watching = 1'b0;

    failures = 0;
    for (int i = 0; i < CHECKED; i++) begin
      logic [SCAN_CHAINS-1:0] bits;
      string text;
      bit unknown_now;
      bits = value(i);
      text = "";
      unknown_now = 1'b0;
      for (int b = width(i) - 1; b >= 0; b--) begin
        text = {text, $sformatf("%b", bits[b])};
        unknown_now |= $isunknown(bits[b]);
      end
      $display("%-12s %s  unknown samples %0d", names[i], text, unknown_samples[i]);
      if (unknown_samples[i] != 0 || unknown_now) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $display("FOUR_STATE FAIL %0d outputs unknown after reset", failures);
      $fatal(1, "unknown control outputs");
    end
    $display("FOUR_STATE PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("FOUR_STATE FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
