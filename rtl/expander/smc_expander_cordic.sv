// One gain-compensated CORDIC rotation lane.
module smc_expander_cordic
  import smc_pkg::*;
(
  input  logic               clk,        // advance clock of the rebuild
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic        [9:0]  angle_in,   // full turn = 1024
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out
);

  localparam int ITERATIONS = 16;
  localparam int SCALES = 5;
  localparam logic [ITERATIONS*18-1:0] ATAN = {
    18'd131072, 18'd77376, 18'd40884, 18'd20753, 18'd10417, 18'd5213, 18'd2607, 18'd1304,
    18'd652, 18'd326, 18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5
  };
  // Gain compensation v/2 * (1 + 2^-3)(1 + 2^-4)(1 + 2^-6)(1 + 2^-11)(1 - 2^-14), within 1.7e-6 of 1/K.
  localparam logic [SCALES*4-1:0] SCALE_SHIFT = {4'd3, 4'd4, 4'd6, 4'd11, 4'd14};
  localparam logic [SCALES-1:0] SCALE_SUB = 5'b00001;

  // ISSUE
  logic signed [19:0] x_issue;
  logic signed [19:0] y_issue;
  logic        [9:0]  angle_issue;

  always_ff @(posedge clk) begin
    x_issue <= x_in;
    y_issue <= y_in;
    angle_issue <= angle_in;
  end

  // QUADRANT
  logic        [1:0]  quadrant;
  logic signed [19:0] x_rot [ITERATIONS+1];
  logic signed [19:0] y_rot [ITERATIONS+1];
  logic signed [17:0] z_rot [ITERATIONS+1];

  assign quadrant = angle_issue[9:8] + {1'b0, angle_issue[7]};

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        x_rot[0] <= x_issue;
        y_rot[0] <= y_issue;
      end
      2'd1: begin
        x_rot[0] <= -y_issue;
        y_rot[0] <= x_issue;
      end
      2'd2: begin
        x_rot[0] <= -x_issue;
        y_rot[0] <= -y_issue;
      end
      default: begin
        x_rot[0] <= y_issue;
        y_rot[0] <= -x_issue;
      end
    endcase
    z_rot[0] <= {angle_issue[7:0], 10'd0};
  end

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    always_ff @(posedge clk) begin
      if (!z_rot[i][17]) begin
        x_rot[i+1] <= x_rot[i] - (y_rot[i] >>> i);
        y_rot[i+1] <= y_rot[i] + (x_rot[i] >>> i);
        z_rot[i+1] <= z_rot[i] - ATAN[(ITERATIONS-1-i)*18 +: 18];
      end else begin
        x_rot[i+1] <= x_rot[i] + (y_rot[i] >>> i);
        y_rot[i+1] <= y_rot[i] - (x_rot[i] >>> i);
        z_rot[i+1] <= z_rot[i] + ATAN[(ITERATIONS-1-i)*18 +: 18];
      end
    end
  end

  // GAIN COMPENSATION
  logic signed [19:0] x_scale [SCALES];
  logic signed [19:0] y_scale [SCALES];
  logic signed [19:0] x_half;
  logic signed [19:0] y_half;

  assign x_half = x_rot[ITERATIONS] >>> 1;
  assign y_half = y_rot[ITERATIONS] >>> 1;

  for (genvar s = 0; s < SCALES; s++) begin : g_scale
    logic signed [19:0] x_prev;
    logic signed [19:0] y_prev;

    if (s == 0) begin : g_first
      assign x_prev = x_half;
      assign y_prev = y_half;
    end else begin : g_next
      assign x_prev = x_scale[s-1];
      assign y_prev = y_scale[s-1];
    end

    always_ff @(posedge clk) begin
      if (SCALE_SUB[SCALES-1-s]) begin
        x_scale[s] <= x_prev - (x_prev >>> SCALE_SHIFT[(SCALES-1-s)*4 +: 4]);
        y_scale[s] <= y_prev - (y_prev >>> SCALE_SHIFT[(SCALES-1-s)*4 +: 4]);
      end else begin
        x_scale[s] <= x_prev + (x_prev >>> SCALE_SHIFT[(SCALES-1-s)*4 +: 4]);
        y_scale[s] <= y_prev + (y_prev >>> SCALE_SHIFT[(SCALES-1-s)*4 +: 4]);
      end
    end
  end

  assign x_out = x_scale[SCALES-1];
  assign y_out = y_scale[SCALES-1];

endmodule
