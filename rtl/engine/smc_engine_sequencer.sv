// Sequencer: issues the walker's steps on u_qacc and u_vbuf, feeds the rotation CORDIC and writes results back.
module smc_engine_sequencer
  import smc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic        half,
  output logic        idle,
  output logic        done,           // pulse: precoders of the tone are in u_vbuf
  input  logic        load_quiet,
  output logic        wout_claim,     // keep the load off the u_vbuf write port
  output logic        vbuf_claim,     // keep the output off the u_vbuf read port
  // u_qacc
  output logic        qacc_read,
  output logic [5:0]  qacc_raddr,
  input  logic [63:0] qacc_rdata,
  output logic        qacc_write,
  output logic [5:0]  qacc_waddr,
  output logic [63:0] qacc_wdata,
  // u_vbuf
  output logic        vbuf_read,
  output logic [5:0]  vbuf_raddr,
  input  logic [63:0] vbuf_rdata,
  output logic        vbuf_write,
  output logic [5:0]  vbuf_waddr,
  output logic [63:0] vbuf_wdata
);

  localparam logic [2:0] UNIT_NONE = 3'd0;
  localparam logic [2:0] UNIT_ROTATE = 3'd1;
  localparam logic [2:0] UNIT_TRANSPOSE = 3'd2;
  localparam logic [2:0] UNIT_WOUT = 3'd3;
  localparam logic [2:0] UNIT_COPY = 3'd4;
  localparam logic [2:0] UNIT_FILL = 3'd5;
  localparam logic [1:0] ROLE_LOWER = 2'd2;
  localparam logic [1:0] ROLE_THIRD = 2'd3;
  localparam int LATENCY = 36;        // rotation CORDIC, input to output
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_FIRST = 2'd1;
  localparam logic [1:0] TAG_SECOND = 2'd2;
  localparam logic [1:0] TAG_HALF = 2'd3;

  // WALKER
  logic       step_valid;
  logic [2:0] step_unit;
  logic [1:0] step_role;
  logic       step_read;
  logic       step_read_v;
  logic [5:0] step_raddr;
  logic [5:0] step_waddr;
  logic       step_check;
  logic       step_drain;
  logic       step_quiet;
  logic       step_set_a;
  logic       step_set_b;
  logic       step_head;
  logic [1:0] step_mode;
  logic       step_swap;
  logic       step_halfangle;
  logic       step_end;
  logic       walker_idle;
  logic       wout_phase;
  logic       transpose_phase;
  logic       take;

  smc_engine_program u_program (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .half            (half),
    .take            (take),
    .idle            (walker_idle),
    .step_valid      (step_valid),
    .step_unit       (step_unit),
    .step_role       (step_role),
    .step_read       (step_read),
    .step_read_v     (step_read_v),
    .step_raddr      (step_raddr),
    .step_waddr      (step_waddr),
    .step_check      (step_check),
    .step_drain      (step_drain),
    .step_quiet      (step_quiet),
    .step_set_a      (step_set_a),
    .step_set_b      (step_set_b),
    .step_head       (step_head),
    .step_mode       (step_mode),
    .step_swap       (step_swap),
    .step_halfangle  (step_halfangle),
    .step_end        (step_end),
    .wout_phase      (wout_phase),
    .transpose_phase (transpose_phase)
  );

  // PENDING WRITES
  // One flag per u_qacc word, set when a step that will write the word issues and cleared by the write.
  logic [63:0] pending_q;
  logic        busy;
  logic        blocked;
  logic [5:0]  check_b;
  logic [5:0]  check_d;

  assign check_b = step_raddr + 6'd4;
  assign check_d = step_waddr + 6'd4;
  assign blocked = step_check && (pending_q[step_raddr] || pending_q[check_b] ||
                                  pending_q[step_waddr] || pending_q[check_d]);

  // ISSUE
  logic r1_valid;
  logic r2_valid;
  logic write_q;
  logic write_lower_q;
  logic short_write_q;
  logic short_vbuf_q;

  assign busy = (|pending_q) || r1_valid || r2_valid || short_write_q || write_q || write_lower_q;
  assign take = step_valid && !blocked && !(step_drain && busy) && !(step_quiet && !load_quiet);

  assign qacc_read = take && step_read;
  assign qacc_raddr = step_raddr;
  assign vbuf_read = take && step_read_v;
  assign vbuf_raddr = step_raddr;
  assign done = take && step_end;
  assign idle = walker_idle;

  // READ PIPELINE
  logic [2:0] r1_unit;
  logic [1:0] r1_role;
  logic       r1_vbuf;
  logic [5:0] r1_waddr;
  logic       r1_head;
  logic [1:0] r1_mode;
  logic       r1_swap;
  logic       r1_halfangle;
  logic [2:0] r2_unit;
  logic [1:0] r2_role;
  logic [5:0] r2_waddr;
  logic       r2_swap;
  logic       r2_halfangle;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= take && step_unit != UNIT_NONE;
      r2_valid <= r1_valid;
    end
    r1_unit <= step_unit;
    r1_role <= step_role;
    r1_vbuf <= step_read_v;
    r1_waddr <= step_waddr;
    r1_head <= step_head;
    r1_mode <= step_mode;
    r1_swap <= step_swap;
    r1_halfangle <= step_halfangle;
    r2_unit <= r1_unit;
    r2_role <= r1_role;
    r2_waddr <= r1_waddr;
    r2_swap <= r1_swap;
    r2_halfangle <= r1_halfangle;
  end

  // READ DATA HISTORY
  logic        history_clk;
  logic [63:0] rdata;
  logic [63:0] d1_q;
  logic [63:0] d2_q;

  assign rdata = r1_vbuf ? vbuf_rdata : qacc_rdata;

  smc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (r1_valid || r2_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    d1_q <= rdata;
    d2_q <= d1_q;
  end

  // ENTRY SELECTION
  // The first item of a pair takes column h0 of the upper and lower words, the second item column h1.
  logic [31:0] first_upper;
  logic [31:0] first_lower;
  logic [31:0] second_upper;
  logic [31:0] second_lower;
  logic        first_item;
  logic        second_item;
  logic        third_head;
  logic        third_body;

  assign first_upper = r1_swap ? d1_q[63:32] : d1_q[31:0];
  assign first_lower = r1_swap ? rdata[63:32] : rdata[31:0];
  assign second_upper = r2_swap ? d2_q[31:0] : d2_q[63:32];
  assign second_lower = r2_swap ? d1_q[31:0] : d1_q[63:32];
  assign first_item = r1_valid && r1_role == ROLE_LOWER;
  assign second_item = r2_valid && r2_role == ROLE_LOWER;
  assign third_head = r1_valid && r1_role == ROLE_THIRD;
  assign third_body = r2_valid && r2_role == ROLE_THIRD && r2_halfangle;

  // TRIPLE OPERANDS
  // Half angle reads a (row 6), e (row 5), c (row 4); steering reads b (row 6), d (row 7), then |U1| and v (row 4).
  logic signed [19:0] half_a;
  logic signed [19:0] half_e;
  logic signed [19:0] half_c;
  logic signed [19:0] half_sum;
  logic signed [19:0] half_difference;
  logic signed [19:0] difference_q;
  logic signed [19:0] steer_m;
  logic signed [19:0] steer_vx;
  logic signed [19:0] steer_vy;
  logic signed [19:0] steer_x;
  logic signed [19:0] steer_y;

  assign half_a = {{2{d2_q[15]}}, d2_q[15:0], 2'b00};
  assign half_e = {{2{d1_q[47]}}, d1_q[47:32], 2'b00};
  assign half_c = {{2{rdata[47]}}, rdata[47:32], 2'b00};
  assign half_sum = half_a + half_e;
  assign half_difference = half_a - half_e;
  assign steer_m = {{2{rdata[15]}}, rdata[15:0], 2'b00};
  assign steer_vx = {{2{rdata[47]}}, rdata[47:32], 2'b00};
  assign steer_vy = {{2{rdata[63]}}, rdata[63:48], 2'b00};
  assign steer_x = steer_vx[19] ? steer_vy : steer_m + steer_vx;
  assign steer_y = steer_vx[19] ? steer_m - steer_vx : steer_vy;

  always_ff @(posedge clk) begin
    if (third_head) begin
      difference_q <= half_difference;
    end
  end

  // ROTATION CORDIC INPUT
  logic               item_valid;
  logic               item_head;
  logic [1:0]         item_mode;
  logic [31:0]        item_upper;
  logic [31:0]        item_lower;
  logic signed [19:0] in_upper_x;
  logic signed [19:0] in_upper_y;
  logic signed [19:0] in_lower_x;
  logic signed [19:0] in_lower_y;
  logic [1:0]         tag_kind;
  logic [5:0]         tag_waddr;
  logic               tag_swap;
  logic               raw_item;      // upper and lower come from memory words

  always_comb begin
    item_valid = 1'b0;
    item_head = 1'b0;
    item_mode = r1_mode;
    item_upper = first_upper;
    item_lower = first_lower;
    raw_item = 1'b1;
    tag_kind = TAG_NONE;
    tag_waddr = r2_waddr;
    tag_swap = r2_swap;
    if (first_item && r1_unit == UNIT_ROTATE) begin
      item_valid = 1'b1;
      item_head = r1_head;
      tag_kind = TAG_FIRST;
    end else if (second_item && r2_unit == UNIT_ROTATE) begin
      item_valid = 1'b1;
      item_upper = second_upper;
      item_lower = second_lower;
      tag_kind = TAG_SECOND;
    end else if (third_head) begin
      item_valid = 1'b1;
      item_head = 1'b1;
      item_upper = d2_q[63:32];
      item_lower = d1_q[63:32];
      raw_item = !r1_halfangle;
      tag_kind = r1_halfangle ? TAG_FIRST : TAG_NONE;
    end else if (third_body) begin
      item_valid = 1'b1;
      raw_item = 1'b0;
      tag_kind = TAG_HALF;
    end
  end

  always_comb begin
    if (raw_item) begin
      in_upper_x = {{2{item_upper[15]}}, item_upper[15:0], 2'b00};
      in_upper_y = {{2{item_upper[31]}}, item_upper[31:16], 2'b00};
      in_lower_x = {{2{item_lower[15]}}, item_lower[15:0], 2'b00};
      in_lower_y = {{2{item_lower[31]}}, item_lower[31:16], 2'b00};
    end else if (third_head) begin
      in_upper_x = half_sum;
      in_upper_y = half_c;
      in_lower_x = half_difference;
      in_lower_y = half_c;
    end else begin
      in_upper_x = difference_q;
      in_upper_y = {{2{d1_q[47]}}, d1_q[47:32], 2'b00};
      in_lower_x = '0;
      in_lower_y = '0;
    end
  end

  logic        out_valid;
  logic [15:0] out_upper_x;
  logic [15:0] out_upper_y;
  logic [15:0] out_lower_x;
  logic [15:0] out_lower_y;

  smc_engine_rotator u_rotator (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (item_valid),
    .in_head     (item_head),
    .in_mode     (item_mode),
    .in_upper_x  (in_upper_x),
    .in_upper_y  (in_upper_y),
    .in_lower_x  (in_lower_x),
    .in_lower_y  (in_lower_y),
    .in_steer_x  (steer_x),
    .in_steer_y  (steer_y),
    .out_valid   (out_valid),
    .out_upper_x (out_upper_x),
    .out_upper_y (out_upper_y),
    .out_lower_x (out_lower_x),
    .out_lower_y (out_lower_y)
  );

  // WRITE TAGS
  // Each item's write-back tag travels beside the rotation CORDIC and leaves with its result.
  logic [1:0] tag_kind_q  [0:LATENCY-1];
  logic [5:0] tag_waddr_q [0:LATENCY-1];
  logic       tag_swap_q  [0:LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n < LATENCY; n++) begin
        tag_kind_q[n] <= TAG_NONE;
      end
    end else begin
      tag_kind_q[0] <= item_valid ? tag_kind : TAG_NONE;
      for (int n = 1; n < LATENCY; n++) begin
        tag_kind_q[n] <= tag_kind_q[n-1];
      end
    end
    tag_waddr_q[0] <= tag_waddr;
    tag_swap_q[0] <= tag_swap;
    for (int n = 1; n < LATENCY; n++) begin
      tag_waddr_q[n] <= tag_waddr_q[n-1];
      tag_swap_q[n] <= tag_swap_q[n-1];
    end
  end

  // WRITE-BACK
  logic [1:0]  result_kind;
  logic [5:0]  result_waddr;
  logic        result_swap;
  logic [31:0] result_upper;
  logic [31:0] result_lower;
  logic [31:0] first_upper_q;
  logic [31:0] first_lower_q;
  logic [5:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [5:0]  lower_addr_q;
  logic [63:0] lower_data_q;

  assign result_kind = tag_kind_q[LATENCY-1];
  assign result_waddr = tag_waddr_q[LATENCY-1];
  assign result_swap = tag_swap_q[LATENCY-1];
  assign result_upper = {out_upper_y, out_upper_x};
  assign result_lower = {out_lower_y, out_lower_x};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      write_lower_q <= 1'b0;
    end else begin
      write_q <= result_kind == TAG_SECOND || result_kind == TAG_HALF || write_lower_q;
      write_lower_q <= result_kind == TAG_SECOND;
    end
    if (result_kind == TAG_FIRST) begin
      first_upper_q <= result_upper;
      first_lower_q <= result_lower;
    end
    if (result_kind == TAG_SECOND) begin
      write_addr_q <= result_waddr;
      write_data_q <= result_swap ? {first_upper_q, result_upper} : {result_upper, first_upper_q};
      lower_addr_q <= result_waddr + 6'd4;
      lower_data_q <= result_swap ? {first_lower_q, result_lower} : {result_lower, first_lower_q};
    end else if (result_kind == TAG_HALF) begin
      write_addr_q <= result_waddr;
      write_data_q <= {result_upper, first_lower_q};
    end else if (write_lower_q) begin
      write_addr_q <= lower_addr_q;
      write_data_q <= lower_data_q;
    end
  end

  // SHORT WRITES
  // Transpose, copy, fill and precoder moves write two or three cycles after their reads.
  logic [5:0]  short_addr_q;
  logic [63:0] short_data_q;
  logic        short_write;
  logic        short_vbuf;
  logic [5:0]  short_addr;
  logic [63:0] short_data;
  logic [63:0] fill_word;

  function automatic logic [31:0] conjugate(input logic [31:0] entry);
    logic [15:0] negated;
    negated = (entry[31:16] == 16'h8000) ? 16'h7fff : -entry[31:16];
    return {negated, entry[15:0]};
  endfunction

  assign fill_word[15:0] = ({r1_waddr[1:0], 1'b0} == r1_waddr[4:2]) ? 16'd16384 : 16'd0;
  assign fill_word[31:16] = '0;
  assign fill_word[47:32] = ({r1_waddr[1:0], 1'b1} == r1_waddr[4:2]) ? 16'd16384 : 16'd0;
  assign fill_word[63:48] = '0;

  always_comb begin
    short_write = 1'b0;
    short_vbuf = 1'b0;
    short_addr = r1_waddr;
    short_data = rdata;
    if (first_item && r1_unit == UNIT_TRANSPOSE) begin
      short_write = 1'b1;
      short_data = {rdata[31:0], d1_q[31:0]};
    end else if (second_item && r2_unit == UNIT_TRANSPOSE) begin
      short_write = 1'b1;
      short_addr = r2_waddr + 6'd4;
      short_data = {d1_q[63:32], d2_q[63:32]};
    end else if (first_item && r1_unit == UNIT_WOUT) begin
      short_write = 1'b1;
      short_vbuf = 1'b1;
      short_data = {conjugate(rdata[31:0]), conjugate(d1_q[31:0])};
    end else if (second_item && r2_unit == UNIT_WOUT) begin
      short_write = 1'b1;
      short_vbuf = 1'b1;
      short_addr = r2_waddr + 6'd1;
      short_data = {conjugate(d1_q[63:32]), conjugate(d2_q[63:32])};
    end else if (r1_valid && r1_unit == UNIT_COPY) begin
      short_write = 1'b1;
    end else if (r1_valid && r1_unit == UNIT_FILL) begin
      short_write = 1'b1;
      short_data = fill_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      short_write_q <= 1'b0;
      short_vbuf_q <= 1'b0;
    end else begin
      short_write_q <= short_write;
      short_vbuf_q <= short_write && short_vbuf;
    end
    if (short_write) begin
      short_addr_q <= short_addr;
      short_data_q <= short_data;
    end
  end

  // MEMORY WRITES
  assign qacc_write = write_q || (short_write_q && !short_vbuf_q);
  assign qacc_waddr = write_q ? write_addr_q : short_addr_q;
  assign qacc_wdata = write_q ? write_data_q : short_data_q;
  assign vbuf_write = short_vbuf_q;
  assign vbuf_waddr = short_addr_q;
  assign vbuf_wdata = short_data_q;

  // PENDING UPDATE
  logic [63:0] pending_set;
  logic [63:0] pending_clear;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (take && step_set_a) begin
      pending_set[step_waddr] = 1'b1;
    end
    if (take && step_set_b) begin
      pending_set[check_d] = 1'b1;
    end
    if (qacc_write) begin
      pending_clear[qacc_waddr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~pending_clear) | pending_set;
    end
  end

  // CLAIMS
  assign wout_claim = wout_phase || (step_valid && step_unit == UNIT_WOUT) ||
                      (r1_valid && r1_unit == UNIT_WOUT) || (r2_valid && r2_unit == UNIT_WOUT) ||
                      short_vbuf_q;
  assign vbuf_claim = transpose_phase || (step_valid && step_read_v);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_q && short_write_q && !short_vbuf_q))
        else $error("u_qacc write port used twice");
      assert (!(item_valid && (first_item + second_item + third_head + third_body) > 1))
        else $error("two items in one cycle");
      assert (out_valid || result_kind == TAG_NONE)
        else $error("write-back tag without a result");
      assert ((pending_set & pending_q & ~pending_clear) == '0)
        else $error("u_qacc word already has a pending write");
    end
  end

endmodule
