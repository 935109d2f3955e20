// Swath deskew shared definitions, four-macro buffer

package swath_deskew_pkg;

  // Geometry and timing
  localparam int LANES = 2;
  localparam int ROWS = 8;
  localparam int COLUMN_CYCLES = 8 / LANES;
  localparam int SWAP_DELAY = 16;
  localparam logic [7:0] RING_ID = 8'h5D;

  // Swath buffer: in each bank one 1024x64 macro a lane, four rows of 256 words each
  localparam int LANE_BITS = $clog2(LANES);
  localparam int MACRO_ROWS = ROWS / LANES;
  localparam int MACRO_ADDRESS_BITS = 10;

  // Identification
  localparam logic [7:0] VERSION = 8'h02;
  localparam logic [3:0] BASE_RELEASE = 4'h4;
  localparam logic [3:0] METAL_REVISION = 4'h0;
  localparam logic [7:0] REVISION = {BASE_RELEASE, METAL_REVISION};

  // Configuration set
  typedef struct packed {
    logic [ROWS-1:0][15:0] offset;
    logic [23:0] anchor;
    logic [23:0] pitch;
    logic enable;
  } config_t;

endpackage
