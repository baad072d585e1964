// Steering matrix computer: banks, crossbar, scheduler, output mux and registers around the partitions.
module smc_top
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

  // RESETS
  logic core_rst_n;
  logic apb_rst_n_clk;
  logic apb_rst_n;
  logic core_rst_n_pclk;
  logic core_reset;
  logic both_reset;
  logic both_reset_pclk;

  smc_top_reset u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  smc_top_reset u_apb_reset_clk (
    .clk         (clk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n_clk)
  );

  smc_top_reset u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n)
  );

  smc_top_reset u_core_reset_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n_pclk)
  );

  // The top leaves core reset two cycles after the partitions' rst_n inputs
  // rise, so that nothing reaches a partition that is still in reset.
  logic [2:0] core_settle;

  always_ff @(posedge clk) begin
    core_settle <= {core_settle[1:0], core_rst_n} & {3{core_rst_n}};
  end

  assign core_reset = ~core_rst_n | ~core_settle[2];
  assign both_reset = ~core_rst_n & ~apb_rst_n_clk;
  assign both_reset_pclk = ~apb_rst_n & ~core_rst_n_pclk;

  logic [ENGINES-1:0] engine_rst_n;
  logic               expander_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= {ENGINES{core_rst_n}};
    expander_rst_n <= core_rst_n;
  end

  // PARTITION WIRES
  logic                rpt_valid;
  logic [BEAT_W-1:0]   rpt_data;
  logic                rpt_last;
  logic                rpt_credit;
  logic                wr_valid;
  logic [COLUMN_W-1:0] wr_data;
  logic [1:0]          wr_client;
  logic [7:0]          wr_tone;
  logic                wr_column;
  logic [2:0]          wr_sounding;
  logic [8:0]          wr_tones;
  logic                wr_credit;
  logic [8:0]          cfg_tones;
  logic                cfg_enable;
  logic [7:0]          expander_error;
  logic                expander_busy;
  logic [15:0]         expander_soundings;

  logic [ENGINES-1:0]  job_valid;
  logic [7:0]          job_tone [ENGINES];
  logic [2:0]          job_sounding [ENGINES];
  logic [ENGINES-1:0]  job_credit;
  logic [2:0]          rd_slot [ENGINES];
  logic [ENGINES-1:0]  rd_req_valid;
  logic [2:0]          rd_req_bank [ENGINES];
  logic [7:0]          rd_req_addr [ENGINES];
  logic [ENGINES-1:0]  rd_rsp_valid;
  logic [COLUMN_W-1:0] rd_rsp_data [ENGINES];
  logic [ENGINES-1:0]  pc_valid;
  logic [BEAT_W-1:0]   pc_data [ENGINES];
  logic [ENGINES-1:0]  pc_last;
  logic [7:0]          pc_tone [ENGINES];
  logic [ENGINES-1:0]  pc_credit;
  logic [ENGINES-1:0]  cfg_lat_clear;
  logic [ENGINES-1:0]  engine_busy;
  logic [3:0]          lat_min [ENGINES];
  logic [3:0]          lat_max [ENGINES];

  // SCAN
  // The flow stitches the top's own chains, so their outputs are tied here.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // EXPANDER
  smc_expander u_expander (
    .clk           (clk),
    .rst_n         (expander_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAINS + ENGINES * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + ENGINES * PART_CHAINS +: PART_CHAINS]),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .rpt_credit    (rpt_credit),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_client     (wr_client),
    .wr_tone       (wr_tone),
    .wr_column     (wr_column),
    .wr_sounding   (wr_sounding),
    .wr_tones      (wr_tones),
    .wr_credit     (wr_credit),
    .cfg_tones     (cfg_tones),
    .cfg_enable    (cfg_enable),
    .sts_error     (expander_error),
    .sts_busy      (expander_busy),
    .sts_soundings (expander_soundings)
  );

  // ENGINES
  smc_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .job_valid     (job_valid[0]),
    .job_tone      (job_tone[0]),
    .job_sounding  (job_sounding[0]),
    .job_credit    (job_credit[0]),
    .rd_slot       (rd_slot[0]),
    .rd_req_valid  (rd_req_valid[0]),
    .rd_req_bank   (rd_req_bank[0]),
    .rd_req_addr   (rd_req_addr[0]),
    .rd_rsp_valid  (rd_rsp_valid[0]),
    .rd_rsp_data   (rd_rsp_data[0]),
    .pc_valid      (pc_valid[0]),
    .pc_data       (pc_data[0]),
    .pc_last       (pc_last[0]),
    .pc_tone       (pc_tone[0]),
    .pc_credit     (pc_credit[0]),
    .cfg_lat_clear (cfg_lat_clear[0]),
    .sts_busy      (engine_busy[0]),
    .sts_lat_min   (lat_min[0]),
    .sts_lat_max   (lat_max[0])
  );

  smc_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .job_valid     (job_valid[1]),
    .job_tone      (job_tone[1]),
    .job_sounding  (job_sounding[1]),
    .job_credit    (job_credit[1]),
    .rd_slot       (rd_slot[1]),
    .rd_req_valid  (rd_req_valid[1]),
    .rd_req_bank   (rd_req_bank[1]),
    .rd_req_addr   (rd_req_addr[1]),
    .rd_rsp_valid  (rd_rsp_valid[1]),
    .rd_rsp_data   (rd_rsp_data[1]),
    .pc_valid      (pc_valid[1]),
    .pc_data       (pc_data[1]),
    .pc_last       (pc_last[1]),
    .pc_tone       (pc_tone[1]),
    .pc_credit     (pc_credit[1]),
    .cfg_lat_clear (cfg_lat_clear[1]),
    .sts_busy      (engine_busy[1]),
    .sts_lat_min   (lat_min[1]),
    .sts_lat_max   (lat_max[1])
  );

  smc_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .job_valid     (job_valid[2]),
    .job_tone      (job_tone[2]),
    .job_sounding  (job_sounding[2]),
    .job_credit    (job_credit[2]),
    .rd_slot       (rd_slot[2]),
    .rd_req_valid  (rd_req_valid[2]),
    .rd_req_bank   (rd_req_bank[2]),
    .rd_req_addr   (rd_req_addr[2]),
    .rd_rsp_valid  (rd_rsp_valid[2]),
    .rd_rsp_data   (rd_rsp_data[2]),
    .pc_valid      (pc_valid[2]),
    .pc_data       (pc_data[2]),
    .pc_last       (pc_last[2]),
    .pc_tone       (pc_tone[2]),
    .pc_credit     (pc_credit[2]),
    .cfg_lat_clear (cfg_lat_clear[2]),
    .sts_busy      (engine_busy[2]),
    .sts_lat_min   (lat_min[2]),
    .sts_lat_max   (lat_max[2])
  );

  smc_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .job_valid     (job_valid[3]),
    .job_tone      (job_tone[3]),
    .job_sounding  (job_sounding[3]),
    .job_credit    (job_credit[3]),
    .rd_slot       (rd_slot[3]),
    .rd_req_valid  (rd_req_valid[3]),
    .rd_req_bank   (rd_req_bank[3]),
    .rd_req_addr   (rd_req_addr[3]),
    .rd_rsp_valid  (rd_rsp_valid[3]),
    .rd_rsp_data   (rd_rsp_data[3]),
    .pc_valid      (pc_valid[3]),
    .pc_data       (pc_data[3]),
    .pc_last       (pc_last[3]),
    .pc_tone       (pc_tone[3]),
    .pc_credit     (pc_credit[3]),
    .cfg_lat_clear (cfg_lat_clear[3]),
    .sts_busy      (engine_busy[3]),
    .sts_lat_min   (lat_min[3]),
    .sts_lat_max   (lat_max[3])
  );

  // REPORT INPUT
  smc_top_input u_input (
    .clk        (clk),
    .core_reset (core_reset),
    .both_reset (both_reset),
    .scan_en    (scan_en),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (rpt_tready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_last   (rpt_last),
    .rpt_credit (rpt_credit)
  );

  // BANK WRITES
  logic                head_valid;
  logic [1:0]          head_client;
  logic [7:0]          head_tone;
  logic                head_column;
  logic [2:0]          head_sounding;
  logic [8:0]          head_tones;
  logic                pace_ok;
  logic [BANKS-1:0]    read_hit;
  logic                write_go;
  logic                write_done;
  logic [2:0]          write_bank;
  logic [7:0]          write_row;
  logic [COLUMN_W-1:0] write_data;

  smc_top_write u_write (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_client     (wr_client),
    .wr_tone       (wr_tone),
    .wr_column     (wr_column),
    .wr_sounding   (wr_sounding),
    .wr_tones      (wr_tones),
    .wr_credit     (wr_credit),
    .head_valid    (head_valid),
    .head_client   (head_client),
    .head_tone     (head_tone),
    .head_column   (head_column),
    .head_sounding (head_sounding),
    .head_tones    (head_tones),
    .pace_ok       (pace_ok),
    .read_hit      (read_hit),
    .write_go      (write_go),
    .write_done    (write_done),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  // TONE SCHEDULER
  logic scheduler_busy;

  smc_top_scheduler u_scheduler (
    .clk           (clk),
    .core_reset    (core_reset),
    .head_valid    (head_valid),
    .head_client   (head_client),
    .head_tone     (head_tone),
    .head_column   (head_column),
    .head_sounding (head_sounding),
    .head_tones    (head_tones),
    .write_done    (write_done),
    .pace_ok       (pace_ok),
    .rd_req_valid  (rd_req_valid),
    .job_credit    (job_credit),
    .job_valid     (job_valid),
    .job_tone      (job_tone),
    .job_sounding  (job_sounding),
    .busy          (scheduler_busy)
  );

  // CROSSBAR AND BANKS
  logic [BANKS-1:0]    bank_enable;
  logic [BANKS-1:0]    bank_write;
  logic [7:0]          bank_addr [BANKS];
  logic [COLUMN_W-1:0] bank_rdata [BANKS];

  smc_top_crossbar u_crossbar (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .rd_slot      (rd_slot),
    .rd_req_valid (rd_req_valid),
    .rd_req_bank  (rd_req_bank),
    .rd_req_addr  (rd_req_addr),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .read_hit     (read_hit),
    .write_go     (write_go),
    .write_bank   (write_bank),
    .write_row    (write_row),
    .bank_enable  (bank_enable),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr),
    .bank_rdata   (bank_rdata)
  );

  smc_bank_ram u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[0]),
    .wdata  (write_data),
    .rdata  (bank_rdata[0])
  );

  smc_bank_ram u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[1]),
    .wdata  (write_data),
    .rdata  (bank_rdata[1])
  );

  smc_bank_ram u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[2]),
    .wdata  (write_data),
    .rdata  (bank_rdata[2])
  );

  smc_bank_ram u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[3]),
    .wdata  (write_data),
    .rdata  (bank_rdata[3])
  );

  smc_bank_ram u_bank4 (
    .clk    (clk),
    .enable (bank_enable[4]),
    .write  (bank_write[4]),
    .addr   (bank_addr[4]),
    .wdata  (write_data),
    .rdata  (bank_rdata[4])
  );

  smc_bank_ram u_bank5 (
    .clk    (clk),
    .enable (bank_enable[5]),
    .write  (bank_write[5]),
    .addr   (bank_addr[5]),
    .wdata  (write_data),
    .rdata  (bank_rdata[5])
  );

  smc_bank_ram u_bank6 (
    .clk    (clk),
    .enable (bank_enable[6]),
    .write  (bank_write[6]),
    .addr   (bank_addr[6]),
    .wdata  (write_data),
    .rdata  (bank_rdata[6])
  );

  smc_bank_ram u_bank7 (
    .clk    (clk),
    .enable (bank_enable[7]),
    .write  (bank_write[7]),
    .addr   (bank_addr[7]),
    .wdata  (write_data),
    .rdata  (bank_rdata[7])
  );

  // OUTPUT MUX
  logic output_busy;

  smc_top_output u_output (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .pc_valid    (pc_valid),
    .pc_data     (pc_data),
    .pc_last     (pc_last),
    .pc_tone     (pc_tone),
    .pc_credit   (pc_credit),
    .prec_tdata  (prec_tdata),
    .prec_tvalid (prec_tvalid),
    .prec_tlast  (prec_tlast),
    .prec_tuser  (prec_tuser),
    .prec_tready (prec_tready),
    .busy        (output_busy)
  );

  // REGISTERS AND CROSSINGS
  logic        busy;
  logic        lat_clear;
  logic        enable_p;
  logic [8:0]  tones_p;
  logic        lat_clear_toggle_p;
  logic [5:0]  error_set_p;
  logic        busy_p;
  logic [15:0] soundings_p;
  logic [3:0]  lat_min_p [ENGINES];
  logic [3:0]  lat_max_p [ENGINES];

  always_ff @(posedge clk) begin
    busy <= |engine_busy | expander_busy | scheduler_busy | output_busy;
    cfg_lat_clear <= {ENGINES{lat_clear}};
  end

  smc_top_cdc u_cdc (
    .clk                (clk),
    .core_reset         (core_reset),
    .both_reset         (both_reset),
    .pclk               (pclk),
    .enable_p           (enable_p),
    .tones_p            (tones_p),
    .lat_clear_toggle_p (lat_clear_toggle_p),
    .cfg_enable         (cfg_enable),
    .cfg_tones          (cfg_tones),
    .lat_clear          (lat_clear),
    .error_event        (expander_error[5:0]),
    .busy               (busy),
    .soundings          (expander_soundings),
    .lat_min            (lat_min),
    .lat_max            (lat_max),
    .error_set_p        (error_set_p),
    .busy_p             (busy_p),
    .soundings_p        (soundings_p),
    .lat_min_p          (lat_min_p),
    .lat_max_p          (lat_max_p)
  );

  smc_top_regs u_regs (
    .pclk             (pclk),
    .apb_reset        (~apb_rst_n),
    .both_reset       (both_reset_pclk),
    .core_in_reset    (~core_rst_n_pclk),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .error_set        (error_set_p),
    .busy             (busy_p),
    .soundings        (soundings_p),
    .lat_min          (lat_min_p),
    .lat_max          (lat_max_p),
    .enable           (enable_p),
    .tones            (tones_p),
    .lat_clear_toggle (lat_clear_toggle_p)
  );

endmodule
