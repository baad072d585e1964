// Null-space engine: loads a tone's V, computes its four precoders and returns them on the pc_ stream.
module smc_engine
  import smc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,
  input  logic                   job_valid,
  input  logic [7:0]             job_tone,
  input  logic [2:0]             job_sounding,
  output logic                   job_credit,
  input  logic [2:0]             rd_slot,
  output logic                   rd_req_valid,
  output logic [2:0]             rd_req_bank,
  output logic [7:0]             rd_req_addr,
  input  logic                   rd_rsp_valid,
  input  logic [COLUMN_W-1:0]    rd_rsp_data,
  output logic                   pc_valid,
  output logic [63:0]            pc_data,
  output logic                   pc_last,
  output logic [7:0]             pc_tone,
  input  logic                   pc_credit,
  input  logic                   cfg_lat_clear,
  output logic                   sts_busy,
  output logic [3:0]             sts_lat_min,
  output logic [3:0]             sts_lat_max
);

  // SCAN
  // The flow stitches the chains, so scan_in is left unread here.
  assign scan_out = '0;

  // INPUT FLOPS
  logic                rst_n_q;
  logic                rst;
  logic                job_valid_q;
  logic [7:0]          job_tone_q;
  logic [2:0]          job_sounding_q;
  logic [2:0]          rd_slot_q;
  logic                rd_rsp_valid_q;
  logic [COLUMN_W-1:0] rd_rsp_data_q;
  logic                pc_credit_q;
  logic                cfg_lat_clear_q;
  logic                column_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q <= 1'b0;
      rd_rsp_valid_q <= 1'b0;
      pc_credit_q <= 1'b0;
      cfg_lat_clear_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      rd_rsp_valid_q <= rd_rsp_valid;
      pc_credit_q <= pc_credit;
      cfg_lat_clear_q <= cfg_lat_clear;
    end
    job_tone_q <= job_tone;
    job_sounding_q <= job_sounding;
    rd_slot_q <= rd_slot;
  end

  // The column input flops are the load's holding register: they take a response and keep it for its four writes.
  smc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (rd_rsp_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    rd_rsp_data_q <= rd_rsp_data;
  end

  // JOB QUEUE
  logic [10:0] queue_q [0:JOB_DEPTH-1];
  logic [1:0]  queue_count_q;
  logic        queue_pop;
  logic        queue_tail;

  assign queue_tail = 1'(queue_pop ? queue_count_q - 2'd1 : queue_count_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q + 2'(job_valid_q) - 2'(queue_pop);
    end
    if (queue_pop) begin
      queue_q[0] <= queue_q[1];
    end
    if (job_valid_q) begin
      queue_q[queue_tail] <= {job_sounding_q, job_tone_q};
    end
  end

  // HALVES OF U_VBUF
  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_LOAD,
    HALF_READY,
    HALF_COMPUTE,
    HALF_DONE
  } half_t;

  half_t      state_q [0:1];
  logic [7:0] tone_q [0:1];
  logic       load_ptr_q;
  logic       compute_ptr_q;
  logic       output_ptr_q;
  logic       load_done;
  logic       compute_start;
  logic       compute_done;
  logic       compute_idle;
  logic       output_done;

  assign queue_pop = queue_count_q != 2'd0 && state_q[load_ptr_q] == HALF_FREE && state_q[!load_ptr_q] != HALF_LOAD;
  assign compute_start = state_q[compute_ptr_q] == HALF_READY && compute_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q[0] <= HALF_FREE;
      state_q[1] <= HALF_FREE;
      load_ptr_q <= 1'b0;
      compute_ptr_q <= 1'b0;
      output_ptr_q <= 1'b0;
    end else begin
      if (queue_pop) begin
        state_q[load_ptr_q] <= HALF_LOAD;
        tone_q[load_ptr_q] <= queue_q[0][7:0];
      end
      if (load_done) begin
        state_q[!load_ptr_q] <= HALF_READY;
      end
      if (compute_start) begin
        state_q[compute_ptr_q] <= HALF_COMPUTE;
      end
      if (compute_done) begin
        state_q[compute_ptr_q] <= HALF_DONE;
        compute_ptr_q <= !compute_ptr_q;
      end
      if (output_done) begin
        state_q[output_ptr_q] <= HALF_FREE;
        output_ptr_q <= !output_ptr_q;
      end
      if (queue_pop) begin
        load_ptr_q <= !load_ptr_q;
      end
    end
  end

  // LOAD
  logic        load_request;
  logic [7:0]  load_row;
  logic        load_quiet;
  logic        load_write;
  logic [5:0]  load_waddr;
  logic [63:0] load_wdata;
  logic        wout_claim;

  smc_engine_load u_load (
    .clk         (clk),
    .rst         (rst),
    .start       (queue_pop),
    .half        (load_ptr_q),
    .tone        (queue_q[0][7:0]),
    .sounding    (queue_q[0][10:8]),
    .done        (load_done),
    .hold        (wout_claim),
    .quiet       (load_quiet),
    .slot        (rd_slot_q),
    .request     (load_request),
    .request_row (load_row),
    .response    (rd_rsp_valid_q),
    .column      (rd_rsp_data_q),
    .vbuf_write  (load_write),
    .vbuf_waddr  (load_waddr),
    .vbuf_wdata  (load_wdata),
    .lat_clear   (cfg_lat_clear_q),
    .lat_min     (sts_lat_min),
    .lat_max     (sts_lat_max)
  );

  // SEQUENCER
  logic        vbuf_claim;
  logic        qacc_read;
  logic [5:0]  qacc_raddr;
  logic [63:0] qacc_rdata;
  logic        qacc_write;
  logic [5:0]  qacc_waddr;
  logic [63:0] qacc_wdata;
  logic        seq_vbuf_read;
  logic [5:0]  seq_vbuf_raddr;
  logic        seq_vbuf_write;
  logic [5:0]  seq_vbuf_waddr;
  logic [63:0] seq_vbuf_wdata;
  logic [63:0] vbuf_rdata;

  smc_engine_sequencer u_sequencer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (compute_start),
    .half       (compute_ptr_q),
    .idle       (compute_idle),
    .done       (compute_done),
    .load_quiet (load_quiet),
    .wout_claim (wout_claim),
    .vbuf_claim (vbuf_claim),
    .qacc_read  (qacc_read),
    .qacc_raddr (qacc_raddr),
    .qacc_rdata (qacc_rdata),
    .qacc_write (qacc_write),
    .qacc_waddr (qacc_waddr),
    .qacc_wdata (qacc_wdata),
    .vbuf_read  (seq_vbuf_read),
    .vbuf_raddr (seq_vbuf_raddr),
    .vbuf_rdata (vbuf_rdata),
    .vbuf_write (seq_vbuf_write),
    .vbuf_waddr (seq_vbuf_waddr),
    .vbuf_wdata (seq_vbuf_wdata)
  );

  // OUTPUT
  logic       out_vbuf_read;
  logic [5:0] out_vbuf_raddr;

  smc_engine_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ready      (state_q[output_ptr_q] == HALF_DONE),
    .half       (output_ptr_q),
    .tone       (tone_q[output_ptr_q]),
    .done       (output_done),
    .hold       (vbuf_claim),
    .credit     (pc_credit_q),
    .vbuf_read  (out_vbuf_read),
    .vbuf_raddr (out_vbuf_raddr),
    .vbuf_rdata (vbuf_rdata),
    .pc_valid   (pc_valid),
    .pc_data    (pc_data),
    .pc_last    (pc_last),
    .pc_tone    (pc_tone)
  );

  // MEMORIES
  // The load owns the u_vbuf write port; a precoder move starts only once the load is quiet.
  smc_tp_ram u_qacc (
    .clk   (clk),
    .read  (qacc_read),
    .raddr (qacc_raddr),
    .rdata (qacc_rdata),
    .write (qacc_write),
    .waddr (qacc_waddr),
    .wdata (qacc_wdata)
  );

  smc_tp_ram u_vbuf (
    .clk   (clk),
    .read  (seq_vbuf_read || out_vbuf_read),
    .raddr (seq_vbuf_read ? seq_vbuf_raddr : out_vbuf_raddr),
    .rdata (vbuf_rdata),
    .write (load_write || seq_vbuf_write),
    .waddr (load_write ? load_waddr : seq_vbuf_waddr),
    .wdata (load_write ? load_wdata : seq_vbuf_wdata)
  );

  // OUTPUT FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      job_credit <= 1'b0;
      rd_req_valid <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      job_credit <= queue_pop;
      rd_req_valid <= load_request;
      sts_busy <= queue_count_q != 2'd0 || state_q[0] != HALF_FREE || state_q[1] != HALF_FREE;
    end
    if (load_request) begin
      rd_req_bank <= rd_slot_q;
      rd_req_addr <= load_row;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_valid_q && queue_count_q == 2'(JOB_DEPTH) && !queue_pop)) else $error("job queue overflow");
      assert (!(seq_vbuf_read && out_vbuf_read)) else $error("u_vbuf read port used twice");
      assert (!(load_write && seq_vbuf_write)) else $error("u_vbuf write port used twice");
    end
  end

endmodule
