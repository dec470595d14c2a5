// Test clock selection and the core reset pipeline to the top's registers and the tiles.
module gse_reset_ctrl
  import gse_pkg::*;
(
  // PORTS
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             scan_clk,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,

  // TOP CLOCKS
  output logic             top_core_clk,
  output logic             top_ring_clk,

  // RESETS
  output logic             top_ring_rst_n,
  output logic             spine_rst_n,        // crossbar and home queue
  output logic             control_rst_n,      // query sequencer and ring node
  output logic [TILES-1:0] bank_rst_n,         // one per bank port
  output logic [TILES-1:0] tile_rst_n          // tile core_rst_n pins
);

  // CLOCK MULTIPLEXERS
  logic select_test;

  assign select_test = test_mode && scan_en;

  gse_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (select_test),
    .clk_out     (top_core_clk)
  );

  gse_clock_mux u_ring_clock_mux (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (select_test),
    .clk_out     (top_ring_clk)
  );

  // SYNCHRONISERS
  logic core_rst_n_sync;

  gse_reset_sync u_core_reset_sync (
    .clk         (top_core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n_sync)
  );

  gse_reset_sync u_ring_reset_sync (
    .clk         (top_ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (top_ring_rst_n)
  );

  // CORE RESET PIPELINE
  // Two stages after the synchroniser on every branch. A tile gets the first
  // stage and registers it once more at its own port, so the top and all eight
  // tiles enter and leave reset on the same edge. One register per branch keeps
  // each run from the spine centre short.
  logic             distribute_rst_n;
  logic [TILES-1:0] tile_rst_n_q;
  logic             spine_rst_n_q;
  logic             control_rst_n_q;
  logic [TILES-1:0] bank_rst_n_q;

  always_ff @(posedge top_core_clk) begin
    distribute_rst_n <= core_rst_n_sync;
    tile_rst_n_q <= {TILES{core_rst_n_sync}};
  end

  always_ff @(posedge top_core_clk) begin
    spine_rst_n_q <= distribute_rst_n;
    control_rst_n_q <= distribute_rst_n;
    bank_rst_n_q <= {TILES{distribute_rst_n}};
  end

  assign spine_rst_n = spine_rst_n_q;
  assign control_rst_n = control_rst_n_q;
  assign bank_rst_n = bank_rst_n_q;
  assign tile_rst_n = tile_rst_n_q;

endmodule
