// Read crossbar from the eight banks to the four engines, and bank control.
module smc_top_crossbar
  import smc_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // engine side
  output logic [2:0]          rd_slot [ENGINES],
  input  logic [ENGINES-1:0]  rd_req_valid,
  input  logic [2:0]          rd_req_bank [ENGINES],
  input  logic [7:0]          rd_req_addr [ENGINES],
  output logic [ENGINES-1:0]  rd_rsp_valid,
  output logic [COLUMN_W-1:0] rd_rsp_data [ENGINES],

  // write side
  output logic [BANKS-1:0]    read_hit,
  input  logic                write_go,
  input  logic [2:0]          write_bank,
  input  logic [7:0]          write_row,

  // bank pins
  output logic [BANKS-1:0]    bank_enable,
  output logic [BANKS-1:0]    bank_write,
  output logic [7:0]          bank_addr [BANKS],
  input  logic [COLUMN_W-1:0] bank_rdata [BANKS]
);

  // SLOTS
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_slot
    always_ff @(posedge clk) begin
      if (core_reset) begin
        rd_slot[e] <= 3'(2 * e);
      end else begin
        rd_slot[e] <= slot + 3'(2 * e);
      end
    end
  end

  // REQUEST DECODE
  logic [BANKS-1:0] request [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_decode
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[e][b] = rd_req_valid[e] & (rd_req_bank[e] == 3'(b));
    end
  end

  // BANK CONTROL
  // A read always takes the bank. The write waits for a cycle in which no
  // engine requests its bank, which is at most one cycle because the slots
  // of one cycle all have the same parity.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       writing;
    logic [7:0] read_addr;

    assign read_hit[b] = request[0][b] | request[1][b] | request[2][b] | request[3][b];
    assign writing = write_go & (write_bank == 3'(b));

    always_comb begin
      read_addr = 8'd0;
      for (int e = 0; e < ENGINES; e++) begin
        read_addr = read_addr | ({8{request[e][b]}} & rd_req_addr[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= read_hit[b] | writing;
        bank_write[b] <= writing;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= read_hit[b] ? read_addr : write_row;
    end
  end

  // RETURN PATH
  // The one-hot select follows the request to the read cycle, so the 8:1
  // select after the SRAM output is a single AND-OR per bit.
  logic [BANKS-1:0] select_request [ENGINES];
  logic [BANKS-1:0] select_read [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    logic                response_clk;
    logic                reading;
    logic [COLUMN_W-1:0] selected;
    logic [COLUMN_W-1:0] response;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        select_request[e] <= '0;
        select_read[e] <= '0;
        rd_rsp_valid[e] <= 1'b0;
      end else begin
        select_request[e] <= request[e];
        select_read[e] <= select_request[e];
        rd_rsp_valid[e] <= reading;
      end
    end

    assign reading = |select_read[e];

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ({COLUMN_W{select_read[e][b]}} & bank_rdata[b]);
      end
    end

    smc_clock_gate u_response_gate (
      .clk         (clk),
      .enable      (reading),
      .reset       (core_reset),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response <= selected;
    end

    assign rd_rsp_data[e] = response;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int f = e + 1; f < ENGINES; f++) begin
          assert (!(rd_req_valid[e] && rd_req_valid[f] && rd_req_bank[e] == rd_req_bank[f]))
            else $error("engines %0d and %0d request bank %0d in one cycle", e, f, rd_req_bank[e]);
        end
      end
    end
  end

endmodule
