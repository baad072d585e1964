// Tone scheduler: load frontier, write pacing and dispatch to the engines.
module smc_top_scheduler
  import smc_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,

  // head of the write buffer
  input  logic             head_valid,
  input  logic [1:0]       head_client,
  input  logic [7:0]       head_tone,
  input  logic             head_column,
  input  logic [2:0]       head_sounding,
  input  logic [8:0]       head_tones,
  input  logic             write_done,
  output logic             pace_ok,

  // engines
  input  logic [ENGINES-1:0] rd_req_valid,
  input  logic [ENGINES-1:0] job_credit,
  output logic [ENGINES-1:0] job_valid,
  output logic [7:0]         job_tone [ENGINES],
  output logic [2:0]         job_sounding [ENGINES],

  output logic             busy
);

  localparam int COUNT_W = 12;
  localparam int JOB_W = $clog2(JOB_DEPTH + 1);

  // LOAD FRONTIER
  // A tone counts as loaded once its engine has requested eight columns.
  // The frontier is the number of tones, in dispatch order, that are all loaded.
  logic [2:0]         read_count [ENGINES];
  logic [2:0]         pending [ENGINES];
  logic [COUNT_W-1:0] frontier;
  logic               frontier_step;

  assign frontier_step = pending[frontier[1:0]] != 3'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frontier <= '0;
    end else if (frontier_step) begin
      frontier <= frontier + COUNT_W'(1);
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_load
    logic loaded;
    logic retired;

    assign loaded = rd_req_valid[e] & (read_count[e] == 3'd7);
    assign retired = frontier_step & (frontier[1:0] == 2'(e));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_count[e] <= 3'd0;
        pending[e] <= 3'd0;
      end else begin
        read_count[e] <= read_count[e] + 3'(rd_req_valid[e]);
        pending[e] <= pending[e] + 3'(loaded) - 3'(retired);
      end
    end
  end

  // SOUNDINGS ON THE WRITE SIDE
  logic               ws_valid;
  logic [2:0]         ws_sounding;
  logic [8:0]         ws_tones;
  logic [COUNT_W-1:0] ws_start;
  logic               pv_valid;
  logic [8:0]         pv_tones;
  logic [COUNT_W-1:0] pv_start;
  logic [8:0]         written [CLIENTS];
  logic [8:0]         complete;
  logic               new_sounding;
  logic               switch_sounding;
  logic               tone_complete;

  assign new_sounding = ~ws_valid | (head_sounding != ws_sounding);
  assign switch_sounding = write_done & new_sounding;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ws_valid <= 1'b0;
      ws_sounding <= 3'd0;
      ws_tones <= 9'd0;
      ws_start <= '0;
      pv_valid <= 1'b0;
      pv_tones <= 9'd0;
      pv_start <= '0;
    end else if (switch_sounding) begin
      ws_valid <= 1'b1;
      ws_sounding <= head_sounding;
      ws_tones <= head_tones;
      ws_start <= ws_valid ? ws_start + COUNT_W'(ws_tones) : '0;
      pv_valid <= ws_valid;
      pv_tones <= ws_tones;
      pv_start <= ws_start;
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic counted;

    assign counted = write_done & head_column & (head_client == 2'(c));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        written[c] <= 9'd0;
      end else if (switch_sounding) begin
        written[c] <= 9'(counted);
      end else if (counted) begin
        written[c] <= written[c] + 9'd1;
      end
    end
  end

  // A tone is complete when every client has written both of its columns.
  assign tone_complete = (written[0] > complete) & (written[1] > complete)
                       & (written[2] > complete) & (written[3] > complete);

  always_ff @(posedge clk) begin
    if (core_reset || switch_sounding) begin
      complete <= 9'd0;
    end else if (tone_complete) begin
      complete <= complete + 9'd1;
    end
  end

  // PACING
  // Client-tone i may overwrite its entry once every tone up to the previous
  // sounding's tone i/4 is loaded, or up to its tone 0 where i/4 lies beyond
  // its tone count. Older soundings may have used the entry last, so the check
  // is on the in-order frontier and never on the single tone.
  logic [COUNT_W-1:0] diff_ws;
  logic [COUNT_W-1:0] diff_pv;
  logic [COUNT_W-1:0] diff;
  logic [7:0]         freed_by;
  logic [8:0]         prev_tones;
  logic               has_prev;
  logic [7:0]         offset;

  always_ff @(posedge clk) begin
    diff_ws <= frontier - ws_start;
    diff_pv <= frontier - pv_start;
  end

  assign freed_by = {head_client, head_tone[7:2]};
  assign prev_tones = new_sounding ? ws_tones : pv_tones;
  assign has_prev = new_sounding ? ws_valid : pv_valid;
  assign diff = new_sounding ? diff_ws : diff_pv;
  assign offset = ({1'b0, freed_by} < prev_tones) ? freed_by : 8'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pace_ok <= 1'b0;
    end else begin
      pace_ok <= head_valid & (~has_prev | (~diff[COUNT_W-1] & (diff[COUNT_W-2:0] > (COUNT_W-1)'(offset))));
    end
  end

  // SOUNDING QUEUE
  // Writes run at most one sounding ahead of dispatch, so two entries suffice.
  logic       desc_valid [2];
  logic [2:0] desc_sounding [2];
  logic [8:0] desc_tones [2];
  logic [9:0] ready;
  logic [8:0] ds_tone;
  logic       dispatch;
  logic       desc_pop;

  assign desc_pop = dispatch & (ds_tone == desc_tones[0] - 9'd1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_valid[0] <= 1'b0;
      desc_valid[1] <= 1'b0;
    end else begin
      if (desc_pop) begin
        desc_valid[0] <= desc_valid[1] | switch_sounding;
        desc_valid[1] <= desc_valid[1] & switch_sounding;
      end else if (switch_sounding) begin
        desc_valid[0] <= 1'b1;
        desc_valid[1] <= desc_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      desc_sounding[0] <= desc_valid[1] ? desc_sounding[1] : head_sounding;
      desc_tones[0] <= desc_valid[1] ? desc_tones[1] : head_tones;
    end else if (switch_sounding && !desc_valid[0]) begin
      desc_sounding[0] <= head_sounding;
      desc_tones[0] <= head_tones;
    end
    if (switch_sounding) begin
      desc_sounding[1] <= head_sounding;
      desc_tones[1] <= head_tones;
    end
  end

  // DISPATCH
  // Engines take tones in turn by a counter that runs on across soundings.
  logic [COUNT_W-1:0] dispatched;
  logic [1:0]         engine;
  logic [JOB_W-1:0]   credits [ENGINES];

  assign engine = dispatched[1:0];
  assign dispatch = (ready != 10'd0) & desc_valid[0] & (credits[engine] != JOB_W'(0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 10'd0;
      ds_tone <= 9'd0;
      dispatched <= '0;
    end else begin
      ready <= ready + 10'(tone_complete) - 10'(dispatch);
      if (dispatch) begin
        ds_tone <= desc_pop ? 9'd0 : ds_tone + 9'd1;
        dispatched <= dispatched + COUNT_W'(1);
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_job
    logic issue;

    assign issue = dispatch & (engine == 2'(e));

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credits[e] <= JOB_W'(JOB_DEPTH);
        job_valid[e] <= 1'b0;
      end else begin
        credits[e] <= credits[e] + JOB_W'(job_credit[e]) - JOB_W'(issue);
        job_valid[e] <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        job_tone[e] <= ds_tone[7:0];
        job_sounding[e] <= desc_sounding[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= head_valid | desc_valid[0] | (ready != 10'd0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(switch_sounding && !desc_pop && desc_valid[1]))
        else $error("sounding queue overflow");
      assert (!(switch_sounding && ws_valid && complete != ws_tones))
        else $error("new sounding before the last one was written");
      for (int e = 0; e < ENGINES; e++) begin
        assert (pending[e] != 3'd7)
          else $error("engine %0d loads too far ahead of the frontier", e);
      end
    end
  end

endmodule
