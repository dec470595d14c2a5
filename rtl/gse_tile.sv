// One search tile: expands walk steps, computes distances and emits candidates and new steps.
module gse_tile
  import gse_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,

  // REGISTER RING
  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data,

  // TEST
  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  // VECTOR RESPONSES AND QUERY BEATS
  input  logic                 vec_valid,
  output logic                 vec_ready,
  input  logic                 vec_last,
  input  logic                 vec_query,
  input  logic [255:0]         vec_data,

  // VECTOR REQUESTS
  output logic                 vec_req_valid,
  input  logic                 vec_req_ready,
  output logic [VERTEX_W-1:0]  vec_req_vertex,

  // ADJACENCY RESPONSES
  input  logic                 adj_valid,
  output logic                 adj_ready,
  input  logic                 adj_last,
  input  logic [1:0]           adj_mask,
  input  logic [63:0]          adj_data,

  // ADJACENCY REQUESTS
  output logic                 adj_req_valid,
  input  logic                 adj_req_ready,
  output logic [VERTEX_W-1:0]  adj_req_vertex,

  // WALK STEPS
  input  logic                 msg_in_valid,
  output logic                 msg_in_ready,
  input  logic [STEP_W-1:0]    msg_in_data,
  output logic                 msg_out_valid,
  input  logic                 msg_out_ready,
  output logic [STEP_W-1:0]    msg_out_data,

  // CANDIDATES
  output logic                 cand_valid,
  input  logic                 cand_ready,
  output logic [CAND_W-1:0]    cand_data,
  input  logic [DIST_W-1:0]    home_bound,

  // STATUS
  output logic                 tile_idle
);

endmodule
