// APB3 register file in the pclk domain.
module smc_top_regs
  import smc_pkg::*;
(
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        both_reset,         // APB and core reset together
  input  logic        core_in_reset,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // status, already in this domain
  input  logic [5:0]  error_set,
  input  logic        busy,
  input  logic [15:0] soundings,
  input  logic [3:0]  lat_min [ENGINES],
  input  logic [3:0]  lat_max [ENGINES],

  // configuration
  output logic        enable,
  output logic [8:0]  tones,
  output logic        lat_clear_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h534D_4301;

  // ADDRESS DECODE
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_tones;
  logic        hit_status;
  logic        hit_error;
  logic        hit_mask;
  logic        hit_clear;
  logic        hit_latency;
  logic        hit_cordics;
  logic        mapped;
  logic        read_only;
  logic        bad_tones;
  logic        bad_start;
  logic        fault;
  logic [31:0] read_value;
  logic [5:0]  error;
  logic [5:0]  mask;
  logic        write_ok;
  logic        access;

  assign hit_id = apb_paddr == 12'h000;
  assign hit_ctrl = apb_paddr == 12'h004;
  assign hit_tones = apb_paddr == 12'h008;
  assign hit_status = apb_paddr == 12'h00C;
  assign hit_error = apb_paddr == 12'h010;
  assign hit_mask = apb_paddr == 12'h014;
  assign hit_clear = apb_paddr == 12'h018;
  assign hit_latency = (apb_paddr[11:4] == 8'h02) & (apb_paddr[1:0] == 2'd0);
  assign hit_cordics = apb_paddr == 12'h030;

  assign mapped = hit_id | hit_ctrl | hit_tones | hit_status | hit_error | hit_mask
                | hit_clear | hit_latency | hit_cordics;
  assign read_only = hit_id | hit_status | hit_latency | hit_cordics;
  assign bad_tones = hit_tones & ((apb_pwdata == 32'd0) | (apb_pwdata > 32'd256));
  assign bad_start = hit_ctrl & apb_pwdata[0] & core_in_reset;
  assign fault = ~mapped | (apb_pwrite & (read_only | bad_tones | bad_start));

  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value[0] = enable;
    end
    if (hit_tones) begin
      read_value[8:0] = tones;
    end
    if (hit_status) begin
      read_value[0] = core_in_reset;
      read_value[1] = busy;
      read_value[31:16] = soundings;
    end
    if (hit_error) begin
      read_value[5:0] = error;
    end
    if (hit_mask) begin
      read_value[5:0] = mask;
    end
    if (hit_latency) begin
      read_value[3:0] = lat_min[apb_paddr[3:2]];
      read_value[11:8] = lat_max[apb_paddr[3:2]];
    end
    if (hit_cordics) begin
      read_value[1:0] = 2'(ROT_CORDICS);
    end
  end

  // RESPONSE
  // Data and error are registered from the stable setup-phase inputs, so the
  // access phase needs no wait state. Ready stays low for one cycle after
  // reset, which lets these registers load first.
  always_ff @(posedge pclk) begin
    apb_prdata <= read_value;
    apb_pslverr <= fault;
    write_ok <= ~fault & apb_pwrite;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  assign access = apb_psel & apb_penable & apb_pready & write_ok;

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      enable <= 1'b0;
      tones <= 9'd256;
      mask <= 6'd0;
      error <= 6'd0;
      irq <= 1'b0;
    end else begin
      if (access && hit_ctrl) begin
        enable <= apb_pwdata[0];
      end
      if (access && hit_tones) begin
        tones <= apb_pwdata[8:0];
      end
      if (access && hit_mask) begin
        mask <= apb_pwdata[5:0];
      end
      if (access && hit_error) begin
        error <= (error & ~apb_pwdata[5:0]) | error_set;
      end else begin
        error <= error | error_set;
      end
      irq <= |(error & mask);
    end
  end

  // The toggle is kept through an APB reset alone, so that the reset sends no clear.
  always_ff @(posedge pclk) begin
    if (both_reset) begin
      lat_clear_toggle <= 1'b0;
    end else if (access && hit_clear && apb_pwdata[0]) begin
      lat_clear_toggle <= ~lat_clear_toggle;
    end
  end

endmodule
