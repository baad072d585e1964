// Report expander partition: report buffer, parser and V rebuild.
module smc_expander
  import smc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rpt_valid,
  input  logic [63:0]  rpt_data,
  input  logic         rpt_last,
  output logic         rpt_credit,

  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [1:0]   wr_client,
  output logic [7:0]   wr_tone,
  output logic         wr_column,
  output logic [2:0]   wr_sounding,
  output logic [8:0]   wr_tones,
  input  logic         wr_credit,

  input  logic [8:0]   cfg_tones,
  input  logic         cfg_enable,
  output logic [7:0]   sts_error,
  output logic         sts_busy,
  output logic [15:0]  sts_soundings,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // INPUT REGISTERS
  logic        rpt_valid_q;
  logic [63:0] rpt_data_q;
  logic        rpt_last_q;
  logic        wr_credit_q;
  logic [8:0]  cfg_tones_q;
  logic        cfg_enable_q;
  logic        rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    rpt_data_q <= rpt_data;
    rpt_last_q <= rpt_last;
    cfg_tones_q <= cfg_tones;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      rpt_valid_q <= 1'b0;
      wr_credit_q <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      rpt_valid_q <= rpt_valid;
      wr_credit_q <= wr_credit;
      cfg_enable_q <= cfg_enable;
    end
  end

  // REPORT BUFFER
  logic        bank_write [2];
  logic [5:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic        bank_read [2];
  logic [5:0]  bank_raddr;
  logic [63:0] bank_rdata [2];
  logic        word_read;
  logic        word_available;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        buffer_empty;

  smc_tp_ram u_rbuf0 (
    .clk   (clk),
    .read  (bank_read[0]),
    .raddr (bank_raddr),
    .rdata (bank_rdata[0]),
    .write (bank_write[0]),
    .waddr (bank_waddr),
    .wdata (bank_wdata)
  );

  smc_tp_ram u_rbuf1 (
    .clk   (clk),
    .read  (bank_read[1]),
    .raddr (bank_raddr),
    .rdata (bank_rdata[1]),
    .write (bank_write[1]),
    .waddr (bank_waddr),
    .wdata (bank_wdata)
  );

  smc_expander_rbuf_ctrl u_rbuf_ctrl (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .beat_valid     (rpt_valid_q),
    .beat_data      (rpt_data_q),
    .beat_last      (rpt_last_q),
    .bank_write     (bank_write),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .bank_read      (bank_read),
    .bank_raddr     (bank_raddr),
    .bank_rdata     (bank_rdata),
    .word_read      (word_read),
    .word_available (word_available),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last      (word_last),
    .credit         (rpt_credit),
    .empty          (buffer_empty)
  );

  // PARSER
  logic        stage_full;
  logic        stage_beat_write;
  logic [1:0]  stage_beat_index;
  logic [63:0] stage_beat_data;
  logic        stage_push;
  logic [1:0]  stage_client;
  logic [7:0]  stage_tone;
  logic [2:0]  stage_sounding;
  logic [8:0]  stage_tones;
  logic        stage_codebook;
  logic        stage_fill;
  logic        parser_busy;

  smc_expander_parser u_parser (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .word_available   (word_available),
    .word_read        (word_read),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .cfg_tones        (cfg_tones_q),
    .cfg_enable       (cfg_enable_q),
    .stage_full       (stage_full),
    .stage_beat_write (stage_beat_write),
    .stage_beat_index (stage_beat_index),
    .stage_beat_data  (stage_beat_data),
    .stage_push       (stage_push),
    .stage_client     (stage_client),
    .stage_tone       (stage_tone),
    .stage_sounding   (stage_sounding),
    .stage_tones      (stage_tones),
    .stage_codebook   (stage_codebook),
    .stage_fill       (stage_fill),
    .error            (sts_error),
    .busy             (parser_busy)
  );

  // REBUILD
  logic         credit_ok;
  logic         col_valid;
  logic         col_column;
  logic [255:0] col_data;
  logic [1:0]   col_client;
  logic [7:0]   col_tone;
  logic [2:0]   col_sounding;
  logic [8:0]   col_tones;
  logic         rebuild_busy;
  logic         sounding_done;

  smc_expander_rebuild u_rebuild (
    .clk              (clk),
    .rst_n            (rst_n_q),
    .scan_en          (scan_en),
    .stage_beat_write (stage_beat_write),
    .stage_beat_index (stage_beat_index),
    .stage_beat_data  (stage_beat_data),
    .stage_push       (stage_push),
    .stage_client     (stage_client),
    .stage_tone       (stage_tone),
    .stage_sounding   (stage_sounding),
    .stage_tones      (stage_tones),
    .stage_codebook   (stage_codebook),
    .stage_fill       (stage_fill),
    .stage_full       (stage_full),
    .credit_ok        (credit_ok),
    .col_valid        (col_valid),
    .col_column       (col_column),
    .col_data         (col_data),
    .col_client       (col_client),
    .col_tone         (col_tone),
    .col_sounding     (col_sounding),
    .col_tones        (col_tones),
    .busy             (rebuild_busy)
  );

  // WRITE PORT
  smc_expander_write u_write (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .col_valid     (col_valid),
    .col_column    (col_column),
    .col_data      (col_data),
    .col_client    (col_client),
    .col_tone      (col_tone),
    .col_sounding  (col_sounding),
    .col_tones     (col_tones),
    .credit_ok     (credit_ok),
    .sounding_done (sounding_done),
    .credit_in     (wr_credit_q),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_client     (wr_client),
    .wr_tone       (wr_tone),
    .wr_column     (wr_column),
    .wr_sounding   (wr_sounding),
    .wr_tones      (wr_tones)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sts_busy <= 1'b0;
      sts_soundings <= '0;
    end else begin
      sts_busy <= !buffer_empty || parser_busy || rebuild_busy || wr_valid;
      if (sounding_done) begin
        sts_soundings <= sts_soundings + 16'd1;
      end
    end
  end

endmodule
