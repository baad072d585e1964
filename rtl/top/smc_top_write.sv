// Write buffer of V columns, with slot map decode and bank choice.
module smc_top_write
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // columns from the expander
  input  logic                wr_valid,
  input  logic [COLUMN_W-1:0] wr_data,
  input  logic [1:0]          wr_client,
  input  logic [7:0]          wr_tone,
  input  logic                wr_column,
  input  logic [2:0]          wr_sounding,
  input  logic [8:0]          wr_tones,
  output logic                wr_credit,

  // head entry, to the scheduler
  output logic                head_valid,
  output logic [1:0]          head_client,
  output logic [7:0]          head_tone,
  output logic                head_column,
  output logic [2:0]          head_sounding,
  output logic [8:0]          head_tones,
  input  logic                pace_ok,

  // bank write, to the crossbar
  input  logic [BANKS-1:0]    read_hit,
  output logic                write_go,
  output logic                write_done,       // head was written, leaves this cycle
  output logic [2:0]          write_bank,
  output logic [7:0]          write_row,
  output logic [COLUMN_W-1:0] write_data
);

  localparam int FIELDS_W = 2 + 8 + 1 + 3 + 9;

  logic                valid0;
  logic                valid1;
  logic [FIELDS_W-1:0] fields0;
  logic [FIELDS_W-1:0] fields1;
  logic [COLUMN_W-1:0] data1;
  logic [FIELDS_W-1:0] port_fields;
  logic                pop;
  logic                write_go_q;
  logic                load0;
  logic                load1;
  logic                take_port0;
  logic [1:0]          settled;
  logic [9:0]          index;
  logic [9:0]          rotated;
  logic [1:0]          pair;
  logic                clk0;
  logic                clk1;

  assign port_fields = {wr_client, wr_tone, wr_column, wr_sounding, wr_tones};

  // TWO-ENTRY QUEUE
  // Entry 0 is the head. It leaves one cycle after its write was issued,
  // because the bank takes the data at the edge after the request register.
  assign pop = write_go_q;
  assign load0 = pop ? (valid1 | wr_valid) : (~valid0 & wr_valid);
  assign take_port0 = pop ? ~valid1 : 1'b1;
  assign load1 = wr_valid & ((pop & valid1) | (~pop & valid0 & ~valid1));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      write_go_q <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      valid0 <= load0 | (valid0 & ~pop);
      valid1 <= load1 | (valid1 & ~pop);
      write_go_q <= write_go;
      wr_credit <= pop;
    end
  end

  smc_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (load0),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  smc_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (load1),
    .reset       (core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk0) begin
    if (take_port0) begin
      fields0 <= port_fields;
      write_data <= wr_data;
    end else begin
      fields0 <= fields1;
      write_data <= data1;
    end
  end

  always_ff @(posedge clk1) begin
    fields1 <= port_fields;
    data1 <= wr_data;
  end

  assign head_valid = valid0;
  assign {head_client, head_tone, head_column, head_sounding, head_tones} = fields0;

  // SLOT MAP
  // The pair is the digit sum of the client-tone index, which the rotation keeps.
  assign index = {head_client, head_tone};

  always_comb begin
    case (head_sounding)
      3'd1:    rotated = {index[1:0], index[9:2]};
      3'd2:    rotated = {index[3:0], index[9:4]};
      3'd3:    rotated = {index[5:0], index[9:6]};
      3'd4:    rotated = {index[7:0], index[9:8]};
      default: rotated = index;
    endcase
  end

  assign pair = head_client + head_tone[1:0] + head_tone[3:2] + head_tone[5:4] + head_tone[7:6];

  always_ff @(posedge clk) begin
    write_bank <= {pair, head_column};
    write_row <= rotated[7:0];
  end

  // ISSUE
  // The scheduler takes a write into account in the cycle after the issue, and
  // its pacing check is registered behind that, so the head waits two cycles.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1} & {2{valid0 & ~pop}};
    end
  end

  assign write_go = settled[1] & ~write_go_q & pace_ok & ~read_hit[write_bank];
  assign write_done = write_go_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(wr_valid && valid0 && valid1 && !pop))
        else $error("column write without a credit");
    end
  end

endmodule
