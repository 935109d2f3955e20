// Swath deskew shared definitions

package swath_deskew_pkg;

  // Geometry and timing
  localparam int LANES = 2;
  localparam int ROWS = 8;
  localparam int COLUMN_CYCLES = 8 / LANES;
  localparam int SWAP_DELAY = 16;
  localparam logic [7:0] RING_ID = 8'h5D;

  // Configuration set
  typedef struct packed {
    logic [ROWS-1:0][15:0] offset;
    logic [23:0] anchor;
    logic [23:0] pitch;
    logic enable;
  } config_t;

endpackage
