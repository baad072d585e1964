// Deliberate fault for the four-state check, with irq from a register that no reset clears.
module smc_top_irq_open
  import smc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [BEAT_W-1:0]      rpt_tdata,
  input  logic                   rpt_tvalid,
  input  logic                   rpt_tlast,
  output logic                   rpt_tready,
  output logic [BEAT_W-1:0]      prec_tdata,
  output logic                   prec_tvalid,
  output logic                   prec_tlast,
  output logic [7:0]             prec_tuser,
  input  logic                   prec_tready,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic irq_core;
  logic irq_held;

  smc_top u_top (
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
    .irq         (irq_core),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The register loads only in shift, so it keeps its start value through reset.
  always_ff @(posedge pclk) begin
    if (scan_en) begin
      irq_held <= irq_core;
    end
  end

  assign irq = irq_held;

endmodule
