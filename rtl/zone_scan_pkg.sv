// ============================================================================
// zone_scan_pkg.sv    Shared sizes and field positions
// ============================================================================

package zone_scan_pkg;

  // Sizing
  localparam int VALUES_PER_CYCLE = 8;
  localparam int LANES            = 4;
  localparam int BUFFERS_PER_LANE = 2;
  localparam int COLUMNS          = 4;
  localparam int RANGES           = 4;
  localparam int SLOTS            = 32;
  localparam int HEADER_FIFO_DEPTH = 64;

  // Handshake depths
  localparam int QUIET_CYCLES     = 256;
  localparam int LINK_CREDITS     = 4;
  localparam int OUTPUT_CREDITS   = 8;

  // Header fields
  localparam int HDR_MIN_LSB      = 0;
  localparam int HDR_MAX_LSB      = 32;
  localparam int HDR_ADDRESS_LSB  = 64;
  localparam int HDR_WIDTH_LSB    = 104;
  localparam int HDR_COLUMN_LSB   = 109;
  localparam int HDR_ROW_GROUP_LSB = 112;

  // Fetch request fields
  localparam int FETCH_ADDRESS_LSB = 0;
  localparam int FETCH_BEATS_LSB   = 40;
  localparam int FETCH_TAG_LSB     = 47;

  // Bitmap user fields
  localparam int USER_WIDTH        = 25;
  localparam int USER_COUNT_LSB    = 16;
  localparam int USER_SKIP_BIT     = 23;
  localparam int USER_ERROR_BIT    = 24;

  // Configuration bus words
  localparam int CFG_RANGE_ENABLE  = 32;
  localparam int CFG_TABLE         = 33;

endpackage
