// Scheduled rebuild of V from the staged angle indices of one client-tone per window.
module smc_expander_rebuild
  import smc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // staging from the parser
  input  logic         stage_beat_write,
  input  logic [1:0]   stage_beat_index,
  input  logic [63:0]  stage_beat_data,
  input  logic         stage_push,
  input  logic [1:0]   stage_client,
  input  logic [7:0]   stage_tone,
  input  logic [2:0]   stage_sounding,
  input  logic [8:0]   stage_tones,
  input  logic         stage_codebook,
  input  logic         stage_fill,
  output logic         stage_full,

  // columns to the write port
  input  logic         credit_ok,
  output logic         col_valid,
  output logic         col_column,
  output logic [255:0] col_data,
  output logic [1:0]   col_client,
  output logic [7:0]   col_tone,
  output logic [2:0]   col_sounding,
  output logic [8:0]   col_tones,

  output logic         busy
);

  // SCHEDULE
  // One client-tone enters every WINDOW cycles and its 46 lane rotations sit at fixed times
  // (cycles after it left the staging register). A result is written LATENCY - 1 cycles
  // after its issue and may be read from the next cycle on.
  localparam int WINDOW = 32;
  localparam int LATENCY = 24;
  localparam int LANES = 2;
  localparam int OPS = 46;
  localparam int FIELDS = 2 * OPS;
  localparam int ANGLE_COUNT = 26;
  localparam int OUT_TIME = 278;
  localparam int OUT_LEVEL = OUT_TIME / WINDOW;
  localparam int OUT_POS = OUT_TIME % WINDOW;
  localparam int LEVELS = OUT_LEVEL + 1;
  localparam int ZERO = 127;
  localparam int ONE = 126;

  // ops in time order: A8 P8 A7 R8 A6 D7 P7 A5 D6 R7 I7 P6 E7 A4 D5 R6 I6 F7 P5 E6 A3 D4 R5
  // I5 F6 P4 E5 D3 D2 R4 I4 F5 P3 E4 R3 I3 F4 P2 E3 R2 I2 F3 E2 E1 F1 F2
  localparam logic [OPS*1-1:0] OP_LANE = {
    1'd0, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd0,
    1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd0, 1'd1, 1'd0,
    1'd1, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0, 1'd0, 1'd0, 1'd1, 1'd1, 1'd1,
    1'd1, 1'd1, 1'd1, 1'd1, 1'd0, 1'd0, 1'd1, 1'd1, 1'd0, 1'd0
  };
  localparam logic [OPS*9-1:0] OP_TIME = {
    9'd32, 9'd40, 9'd56, 9'd56, 9'd80, 9'd80, 9'd96, 9'd104, 9'd105, 9'd105, 9'd106, 9'd121,
    9'd125, 9'd129, 9'd129, 9'd130, 9'd130, 9'd132, 9'd145, 9'd148, 9'd153, 9'd154, 9'd154, 9'd155,
    9'd157, 9'd171, 9'd172, 9'd177, 9'd178, 9'd178, 9'd179, 9'd181, 9'd195, 9'd197, 9'd202, 9'd203,
    9'd204, 9'd219, 9'd220, 9'd227, 9'd228, 9'd229, 9'd243, 9'd244, 9'd252, 9'd254
  };
  // angle in report order (0..6 phi11..phi71, 7..13 psi21..psi81, 14..19 phi22..phi72, 20..25 psi32..psi82)
  localparam logic [OPS*5-1:0] OP_ANGLE = {
    5'd25, 5'd13, 5'd24, 5'd13, 5'd23, 5'd19, 5'd12, 5'd22, 5'd18, 5'd12, 5'd12, 5'd11,
    5'd6, 5'd21, 5'd17, 5'd11, 5'd11, 5'd6, 5'd10, 5'd5, 5'd20, 5'd16, 5'd10, 5'd10,
    5'd5, 5'd9, 5'd4, 5'd15, 5'd14, 5'd9, 5'd9, 5'd4, 5'd8, 5'd3, 5'd8, 5'd8,
    5'd3, 5'd7, 5'd2, 5'd7, 5'd7, 5'd2, 5'd1, 5'd0, 5'd0, 5'd1
  };
  // operand: field 2*op (x result) or 2*op+1 (y result), ZERO or ONE
  localparam logic [OPS*7-1:0] OP_X = {
    7'd126, 7'd126, 7'd0, 7'd127, 7'd4, 7'd5, 7'd2, 7'd8, 7'd9, 7'd6, 7'd127, 7'd12,
    7'd13, 7'd14, 7'd15, 7'd18, 7'd20, 7'd19, 7'd22, 7'd23, 7'd26, 7'd27, 7'd30, 7'd32,
    7'd31, 7'd36, 7'd37, 7'd41, 7'd40, 7'd44, 7'd46, 7'd45, 7'd50, 7'd51, 7'd58, 7'd60,
    7'd59, 7'd64, 7'd65, 7'd68, 7'd70, 7'd69, 7'd75, 7'd74, 7'd78, 7'd79
  };
  localparam logic [OPS*7-1:0] OP_Y = {
    7'd127, 7'd127, 7'd127, 7'd1, 7'd127, 7'd127, 7'd127, 7'd127, 7'd127, 7'd10, 7'd11, 7'd127,
    7'd127, 7'd127, 7'd127, 7'd16, 7'd17, 7'd21, 7'd127, 7'd127, 7'd127, 7'd127, 7'd28, 7'd29,
    7'd33, 7'd127, 7'd127, 7'd127, 7'd127, 7'd42, 7'd43, 7'd47, 7'd127, 7'd127, 7'd54, 7'd55,
    7'd61, 7'd127, 7'd127, 7'd56, 7'd57, 7'd71, 7'd127, 7'd127, 7'd80, 7'd81
  };
  // output entry (column * 8 + antenna): I and Q fields, ZERO for a real entry
  localparam logic [16*7-1:0] OUT_I = {
    7'd86, 7'd84, 7'd76, 7'd66, 7'd52, 7'd38, 7'd24, 7'd3, 7'd88, 7'd90, 7'd82, 7'd72,
    7'd62, 7'd48, 7'd34, 7'd7
  };
  localparam logic [16*7-1:0] OUT_Q = {
    7'd87, 7'd85, 7'd77, 7'd67, 7'd53, 7'd39, 7'd25, 7'd127, 7'd89, 7'd91, 7'd83, 7'd73,
    7'd63, 7'd49, 7'd35, 7'd127
  };

  function automatic int op_lane(int index);
    op_lane = int'(OP_LANE[(OPS - 1 - index) * 1 +: 1]);
  endfunction

  function automatic int op_time(int index);
    op_time = int'(OP_TIME[(OPS - 1 - index) * 9 +: 9]);
  endfunction

  function automatic int op_angle(int index);
    op_angle = int'(OP_ANGLE[(OPS - 1 - index) * 5 +: 5]);
  endfunction

  function automatic int op_x(int index);
    op_x = int'(OP_X[(OPS - 1 - index) * 7 +: 7]);
  endfunction

  function automatic int op_y(int index);
    op_y = int'(OP_Y[(OPS - 1 - index) * 7 +: 7]);
  endfunction

  function automatic int out_i(int index);
    out_i = int'(OUT_I[(16 - 1 - index) * 7 +: 7]);
  endfunction

  function automatic int out_q(int index);
    out_q = int'(OUT_Q[(16 - 1 - index) * 7 +: 7]);
  endfunction

  function automatic int find_op(int lane, int position);
    find_op = -1;
    for (int o = 0; o < OPS; o++) begin
      if (op_lane(o) == lane && op_time(o) % WINDOW == position) begin
        find_op = o;
      end
    end
  endfunction

  function automatic bit is_output(int field);
    is_output = 1'b0;
    for (int e = 0; e < 16; e++) begin
      if (out_i(e) == field || out_q(e) == field) begin
        is_output = 1'b1;
      end
    end
  endfunction

  // last level at which a field is read, -1 when never
  function automatic int field_last(int field);
    field_last = is_output(field) ? OUT_LEVEL : -1;
    for (int o = 0; o < OPS; o++) begin
      if ((op_x(o) == field || op_y(o) == field) && op_time(o) / WINDOW > field_last) begin
        field_last = op_time(o) / WINDOW;
      end
    end
  endfunction

  function automatic int angle_last(int angle);
    angle_last = 0;
    for (int o = 0; o < OPS; o++) begin
      if (op_angle(o) == angle && op_time(o) / WINDOW > angle_last) begin
        angle_last = op_time(o) / WINDOW;
      end
    end
  endfunction

  function automatic bit position_written(int position);
    position_written = 1'b0;
    for (int f = 0; f < FIELDS; f++) begin
      if (field_last(f) >= 0 && (op_time(f/2) + LATENCY - 1) % WINDOW == position) begin
        position_written = 1'b1;
      end
    end
  endfunction

  function automatic bit angle_is_phi(int angle);
    angle_is_phi = angle < 7 || (angle >= 14 && angle < 20);
  endfunction

  function automatic int angle_width(int angle, bit codebook);
    if (angle_is_phi(angle)) begin
      angle_width = codebook ? 9 : 7;
    end else begin
      angle_width = codebook ? 7 : 5;
    end
  endfunction

  function automatic int angle_offset(int angle, bit codebook);
    angle_offset = 0;
    for (int j = 0; j < angle; j++) begin
      angle_offset += angle_width(j, codebook);
    end
  endfunction

  // POSITION AND STALL
  logic [4:0] position;
  logic       advance;
  logic       boundary;
  logic       valid [1:LEVELS-1];

  // The whole rebuild holds while a column pair has no write credits.
  assign advance = !(position == OUT_POS[4:0] && valid[OUT_LEVEL] && !credit_ok);
  assign boundary = position == 5'd31;

  // CLOCK GATES
  logic clk_advance;
  logic clk_boundary;
  wire  [WINDOW-1:0] clk_position;

  smc_clock_gate u_gate_advance (
    .clk         (clk),
    .enable      (advance),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_advance)
  );

  smc_clock_gate u_gate_boundary (
    .clk         (clk),
    .enable      (advance && boundary),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_boundary)
  );

  for (genvar p = 0; p < WINDOW; p++) begin : g_position_gate
    localparam int USED = position_written(p);

    if (USED != 0) begin : g_used
      smc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance && position == 5'(p)),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (clk_position[p])
      );
    end else begin : g_unused
      assign clk_position[p] = 1'b0;
    end
  end

  always_ff @(posedge clk_advance) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position + 5'd1;
    end
  end

  // STAGING
  logic [207:0] stage_raw;
  logic [1:0]   stage_client_q;
  logic [7:0]   stage_tone_q;
  logic [2:0]   stage_sounding_q;
  logic [8:0]   stage_tones_q;
  logic         stage_codebook_q;
  logic         stage_fill_q;

  for (genvar b = 0; b < 4; b++) begin : g_stage_beat
    localparam int WIDTH = (b == 3) ? 16 : 64;
    localparam int BASE = 64 * b;
    logic             clk_beat;
    logic [WIDTH-1:0] bits;

    smc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_beat_write && stage_beat_index == 2'(b)),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gated_clk   (clk_beat)
    );

    always_ff @(posedge clk_beat) begin
      bits <= stage_beat_data[WIDTH-1:0];
    end

    assign stage_raw[BASE +: WIDTH] = bits;
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_client_q <= stage_client;
      stage_tone_q <= stage_tone;
      stage_sounding_q <= stage_sounding;
      stage_tones_q <= stage_tones;
      stage_codebook_q <= stage_codebook;
      stage_fill_q <= stage_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
    end else if (stage_push) begin
      stage_full <= 1'b1;
    end else if (advance && boundary) begin
      stage_full <= 1'b0;
    end
  end

  // META CHAIN
  logic       meta_codebook [1:LEVELS-1];
  logic       meta_fill [1:LEVELS-1];
  logic [1:0] meta_client [1:LEVELS-1];
  logic [7:0] meta_tone [1:LEVELS-1];
  logic [2:0] meta_sounding [1:LEVELS-1];
  logic [8:0] meta_tones [1:LEVELS-1];

  always_ff @(posedge clk_boundary) begin
    if (!rst_n) begin
      for (int lv = 1; lv < LEVELS; lv++) begin
        valid[lv] <= 1'b0;
      end
    end else begin
      valid[1] <= stage_full;
      for (int lv = 2; lv < LEVELS; lv++) begin
        valid[lv] <= valid[lv-1];
      end
    end
  end

  always_ff @(posedge clk_boundary) begin
    meta_codebook[1] <= stage_codebook_q;
    meta_fill[1] <= stage_fill_q;
    meta_client[1] <= stage_client_q;
    meta_tone[1] <= stage_tone_q;
    meta_sounding[1] <= stage_sounding_q;
    meta_tones[1] <= stage_tones_q;
    for (int lv = 2; lv < LEVELS; lv++) begin
      meta_codebook[lv] <= meta_codebook[lv-1];
      meta_fill[lv] <= meta_fill[lv-1];
      meta_client[lv] <= meta_client[lv-1];
      meta_tone[lv] <= meta_tone[lv-1];
      meta_sounding[lv] <= meta_sounding[lv-1];
      meta_tones[lv] <= meta_tones[lv-1];
    end
  end

  // ANGLE CHAINS
  wire logic [8:0] angle_read [ANGLE_COUNT][1:LEVELS-1];

  for (genvar j = 0; j < ANGLE_COUNT; j++) begin : g_angle
    localparam int LAST = angle_last(j);
    localparam int OFFSET0 = angle_offset(j, 1'b0);
    localparam int OFFSET1 = angle_offset(j, 1'b1);
    localparam int WIDTH0 = angle_width(j, 1'b0);
    localparam int WIDTH1 = angle_width(j, 1'b1);
    logic [8:0] chain [1:LAST];

    always_ff @(posedge clk_boundary) begin
      if (stage_codebook_q) begin
        chain[1] <= 9'(stage_raw[OFFSET1 +: WIDTH1]);
      end else begin
        chain[1] <= 9'(stage_raw[OFFSET0 +: WIDTH0]);
      end
      for (int lv = 2; lv <= LAST; lv++) begin
        chain[lv] <= chain[lv-1];
      end
    end

    for (genvar lv = 1; lv <= LAST; lv++) begin : g_read
      assign angle_read[j][lv] = chain[lv];
    end
  end

  // LANES
  logic signed [19:0] lane_x [LANES];
  logic signed [19:0] lane_y [LANES];
  logic signed [15:0] lane_x_round [LANES];
  logic signed [15:0] lane_y_round [LANES];
  wire logic  [19:0] field_read [FIELDS][1:LEVELS-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire logic  [19:0] x_option [WINDOW];
    wire logic  [19:0] y_option [WINDOW];
    wire logic  [11:0] angle_option [WINDOW];  // phi flag, codebook, fill, index
    logic       [11:0] angle_select;
    logic       [8:0]  index;
    logic       [9:0]  angle_word;

    for (genvar p = 0; p < WINDOW; p++) begin : g_option
      localparam int O = find_op(lane, p);
      if (O < 0) begin : g_idle
        assign x_option[p] = '0;
        assign y_option[p] = '0;
        assign angle_option[p] = '0;
      end else begin : g_op
        localparam int LEVEL = op_time(O) / WINDOW;
        localparam int A = op_angle(O);

        if (op_x(O) == ONE) begin : g_x_one
          assign x_option[p] = 20'sd262144;
        end else if (op_x(O) == ZERO) begin : g_x_zero
          assign x_option[p] = '0;
        end else begin : g_x_field
          assign x_option[p] = field_read[op_x(O)][LEVEL];
        end

        if (op_y(O) == ONE) begin : g_y_one
          assign y_option[p] = 20'sd262144;
        end else if (op_y(O) == ZERO) begin : g_y_zero
          assign y_option[p] = '0;
        end else begin : g_y_field
          assign y_option[p] = field_read[op_y(O)][LEVEL];
        end

        assign angle_option[p] = {angle_is_phi(A), meta_codebook[LEVEL], meta_fill[LEVEL], angle_read[A][LEVEL]};
      end
    end

    // dequantization: phi = (2k+1) 2^(9-bphi), psi = (2k+1) 2^(7-bpsi), in 1/1024 turn
    assign angle_select = angle_option[position];
    assign index = angle_select[9] ? 9'd0 : angle_select[8:0];

    always_comb begin
      case (angle_select[11:10])
        2'b11: angle_word = {index[8:0], 1'b1};
        2'b10: angle_word = {index[6:0], 1'b1, 2'b00};
        2'b01: angle_word = {2'b00, index[6:0], 1'b1};
        default: angle_word = {2'b00, index[4:0], 1'b1, 2'b00};
      endcase
    end

    smc_expander_cordic u_cordic (
      .clk      (clk_advance),
      .x_in     (x_option[position]),
      .y_in     (y_option[position]),
      .angle_in (angle_word),
      .x_out    (lane_x[lane]),
      .y_out    (lane_y[lane])
    );

    // Q1.14 rounding for the output entries
    logic signed [19:0] x_sum;
    logic signed [19:0] y_sum;

    assign x_sum = lane_x[lane] + 20'sd8;
    assign y_sum = lane_y[lane] + 20'sd8;
    assign lane_x_round[lane] = x_sum[19:4];
    assign lane_y_round[lane] = y_sum[19:4];
  end

  // FIELDS
  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int O = f / 2;
    localparam int LAST = field_last(f);
    localparam int WRITE_TIME = op_time(O) + LATENCY - 1;
    localparam int FIRST = (WRITE_TIME + 1) / WINDOW;
    localparam int WRITE_POS = WRITE_TIME % WINDOW;

    if (LAST >= 0) begin : g_stored
      logic [19:0] result;

      if (is_output(f)) begin : g_round
        assign result = (f % 2 == 0) ? 20'(lane_x_round[op_lane(O)]) : 20'(lane_y_round[op_lane(O)]);
      end else begin : g_raw
        assign result = (f % 2 == 0) ? lane_x[op_lane(O)] : lane_y[op_lane(O)];
      end

      for (genvar lv = FIRST; lv <= LAST; lv++) begin : g_level
        logic [19:0] value;

        if (lv == FIRST) begin : g_write
          always_ff @(posedge clk_position[WRITE_POS]) begin
            value <= result;
          end
        end else begin : g_shift
          always_ff @(posedge clk_boundary) begin
            value <= field_read[f][lv-1];
          end
        end

        assign field_read[f][lv] = value;
      end
    end
  end

  // OUTPUT COLUMNS
  logic [255:0] column_word [2];

  for (genvar c = 0; c < 2; c++) begin : g_column
    for (genvar r = 0; r < ANTENNAS; r++) begin : g_entry
      localparam int E = c * ANTENNAS + r;

      assign column_word[c][32*r +: 16] = field_read[out_i(E)][OUT_LEVEL][15:0];
      if (out_q(E) == ZERO) begin : g_real
        assign column_word[c][32*r+16 +: 16] = '0;
      end else begin : g_complex
        assign column_word[c][32*r+16 +: 16] = field_read[out_q(E)][OUT_LEVEL][15:0];
      end
    end
  end

  assign col_valid = advance && valid[OUT_LEVEL] && (position == OUT_POS[4:0] || position == OUT_POS[4:0] + 5'd1);
  assign col_column = position != OUT_POS[4:0];
  assign col_data = col_column ? column_word[1] : column_word[0];
  assign col_client = meta_client[OUT_LEVEL];
  assign col_tone = meta_tone[OUT_LEVEL];
  assign col_sounding = meta_sounding[OUT_LEVEL];
  assign col_tones = meta_tones[OUT_LEVEL];

  // BUSY
  always_comb begin
    busy = stage_full;
    for (int lv = 1; lv < LEVELS; lv++) begin
      busy = busy | valid[lv];
    end
  end

endmodule
