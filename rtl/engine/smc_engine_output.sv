// Output unit: sends a finished tone's 32 beats from u_vbuf against the output mux's credits.
module smc_engine_output
  import smc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ready,          // the oldest half holds a finished tone
  input  logic        half,
  input  logic [7:0]  tone,
  output logic        done,           // pulse: the tone's last beat has left u_vbuf
  input  logic        hold,           // the sequencer owns the u_vbuf read port
  input  logic        credit,         // registered pc_credit
  output logic        vbuf_read,
  output logic [5:0]  vbuf_raddr,
  input  logic [63:0] vbuf_rdata,
  output logic        pc_valid,
  output logic [63:0] pc_data,
  output logic        pc_last,
  output logic [7:0]  pc_tone
);

  logic       active_q;
  logic [4:0] beat_q;
  logic [3:0] credits_q;
  logic       read_q;
  logic       last_q;

  assign vbuf_read = active_q && !hold && credits_q != 4'd0;
  assign vbuf_raddr = {half, beat_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      beat_q <= '0;
      credits_q <= 4'(PC_DEPTH);
      read_q <= 1'b0;
      last_q <= 1'b0;
      done <= 1'b0;
    end else begin
      read_q <= vbuf_read;
      last_q <= vbuf_read && beat_q == 5'd31;
      done <= last_q;
      credits_q <= credits_q - 4'(vbuf_read) + 4'(credit);
      if (!active_q && ready && !done && !last_q) begin
        active_q <= 1'b1;
        beat_q <= '0;
      end else if (vbuf_read) begin
        beat_q <= beat_q + 5'd1;
        if (beat_q == 5'd31) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // OUTPUT FLOPS
  logic data_clk;

  smc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pc_data <= vbuf_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pc_valid <= 1'b0;
      pc_last <= 1'b0;
    end else begin
      pc_valid <= read_q;
      pc_last <= last_q;
    end
    if (vbuf_read) begin
      pc_tone <= tone;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits_q <= 4'(PC_DEPTH)) else $error("more output credits than entries");
    end
  end

endmodule
