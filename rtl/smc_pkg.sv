// Shared constants of the steering matrix computer.
package smc_pkg;

  // SIZING
  localparam int ROT_CORDICS = 1;       // rotation CORDICs per engine

  // ARRAY
  localparam int CLIENTS = 4;
  localparam int STREAMS = 2;
  localparam int ANTENNAS = 8;
  localparam int TONES_MAX = 256;
  localparam int BANKS = 8;
  localparam int ENGINES = 4;

  // WORDS
  localparam int SAMPLE_W = 16;
  localparam int ENTRY_W = 2 * SAMPLE_W;
  localparam int COLUMN_W = ANTENNAS * ENTRY_W;
  localparam int BEAT_W = 64;

  // CREDIT DEPTHS
  localparam int JOB_DEPTH = 2;
  localparam int PC_DEPTH = 8;
  localparam int WR_DEPTH = 2;
  localparam int RPT_DEPTH = 128;

  // SCAN
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_CHAINS = TOP_CHAINS + 5 * PART_CHAINS;

endpackage
