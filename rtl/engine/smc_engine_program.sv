// Operation walker: steps through the tone's operation list and offers one memory step at a time.
module smc_engine_program
  import smc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       start,          // begin a tone
  input  logic       half,           // u_vbuf half of that tone
  input  logic       take,           // the offered step issues this cycle
  output logic       idle,
  output logic       step_valid,
  output logic [2:0] step_unit,
  output logic [1:0] step_role,
  output logic       step_read,      // read u_qacc
  output logic       step_read_v,    // read u_vbuf
  output logic [5:0] step_raddr,
  output logic [5:0] step_waddr,
  output logic       step_check,     // wait for the words it touches
  output logic       step_drain,     // wait until every write has landed
  output logic       step_quiet,     // wait until the load leaves u_vbuf
  output logic       step_set_a,     // step_waddr will be written
  output logic       step_set_b,     // step_waddr + 4 will be written
  output logic       step_head,
  output logic [1:0] step_mode,
  output logic       step_swap,
  output logic       step_halfangle,
  output logic       step_end,
  output logic       wout_phase,
  output logic       transpose_phase
);

  // UNITS AND ROLES
  localparam logic [2:0] UNIT_NONE = 3'd0;
  localparam logic [2:0] UNIT_ROTATE = 3'd1;
  localparam logic [2:0] UNIT_TRANSPOSE = 3'd2;
  localparam logic [2:0] UNIT_WOUT = 3'd3;
  localparam logic [2:0] UNIT_COPY = 3'd4;
  localparam logic [2:0] UNIT_FILL = 3'd5;
  localparam logic [1:0] ROLE_PLAIN = 2'd0;
  localparam logic [1:0] ROLE_UPPER = 2'd1;
  localparam logic [1:0] ROLE_LOWER = 2'd2;
  localparam logic [1:0] ROLE_THIRD = 2'd3;
  localparam logic [1:0] MODE_GIVENS = 2'd0;
  localparam logic [1:0] MODE_PHASE = 2'd1;
  localparam logic [1:0] MODE_STEER = 2'd2;

  // PHASES
  typedef enum logic [2:0] {
    PH_IDLE,
    PH_TRANSPOSE,
    PH_WOUT,
    PH_FILL,
    PH_PREFIX,
    PH_COPY,
    PH_SUFFIX,
    PH_END
  } phase_t;

  phase_t     phase_q;
  logic       group_q;
  logic       half_q;
  logic       final_q;               // output moves of group 1
  logic       wout_q;                // second output move of a pair
  logic [4:0] count_q;               // step within a plain operation
  logic [3:0] stage_q;               // prefix step s, suffix operation n
  logic [1:0] column_q;              // prefix head column j
  logic       client_q;              // suffix client slot q
  logic       copy_q;                // second copy (Q^H)
  logic       live_q;                // rotation operation set up
  logic       side_q;                // 0 group matrix, 1 Q^H
  logic [1:0] pair_q;                // column pair of the next read
  logic       lower_q;               // next read is the lower row
  logic       second_q;              // second B pair of a suffix operation
  logic [1:0] third_q;               // read within a triple

  // OFFER REGISTER
  logic       offer_free;
  logic       advance;

  assign offer_free = !step_valid || take;
  assign advance = offer_free;

  // PREFIX OPERATION
  logic signed [4:0] prefix_row;
  logic              prefix_ok;
  logic [2:0]        prefix_upper;
  logic [1:0]        prefix_qfirst;
  logic [2:0]        prefix_low;

  assign prefix_row = 5'sd7 - $signed({1'b0, stage_q}) + $signed({2'b00, column_q, 1'b0});
  assign prefix_ok = (prefix_row >= $signed({2'b00, column_q}) + 5'sd1) && (prefix_row <= 5'sd7);
  assign prefix_upper = 3'(prefix_row - 5'sd1);
  assign prefix_low = (prefix_upper > {1'b0, column_q}) ? prefix_upper - {1'b0, column_q} : 3'd0;
  assign prefix_qfirst = 2'(prefix_low >> 1);

  // SUFFIX OPERATION
  logic [1:0] own;
  logic [1:0] other;
  logic [2:0] suffix_upper;
  logic [1:0] suffix_head_pair;
  logic       suffix_head_odd;
  logic [2:0] row4;

  assign own = {1'b1, ~client_q};
  assign other = {1'b1, client_q};
  assign row4 = {~client_q, 2'b00};

  always_comb begin
    case (stage_q)
      4'd1, 4'd4: suffix_upper = {~client_q, 2'b01};
      4'd2: suffix_upper = {~client_q, 2'b00};
      default: suffix_upper = {~client_q, 2'b10};
    endcase
  end

  assign suffix_head_pair = (stage_q == 4'd5) ? own : other;
  assign suffix_head_odd = (stage_q == 4'd3) || (stage_q == 4'd4);

  // ROTATION OPERATION PARAMETERS
  logic [2:0] op_upper;
  logic [1:0] op_head_pair;
  logic       op_head_odd;
  logic [1:0] op_qfirst;
  logic       op_last_b;             // current B pair is the last one

  always_comb begin
    if (phase_q == PH_PREFIX) begin
      op_upper = prefix_upper;
      op_head_pair = {1'b0, column_q[1]};
      op_head_odd = column_q[0];
      op_qfirst = prefix_qfirst;
      op_last_b = pair_q == 2'd3;
    end else begin
      op_upper = suffix_upper;
      op_head_pair = suffix_head_pair;
      op_head_odd = suffix_head_odd;
      op_qfirst = (stage_q == 4'd0) ? 2'd1 : 2'd0;
      op_last_b = (stage_q == 4'd5) || second_q;
    end
  end

  // NEXT STEP
  logic       next_valid;
  logic [2:0] next_unit;
  logic [1:0] next_role;
  logic       next_read;
  logic       next_read_v;
  logic [5:0] next_raddr;
  logic [5:0] next_waddr;
  logic       next_check;
  logic       next_drain;
  logic       next_quiet;
  logic       next_set_a;
  logic       next_set_b;
  logic       next_head;
  logic [1:0] next_mode;
  logic       next_swap;
  logic       next_halfangle;
  logic       next_end;

  logic       last_step;             // the step offered now ends its operation
  logic [1:0] client;

  always_comb begin
    next_valid = 1'b0;
    next_unit = UNIT_NONE;
    next_role = ROLE_PLAIN;
    next_read = 1'b0;
    next_read_v = 1'b0;
    next_raddr = '0;
    next_waddr = '0;
    next_check = 1'b0;
    next_drain = 1'b0;
    next_quiet = 1'b0;
    next_set_a = 1'b0;
    next_set_b = 1'b0;
    next_head = 1'b0;
    next_mode = MODE_GIVENS;
    next_swap = 1'b0;
    next_halfangle = 1'b0;
    next_end = 1'b0;
    last_step = 1'b0;
    client = '0;
    case (phase_q)
      PH_TRANSPOSE: begin
        // pair p = (m, k): column 0 then column 1 of antennas 2k, 2k+1
        client = count_q[4:3] ^ {~group_q, 1'b0};
        next_valid = 1'b1;
        next_unit = UNIT_TRANSPOSE;
        next_role = count_q[0] ? ROLE_LOWER : ROLE_UPPER;
        next_read_v = 1'b1;
        next_raddr = {half_q, client, count_q[0], count_q[2:1]};
        next_waddr = {1'b0, count_q[2:1], 1'b0, count_q[4:3]};
        next_set_a = !count_q[0];
        next_set_b = !count_q[0];
        next_drain = count_q == 5'd0;
        last_step = count_q == 5'd31;
      end
      PH_WOUT: begin
        client = {final_q, ~wout_q};
        next_valid = 1'b1;
        next_unit = UNIT_WOUT;
        next_role = count_q[0] ? ROLE_LOWER : ROLE_UPPER;
        next_read = 1'b1;
        next_raddr = {1'b1, ~wout_q, 1'b1, count_q[0], count_q[2:1]};
        next_waddr = {half_q, client, count_q[2:1], 1'b0};
        next_drain = count_q == 5'd0;
        next_quiet = count_q == 5'd0;
        last_step = count_q == 5'd7;
      end
      PH_FILL: begin
        next_valid = 1'b1;
        next_unit = UNIT_FILL;
        next_waddr = {1'b1, count_q};
        next_set_a = 1'b1;
        next_drain = count_q == 5'd0;
        last_step = count_q == 5'd31;
      end
      PH_COPY: begin
        next_valid = 1'b1;
        next_unit = UNIT_COPY;
        next_read = 1'b1;
        next_raddr = {copy_q, 1'b1, count_q[3:0]};
        next_waddr = {copy_q, 1'b0, count_q[3:0]};
        next_set_a = 1'b1;
        next_drain = count_q == 5'd0;
        last_step = count_q == 5'd15;
      end
      PH_PREFIX, PH_SUFFIX: begin
        if (live_q) begin
          next_valid = 1'b1;
          next_unit = UNIT_ROTATE;
          next_read = 1'b1;
          if (phase_q == PH_SUFFIX && stage_q == 4'd6) begin
            // magnitude: rows 6, 7 of the own pair into rows 4, 5
            next_role = lower_q ? ROLE_LOWER : ROLE_UPPER;
            next_raddr = {1'b0, row4 + 3'd2 + {2'b00, lower_q}, own};
            next_waddr = {1'b0, row4, own};
            next_check = !lower_q;
            next_set_a = !lower_q;
            next_set_b = !lower_q;
            next_head = 1'b1;
            next_mode = MODE_PHASE;
            next_swap = 1'b1;
            last_step = lower_q;
          end else if (phase_q == PH_SUFFIX && stage_q == 4'd7) begin
            // half angle: rows 6, 5, 4 of the own pair
            next_role = (third_q == 2'd2) ? ROLE_THIRD : ROLE_PLAIN;
            next_raddr = {1'b0, row4 + 3'd2 - {1'b0, third_q}, own};
            next_waddr = {1'b0, row4, own};
            next_check = third_q == 2'd0;
            next_set_a = third_q == 2'd0;
            next_head = 1'b1;
            next_mode = MODE_PHASE;
            next_halfangle = 1'b1;
            last_step = third_q == 2'd2;
          end else if (phase_q == PH_SUFFIX && stage_q == 4'd8 && !side_q) begin
            // steering: rows 6, 7, 4 of the own pair, then the Q^H pairs
            next_role = (third_q == 2'd2) ? ROLE_THIRD : ROLE_PLAIN;
            case (third_q)
              2'd0: next_raddr = {1'b0, row4 + 3'd2, own};
              2'd1: next_raddr = {1'b0, row4 + 3'd3, own};
              default: next_raddr = {1'b0, row4, own};
            endcase
            next_waddr = {1'b0, row4, own};
            next_check = third_q == 2'd0;
            next_head = 1'b1;
            next_mode = MODE_STEER;
          end else if (phase_q == PH_SUFFIX && stage_q == 4'd8) begin
            next_role = lower_q ? ROLE_LOWER : ROLE_UPPER;
            next_raddr = {1'b1, row4 + 3'd2 + {2'b00, lower_q}, pair_q};
            next_waddr = {1'b1, row4 + 3'd2, pair_q};
            next_check = !lower_q;
            next_set_a = !lower_q;
            next_set_b = !lower_q;
            next_mode = MODE_STEER;
            last_step = lower_q && pair_q == 2'd3;
          end else begin
            // Givens pair: head pair first, then the other B pairs, then Q^H
            next_role = lower_q ? ROLE_LOWER : ROLE_UPPER;
            next_raddr = {side_q, op_upper + {2'b00, lower_q}, pair_q};
            next_waddr = {side_q, op_upper, pair_q};
            next_check = !lower_q;
            next_set_a = !lower_q;
            next_set_b = !lower_q;
            next_head = !side_q && pair_q == op_head_pair;
            next_swap = !side_q && pair_q == op_head_pair && op_head_odd;
            last_step = lower_q && side_q && pair_q == 2'd3;
          end
        end
      end
      PH_END: begin
        next_valid = 1'b1;
        next_drain = 1'b1;
        next_end = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // OFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else if (offer_free) begin
      step_valid <= next_valid;
    end
    if (offer_free) begin
      step_unit <= next_unit;
      step_role <= next_role;
      step_read <= next_read;
      step_read_v <= next_read_v;
      step_raddr <= next_raddr;
      step_waddr <= next_waddr;
      step_check <= next_check;
      step_drain <= next_drain;
      step_quiet <= next_quiet;
      step_set_a <= next_set_a;
      step_set_b <= next_set_b;
      step_head <= next_head;
      step_mode <= next_mode;
      step_swap <= next_swap;
      step_halfangle <= next_halfangle;
      step_end <= next_end;
    end
  end

  // WALK
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PH_IDLE;
      live_q <= 1'b0;
    end else begin
      case (phase_q)
        PH_IDLE: begin
          if (start) begin
            phase_q <= PH_TRANSPOSE;
            group_q <= 1'b0;
            half_q <= half;
            final_q <= 1'b0;
            count_q <= '0;
          end
        end
        PH_TRANSPOSE: begin
          if (advance) begin
            count_q <= count_q + 5'd1;
            if (last_step) begin
              count_q <= '0;
              wout_q <= 1'b0;
              if (group_q) begin
                phase_q <= PH_WOUT;
              end else begin
                phase_q <= PH_FILL;
              end
            end
          end
        end
        PH_WOUT: begin
          if (advance) begin
            count_q <= count_q + 5'd1;
            if (last_step) begin
              count_q <= '0;
              wout_q <= 1'b1;
              if (wout_q && final_q) begin
                phase_q <= PH_END;
              end else if (wout_q) begin
                phase_q <= PH_FILL;
              end
            end
          end
        end
        PH_FILL: begin
          if (advance) begin
            count_q <= count_q + 5'd1;
            if (last_step) begin
              phase_q <= PH_PREFIX;
              stage_q <= '0;
              column_q <= '0;
              live_q <= 1'b0;
            end
          end
        end
        PH_PREFIX: begin
          if (!live_q) begin
            // set up (s, j) or skip it when the row falls outside
            if (prefix_ok) begin
              live_q <= 1'b1;
              side_q <= 1'b0;
              pair_q <= {1'b0, column_q[1]};
              lower_q <= 1'b0;
            end else begin
              column_q <= column_q + 2'd1;
              if (column_q == 2'd3) begin
                stage_q <= stage_q + 4'd1;
              end
            end
          end else if (advance) begin
            lower_q <= !lower_q;
            if (lower_q) begin
              pair_q <= pair_q + 2'd1;
              if (op_last_b && !side_q) begin
                side_q <= 1'b1;
                pair_q <= op_qfirst;
              end
              if (last_step) begin
                live_q <= 1'b0;
                column_q <= column_q + 2'd1;
                if (column_q == 2'd3) begin
                  stage_q <= stage_q + 4'd1;
                  if (stage_q == 4'd9) begin
                    phase_q <= PH_COPY;
                    count_q <= '0;
                    copy_q <= 1'b0;
                  end
                end
              end
            end
          end
        end
        PH_COPY: begin
          if (advance) begin
            count_q <= count_q + 5'd1;
            if (last_step) begin
              count_q <= '0;
              copy_q <= 1'b1;
              if (copy_q) begin
                phase_q <= PH_SUFFIX;
                stage_q <= '0;
                client_q <= 1'b0;
                live_q <= 1'b0;
              end
            end
          end
        end
        PH_SUFFIX: begin
          if (!live_q) begin
            live_q <= 1'b1;
            side_q <= 1'b0;
            pair_q <= suffix_head_pair;
            lower_q <= 1'b0;
            second_q <= 1'b0;
            third_q <= '0;
          end else if (advance) begin
            if (stage_q == 4'd7 || (stage_q == 4'd8 && !side_q)) begin
              third_q <= third_q + 2'd1;
              if (third_q == 2'd2) begin
                side_q <= 1'b1;
                pair_q <= '0;
              end
            end else begin
              lower_q <= !lower_q;
              if (lower_q && stage_q != 4'd6) begin
                if (side_q) begin
                  pair_q <= pair_q + 2'd1;
                end else if (op_last_b) begin
                  side_q <= 1'b1;
                  pair_q <= op_qfirst;
                end else begin
                  second_q <= 1'b1;
                  pair_q <= own;
                end
              end
            end
            if (last_step) begin
              live_q <= 1'b0;
              client_q <= !client_q;
              if (client_q) begin
                stage_q <= stage_q + 4'd1;
                if (stage_q == 4'd8) begin
                  count_q <= '0;
                  if (group_q) begin
                    phase_q <= PH_WOUT;
                    wout_q <= 1'b0;
                    final_q <= 1'b1;
                  end else begin
                    phase_q <= PH_TRANSPOSE;
                    group_q <= 1'b1;
                  end
                end
              end
            end
          end
        end
        PH_END: begin
          if (advance) begin
            phase_q <= PH_IDLE;
          end
        end
        default: begin
          phase_q <= PH_IDLE;
        end
      endcase
    end
  end

  assign idle = phase_q == PH_IDLE && !step_valid;
  assign wout_phase = phase_q == PH_WOUT;
  assign transpose_phase = phase_q == PH_TRANSPOSE;

endmodule
