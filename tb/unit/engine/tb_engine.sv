// Unit bench: whole engine against the model's precoder beats, with its own bank model and output credits.
module tb_engine;
  import smc_pkg::*;

  localparam int TONES = 8;
  localparam int ENGINE = 1;           // rd_slot offset 2e of this engine

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic                job_valid = 1'b0;
  logic [7:0]          job_tone = '0;
  logic [2:0]          job_sounding = '0;
  logic                job_credit;
  logic [2:0]          rd_slot = '0;
  logic                rd_req_valid;
  logic [2:0]          rd_req_bank;
  logic [7:0]          rd_req_addr;
  logic                rd_rsp_valid = 1'b0;
  logic [COLUMN_W-1:0] rd_rsp_data = '0;
  logic                pc_valid;
  logic [63:0]         pc_data;
  logic                pc_last;
  logic [7:0]          pc_tone;
  logic                pc_credit = 1'b0;
  logic                cfg_lat_clear = 1'b0;
  logic                sts_busy;
  logic [3:0]          sts_lat_min;
  logic [3:0]          sts_lat_max;
  logic [3:0]          scan_out;

  smc_engine u_engine (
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
  logic [COLUMN_W-1:0] v_column [0:TONES-1][0:7];
  logic [63:0]         w_beat [0:TONES-1][0:31];

  // SETTINGS (plusargs)
  int latency = 4;                     // bank model, request port to data port
  int stall_percent = 0;               // output buffer drain stalls
  int reset_at = -1;                   // core reset this many cycles into the run
  int jobs = TONES;
  int seed = 1;

  // STATE
  int cycle = 0;
  int errors = 0;
  int job_credits = JOB_DEPTH;
  int sent = 0;                        // jobs dispatched
  int job_vector [$];                  // vector index per dispatched job
  int job_tone_of [$];
  int job_k_of [$];
  int requests = 0;                    // requests since the last reset
  int last_request = -100;
  logic [7:0] requested [$];           // per job, columns requested
  int beats = 0;                       // beats checked since the last reset
  int tones_done = 0;
  int total_tones = 0;
  int last_end = -1;
  int intervals [$];
  int buffer = 0;                      // output mux entries in use
  int skip_jobs = 0;                   // jobs dropped by a reset
  int job_gap = 0;                     // idle cycles between dispatches
  int quiet_waits = 0;                 // cycles a precoder move waited for the load
  int held_requests = 0;               // cycles the load held a request for a move
  int corrupt = -1;                    // expected beat to spoil, to see the check fail
  int compute_from = -1;
  int compute_cycles [$];
  logic [2:0] slot_seen [0:3];         // rd_slot two cycles back

  function automatic void entry(input int k, input int c, input int t, output int pair, output int row);
    logic [9:0] i;
    logic [9:0] j;
    i = 10'(256 * c + t);
    j = 10'((i >> (2 * k)) | (i << (10 - 2 * k)));
    pair = (int'(j[1:0]) + int'(j[3:2]) + int'(j[5:4]) + int'(j[7:6]) + int'(j[9:8])) % 4;
    row = int'(j[7:0]);
  endfunction

  function automatic void fail(input string message);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // LOAD VECTORS
  initial begin
    int fd;
    string kind;
    logic [255:0] value;
    int vn, wn;
    fd = $fopen("tests/cases/engine/tones.txt", "r");
    if (fd == 0) begin
      $fatal(1, "tests/cases/engine/tones.txt missing");
    end
    vn = 0;
    wn = 0;
    while ($fscanf(fd, "%s %h", kind, value) == 2) begin
      if (kind == "v") begin
        v_column[vn / 8][vn % 8] = value;
        vn++;
      end else begin
        w_beat[wn / 32][wn % 32] = value[63:0];
        wn++;
      end
    end
    $fclose(fd);
    if (vn != 8 * TONES || wn != 32 * TONES) begin
      $fatal(1, "vector file holds %0d columns and %0d beats", vn, wn);
    end
  end

  // SLOT COUNTER
  logic [2:0] slot_count = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot_count <= slot_count + 3'd1;
    rd_slot <= slot_count + 3'(2 * ENGINE);
    slot_seen[0] <= rd_slot;
    slot_seen[1] <= slot_seen[0];
  end

  // BANK MODEL
  // Each request is checked against the slot rule and answered after a fixed latency.
  logic [COLUMN_W-1:0] answer [$];
  int                  answer_at [$];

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
      assert (rd_req_bank == slot_seen[1])
        else fail($sformatf("request to bank %0d while rd_slot was %0d", rd_req_bank, slot_seen[1]));
      assert (cycle - last_request >= 5)
        else fail($sformatf("requests %0d cycles apart", cycle - last_request));
      if (n >= sent) begin
        fail("request without a job");
      end else begin
        for (int c = 0; c < 4; c++) begin
          for (int s = 0; s < 2; s++) begin
            int pair, row;
            entry(job_k_of[n], c, job_tone_of[n], pair, row);
            if (2 * pair + s == int'(rd_req_bank) && row == int'(rd_req_addr)) begin
              found = 2 * c + s;
            end
          end
        end
        if (found < 0) begin
          fail($sformatf("request bank %0d row %0d holds no column of tone %0d", rd_req_bank, rd_req_addr,
                         job_tone_of[n]));
          answer.push_back('0);
        end else begin
          if (requested[n][found]) begin
            fail($sformatf("column %0d of job %0d requested twice", found, n));
          end
          requested[n][found] = 1'b1;
          answer.push_back(v_column[job_vector[n]][found]);
        end
        answer_at.push_back(cycle + latency);
      end
      requests++;
      last_request = cycle;
    end
  end

  // OUTPUT MUX MODEL
  always @(posedge clk) begin
    pc_credit <= 1'b0;
    if (rst_n) begin
      if (buffer > 0 && $urandom_range(99) >= stall_percent) begin
        pc_credit <= 1'b1;
        buffer--;
      end
      if (pc_valid) begin
        int n;
        int b;
        n = beats / 32 + skip_jobs;
        b = beats % 32;
        buffer++;
        if (buffer > PC_DEPTH) begin
          fail("beat sent without a credit");
        end
        if (n >= sent) begin
          fail("beat without a job");
        end else begin
          if (pc_data !== w_beat[job_vector[n]][b]) begin
            fail($sformatf("job %0d beat %0d: got %h expected %h", n, b, pc_data, w_beat[job_vector[n]][b]));
          end
          if (pc_tone !== 8'(job_tone_of[n])) begin
            fail($sformatf("job %0d beat %0d: tone %0d expected %0d", n, b, pc_tone, job_tone_of[n]));
          end
          if (pc_last !== (b == 31)) begin
            fail($sformatf("job %0d beat %0d: last %0d", n, b, pc_last));
          end
        end
        beats++;
        if (b == 31) begin
          tones_done++;
          total_tones++;
          if (last_end >= 0) begin
            intervals.push_back(cycle - last_end);
          end
          last_end = cycle;
        end
      end
    end
  end

  // COMPUTE TIME
  // From the sequencer's start to its last precoder move, the figure the 2,048-cycle budget applies to.
  always @(posedge clk) begin
    if (!rst_n) begin
      compute_from = -1;
    end else if (u_engine.compute_start) begin
      compute_from = cycle;
    end else if (u_engine.compute_done && compute_from >= 0) begin
      compute_cycles.push_back(cycle - compute_from);
      compute_from = -1;
    end
  end

  // WRITE PORT SHARING
  always @(posedge clk) begin
    if (rst_n && u_engine.u_sequencer.step_valid && u_engine.u_sequencer.step_quiet && !u_engine.load_quiet) begin
      quiet_waits++;
    end
    if (rst_n && u_engine.u_load.loading_q && u_engine.wout_claim) begin
      held_requests++;
    end
  end

  // JOBS
  always @(posedge clk) begin
    if (job_credit) begin
      job_credits++;
    end
  end

  task automatic dispatch(input int vector, input int tone, input int k);
    while (job_credits == 0) begin
      @(posedge clk);
    end
    job_valid <= 1'b1;
    job_tone <= 8'(tone);
    job_sounding <= 3'(k);
    job_vector.push_back(vector);
    job_tone_of.push_back(tone);
    job_k_of.push_back(k);
    requested.push_back(8'h00);
    sent++;
    job_credits--;
    @(posedge clk);
    job_valid <= 1'b0;
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    // drop everything in flight, as the top does
    skip_jobs = sent;
    requests = 0;
    beats = 0;
    tones_done = 0;
    buffer = 0;
    job_credits = JOB_DEPTH;
    answer.delete();
    answer_at.delete();
    last_end = -1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // LATENCY FIGURES
  logic [3:0] lat_min_seen;
  logic [3:0] lat_max_seen;

  // RUN
  initial begin
    int start_cycle;
    int first_beat;
    int sum;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("job_gap=%d", job_gap));
    if (corrupt >= 0) begin
      w_beat[corrupt / 32][corrupt % 32][0] = ~w_beat[corrupt / 32][corrupt % 32][0];
    end
    void'($urandom(seed));

    repeat (5) @(posedge clk);
    if (sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0) begin
      fail($sformatf("latency figures %0d and %0d before any read", sts_lat_min, sts_lat_max));
    end
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0 || sts_busy !== 1'b0) begin
      fail("status not at reset values");
    end
    start_cycle = cycle;

    if (reset_at >= 0) begin
      // a tone cut by a core reset, then a good tone
      fork
        begin
          for (int n = 0; n < 3; n++) begin
            dispatch(n, 17 * n + 5, n % 5);
          end
        end
      join_none
      repeat (reset_at) @(posedge clk);
      disable fork;
      job_valid <= 1'b0;
      $display("core reset at cycle %0d with %0d beats out", cycle, beats);
      core_reset();
      if (sts_busy !== 1'b0) begin
        fail("busy after the core reset");
      end
      dispatch(3, 200, 3);
      dispatch(4, 201, 3);
      while (tones_done < 2 && cycle < start_cycle + reset_at + 20000) begin
        @(posedge clk);
      end
      if (tones_done != 2) begin
        fail($sformatf("%0d tones after the reset, expected 2", tones_done));
      end
    end else begin
      for (int n = 0; n < jobs; n++) begin
        dispatch(n % TONES, (37 * n + 11) % 256, n % 5);
        repeat (job_gap) @(posedge clk);
      end
      while (tones_done < jobs && cycle < start_cycle + 4000 * jobs + 4000) begin
        @(posedge clk);
      end
      if (tones_done != jobs) begin
        fail($sformatf("%0d tones out of %0d", tones_done, jobs));
      end
    end
    repeat (20) @(posedge clk);
    if (sts_busy !== 1'b0) begin
      fail("busy after the last tone");
    end
    lat_min_seen = sts_lat_min;
    lat_max_seen = sts_lat_max;

    // latency clear
    cfg_lat_clear <= 1'b1;
    @(posedge clk);
    cfg_lat_clear <= 1'b0;
    repeat (4) @(posedge clk);
    if (sts_lat_min !== 4'd15 || sts_lat_max !== 4'd0) begin
      fail("latency figures not cleared");
    end

    sum = 0;
    foreach (intervals[n]) begin
      sum += intervals[n];
    end
    $display("FIGURE engine_tones %0d", total_tones);
    $display("FIGURE engine_beats_checked %0d", total_tones * 32);
    if (compute_cycles.size() > 0) begin
      int most;
      most = 0;
      foreach (compute_cycles[n]) begin
        if (compute_cycles[n] > most) most = compute_cycles[n];
      end
      $display("FIGURE compute_cycles_per_tone_max %0d", most);
      if (most > 2048) begin
        fail($sformatf("a tone computed in %0d cycles, budget 2048", most));
      end
    end
    if (intervals.size() > 0) begin
      int most;
      real mean;
      most = 0;
      foreach (intervals[n]) begin
        if (intervals[n] > most) most = intervals[n];
      end
      mean = real'(sum) / intervals.size();
      $display("FIGURE cycles_per_tone_mean %0.1f", mean);
      $display("FIGURE cycles_per_tone_max %0d", most);
      if (job_gap == 0 && mean > 2048.0) begin
        fail($sformatf("tones left every %0.1f cycles, budget 2048", mean));
      end
    end
    $display("FIGURE move_waits_for_load %0d", quiet_waits);
    $display("FIGURE load_held_for_move %0d", held_requests);
    $display("read latency least %0d", lat_min_seen);
    $display("read latency largest %0d", lat_max_seen);
    if (lat_min_seen != lat_max_seen || int'(lat_max_seen) != latency + 1) begin
      fail($sformatf("latency figures %0d to %0d, expected %0d", lat_min_seen, lat_max_seen, latency + 1));
    end
    if (errors != 0) begin
      $display("BENCH FAIL engine: %0d errors", errors);
      $fatal(1, "FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
