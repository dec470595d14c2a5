// Graph, vectors and bank-model settings shared by the top bench and its bank models.
package gse_tb_pkg;

  localparam logic [23:0] BOUND_ALL = 24'h7FFFFF;

  // HASHES
  // Same functions and salts as the Python model, so expected lists match the bank model's data.
  localparam logic [31:0] SALT_NEIGHBOUR = 32'h6E656967;
  localparam logic [31:0] SALT_VECTOR = 32'h76656374;
  localparam logic [31:0] SALT_QUERY = 32'h71756572;
  localparam logic [31:0] GOLDEN = 32'h9E3779B9;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] neighbour_id(input logic [31:0] vertex, input int index);
    return mix32(mix32(vertex ^ SALT_NEIGHBOUR) + 32'(index) * GOLDEN);
  endfunction

  // Element d of a vector is the low byte of the hash of (source, d).
  function automatic logic [255:0] salted_beat(input logic [31:0] salt, input logic [31:0] source,
                                               input int beat);
    logic [255:0] data;
    logic [31:0] first;
    first = mix32(source ^ salt);
    for (int dim = 0; dim < 32; dim++) begin
      data[8*dim +: 8] = mix32(first + 32'(32*beat + dim) * GOLDEN) [7:0];
    end
    return data;
  endfunction

  function automatic logic [255:0] vector_beat(input logic [31:0] source, input int beat);
    return salted_beat(SALT_VECTOR, source, beat);
  endfunction

  function automatic logic [255:0] query_beat(input logic [31:0] source, input int beat);
    return salted_beat(SALT_QUERY, source, beat);
  endfunction

  // GRAPH
  // Hash graph: every vertex has hash_degree neighbours from neighbour_id.
  // Case graph: lists and vector sources from a case file; an unlisted vertex has an empty list.
  bit use_case_graph = 1'b0;
  // Local hash graph: the root's neighbour k belongs to tile k % 8, every other vertex's
  // neighbours to that vertex's own tile, so each tile walks on its own steps.
  bit local_owner = 1'b0;
  logic [31:0] local_root = '0;
  int hash_degree = 16;
  int unsigned case_words [$];
  int unsigned case_offset [int unsigned];

  function automatic int list_length(input logic [31:0] vertex);
    if (!use_case_graph) begin
      return hash_degree;
    end
    if (!case_offset.exists(vertex)) begin
      return 0;
    end
    return int'(case_words[case_offset[vertex] + 2]);
  endfunction

  function automatic logic [31:0] list_id(input logic [31:0] vertex, input int index);
    if (!use_case_graph) begin
      if (!local_owner) begin
        return neighbour_id(vertex, index);
      end
      if (vertex == local_root) begin
        return {neighbour_id(vertex, index)[31:3], 3'(index)};
      end
      return {neighbour_id(vertex, index)[31:3], vertex[2:0]};
    end
    return case_words[case_offset[vertex] + 3 + index];
  endfunction

  function automatic logic [31:0] vector_source(input logic [31:0] vertex);
    if (use_case_graph && case_offset.exists(vertex)) begin
      return case_words[case_offset[vertex] + 1];
    end
    return vertex;
  endfunction

  // DRIVE TIMING
  // Bench logic runs at the falling edge, where the design's outputs hold the values that the
  // next rising edge samples, and new inputs land a quarter period after that rising edge.
  // Inputs never change at a rising edge, because the design's registers are clocked through
  // its clock multiplexers a delta after the port clock.
  real drive_delay_ns = 0.625;

  // BANK MODEL SETTINGS
  // Percentages are per cycle; the hold flags stop one tile's response link outright.
  // vec_delay adds cycles to one tile's vector responses alone, to line up events of two tiles.
  int bank_latency [8] = '{default: 4};
  int vec_delay [8] = '{default: 0};
  int request_stall_pct = 0;
  int response_gap_pct = 0;
  int mask_hole_pct = 0;
  bit adj_hold [8] = '{default: 1'b0};
  int adj_budget [8] = '{default: -1};  // beats a tile may still start, -1 for no limit
  bit vec_hold [8] = '{default: 1'b0};

  // BENCH RANDOM
  // Small xorshift generator, so runs repeat exactly for a given +seed.
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

endpackage
