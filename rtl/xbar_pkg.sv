// Crossbar parameters

package xbar_pkg;

  // Ports and cells
  localparam int PORTS = 8;
  localparam int DATA_WIDTH = 64;
  localparam int BEATS = 8;
  localparam int BEAT_BITS = 3;

  // Crosspoint buffer depth in cells (1 or 2)
  localparam int XP_DEPTH = 2;

  // Input queue
  localparam int QUEUE_CELLS = 16;
  localparam int SLOT_BITS = 4;
  localparam int SRAM_ADDR_BITS = 7;

  // Egress credit limit
  localparam int LIMIT_WIDTH = 4;
  localparam logic [LIMIT_WIDTH-1:0] LIMIT_RESET = 4'd8;

  // Scan chains
  localparam int TILE_CHAINS = 7;
  localparam int TOP_CHAINS = 3;
  localparam int SCAN_CHAINS = PORTS * TILE_CHAINS + TOP_CHAINS;

endpackage
