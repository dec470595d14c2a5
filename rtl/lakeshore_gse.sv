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

  // CLOCKS AND RESETS
  logic             top_core_clk;
  logic             top_ring_clk;
  logic             top_ring_rst_n;
  logic             spine_rst_n;
  logic             control_rst_n;
  logic [TILES-1:0] bank_rst_n;
  logic [TILES-1:0] tile_rst_n;

  gse_reset_ctrl u_reset_ctrl (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .top_core_clk   (top_core_clk),
    .top_ring_clk   (top_ring_clk),
    .top_ring_rst_n (top_ring_rst_n),
    .spine_rst_n    (spine_rst_n),
    .control_rst_n  (control_rst_n),
    .bank_rst_n     (bank_rst_n),
    .tile_rst_n     (tile_rst_n)
  );

  // TILE LINKS
  logic [TILES-1:0]            tile_vec_valid;
  logic [TILES-1:0]            tile_vec_ready;
  logic [TILES-1:0]            tile_vec_last;
  logic [TILES-1:0]            tile_vec_query;
  logic [TILES*256-1:0]        tile_vec_data;
  logic [TILES-1:0]            tile_vec_req_valid;
  logic [TILES-1:0]            tile_vec_req_ready;
  logic [TILES*VERTEX_W-1:0]   tile_vec_req_vertex;
  logic [TILES-1:0]            tile_adj_valid;
  logic [TILES-1:0]            tile_adj_ready;
  logic [TILES-1:0]            tile_adj_last;
  logic [TILES*2-1:0]          tile_adj_mask;
  logic [TILES*64-1:0]         tile_adj_data;
  logic [TILES-1:0]            tile_adj_req_valid;
  logic [TILES-1:0]            tile_adj_req_ready;
  logic [TILES*VERTEX_W-1:0]   tile_adj_req_vertex;
  logic [TILES-1:0]            msg_in_valid;
  logic [TILES-1:0]            msg_in_ready;
  logic [TILES*STEP_W-1:0]     msg_in_data;
  logic [TILES-1:0]            msg_out_valid;
  logic [TILES-1:0]            msg_out_ready;
  logic [TILES*STEP_W-1:0]     msg_out_data;
  logic [TILES-1:0]            cand_valid;
  logic [TILES-1:0]            cand_ready;
  logic [TILES*CAND_W-1:0]     cand_data;
  logic [DIST_W-1:0]           home_bound;
  logic [TILES-1:0]            tile_idle;

  // RING CHAIN
  // Top node first, then tiles 0 to 7.
  logic [TILES:0]              ring_valid;
  logic [(TILES+1)*RING_W-1:0] ring_data;

  // TILES
  // Each tile's scan clock is its shift phase: tiles 0 and 7 on phase 0, 1 and 6
  // on phase 1, 2 and 5 on phase 2, 3 and 4 on phase 3.
  gse_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[RING_W*0 +: RING_W]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[RING_W*1 +: RING_W]),
    .scan_clk       (scan_clk0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*1 +: 8]),
    .scan_out       (scan_out[8*1 +: 8]),
    .vec_valid      (tile_vec_valid[0]),
    .vec_ready      (tile_vec_ready[0]),
    .vec_last       (tile_vec_last[0]),
    .vec_query      (tile_vec_query[0]),
    .vec_data       (tile_vec_data[256*0 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[0]),
    .vec_req_ready  (tile_vec_req_ready[0]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*0 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[0]),
    .adj_ready      (tile_adj_ready[0]),
    .adj_last       (tile_adj_last[0]),
    .adj_mask       (tile_adj_mask[2*0 +: 2]),
    .adj_data       (tile_adj_data[64*0 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[0]),
    .adj_req_ready  (tile_adj_req_ready[0]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*0 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[0]),
    .msg_in_ready   (msg_in_ready[0]),
    .msg_in_data    (msg_in_data[STEP_W*0 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[0]),
    .msg_out_ready  (msg_out_ready[0]),
    .msg_out_data   (msg_out_data[STEP_W*0 +: STEP_W]),
    .cand_valid     (cand_valid[0]),
    .cand_ready     (cand_ready[0]),
    .cand_data      (cand_data[CAND_W*0 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[0])
  );

  gse_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[RING_W*1 +: RING_W]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[RING_W*2 +: RING_W]),
    .scan_clk       (scan_clk1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*2 +: 8]),
    .scan_out       (scan_out[8*2 +: 8]),
    .vec_valid      (tile_vec_valid[1]),
    .vec_ready      (tile_vec_ready[1]),
    .vec_last       (tile_vec_last[1]),
    .vec_query      (tile_vec_query[1]),
    .vec_data       (tile_vec_data[256*1 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[1]),
    .vec_req_ready  (tile_vec_req_ready[1]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*1 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[1]),
    .adj_ready      (tile_adj_ready[1]),
    .adj_last       (tile_adj_last[1]),
    .adj_mask       (tile_adj_mask[2*1 +: 2]),
    .adj_data       (tile_adj_data[64*1 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[1]),
    .adj_req_ready  (tile_adj_req_ready[1]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*1 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[1]),
    .msg_in_ready   (msg_in_ready[1]),
    .msg_in_data    (msg_in_data[STEP_W*1 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[1]),
    .msg_out_ready  (msg_out_ready[1]),
    .msg_out_data   (msg_out_data[STEP_W*1 +: STEP_W]),
    .cand_valid     (cand_valid[1]),
    .cand_ready     (cand_ready[1]),
    .cand_data      (cand_data[CAND_W*1 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[1])
  );

  gse_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[RING_W*2 +: RING_W]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[RING_W*3 +: RING_W]),
    .scan_clk       (scan_clk2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*3 +: 8]),
    .scan_out       (scan_out[8*3 +: 8]),
    .vec_valid      (tile_vec_valid[2]),
    .vec_ready      (tile_vec_ready[2]),
    .vec_last       (tile_vec_last[2]),
    .vec_query      (tile_vec_query[2]),
    .vec_data       (tile_vec_data[256*2 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[2]),
    .vec_req_ready  (tile_vec_req_ready[2]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*2 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[2]),
    .adj_ready      (tile_adj_ready[2]),
    .adj_last       (tile_adj_last[2]),
    .adj_mask       (tile_adj_mask[2*2 +: 2]),
    .adj_data       (tile_adj_data[64*2 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[2]),
    .adj_req_ready  (tile_adj_req_ready[2]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*2 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[2]),
    .msg_in_ready   (msg_in_ready[2]),
    .msg_in_data    (msg_in_data[STEP_W*2 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[2]),
    .msg_out_ready  (msg_out_ready[2]),
    .msg_out_data   (msg_out_data[STEP_W*2 +: STEP_W]),
    .cand_valid     (cand_valid[2]),
    .cand_ready     (cand_ready[2]),
    .cand_data      (cand_data[CAND_W*2 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[2])
  );

  gse_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[RING_W*3 +: RING_W]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[RING_W*4 +: RING_W]),
    .scan_clk       (scan_clk3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*4 +: 8]),
    .scan_out       (scan_out[8*4 +: 8]),
    .vec_valid      (tile_vec_valid[3]),
    .vec_ready      (tile_vec_ready[3]),
    .vec_last       (tile_vec_last[3]),
    .vec_query      (tile_vec_query[3]),
    .vec_data       (tile_vec_data[256*3 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[3]),
    .vec_req_ready  (tile_vec_req_ready[3]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*3 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[3]),
    .adj_ready      (tile_adj_ready[3]),
    .adj_last       (tile_adj_last[3]),
    .adj_mask       (tile_adj_mask[2*3 +: 2]),
    .adj_data       (tile_adj_data[64*3 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[3]),
    .adj_req_ready  (tile_adj_req_ready[3]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*3 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[3]),
    .msg_in_ready   (msg_in_ready[3]),
    .msg_in_data    (msg_in_data[STEP_W*3 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[3]),
    .msg_out_ready  (msg_out_ready[3]),
    .msg_out_data   (msg_out_data[STEP_W*3 +: STEP_W]),
    .cand_valid     (cand_valid[3]),
    .cand_ready     (cand_ready[3]),
    .cand_data      (cand_data[CAND_W*3 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[3])
  );

  gse_tile u_tile4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[RING_W*4 +: RING_W]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[RING_W*5 +: RING_W]),
    .scan_clk       (scan_clk3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*5 +: 8]),
    .scan_out       (scan_out[8*5 +: 8]),
    .vec_valid      (tile_vec_valid[4]),
    .vec_ready      (tile_vec_ready[4]),
    .vec_last       (tile_vec_last[4]),
    .vec_query      (tile_vec_query[4]),
    .vec_data       (tile_vec_data[256*4 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[4]),
    .vec_req_ready  (tile_vec_req_ready[4]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*4 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[4]),
    .adj_ready      (tile_adj_ready[4]),
    .adj_last       (tile_adj_last[4]),
    .adj_mask       (tile_adj_mask[2*4 +: 2]),
    .adj_data       (tile_adj_data[64*4 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[4]),
    .adj_req_ready  (tile_adj_req_ready[4]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*4 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[4]),
    .msg_in_ready   (msg_in_ready[4]),
    .msg_in_data    (msg_in_data[STEP_W*4 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[4]),
    .msg_out_ready  (msg_out_ready[4]),
    .msg_out_data   (msg_out_data[STEP_W*4 +: STEP_W]),
    .cand_valid     (cand_valid[4]),
    .cand_ready     (cand_ready[4]),
    .cand_data      (cand_data[CAND_W*4 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[4])
  );

  gse_tile u_tile5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[RING_W*5 +: RING_W]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[RING_W*6 +: RING_W]),
    .scan_clk       (scan_clk2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*6 +: 8]),
    .scan_out       (scan_out[8*6 +: 8]),
    .vec_valid      (tile_vec_valid[5]),
    .vec_ready      (tile_vec_ready[5]),
    .vec_last       (tile_vec_last[5]),
    .vec_query      (tile_vec_query[5]),
    .vec_data       (tile_vec_data[256*5 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[5]),
    .vec_req_ready  (tile_vec_req_ready[5]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*5 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[5]),
    .adj_ready      (tile_adj_ready[5]),
    .adj_last       (tile_adj_last[5]),
    .adj_mask       (tile_adj_mask[2*5 +: 2]),
    .adj_data       (tile_adj_data[64*5 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[5]),
    .adj_req_ready  (tile_adj_req_ready[5]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*5 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[5]),
    .msg_in_ready   (msg_in_ready[5]),
    .msg_in_data    (msg_in_data[STEP_W*5 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[5]),
    .msg_out_ready  (msg_out_ready[5]),
    .msg_out_data   (msg_out_data[STEP_W*5 +: STEP_W]),
    .cand_valid     (cand_valid[5]),
    .cand_ready     (cand_ready[5]),
    .cand_data      (cand_data[CAND_W*5 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[5])
  );

  gse_tile u_tile6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[RING_W*6 +: RING_W]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[RING_W*7 +: RING_W]),
    .scan_clk       (scan_clk1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*7 +: 8]),
    .scan_out       (scan_out[8*7 +: 8]),
    .vec_valid      (tile_vec_valid[6]),
    .vec_ready      (tile_vec_ready[6]),
    .vec_last       (tile_vec_last[6]),
    .vec_query      (tile_vec_query[6]),
    .vec_data       (tile_vec_data[256*6 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[6]),
    .vec_req_ready  (tile_vec_req_ready[6]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*6 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[6]),
    .adj_ready      (tile_adj_ready[6]),
    .adj_last       (tile_adj_last[6]),
    .adj_mask       (tile_adj_mask[2*6 +: 2]),
    .adj_data       (tile_adj_data[64*6 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[6]),
    .adj_req_ready  (tile_adj_req_ready[6]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*6 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[6]),
    .msg_in_ready   (msg_in_ready[6]),
    .msg_in_data    (msg_in_data[STEP_W*6 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[6]),
    .msg_out_ready  (msg_out_ready[6]),
    .msg_out_data   (msg_out_data[STEP_W*6 +: STEP_W]),
    .cand_valid     (cand_valid[6]),
    .cand_ready     (cand_ready[6]),
    .cand_data      (cand_data[CAND_W*6 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[6])
  );

  gse_tile u_tile7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[RING_W*7 +: RING_W]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[RING_W*8 +: RING_W]),
    .scan_clk       (scan_clk0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8*8 +: 8]),
    .scan_out       (scan_out[8*8 +: 8]),
    .vec_valid      (tile_vec_valid[7]),
    .vec_ready      (tile_vec_ready[7]),
    .vec_last       (tile_vec_last[7]),
    .vec_query      (tile_vec_query[7]),
    .vec_data       (tile_vec_data[256*7 +: 256]),
    .vec_req_valid  (tile_vec_req_valid[7]),
    .vec_req_ready  (tile_vec_req_ready[7]),
    .vec_req_vertex (tile_vec_req_vertex[VERTEX_W*7 +: VERTEX_W]),
    .adj_valid      (tile_adj_valid[7]),
    .adj_ready      (tile_adj_ready[7]),
    .adj_last       (tile_adj_last[7]),
    .adj_mask       (tile_adj_mask[2*7 +: 2]),
    .adj_data       (tile_adj_data[64*7 +: 64]),
    .adj_req_valid  (tile_adj_req_valid[7]),
    .adj_req_ready  (tile_adj_req_ready[7]),
    .adj_req_vertex (tile_adj_req_vertex[VERTEX_W*7 +: VERTEX_W]),
    .msg_in_valid   (msg_in_valid[7]),
    .msg_in_ready   (msg_in_ready[7]),
    .msg_in_data    (msg_in_data[STEP_W*7 +: STEP_W]),
    .msg_out_valid  (msg_out_valid[7]),
    .msg_out_ready  (msg_out_ready[7]),
    .msg_out_data   (msg_out_data[STEP_W*7 +: STEP_W]),
    .cand_valid     (cand_valid[7]),
    .cand_ready     (cand_ready[7]),
    .cand_data      (cand_data[CAND_W*7 +: CAND_W]),
    .home_bound     (home_bound),
    .tile_idle      (tile_idle[7])
  );

  // BANK PORTS
  logic             vec_open;
  logic             query_write;
  logic             query_last;
  logic [255:0]     query_data;
  logic [TILES-1:0] vec_free;
  logic [TILES-1:0] bank_empty;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_bank
    gse_bank_port u_bank_port (
      .clk                 (top_core_clk),
      .rst_n               (bank_rst_n[tile]),
      .scan_en             (scan_en),
      .bank_adj_req_valid  (bank_adj_req_valid[tile]),
      .bank_adj_req_ready  (bank_adj_req_ready[tile]),
      .bank_adj_req_vertex (bank_adj_req_vertex[VERTEX_W*tile +: VERTEX_W]),
      .bank_vec_req_valid  (bank_vec_req_valid[tile]),
      .bank_vec_req_ready  (bank_vec_req_ready[tile]),
      .bank_vec_req_vertex (bank_vec_req_vertex[VERTEX_W*tile +: VERTEX_W]),
      .bank_vec_valid      (bank_vec_valid[tile]),
      .bank_vec_ready      (bank_vec_ready[tile]),
      .bank_vec_last       (bank_vec_last[tile]),
      .bank_vec_data       (bank_vec_data[256*tile +: 256]),
      .bank_adj_valid      (bank_adj_valid[tile]),
      .bank_adj_ready      (bank_adj_ready[tile]),
      .bank_adj_last       (bank_adj_last[tile]),
      .bank_adj_mask       (bank_adj_mask[2*tile +: 2]),
      .bank_adj_data       (bank_adj_data[64*tile +: 64]),
      .tile_adj_req_valid  (tile_adj_req_valid[tile]),
      .tile_adj_req_ready  (tile_adj_req_ready[tile]),
      .tile_adj_req_vertex (tile_adj_req_vertex[VERTEX_W*tile +: VERTEX_W]),
      .tile_vec_req_valid  (tile_vec_req_valid[tile]),
      .tile_vec_req_ready  (tile_vec_req_ready[tile]),
      .tile_vec_req_vertex (tile_vec_req_vertex[VERTEX_W*tile +: VERTEX_W]),
      .tile_vec_valid      (tile_vec_valid[tile]),
      .tile_vec_ready      (tile_vec_ready[tile]),
      .tile_vec_last       (tile_vec_last[tile]),
      .tile_vec_query      (tile_vec_query[tile]),
      .tile_vec_data       (tile_vec_data[256*tile +: 256]),
      .tile_adj_valid      (tile_adj_valid[tile]),
      .tile_adj_ready      (tile_adj_ready[tile]),
      .tile_adj_last       (tile_adj_last[tile]),
      .tile_adj_mask       (tile_adj_mask[2*tile +: 2]),
      .tile_adj_data       (tile_adj_data[64*tile +: 64]),
      .vec_open            (vec_open),
      .query_write         (query_write),
      .query_last          (query_last),
      .query_data          (query_data),
      .vec_free            (vec_free[tile]),
      .empty               (bank_empty[tile])
    );
  end

  // CROSSBAR
  // Sources 0 to 7 are the tiles, source 8 the seed step.
  logic              seed_valid;
  logic              seed_ready;
  logic [STEP_W-1:0] seed_data;
  logic              seed_pending;
  logic              crossbar_empty;
  logic [15:0]       crossbar_dropped;

  gse_crossbar u_crossbar (
    .clk           (top_core_clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .in_valid      ({seed_valid, msg_out_valid}),
    .in_ready      ({seed_ready, msg_out_ready}),
    .in_data       ({seed_data, msg_out_data}),
    .out_valid     (msg_in_valid),
    .out_ready     (msg_in_ready),
    .out_data      (msg_in_data),
    .seed_pending  (seed_pending),
    .empty         (crossbar_empty),
    .dropped_count (crossbar_dropped)
  );

  // CONTROLLER PORT
  // Placed at the west end, so every controller port meets a register there. The
  // query and seed links take one cycle more for it.
  logic                beat_valid;
  logic                beat_grant;
  logic                beat_last;
  logic [255:0]        beat_data;
  logic                port_seed_valid;
  logic                port_seed_ready;
  logic [STEP_W-1:0]   port_seed_data;
  logic                read_valid;
  logic                read_ready;
  logic [CAND_W+1:0]   read_word;
  logic                read_end;

  gse_ctl_port u_ctl_port (
    .clk            (top_core_clk),
    .rst_n          (control_rst_n),
    .ctl_qry_valid  (ctl_qry_valid),
    .ctl_qry_ready  (ctl_qry_ready),
    .ctl_qry_last   (ctl_qry_last),
    .ctl_qry_data   (ctl_qry_data),
    .ctl_seed_valid (ctl_seed_valid),
    .ctl_seed_ready (ctl_seed_ready),
    .ctl_seed_data  (ctl_seed_data),
    .ctl_cand_valid (ctl_cand_valid),
    .ctl_cand_ready (ctl_cand_ready),
    .ctl_cand_last  (ctl_cand_last),
    .ctl_cand_empty (ctl_cand_empty),
    .ctl_cand_data  (ctl_cand_data),
    .ctl_idle       (ctl_idle),
    .beat_valid     (beat_valid),
    .beat_grant     (beat_grant),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .seed_valid     (port_seed_valid),
    .seed_ready     (port_seed_ready),
    .seed_data      (port_seed_data),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_word      (read_word),
    .read_end       (read_end)
  );

  // HOME QUEUE
  logic        read_start;
  logic        home_empty;
  logic [5:0]  home_count;
  logic [15:0] home_dropped;
  logic [15:0] home_duplicates;

  gse_home_queue u_home_queue (
    .clk             (top_core_clk),
    .rst_n           (spine_rst_n),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .home_bound      (home_bound),
    .read_start      (read_start),
    .read_end        (read_end),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_word       (read_word),
    .empty           (home_empty),
    .count           (home_count),
    .dropped_count   (home_dropped),
    .duplicate_count (home_duplicates)
  );

  // QUERY SEQUENCER
  logic [2:0]  query_state;
  logic [15:0] queries_done;

  gse_query_bcast u_query_bcast (
    .clk            (top_core_clk),
    .rst_n          (control_rst_n),
    .scan_en        (scan_en),
    .beat_in_valid  (beat_valid),
    .beat_grant     (beat_grant),
    .beat_in_last   (beat_last),
    .beat_in_data   (beat_data),
    .seed_in_valid  (port_seed_valid),
    .seed_in_ready  (port_seed_ready),
    .seed_in_data   (port_seed_data),
    .seed_valid     (seed_valid),
    .seed_ready     (seed_ready),
    .seed_data      (seed_data),
    .seed_pending   (seed_pending),
    .vec_open       (vec_open),
    .query_write    (query_write),
    .query_last     (query_last),
    .query_data     (query_data),
    .vec_free       (vec_free),
    .tile_idle      (tile_idle),
    .bank_empty     (bank_empty),
    .crossbar_empty (crossbar_empty),
    .home_empty     (home_empty),
    .read_start     (read_start),
    .read_end       (read_end),
    .state          (query_state),
    .queries_done   (queries_done)
  );

  // RING NODE
  // Status words from 0x80: query state, home count, home dropped, home
  // duplicates, queries done, steps dropped in the crossbar. The top has no
  // configuration word.
  localparam int STATUS_WORDS = 6;

  logic [STATUS_WORDS*RING_W-1:0] status;

  assign status[RING_W*0 +: RING_W] = RING_W'(query_state);
  assign status[RING_W*1 +: RING_W] = RING_W'(home_count);
  assign status[RING_W*2 +: RING_W] = home_dropped;
  assign status[RING_W*3 +: RING_W] = home_duplicates;
  assign status[RING_W*4 +: RING_W] = queries_done;
  assign status[RING_W*5 +: RING_W] = crossbar_dropped;

  gse_ring_node #(
    .CFG_WORDS  (0),
    .STAT_WORDS (STATUS_WORDS),
    .STAT_RESET ('0)
  ) u_ring_node (
    .ring_clk       (top_ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[RING_W*0 +: RING_W]),
    .core_clk       (top_core_clk),
    .core_rst_n     (control_rst_n),
    .cfg            (),
    .stat           (status)
  );

  assign ring_out_valid = ring_valid[TILES];
  assign ring_out_data = ring_data[RING_W*TILES +: RING_W];

  // SCAN
  // The top's chains are stitched by the flow, so its scan outputs are tied low here.
  assign scan_out[7:0] = '0;

endmodule
