// Load unit: reads a tone's eight columns under the slot rule and writes them into a half of u_vbuf.
module smc_engine_load
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                half,
  input  logic [7:0]          tone,
  input  logic [2:0]          sounding,
  output logic                done,          // pulse: the last column is in u_vbuf
  input  logic                hold,          // no new request (precoder move pending)
  output logic                quiet,         // nothing requested or waiting to be written
  input  logic [2:0]          slot,          // registered rd_slot
  output logic                request,       // request this cycle (to the output flops)
  output logic [7:0]          request_row,
  input  logic                response,      // registered rd_rsp_valid
  input  logic [COLUMN_W-1:0] column,        // registered rd_rsp_data, held until the next response
  output logic                vbuf_write,
  output logic [5:0]          vbuf_waddr,
  output logic [63:0]         vbuf_wdata,
  input  logic                lat_clear,
  output logic [3:0]          lat_min,
  output logic [3:0]          lat_max
);

  localparam int OUTSTANDING = 4;

  // JOB
  logic       loading_q;
  logic       half_q;
  logic [7:0] tone_q;
  logic [2:0] sounding_q;
  logic [1:0] digits_q;              // digit sum of the tone, mod 4
  logic [7:0] needed_q;              // banks not yet requested
  logic [3:0] stored_q;              // columns written
  logic [2:0] gap_q;

  // SLOT MAP
  // A tone's clients sit in pairs (c + digit sum of t) mod 4, so the slot names exactly one column.
  logic [1:0] slot_client;
  logic [9:0] index;
  logic [7:0] row;

  assign slot_client = slot[2:1] - digits_q;
  assign index = {slot_client, tone_q};

  always_comb begin
    case (sounding_q)
      3'd1: row = index[9:2];
      3'd2: row = {index[1:0], index[9:4]};
      3'd3: row = {index[3:0], index[9:6]};
      3'd4: row = {index[5:0], index[9:8]};
      default: row = index[7:0];
    endcase
  end

  // OUTSTANDING REQUESTS
  logic [2:0] tag_q [0:OUTSTANDING-1];  // client and column, in request order
  logic [3:0] age_q [0:OUTSTANDING-1];
  logic [2:0] count_q;
  logic       full;

  logic [1:0] tail;

  assign full = count_q == 3'(OUTSTANDING);
  assign tail = 2'(response ? count_q - 3'd1 : count_q);
  assign request = loading_q && !hold && !full && gap_q == 3'd0 && needed_q[slot];
  assign request_row = row;

  // COLUMN WRITE
  logic       writing_q;
  logic [1:0] word_q;
  logic [2:0] current_q;
  logic [2:0] current;
  logic [1:0] word;

  assign current = writing_q ? current_q : tag_q[0];
  assign word = writing_q ? word_q : 2'd0;
  assign vbuf_write = response || writing_q;
  assign vbuf_waddr = {half_q, current, word};
  assign vbuf_wdata = column[64 * word +: 64];
  assign quiet = count_q == 3'd0 && !writing_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q <= 1'b0;
      count_q <= '0;
      writing_q <= 1'b0;
      gap_q <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (gap_q != 3'd0) begin
        gap_q <= gap_q - 3'd1;
      end
      if (start) begin
        loading_q <= 1'b1;
        half_q <= half;
        tone_q <= tone;
        sounding_q <= sounding;
        digits_q <= tone[1:0] + tone[3:2] + tone[5:4] + tone[7:6];
        needed_q <= '1;
        stored_q <= '0;
      end
      if (request) begin
        needed_q[slot] <= 1'b0;
        gap_q <= 3'd4;
      end

      // tags shift out at the response, in at the request
      for (int n = 0; n < OUTSTANDING; n++) begin
        if (age_q[n] != 4'd15) begin
          age_q[n] <= age_q[n] + 4'd1;
        end
      end
      if (response) begin
        for (int n = 0; n < OUTSTANDING - 1; n++) begin
          tag_q[n] <= tag_q[n+1];
          age_q[n] <= (age_q[n+1] == 4'd15) ? 4'd15 : age_q[n+1] + 4'd1;
        end
      end
      if (request) begin
        tag_q[tail] <= {slot_client, slot[0]};
        age_q[tail] <= '0;
      end
      count_q <= count_q + 3'(request) - 3'(response);

      if (response) begin
        writing_q <= 1'b1;
        word_q <= 2'd1;
        current_q <= tag_q[0];
      end else if (writing_q) begin
        word_q <= word_q + 2'd1;
        if (word_q == 2'd3) begin
          writing_q <= 1'b0;
          stored_q <= stored_q + 4'd1;
          if (stored_q == 4'd7) begin
            loading_q <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // LATENCY
  always_ff @(posedge clk) begin
    if (rst || lat_clear) begin
      lat_min <= 4'd15;
      lat_max <= 4'd0;
    end else if (response) begin
      if (age_q[0] < lat_min) begin
        lat_min <= age_q[0];
      end
      if (age_q[0] > lat_max) begin
        lat_max <= age_q[0];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(response && count_q == 3'd0)) else $error("read response without a request");
      assert (!(start && loading_q)) else $error("load started twice");
    end
  end

endmodule
