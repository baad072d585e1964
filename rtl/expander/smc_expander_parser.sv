// Report header parser, sounding grouping and tone staging.
module smc_expander_parser
  import smc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // report buffer
  input  logic        word_available,
  output logic        word_read,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,

  input  logic [8:0]  cfg_tones,
  input  logic        cfg_enable,

  // staging
  input  logic        stage_full,
  output logic        stage_beat_write,
  output logic [1:0]  stage_beat_index,
  output logic [63:0] stage_beat_data,
  output logic        stage_push,
  output logic [1:0]  stage_client,
  output logic [7:0]  stage_tone,
  output logic [2:0]  stage_sounding,
  output logic [8:0]  stage_tones,
  output logic        stage_codebook,
  output logic        stage_fill,

  output logic [7:0]  error,
  output logic        busy
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] HEAD_WAIT = 4'd1;
  localparam logic [3:0] DECIDE = 4'd2;
  localparam logic [3:0] ACCEPT = 4'd3;
  localparam logic [3:0] MISS_START = 4'd4;
  localparam logic [3:0] FILL = 4'd5;
  localparam logic [3:0] BODY_START = 4'd6;
  localparam logic [3:0] BODY_READ = 4'd7;
  localparam logic [3:0] BODY_WAIT = 4'd8;
  localparam logic [3:0] DROP_READ = 4'd9;
  localparam logic [3:0] DROP_WAIT = 4'd10;

  localparam int TRUNCATED = 0;
  localparam int OVERLONG = 1;
  localparam int CLIENT_MISSING = 2;
  localparam int CLIENT_REPEAT = 3;
  localparam int STALE = 4;
  localparam int COUNT = 5;

  logic [3:0] state;

  // SOUNDING STATE
  logic       open;
  logic [7:0] open_token;
  logic [8:0] tones;
  logic [2:0] next_client;       // 0..3, 4 once the sounding is complete
  logic [2:0] closed_count;      // closed soundings mod 5
  logic       last_valid;
  logic [7:0] last_token;

  // HEADER AND REPORT
  logic [7:0] head_token;
  logic [1:0] head_client;
  logic       head_codebook;
  logic [8:0] head_field;
  logic       head_last;
  logic       abandon;           // filling the rest of a sounding left by a new token
  logic [8:0] tone;
  logic [1:0] beat;
  logic [1:0] last_beat;

  logic       same_sounding;
  logic       stale;
  logic       last_tone;
  logic       closing;
  logic [7:0] error_next;
  logic       fill_push;
  logic       body_push;

  assign same_sounding = open && head_token == open_token;
  assign stale = last_valid && head_token == last_token;
  assign last_tone = tone == tones - 9'd1;
  assign closing = next_client == 3'd3;
  assign last_beat = head_codebook ? 2'd3 : 2'd2;

  // READS
  always_comb begin
    word_read = 1'b0;
    case (state)
      IDLE: word_read = word_available;
      BODY_READ: word_read = word_available && (beat != 2'd0 || !stage_full);
      DROP_READ: word_read = word_available;
      default: word_read = 1'b0;
    endcase
  end

  // STAGING
  assign fill_push = state == FILL && !stage_full;
  assign body_push = state == BODY_WAIT && word_valid && beat == last_beat;
  assign stage_beat_write = state == BODY_WAIT && word_valid;
  assign stage_beat_index = beat;
  assign stage_beat_data = word_data;
  assign stage_push = fill_push || body_push;
  assign stage_client = next_client[1:0];
  assign stage_tone = tone[7:0];
  assign stage_sounding = closed_count;
  assign stage_tones = tones;
  assign stage_codebook = body_push && head_codebook;
  assign stage_fill = fill_push;

  // EVENTS
  always_comb begin
    error_next = '0;
    case (state)
      DECIDE: begin
        if (same_sounding && {1'b0, head_client} < next_client) begin
          error_next[CLIENT_REPEAT] = 1'b1;
        end else if (!same_sounding && stale) begin
          error_next[STALE] = 1'b1;
        end
      end
      ACCEPT: error_next[COUNT] = head_field != tones;
      MISS_START: error_next[CLIENT_MISSING] = 1'b1;
      BODY_START: error_next[TRUNCATED] = head_last;
      BODY_WAIT: begin
        if (word_valid) begin
          if (beat == last_beat && last_tone) begin
            error_next[OVERLONG] = !word_last;
          end else begin
            error_next[TRUNCATED] = word_last;
          end
        end
      end
      default: error_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      open <= 1'b0;
      open_token <= '0;
      tones <= 9'd1;
      next_client <= '0;
      closed_count <= '0;
      last_valid <= 1'b0;
      last_token <= '0;
      head_token <= '0;
      head_client <= '0;
      head_codebook <= 1'b0;
      head_field <= '0;
      head_last <= 1'b0;
      abandon <= 1'b0;
      tone <= '0;
      beat <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (word_available) begin
            state <= HEAD_WAIT;
          end
        end

        HEAD_WAIT: begin
          head_token <= word_data[7:0];
          head_client <= word_data[9:8];
          head_codebook <= word_data[12];
          head_field <= word_data[24:16];
          head_last <= word_last;
          state <= DECIDE;
        end

        DECIDE: begin
          if (same_sounding) begin
            if ({1'b0, head_client} < next_client) begin
              state <= head_last ? IDLE : DROP_READ;
            end else begin
              state <= ACCEPT;
            end
          end else if (stale) begin
            state <= head_last ? IDLE : DROP_READ;
          end else if (open) begin
            abandon <= 1'b1;
            state <= MISS_START;
          end else if (cfg_enable) begin
            open <= 1'b1;
            open_token <= head_token;
            tones <= cfg_tones;
            next_client <= '0;
            state <= ACCEPT;
          end
        end

        ACCEPT: begin
          abandon <= 1'b0;
          state <= ({1'b0, head_client} == next_client) ? BODY_START : MISS_START;
        end

        MISS_START: begin
          tone <= '0;
          state <= FILL;
        end

        FILL: begin
          if (!stage_full) begin
            tone <= tone + 9'd1;
            if (last_tone) begin
              tone <= '0;
              next_client <= next_client + 3'd1;
              if (closing) begin
                open <= 1'b0;
                closed_count <= (closed_count == 3'd4) ? 3'd0 : closed_count + 3'd1;
                last_valid <= 1'b1;
                last_token <= open_token;
              end
              if (abandon) begin
                state <= closing ? DECIDE : MISS_START;
              end else if ({1'b0, head_client} == next_client) begin
                // the rest of the accepted report was filled
                state <= IDLE;
              end else if ({1'b0, head_client} == next_client + 3'd1) begin
                state <= BODY_START;
              end else begin
                state <= MISS_START;
              end
            end
          end
        end

        BODY_START: begin
          tone <= '0;
          beat <= '0;
          state <= head_last ? FILL : BODY_READ;
        end

        BODY_READ: begin
          if (word_read) begin
            state <= BODY_WAIT;
          end
        end

        BODY_WAIT: begin
          if (word_valid) begin
            if (beat == last_beat) begin
              beat <= '0;
              if (last_tone) begin
                tone <= '0;
                next_client <= next_client + 3'd1;
                if (closing) begin
                  open <= 1'b0;
                  closed_count <= (closed_count == 3'd4) ? 3'd0 : closed_count + 3'd1;
                  last_valid <= 1'b1;
                  last_token <= open_token;
                end
                state <= word_last ? IDLE : DROP_READ;
              end else begin
                tone <= tone + 9'd1;
                state <= word_last ? FILL : BODY_READ;
              end
            end else begin
              beat <= beat + 2'd1;
              state <= word_last ? FILL : BODY_READ;
            end
          end
        end

        DROP_READ: begin
          if (word_available) begin
            state <= DROP_WAIT;
          end
        end

        DROP_WAIT: begin
          if (word_valid) begin
            state <= word_last ? IDLE : DROP_READ;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
