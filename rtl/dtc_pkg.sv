// Shared sizes and encodings of the depth tile codec.
package dtc_pkg;

  // SIZE
  localparam int LANES = 32;            // plane trial lanes, 32 or 64
  localparam int PIXELS = 64;
  localparam int DEPTH_BITS = 24;
  localparam int BEAT_BITS = 384;
  localparam int SECTOR_BEAT_BITS = 256;
  localparam int TILE_BITS = 20;
  localparam int ADDR_BITS = 32;
  localparam int GRADIENT_BITS = 25;
  localparam int SUM_BITS = 30;         // base0 and lane sums, two fractional bits
  localparam int CONFIG_COUNT_BITS = 4;

  // METADATA CODES
  localparam logic [3:0] CODE_CLEAR = 4'h0;
  localparam logic [3:0] CODE_PLANES_1 = 4'h1;
  localparam logic [3:0] CODE_PLANES_2 = 4'h2;
  localparam logic [3:0] CODE_PLANES_3 = 4'h3;
  localparam logic [3:0] CODE_RAW = 4'hF;

  // CONFIGURATION PACKET TYPES
  localparam logic [1:0] CONFIG_SURFACE_BASE = 2'd0;
  localparam logic [1:0] CONFIG_CLEAR_VALUE = 2'd1;
  localparam logic [1:0] CONFIG_ENABLE = 2'd2;
  localparam logic [1:0] CONFIG_NONE = 2'd3;

endpackage
