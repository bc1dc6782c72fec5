// ======================================================================
// rfe_pkg.sv  Shared sizes of the front end
// ======================================================================

package rfe_pkg;

  // ----------------------------------------------------------------------
  // Block and sample format
  // ----------------------------------------------------------------------
  localparam int SAMPLE_BITS     = 10;
  localparam int BEAT_BITS       = 64;
  localparam int LEN_BITS        = 9;
  localparam int K_BITS          = 3;
  localparam int MIN_PLANE_LEN   = 16;
  localparam int MAX_PLANE_LEN   = 384;
  localparam int ESCAPE_PREFIX   = 14;
  localparam int MAX_CODE_BITS   = 24;
  localparam logic [7:0] HEADER_SYNC = 8'hB7;

  // ----------------------------------------------------------------------
  // Header fields
  // ----------------------------------------------------------------------
  localparam int HDR_LEN_LSB     = 0;
  localparam int HDR_K_LSB       = 36;
  localparam int HDR_FIRST_ROW   = 48;
  localparam int HDR_LAST_ROW    = 49;
  localparam int HDR_FIRST_COL   = 50;
  localparam int HDR_LAST_COL    = 51;
  localparam int HDR_SYNC_LSB    = 56;

  // ----------------------------------------------------------------------
  // Tile geometry
  // ----------------------------------------------------------------------
  localparam int STORE_BLOCKS    = 2;
  localparam int SLOT_BITS       = (STORE_BLOCKS > 1) ? $clog2(STORE_BLOCKS) : 1;
  localparam int MIN_STRIPE_COLS = 4;
  localparam int MAX_STRIPE_COLS = 256;
  localparam int HALO_BITS       = 40;
  localparam int PIXEL_BITS      = 30;
  localparam int PIX_BEAT_BITS   = 120;
  localparam int TILES           = 8;

  // ----------------------------------------------------------------------
  // Front end buffering
  // ----------------------------------------------------------------------
  localparam int PLANES           = 4;
  localparam int PLANE_FIFO_WORDS = 8;
  localparam int DESC_FIFO_BLOCKS = 4;
  localparam int ROW_TAG_BITS     = 4;

  // ----------------------------------------------------------------------
  // Scan chains
  // ----------------------------------------------------------------------
  localparam int TILE_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int TOP_SCAN_PORTS   = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
