// Shared formats, sizes and register map of the graph search engine.
package gse_pkg;

  // LANE COUNT
  // 32 meets the throughput target; 16 is the only other supported value.
  localparam int LANES = 32;
  localparam int DIMS = 128;
  localparam int BEAT_BYTES = 32;
  localparam int BEATS_PER_VECTOR = DIMS / BEAT_BYTES;
  localparam int CYCLES_PER_BEAT = BEAT_BYTES / LANES;

  // MESSAGE FORMATS
  localparam int STEP_W = 80;
  localparam int CAND_W = 56;
  localparam int QID_W = 16;
  localparam int VERTEX_W = 32;
  localparam int HOPS_W = 8;
  localparam int DIST_W = 24;
  localparam int TILES = 8;

  typedef struct packed {
    logic [QID_W-1:0]    query;
    logic [VERTEX_W-1:0] vertex;
    logic [HOPS_W-1:0]   hops;
    logic [DIST_W-1:0]   bound;
  } step_t;

  typedef struct packed {
    logic [DIST_W-1:0]   distance;
    logic [VERTEX_W-1:0] vertex;
  } cand_t;

  // VISITED FILTER
  localparam int FILTER_BITS = 512;
  localparam int FILTER_INDEX_W = 9;
  localparam int FILTER_COUNT_W = 10;
  localparam logic [FILTER_COUNT_W-1:0] FILTER_THRESHOLD_RESET = 10'd256;

  function automatic logic [FILTER_INDEX_W-1:0] filter_index(input logic [VERTEX_W-1:0] vertex);
    filter_index = vertex[8:0] ^ vertex[17:9] ^ vertex[26:18] ^ {4'b0000, vertex[31:27]};
  endfunction

  // RING HEADER
  // Header word: [15] write, [14] taken, [13:10] hop count, [9:8] zero, [7:0] register address.
  localparam int RING_W = 16;
  localparam int RING_ADDR_W = 8;
  localparam logic [RING_ADDR_W-1:0] RING_STATUS_BASE = 8'h80;

  // TILE REGISTERS
  localparam logic [RING_ADDR_W-1:0] TILE_REG_FILTER_THRESHOLD = 8'h00;
  localparam logic [RING_ADDR_W-1:0] TILE_REG_DROPPED_STEPS = 8'h80;
  localparam logic [RING_ADDR_W-1:0] TILE_REG_DISTANCES = 8'h81;
  localparam logic [RING_ADDR_W-1:0] TILE_REG_STATUS = 8'h82;

endpackage
