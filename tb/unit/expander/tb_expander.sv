// Unit testbench of the expander: replays report beats and records writes and error pulses.
`timescale 1ns/1ps
module tb_expander;
  import smc_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rpt_valid = 1'b0;
  logic [63:0]  rpt_data = '0;
  logic         rpt_last = 1'b0;
  logic         rpt_credit;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic [1:0]   wr_client;
  logic [7:0]   wr_tone;
  logic         wr_column;
  logic [2:0]   wr_sounding;
  logic [8:0]   wr_tones;
  logic         wr_credit = 1'b0;
  logic [8:0]   cfg_tones = 9'd4;
  logic         cfg_enable = 1'b1;
  logic [7:0]   sts_error;
  logic         sts_busy;
  logic [15:0]  sts_soundings;
  logic [3:0]   scan_out;

  smc_expander dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .sts_error     (sts_error),
    .sts_busy      (sts_busy),
    .sts_soundings (sts_soundings),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // REPORT SOURCE
  int          rpt_credits = RPT_DEPTH;
  logic [63:0] beat_data [$];
  logic        beat_last [$];
  int          sent = 0;
  int          gap_percent = 0;
  int          stall_max = 0;
  int          enable_delay = 0;
  int          seed = 1;
  int          reset_beat = -1;     // core reset once this beat index is due
  int          reset_wait = 0;
  logic        reset_hold = 1'b0;

  // WRITE SINK
  int          wr_fd;
  int          err_fd;
  int          writes = 0;
  int          pending [$];
  int          cycle = 0;
  int          first_write = -1;
  int          last_write = -1;

  initial begin
    string in_name;
    string out_name;
    int    fd;
    int    last_flag;
    logic [63:0] word;
    int    tones;

    if (!$value$plusargs("in=%s", in_name)) $fatal(1, "no +in");
    if (!$value$plusargs("out=%s", out_name)) $fatal(1, "no +out");
    if ($value$plusargs("tones=%d", tones)) cfg_tones = 9'(tones);
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_max));
    void'($value$plusargs("enable_delay=%d", enable_delay));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_beat=%d", reset_beat));
    void'($urandom(seed));

    fd = $fopen(in_name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", in_name);
    while ($fscanf(fd, "%d %h\n", last_flag, word) == 2) begin
      beat_data.push_back(word);
      beat_last.push_back(last_flag != 0);
    end
    $fclose(fd);
    wr_fd = $fopen({out_name, ".wr"}, "w");
    err_fd = $fopen({out_name, ".err"}, "w");
    cfg_enable = enable_delay == 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    if (reset_beat >= 0) begin
      // Records made before the reset are dropped: only the reports after it are checked.
      wait (sent == reset_beat);
      reset_hold = 1'b1;
      repeat (150) @(posedge clk);
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      $fclose(wr_fd);
      $fclose(err_fd);
      wr_fd = $fopen({out_name, ".wr"}, "w");
      err_fd = $fopen({out_name, ".err"}, "w");
      pending.delete();
      rst_n <= 1'b1;
      reset_hold = 1'b0;
    end

  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable_delay != 0 && cycle == enable_delay) begin
      cfg_enable <= 1'b1;
    end
  end

  // beats only with a credit
  logic reset_rise = 1'b0;

  always @(posedge clk) begin
    reset_rise <= !rst_n;
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      rpt_credits <= RPT_DEPTH;
    end else begin
      automatic int credits = rpt_credits + (rpt_credit ? 1 : 0);
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      if (!reset_rise && !reset_hold && sent < beat_data.size() && credits > 0 && $urandom_range(99) >= gap_percent) begin
        rpt_valid <= 1'b1;
        rpt_data <= beat_data[sent];
        rpt_last <= beat_last[sent];
        sent <= sent + 1;
        credits--;
      end
      rpt_credits <= credits;
    end
  end

  // columns, and their credits after a random delay
  always @(posedge clk) begin
    wr_credit <= 1'b0;
    for (int i = 0; i < pending.size(); i++) begin
      pending[i]--;
    end
    if (pending.size() > 0 && pending[0] <= 0) begin
      void'(pending.pop_front());
      wr_credit <= 1'b1;
    end
    if (!rst_n) begin
      wr_credit <= 1'b0;
    end
    if (rst_n && wr_valid) begin
      if (enable_delay != 0 && cycle < enable_delay) $error("column written before cfg_enable");
      $fdisplay(wr_fd, "%0d %0d %0d %0d %0d %064h", wr_sounding, wr_tones, wr_client, wr_tone, wr_column, wr_data);
      writes <= writes + 1;
      if (first_write < 0) first_write <= cycle;
      last_write <= cycle;
      pending.push_back(1 + (stall_max > 0 ? $urandom_range(stall_max) : 0));
    end
    if (rst_n) begin
      for (int b = 0; b < 8; b++) begin
        if (sts_error[b]) $fdisplay(err_fd, "%0d", b);
      end
    end
  end

  // END OF RUN
  initial begin
    int idle;
    idle = 0;
    wait (rst_n);
    while (idle < 400) begin
      @(posedge clk);
      if (sent == beat_data.size() && !sts_busy && !wr_valid && !rpt_valid) idle++;
      else idle = 0;
      if (cycle > 4_000_000) $fatal(1, "timeout");
    end
    $fclose(wr_fd);
    $fclose(err_fd);
    $display("FIGURE writes %0d", writes);
    if (writes > 2) begin
      $display("FIGURE cycles_per_client_tone %0.2f", real'(last_write - first_write) / real'((writes - 2) / 2));
    end
    $display("FIGURE soundings %0d", sts_soundings);
    $finish;
  end

endmodule
