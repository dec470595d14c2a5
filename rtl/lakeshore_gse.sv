// Graph search engine of one search cluster: eight tiles, message crossbar, home queue and bank-array ports.
module lakeshore_gse
  import gse_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // BANK ARRAY, ONE LINK OF EACH KIND PER TILE
  output logic [TILES-1:0]         bank_adj_req_valid,
  input  logic [TILES-1:0]         bank_adj_req_ready,
  output logic [TILES*32-1:0]      bank_adj_req_vertex,
  output logic [TILES-1:0]         bank_vec_req_valid,
  input  logic [TILES-1:0]         bank_vec_req_ready,
  output logic [TILES*32-1:0]      bank_vec_req_vertex,
  input  logic [TILES-1:0]         bank_vec_valid,
  output logic [TILES-1:0]         bank_vec_ready,
  input  logic [TILES-1:0]         bank_vec_last,
  input  logic [TILES*256-1:0]     bank_vec_data,
  input  logic [TILES-1:0]         bank_adj_valid,
  output logic [TILES-1:0]         bank_adj_ready,
  input  logic [TILES-1:0]         bank_adj_last,
  input  logic [TILES*2-1:0]       bank_adj_mask,
  input  logic [TILES*64-1:0]      bank_adj_data,

  // CLUSTER CONTROLLER
  input  logic                     ctl_qry_valid,
  output logic                     ctl_qry_ready,
  input  logic                     ctl_qry_last,
  input  logic [255:0]             ctl_qry_data,
  input  logic                     ctl_seed_valid,
  output logic                     ctl_seed_ready,
  input  logic [STEP_W-1:0]        ctl_seed_data,
  output logic                     ctl_cand_valid,
  input  logic                     ctl_cand_ready,
  output logic                     ctl_cand_last,
  output logic                     ctl_cand_empty,
  output logic [CAND_W-1:0]        ctl_cand_data,
  output logic                     ctl_idle,

  // REGISTER RING
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  // TEST
  input  logic                     scan_clk0,
  input  logic                     scan_clk1,
  input  logic                     scan_clk2,
  input  logic                     scan_clk3,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [71:0]              scan_in,
  output logic [71:0]              scan_out
);

endmodule
