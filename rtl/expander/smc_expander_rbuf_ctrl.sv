// Report buffer ring control over two 64-word register files.
module smc_expander_rbuf_ctrl
  import smc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // register files, low half of the ring in bank 0
  output logic        bank_write [2],
  output logic [5:0]  bank_waddr,
  output logic [63:0] bank_wdata,
  output logic        bank_read [2],
  output logic [5:0]  bank_raddr,
  input  logic [63:0] bank_rdata [2],

  input  logic        word_read,
  output logic        word_available,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,

  output logic        credit,
  output logic        empty
);

  localparam int DEPTH = 128;

  logic [6:0]       write_pointer;
  logic [6:0]       read_pointer;
  logic [7:0]       count;
  logic [DEPTH-1:0] last_flags;
  logic             bank_select;

  // WRITE
  assign bank_write[0] = beat_valid && !write_pointer[6];
  assign bank_write[1] = beat_valid && write_pointer[6];
  assign bank_waddr = write_pointer[5:0];
  assign bank_wdata = beat_data;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_flags[write_pointer] <= beat_last;
    end
  end

  // READ
  assign bank_read[0] = word_read && !read_pointer[6];
  assign bank_read[1] = word_read && read_pointer[6];
  assign bank_raddr = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (word_read) begin
      word_last <= last_flags[read_pointer];
      bank_select <= read_pointer[6];
    end
  end

  assign word_data = bank_rdata[bank_select];

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (word_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      count <= count + {7'd0, beat_valid} - {7'd0, word_read};
      word_valid <= word_read;
      credit <= word_read;
    end
  end

  assign word_available = count != 8'd0;
  assign empty = count == 8'd0;

  // The top sends only with a credit, so a beat never meets a full ring.
  always_ff @(posedge clk) begin
    if (rst_n && beat_valid) begin
      assert (count < 8'(DEPTH) || word_read);
    end
  end

endmodule
