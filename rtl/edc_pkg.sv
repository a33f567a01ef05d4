package edc_pkg;

  // sizing
  // A build sets its lane count (8, 16 or 32) by the macro EDC_TRACKING_LANES,
  // the same for both levels; without it the design has 16 lanes.
`ifdef EDC_TRACKING_LANES
  localparam int TRACKING_LANES = `EDC_TRACKING_LANES;
`else
  localparam int TRACKING_LANES = 16;
`endif
  localparam int PINS = 32;
  localparam int PINS_PER_LANE = PINS / TRACKING_LANES;
  localparam int DEVICES = 4;
  localparam int MACROS = 8;

  // PHY interface
  localparam int TAP_BITS = 32 * PINS;
  localparam int SHADOW_BITS = 8 * PINS;
  localparam int CODE_BITS = 14 * PINS;
  localparam int PHY_LATENCY = 8;

  // training
  localparam int MIN_WINDOW = 9 * TRACKING_LANES / 4;
  localparam int MAX_WINDOW = 16383;
  localparam logic [6:0] RESET_CODE_UPPER = 7'd84;
  localparam logic [6:0] RESET_CODE_LOWER = 7'd44;

  // records and retries
  localparam int RECORD_BITS = 27;
  localparam int MISS_FIFO_DEPTH = 32;

  // CRC-16, x^16 + x^12 + x^5 + 1
  localparam logic [15:0] CRC_POLY = 16'h1021;

endpackage
