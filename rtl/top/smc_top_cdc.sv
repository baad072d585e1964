// Crossings between the pclk register file and the clk core.
module smc_top_cdc
  import smc_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        both_reset,         // clk copy of both resets together
  input  logic        pclk,

  // pclk to clk
  input  logic        enable_p,
  input  logic [8:0]  tones_p,
  input  logic        lat_clear_toggle_p,
  output logic        cfg_enable,
  output logic [8:0]  cfg_tones,
  output logic        lat_clear,

  // clk to pclk
  input  logic [5:0]  error_event,
  input  logic        busy,
  input  logic [15:0] soundings,
  input  logic [3:0]  lat_min [ENGINES],
  input  logic [3:0]  lat_max [ENGINES],
  output logic [5:0]  error_set_p,
  output logic        busy_p,
  output logic [15:0] soundings_p,
  output logic [3:0]  lat_min_p [ENGINES],
  output logic [3:0]  lat_max_p [ENGINES]
);

  // CONFIGURATION
  // Multi-bit levels are taken only when two samples in a row agree, so that
  // a write caught between bits never reaches the core.
  logic       enable_sync;
  logic [8:0] tones_sync;
  logic [8:0] tones_last;
  logic       clear_sync;
  logic       clear_last;

  smc_sync #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (enable_p),
    .q   (enable_sync)
  );

  smc_sync #(.WIDTH(9)) u_tones_sync (
    .clk (clk),
    .d   (tones_p),
    .q   (tones_sync)
  );

  smc_sync #(.WIDTH(1)) u_clear_sync (
    .clk (clk),
    .d   (lat_clear_toggle_p),
    .q   (clear_sync)
  );

  always_ff @(posedge clk) begin
    tones_last <= tones_sync;
    clear_last <= clear_sync;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_enable <= 1'b0;
      cfg_tones <= 9'd256;
      lat_clear <= 1'b0;
    end else begin
      cfg_enable <= enable_sync;
      if (tones_sync == tones_last) begin
        cfg_tones <= tones_sync;
      end
      lat_clear <= clear_sync ^ clear_last;
    end
  end

  // ERROR EVENTS
  // Toggle handshake per bit. Events of one bit that meet while a toggle is
  // in flight merge into one, which the sticky register does not notice.
  logic [5:0] pending;
  logic [5:0] toggle;
  logic [5:0] toggle_p;
  logic [5:0] toggle_last_p;
  logic [5:0] acknowledge;
  logic [5:0] send;

  smc_sync #(.WIDTH(6)) u_error_sync (
    .clk (pclk),
    .d   (toggle),
    .q   (toggle_p)
  );

  smc_sync #(.WIDTH(6)) u_error_ack (
    .clk (clk),
    .d   (toggle_p),
    .q   (acknowledge)
  );

  assign send = (pending | error_event) & ~(toggle ^ acknowledge);

  // Only a reset of both domains clears the toggles, so neither side sees a false event.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      pending <= 6'd0;
      toggle <= 6'd0;
    end else begin
      pending <= (pending | error_event) & ~send;
      toggle <= toggle ^ send;
    end
  end

  always_ff @(posedge pclk) begin
    toggle_last_p <= toggle_p;
  end

  assign error_set_p = toggle_p ^ toggle_last_p;

  // STATUS
  logic [15:0] soundings_sync;
  logic [15:0] soundings_last;
  logic [7:0]  latency_sync [ENGINES];
  logic [7:0]  latency_last [ENGINES];

  smc_sync #(.WIDTH(1)) u_busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (busy_p)
  );

  smc_sync #(.WIDTH(16)) u_soundings_sync (
    .clk (pclk),
    .d   (soundings),
    .q   (soundings_sync)
  );

  always_ff @(posedge pclk) begin
    soundings_last <= soundings_sync;
    if (soundings_sync == soundings_last) begin
      soundings_p <= soundings_sync;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_latency
    smc_sync #(.WIDTH(8)) u_latency_sync (
      .clk (pclk),
      .d   ({lat_max[e], lat_min[e]}),
      .q   (latency_sync[e])
    );

    always_ff @(posedge pclk) begin
      latency_last[e] <= latency_sync[e];
      if (latency_sync[e] == latency_last[e]) begin
        {lat_max_p[e], lat_min_p[e]} <= latency_sync[e];
      end
    end
  end

endmodule
