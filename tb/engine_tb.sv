`timescale 1ns/1ps

module engine_tb;
  import smc_pkg::*;

  localparam int TONES = 8;               // vectors in tests/cases/engine/tones.txt
  localparam int ENGINE = 1;              // rd_slot offset 2e of the engine we stand in for
  localparam int SPACING = 5;             // cycles between requests of one tone

  // PORTS
  logic                clk;
  logic                rst_n;
  logic                job_valid;
  logic [7:0]          job_tone;
  logic [2:0]          job_sounding;
  logic                job_credit;
  logic [2:0]          rd_slot;
  logic                rd_req_valid;
  logic [2:0]          rd_req_bank;
  logic [7:0]          rd_req_addr;
  logic                rd_rsp_valid;
  logic [COLUMN_W-1:0] rd_rsp_data;
  logic                pc_valid;
  logic [63:0]         pc_data;
  logic                pc_last;
  logic [7:0]          pc_tone;
  logic                pc_credit;
  logic                cfg_lat_clear;
  logic                sts_busy;
  logic [3:0]          sts_lat_min;
  logic [3:0]          sts_lat_max;
  logic [3:0]          scan_out;

  smc_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .job_valid     (job_valid),
    .job_tone      (job_tone),
    .job_sounding  (job_sounding),
    .job_credit    (job_credit),
    .rd_slot       (rd_slot),
    .rd_req_valid  (rd_req_valid),
    .rd_req_bank   (rd_req_bank),
    .rd_req_addr   (rd_req_addr),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_data   (rd_rsp_data),
    .pc_valid      (pc_valid),
    .pc_data       (pc_data),
    .pc_last       (pc_last),
    .pc_tone       (pc_tone),
    .pc_credit     (pc_credit),
    .cfg_lat_clear (cfg_lat_clear),
    .sts_busy      (sts_busy),
    .sts_lat_min   (sts_lat_min),
    .sts_lat_max   (sts_lat_max)
  );

  // VECTORS
  logic [COLUMN_W-1:0] v_column [TONES][8];
  logic [63:0]         w_beat [TONES][32];

  // SETTINGS
  int  latency;                           // request port to data port, 3 at the top
  int  jobs;
  int  stall_percent;                     // output mux drain stalls
  int  reset_at;                          // core reset this many cycles after the first job, or -1
  bit  strict;                            // every request of a tone exactly SPACING cycles after the one before
  int  unsigned seed;
  real period_ns;

  // RUN STATE
  longint cycle;
  longint cycle_limit;
  int  failures;
  int  job_credits;
  int  sent;
  int  job_vector [$];
  int  job_tone_of [$];
  int  job_k_of [$];
  logic [7:0] requested [$];
  int  skip_jobs;                         // jobs dropped by the core reset
  int  requests;
  longint last_request;
  int  beats;
  int  tones_done;
  int  buffer;                            // output mux entries in use
  int  unsigned random_state;
  logic [2:0] slot_count;
  logic [2:0] slot_seen [2];

  task automatic fail(input string text);
    failures++;
    $display("[%0d] ERROR %s", cycle, text);
    if (failures >= 10) begin
      $display("BENCH FAIL %s", text);
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // slot map: pair and row of client c, tone t in sounding k
  function automatic void entry(input int k, input int c, input int t, output int pair, output int row);
    logic [9:0] i;
    logic [9:0] j;
    i = 10'(256 * c + t);
    j = 10'((i >> (2 * k)) | (i << (10 - 2 * k)));
    pair = (int'(j[1:0]) + int'(j[3:2]) + int'(j[5:4]) + int'(j[7:6]) + int'(j[9:8])) % 4;
    row = int'(j[7:0]);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // SLOTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_count <= slot_count + 3'd1;
    rd_slot <= slot_count + 3'(2 * ENGINE);
    slot_seen[0] <= rd_slot;
    slot_seen[1] <= slot_seen[0];
    if (cycle >= cycle_limit) begin
      $display("BENCH FAIL watchdog after %0d cycles: %0d of %0d tones out", cycle, tones_done, jobs);
      $finish;
    end
  end

  // BANK MODEL
  logic [COLUMN_W-1:0] answer [$];
  longint              answer_at [$];

  always @(posedge clk) begin
    rd_rsp_valid <= 1'b0;
    if (answer_at.size() > 0 && answer_at[0] == cycle + 1) begin
      rd_rsp_valid <= 1'b1;
      rd_rsp_data <= answer.pop_front();
      void'(answer_at.pop_front());
    end
    if (rst_n && rd_req_valid) begin
      int n;
      int found;
      n = requests / 8 + skip_jobs;
      found = -1;
      if (rd_req_bank !== slot_seen[1])
        fail($sformatf("request to bank %0d while rd_slot was %0d", rd_req_bank, slot_seen[1]));
      if (cycle - last_request < SPACING)
        fail($sformatf("requests %0d cycles apart, at least %0d", cycle - last_request, SPACING));
      else if (strict && requests % 8 != 0 && cycle - last_request != SPACING)
        fail($sformatf("request %0d of a tone %0d cycles after the one before, not %0d",
                       requests % 8, cycle - last_request, SPACING));
      if (n >= sent) begin
        fail("request without a job");
        answer.push_back('0);
      end else begin
        for (int c = 0; c < 4; c++)
          for (int s = 0; s < 2; s++) begin
            int pair;
            int row;
            entry(job_k_of[n], c, job_tone_of[n], pair, row);
            if (2 * pair + s == int'(rd_req_bank) && row == int'(rd_req_addr))
              found = 2 * c + s;
          end
        if (found < 0) begin
          fail($sformatf("bank %0d row %0d holds no column of tone %0d", rd_req_bank, rd_req_addr, job_tone_of[n]));
          answer.push_back('0);
        end else begin
          if (requested[n][found])
            fail($sformatf("column %0d of job %0d requested twice", found, n));
          requested[n][found] = 1'b1;
          answer.push_back(v_column[job_vector[n]][found]);
        end
      end
      answer_at.push_back(cycle + latency);
      requests++;
      last_request = cycle;
    end
  end

  // OUTPUT MUX MODEL
  always @(posedge clk) begin
    pc_credit <= 1'b0;
    if (rst_n) begin
      if (buffer > 0 && random_next() % 100 >= stall_percent) begin
        pc_credit <= 1'b1;
        buffer--;
      end
      if (pc_valid) begin
        int n;
        int b;
        n = beats / 32 + skip_jobs;
        b = beats % 32;
        buffer++;
        if (buffer > PC_DEPTH)
          fail("precoder beat without a credit");
        if (n >= sent)
          fail("precoder beat without a job");
        else begin
          if (pc_data !== w_beat[job_vector[n]][b])
            fail($sformatf("job %0d beat %0d: got %h, expected %h", n, b, pc_data, w_beat[job_vector[n]][b]));
          if (pc_tone !== 8'(job_tone_of[n]))
            fail($sformatf("job %0d beat %0d: tone %0d, expected %0d", n, b, pc_tone, job_tone_of[n]));
          if (pc_last !== (b == 31))
            fail($sformatf("job %0d beat %0d: last %0b", n, b, pc_last));
        end
        beats++;
        if (b == 31)
          tones_done++;
      end
    end
  end

  // JOBS
  always @(posedge clk)
    if (rst_n && job_credit) begin
      job_credits++;
      if (job_credits > JOB_DEPTH)
        fail("job credit beyond JOB_DEPTH");
    end

  // The main flow drives its inputs a tenth of a period after the rising edge.
  task automatic step();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic dispatch(input int vector, input int tone, input int k);
    step();
    while (job_credits == 0)
      step();
    job_valid = 1'b1;
    job_tone = 8'(tone);
    job_sounding = 3'(k);
    job_vector.push_back(vector);
    job_tone_of.push_back(tone);
    job_k_of.push_back(k);
    requested.push_back(8'h00);
    sent++;
    job_credits--;
    step();
    job_valid = 1'b0;
  endtask

  // Everything in flight is dropped, as the top does, and the credits start again.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (4) step();
    skip_jobs = sent;
    requests = 0;
    beats = 0;
    tones_done = 0;
    buffer = 0;
    job_credits = JOB_DEPTH;
    answer.delete();
    answer_at.delete();
    rst_n = 1'b1;
    repeat (3) step();
  endtask

  task automatic wait_tones(int count, string what);
    while (tones_done < count)
      step();
    repeat (20) step();
    if (sts_busy !== 1'b0)
      fail({"sts_busy still high after ", what});
  endtask

  // VECTOR FILE
  task automatic read_vectors();
    int fd;
    int columns;
    int words;
    string kind;
    logic [255:0] value;
    fd = $fopen("tests/cases/engine/tones.txt", "r");
    if (fd == 0) begin
      $display("BENCH FAIL tests/cases/engine/tones.txt missing");
      $finish;
    end
    columns = 0;
    words = 0;
    while ($fscanf(fd, "%s %h", kind, value) == 2) begin
      if (kind == "v") begin
        v_column[columns / 8][columns % 8] = value;
        columns++;
      end else begin
        w_beat[words / 32][words % 32] = value[63:0];
        words++;
      end
    end
    $fclose(fd);
    if (columns != 8 * TONES || words != 32 * TONES) begin
      $display("BENCH FAIL vector file holds %0d columns and %0d beats", columns, words);
      $finish;
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    job_valid = 1'b0;
    job_tone = '0;
    job_sounding = '0;
    rd_slot = '0;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
    pc_credit = 1'b0;
    cfg_lat_clear = 1'b0;
    cycle = 0;
    failures = 0;
    job_credits = JOB_DEPTH;
    sent = 0;
    skip_jobs = 0;
    requests = 0;
    last_request = -100;
    beats = 0;
    tones_done = 0;
    buffer = 0;
    slot_count = '0;
    slot_seen[0] = '0;
    slot_seen[1] = '0;

    if (!$value$plusargs("latency=%d", latency))
      latency = 3;
    if (!$value$plusargs("jobs=%d", jobs))
      jobs = TONES;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    strict = $test$plusargs("strict");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    cycle_limit = 5000 + 2500 * (jobs + 2);
    read_vectors();
    $display("engine bench: %0d jobs, latency %0d, output stalls %0d%%, reset at %0d, %s spacing",
             jobs, latency, stall_percent, reset_at, strict ? "exact" : "minimum");

    repeat (6) step();
    rst_n = 1'b1;
    repeat (3) step();
    if (sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0 || sts_busy !== 1'b0)
      fail($sformatf("after reset: latency figures %0d and %0d, busy %0b", sts_lat_min, sts_lat_max, sts_busy));

    // Jobs go out as soon as there is a credit, so the second one reaches an idle engine at once.
    if (reset_at >= 0) begin
      fork
        begin
          for (int n = 0; n < 3; n++)
            dispatch(n, 17 * n + 5, n % 5);
        end
      join_none
      repeat (reset_at) step();
      disable fork;
      job_valid = 1'b0;
      $display("[%0d] core reset with %0d beats out", cycle, beats);
      core_reset();
      if (sts_busy !== 1'b0 || sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0)
        fail("busy or latency figures not cleared by the core reset");
      for (int n = 0; n < jobs; n++)
        dispatch(3 + n % (TONES - 3), 200 + n, 3);
    end else begin
      for (int n = 0; n < jobs; n++)
        dispatch(n % TONES, (37 * n + 11) % 256, n % 5);
    end
    wait_tones(jobs, "the last tone");
    if (tones_done != jobs)
      fail($sformatf("%0d tones out, expected %0d", tones_done, jobs));

    // latency figures, then their clear
    if (sts_lat_min !== 4'(latency + 1) || sts_lat_max !== 4'(latency + 1))
      fail($sformatf("latency figures %0d to %0d, expected %0d", sts_lat_min, sts_lat_max, latency + 1));
    cfg_lat_clear = 1'b1;
    step();
    cfg_lat_clear = 1'b0;
    repeat (4) step();
    if (sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0)
      fail("latency figures not cleared");

    $display("%0d tones out in %0d cycles, %0d requests", tones_done, cycle, requests);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

endmodule
