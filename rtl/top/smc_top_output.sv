// Output mux: engine receive queues drained in dispatch order.
module smc_top_output
  import smc_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // engines
  input  logic [ENGINES-1:0] pc_valid,
  input  logic [BEAT_W-1:0]  pc_data [ENGINES],
  input  logic [ENGINES-1:0] pc_last,
  input  logic [7:0]         pc_tone [ENGINES],
  output logic [ENGINES-1:0] pc_credit,

  // AXI4-Stream to the steering memory
  output logic [BEAT_W-1:0]  prec_tdata,
  output logic               prec_tvalid,
  output logic               prec_tlast,
  output logic [7:0]         prec_tuser,
  input  logic               prec_tready,

  output logic               busy
);

  localparam int PTR_W = $clog2(PC_DEPTH);
  localparam int QUEUE_W = BEAT_W + 1 + 8;

  logic [1:0]         engine;                 // engine being drained
  logic [QUEUE_W-1:0] head [ENGINES];
  logic [ENGINES-1:0] filled;
  logic               take;
  logic [QUEUE_W-1:0] beat;

  // RECEIVE QUEUES
  for (genvar e = 0; e < ENGINES; e++) begin : g_queue
    logic [QUEUE_W-1:0] entries [PC_DEPTH];
    logic [PTR_W:0]     write_ptr;
    logic [PTR_W:0]     read_ptr;
    logic               pop;

    assign pop = take & (engine == 2'(e));
    assign filled[e] = write_ptr != read_ptr;
    assign head[e] = entries[read_ptr[PTR_W-1:0]];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_ptr <= '0;
        read_ptr <= '0;
        pc_credit[e] <= 1'b0;
      end else begin
        write_ptr <= write_ptr + (PTR_W + 1)'(pc_valid[e]);
        read_ptr <= read_ptr + (PTR_W + 1)'(pop);
        pc_credit[e] <= pop;
      end
    end

    for (genvar n = 0; n < PC_DEPTH; n++) begin : g_entry
      logic               entry_clk;
      logic [QUEUE_W-1:0] stored;

      smc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (pc_valid[e] & (write_ptr[PTR_W-1:0] == PTR_W'(n))),
        .reset       (core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {pc_last[e], pc_tone[e], pc_data[e]};
      end

      assign entries[n] = stored;
    end
  end

  // DRAIN IN DISPATCH ORDER
  // Each engine gives up the stream after the last beat of its tone.
  assign beat = head[engine];
  assign take = filled[engine] & (~prec_tvalid | prec_tready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine <= 2'd0;
      prec_tvalid <= 1'b0;
    end else begin
      if (take && beat[QUEUE_W-1]) begin
        engine <= engine + 2'd1;
      end
      if (take) begin
        prec_tvalid <= 1'b1;
      end else if (prec_tready) begin
        prec_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prec_tlast <= 1'b0;
      prec_tuser <= 8'd0;
    end else if (take) begin
      prec_tlast <= beat[QUEUE_W-1];
      prec_tuser <= beat[BEAT_W +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prec_tdata <= beat[BEAT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
    end else begin
      busy <= |filled | prec_tvalid;
    end
  end

endmodule
