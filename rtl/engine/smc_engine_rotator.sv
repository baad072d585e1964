// Rotation CORDIC: phase section on two lanes, then a real section, gain and rounding.
module smc_engine_rotator
  import smc_pkg::*;
#(
  parameter int ITERATIONS = 15,
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic                    in_head,
  input  logic [1:0]              in_mode,       // 0 givens, 1 phase, 2 steer
  input  logic signed [WIDTH-1:0] in_upper_x,
  input  logic signed [WIDTH-1:0] in_upper_y,
  input  logic signed [WIDTH-1:0] in_lower_x,
  input  logic signed [WIDTH-1:0] in_lower_y,
  input  logic signed [WIDTH-1:0] in_steer_x,
  input  logic signed [WIDTH-1:0] in_steer_y,
  output logic                    out_valid,
  output logic [15:0]             out_upper_x,
  output logic [15:0]             out_upper_y,
  output logic [15:0]             out_lower_x,
  output logic [15:0]             out_lower_y
);

  localparam int PHASE_STAGES = ITERATIONS + 1;
  localparam int DEPTH = PHASE_STAGES + ITERATIONS;
  localparam logic [1:0] MODE_GIVENS = 2'd0;
  localparam logic [1:0] MODE_PHASE = 2'd1;
  localparam logic signed [WIDTH-1:0] ONE = WIDTH'(1 << 16);
  localparam logic signed [WIDTH-1:0] TWO = WIDTH'(2);
  localparam logic signed [WIDTH-1:0] HIGHEST = WIDTH'(32767);
  localparam logic signed [WIDTH-1:0] LOWEST = -WIDTH'(32768);

  // PIPELINE REGISTERS
  logic                    valid_q [0:DEPTH];
  logic                    head_q  [0:DEPTH];
  logic [1:0]              mode_q  [0:DEPTH];
  logic signed [WIDTH-1:0] ux_q    [0:DEPTH];
  logic signed [WIDTH-1:0] uy_q    [0:DEPTH];
  logic signed [WIDTH-1:0] lx_q    [0:DEPTH];
  logic signed [WIDTH-1:0] ly_q    [0:DEPTH];
  logic signed [WIDTH-1:0] dx_q    [0:DEPTH];
  logic signed [WIDTH-1:0] dy_q    [0:DEPTH];

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
    end
    head_q[0] <= in_head;
    mode_q[0] <= in_mode;
    ux_q[0] <= in_upper_x;
    uy_q[0] <= in_upper_y;
    lx_q[0] <= in_lower_x;
    ly_q[0] <= in_lower_y;
    dx_q[0] <= in_steer_x;
    dy_q[0] <= in_steer_y;
  end

  // QUADRANT STAGE
  // The head flips a lane by 180 degrees when its real part is negative; the bodies follow.
  logic flip_upper_q;
  logic flip_lower_q;
  logic flip_upper;
  logic flip_lower;

  assign flip_upper = head_q[0] ? ux_q[0][WIDTH-1] : flip_upper_q;
  assign flip_lower = head_q[0] ? lx_q[0][WIDTH-1] : flip_lower_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[1] <= 1'b0;
      flip_upper_q <= 1'b0;
      flip_lower_q <= 1'b0;
    end else begin
      valid_q[1] <= valid_q[0];
      if (valid_q[0] && head_q[0]) begin
        flip_upper_q <= flip_upper;
        flip_lower_q <= flip_lower;
      end
    end
    head_q[1] <= head_q[0];
    mode_q[1] <= mode_q[0];
    ux_q[1] <= flip_upper ? -ux_q[0] : ux_q[0];
    uy_q[1] <= flip_upper ? -uy_q[0] : uy_q[0];
    lx_q[1] <= flip_lower ? -lx_q[0] : lx_q[0];
    ly_q[1] <= flip_lower ? -ly_q[0] : ly_q[0];
    dx_q[1] <= dx_q[0];
    dy_q[1] <= dy_q[0];
  end

  // PHASE SECTION
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_phase
    localparam int S = i + 1;
    logic negative_upper_q;
    logic negative_lower_q;
    logic negative_upper;
    logic negative_lower;

    assign negative_upper = head_q[S] ? ~uy_q[S][WIDTH-1] : negative_upper_q;
    assign negative_lower = head_q[S] ? ~ly_q[S][WIDTH-1] : negative_lower_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[S+1] <= 1'b0;
        negative_upper_q <= 1'b0;
        negative_lower_q <= 1'b0;
      end else begin
        valid_q[S+1] <= valid_q[S];
        if (valid_q[S] && head_q[S]) begin
          negative_upper_q <= negative_upper;
          negative_lower_q <= negative_lower;
        end
      end
      head_q[S+1] <= head_q[S];
      mode_q[S+1] <= mode_q[S];
      ux_q[S+1] <= negative_upper ? ux_q[S] + (uy_q[S] >>> i) : ux_q[S] - (uy_q[S] >>> i);
      uy_q[S+1] <= negative_upper ? uy_q[S] - (ux_q[S] >>> i) : uy_q[S] + (ux_q[S] >>> i);
      lx_q[S+1] <= negative_lower ? lx_q[S] + (ly_q[S] >>> i) : lx_q[S] - (ly_q[S] >>> i);
      ly_q[S+1] <= negative_lower ? ly_q[S] - (lx_q[S] >>> i) : ly_q[S] + (lx_q[S] >>> i);
      dx_q[S+1] <= dx_q[S];
      dy_q[S+1] <= dy_q[S];
    end
  end

  // REAL SECTION
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_real
    localparam int S = PHASE_STAGES + i;
    logic signed [WIDTH-1:0] dx;
    logic signed [WIDTH-1:0] dy;
    logic negative_q;
    logic negative;

    // The direction lane starts from the head's real parts, from (1, 0) or from the steering vector.
    if (i == 0) begin : g_source
      always_comb begin
        if (mode_q[S] == MODE_GIVENS) begin
          dx = ux_q[S];
          dy = lx_q[S];
        end else if (mode_q[S] == MODE_PHASE) begin
          dx = ONE;
          dy = '0;
        end else begin
          dx = dx_q[S];
          dy = dy_q[S];
        end
      end
    end else begin : g_carry
      assign dx = dx_q[S];
      assign dy = dy_q[S];
    end

    assign negative = head_q[S] ? ~dy[WIDTH-1] : negative_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q[S+1] <= 1'b0;
        negative_q <= 1'b0;
      end else begin
        valid_q[S+1] <= valid_q[S];
        if (valid_q[S] && head_q[S]) begin
          negative_q <= negative;
        end
      end
      head_q[S+1] <= head_q[S];
      mode_q[S+1] <= mode_q[S];
      ux_q[S+1] <= negative ? ux_q[S] + (lx_q[S] >>> i) : ux_q[S] - (lx_q[S] >>> i);
      lx_q[S+1] <= negative ? lx_q[S] - (ux_q[S] >>> i) : lx_q[S] + (ux_q[S] >>> i);
      uy_q[S+1] <= negative ? uy_q[S] + (ly_q[S] >>> i) : uy_q[S] - (ly_q[S] >>> i);
      ly_q[S+1] <= negative ? ly_q[S] - (uy_q[S] >>> i) : ly_q[S] + (uy_q[S] >>> i);
      dx_q[S+1] <= negative ? dx + (dy >>> i) : dx - (dy >>> i);
      dy_q[S+1] <= negative ? dy - (dx >>> i) : dy + (dx >>> i);
    end
  end

  // GAIN COMPENSATION
  // Multiplies by 1/K^2 as 2^-2 + 2^-3 - 2^-7 + 2^-9 - 2^-11 + 2^-13 in three adder stages.
  logic signed [WIDTH-1:0] value [0:3];
  logic signed [WIDTH-1:0] part_a_q [0:3];
  logic signed [WIDTH-1:0] part_b_q [0:3];
  logic signed [WIDTH-1:0] part_c_q [0:3];
  logic signed [WIDTH-1:0] sum_ab_q [0:3];
  logic signed [WIDTH-1:0] part_c2_q [0:3];
  logic signed [WIDTH-1:0] gained_q [0:3];
  logic [2:0] gain_valid_q;
  logic [2:0] gain_force_q;

  assign value[0] = ux_q[DEPTH];
  assign value[1] = uy_q[DEPTH];
  assign value[2] = lx_q[DEPTH];
  assign value[3] = ly_q[DEPTH];

  for (genvar n = 0; n < 4; n++) begin : g_gain
    always_ff @(posedge clk) begin
      part_a_q[n] <= (value[n] >>> 2) + (value[n] >>> 3);
      part_b_q[n] <= (value[n] >>> 9) - (value[n] >>> 7);
      part_c_q[n] <= (value[n] >>> 13) - (value[n] >>> 11);
      sum_ab_q[n] <= part_a_q[n] + part_b_q[n];
      part_c2_q[n] <= part_c_q[n];
      gained_q[n] <= sum_ab_q[n] + part_c2_q[n];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_valid_q <= '0;
    end else begin
      gain_valid_q <= {gain_valid_q[1:0], valid_q[DEPTH]};
    end
    gain_force_q <= {gain_force_q[1:0], head_q[DEPTH] && mode_q[DEPTH] == MODE_GIVENS};
  end

  // ROUNDING AND OUTPUT
  logic signed [WIDTH-1:0] rounded [0:3];
  logic [15:0] stored [0:3];

  for (genvar n = 0; n < 4; n++) begin : g_round
    assign rounded[n] = (gained_q[n] + TWO) >>> 2;
    assign stored[n] = (rounded[n] > HIGHEST) ? 16'h7fff :
                       (rounded[n] < LOWEST) ? 16'h8000 : rounded[n][15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= gain_valid_q[2];
    end
    out_upper_x <= stored[0];
    out_upper_y <= gain_force_q[2] ? 16'd0 : stored[1];
    out_lower_x <= gain_force_q[2] ? 16'd0 : stored[2];
    out_lower_y <= gain_force_q[2] ? 16'd0 : stored[3];
  end

endmodule
