// Hachioji-NPD shared constants

package npd_pkg;

  // network size
  localparam int HIDDEN_UNITS = 6;
  localparam int TAPS = 27;
  localparam int OUTPUTS = 3;
  localparam int HIDDEN_SUM_BITS = 13;
  localparam int OUTPUT_SUM_BITS = 16;

  // grid and tiles
  localparam int GRID_SIDE = 32;
  localparam int TILE_SIDE = 8;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int TILES = 16;
  localparam int TILE_SITES = 64;
  localparam int PASS_CYCLES = 64;

  // tile timing seen from the tile pins
  localparam int HALO_SETTLE_CYCLES = 6;
  localparam int RMAP_READY_CYCLES = 78;

  // scan
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_PORTS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // tile register addresses on the wgt_ bus
  localparam logic [7:0] WGT_HIDDEN_BASE = 8'h00;
  localparam logic [7:0] WGT_OUTPUT_BASE = 8'h80;
  localparam logic [7:0] WGT_CONTROL = 8'hFF;

endpackage
