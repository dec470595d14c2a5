`timescale 1ns/1ps
// Tile-to-tile message latency of all 64 source and destination pairs, measured at the ports.
module latency_tb;
  import gse_tb_pkg::*;

  // The latency counts edges from the write into the source tile's output queue to the write
  // into the destination tile's input queue. Neither queue is a port, so it is derived:
  //
  //   cluster   T  = edges from the bank vector beat that completes a distance at the source
  //                  tile's bank port to the first cycle with the destination's bank adjacency
  //                  request for the new step
  //   tile      a  = edges from the tile's vector port register (last beat) to the output
  //                  queue write, measured on a lone gse_tile as (msg_out valid seen) - 2
  //             b  = edges from the input queue write to the tile's adjacency request
  //                  register, measured on a lone gse_tile as (adj_req valid seen) - (msg_in
  //                  transfer) - 2
  //   latency   L  = T - 3 - a - b
  //
  // The 3 edges are the bank port's vector slice (1), the bank port's adjacency request
  // slice (1) and the sampling of its output (1). The bench checks that the slices passed
  // both transfers without a wait, so the subtraction holds.

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;

  initial begin
    drive_delay_ns = 0.625;
    forever begin
      #0.4165 core_clk = ~core_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  int limit = 6;
  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // LONE TILE
  logic          tile_rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          tile_vec_valid = 1'b0;
  logic          tile_vec_ready;
  logic          tile_vec_last = 1'b0;
  logic          tile_vec_query = 1'b0;
  logic [255:0]  tile_vec_data = '0;
  logic          tile_vec_req_valid;
  logic [31:0]   tile_vec_req_vertex;
  logic          tile_adj_valid = 1'b0;
  logic          tile_adj_ready;
  logic          tile_adj_last = 1'b0;
  logic [1:0]    tile_adj_mask = '0;
  logic [63:0]   tile_adj_data = '0;
  logic          tile_adj_req_valid;
  logic [31:0]   tile_adj_req_vertex;
  logic          tile_msg_in_valid = 1'b0;
  logic          tile_msg_in_ready;
  logic [79:0]   tile_msg_in_data = '0;
  logic          tile_msg_out_valid;
  logic [79:0]   tile_msg_out_data;
  logic          tile_cand_valid;
  logic [55:0]   tile_cand_data;
  logic          tile_idle;
  logic          tile_ring_out_valid;
  logic [15:0]   tile_ring_out_data;
  logic [7:0]    tile_scan_out;

  gse_tile u_tile (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0000),
    .ring_out_valid (tile_ring_out_valid),
    .ring_out_data  (tile_ring_out_data),
    .scan_clk       (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (tile_scan_out),
    .vec_valid      (tile_vec_valid),
    .vec_ready      (tile_vec_ready),
    .vec_last       (tile_vec_last),
    .vec_query      (tile_vec_query),
    .vec_data       (tile_vec_data),
    .vec_req_valid  (tile_vec_req_valid),
    .vec_req_ready  (1'b1),
    .vec_req_vertex (tile_vec_req_vertex),
    .adj_valid      (tile_adj_valid),
    .adj_ready      (tile_adj_ready),
    .adj_last       (tile_adj_last),
    .adj_mask       (tile_adj_mask),
    .adj_data       (tile_adj_data),
    .adj_req_valid  (tile_adj_req_valid),
    .adj_req_ready  (1'b1),
    .adj_req_vertex (tile_adj_req_vertex),
    .msg_in_valid   (tile_msg_in_valid),
    .msg_in_ready   (tile_msg_in_ready),
    .msg_in_data    (tile_msg_in_data),
    .msg_out_valid  (tile_msg_out_valid),
    .msg_out_ready  (1'b1),
    .msg_out_data   (tile_msg_out_data),
    .cand_valid     (tile_cand_valid),
    .cand_ready     (1'b1),
    .cand_data      (tile_cand_data),
    .home_bound     (24'hFFFFFF),
    .tile_idle      (tile_idle)
  );

  // CLUSTER
  logic          core_rst_n = 1'b0;
  logic [7:0]    bank_adj_req_valid;
  logic [7:0]    bank_adj_req_ready;
  logic [255:0]  bank_adj_req_vertex;
  logic [7:0]    bank_vec_req_valid;
  logic [7:0]    bank_vec_req_ready;
  logic [255:0]  bank_vec_req_vertex;
  logic [7:0]    bank_vec_valid;
  logic [7:0]    bank_vec_ready;
  logic [7:0]    bank_vec_last;
  logic [2047:0] bank_vec_data;
  logic [7:0]    bank_adj_valid;
  logic [7:0]    bank_adj_ready;
  logic [7:0]    bank_adj_last;
  logic [15:0]   bank_adj_mask;
  logic [511:0]  bank_adj_data;
  logic          ctl_qry_valid = 1'b0;
  logic          ctl_qry_ready;
  logic          ctl_qry_last = 1'b0;
  logic [255:0]  ctl_qry_data = '0;
  logic          ctl_seed_valid = 1'b0;
  logic          ctl_seed_ready;
  logic [79:0]   ctl_seed_data = '0;
  logic          ctl_cand_valid;
  logic          ctl_cand_last;
  logic          ctl_cand_empty;
  logic [55:0]   ctl_cand_data;
  logic          ctl_idle;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [71:0]   scan_out;

  lakeshore_gse u_cluster (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .bank_adj_req_valid  (bank_adj_req_valid),
    .bank_adj_req_ready  (bank_adj_req_ready),
    .bank_adj_req_vertex (bank_adj_req_vertex),
    .bank_vec_req_valid  (bank_vec_req_valid),
    .bank_vec_req_ready  (bank_vec_req_ready),
    .bank_vec_req_vertex (bank_vec_req_vertex),
    .bank_vec_valid      (bank_vec_valid),
    .bank_vec_ready      (bank_vec_ready),
    .bank_vec_last       (bank_vec_last),
    .bank_vec_data       (bank_vec_data),
    .bank_adj_valid      (bank_adj_valid),
    .bank_adj_ready      (bank_adj_ready),
    .bank_adj_last       (bank_adj_last),
    .bank_adj_mask       (bank_adj_mask),
    .bank_adj_data       (bank_adj_data),
    .ctl_qry_valid       (ctl_qry_valid),
    .ctl_qry_ready       (ctl_qry_ready),
    .ctl_qry_last        (ctl_qry_last),
    .ctl_qry_data        (ctl_qry_data),
    .ctl_seed_valid      (ctl_seed_valid),
    .ctl_seed_ready      (ctl_seed_ready),
    .ctl_seed_data       (ctl_seed_data),
    .ctl_cand_valid      (ctl_cand_valid),
    .ctl_cand_ready      (1'b1),
    .ctl_cand_last       (ctl_cand_last),
    .ctl_cand_empty      (ctl_cand_empty),
    .ctl_cand_data       (ctl_cand_data),
    .ctl_idle            (ctl_idle),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (1'b0),
    .ring_in_data        (16'h0000),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_clk0           (1'b0),
    .scan_clk1           (1'b0),
    .scan_clk2           (1'b0),
    .scan_clk3           (1'b0),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (72'h0),
    .scan_out            (scan_out)
  );

  int distances [8];
  int vec_beats [8];
  int adj_beats [8];
  int outstanding [8];
  bit vector_open [8];
  bit adj_ready_fell [8];
  int bank_errors [8];

  for (genvar t = 0; t < 8; t++) begin : bank
    gse_bank_model #(.TILE(t)) u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .random_seed    (32'd1),
      .adj_req_valid  (bank_adj_req_valid[t]),
      .adj_req_ready  (bank_adj_req_ready[t]),
      .adj_req_vertex (bank_adj_req_vertex[32*t +: 32]),
      .vec_req_valid  (bank_vec_req_valid[t]),
      .vec_req_ready  (bank_vec_req_ready[t]),
      .vec_req_vertex (bank_vec_req_vertex[32*t +: 32]),
      .vec_valid      (bank_vec_valid[t]),
      .vec_ready      (bank_vec_ready[t]),
      .vec_last       (bank_vec_last[t]),
      .vec_data       (bank_vec_data[256*t +: 256]),
      .adj_valid      (bank_adj_valid[t]),
      .adj_ready      (bank_adj_ready[t]),
      .adj_last       (bank_adj_last[t]),
      .adj_mask       (bank_adj_mask[2*t +: 2]),
      .adj_data       (bank_adj_data[64*t +: 64]),
      .distances      (distances[t]),
      .vec_beats      (vec_beats[t]),
      .adj_beats      (adj_beats[t]),
      .outstanding    (outstanding[t]),
      .vector_open    (vector_open[t]),
      .adj_ready_fell (adj_ready_fell[t]),
      .errors         (bank_errors[t])
    );
  end

  // EDGE MONITORS
  longint tile_msg_in_edge = -1;
  longint tile_adj_req_edge = -1;
  longint tile_vec_last_edge = -1;
  longint tile_msg_out_edge = -1;
  logic [79:0] tile_msg_out_seen;
  longint vec_last_edge [8];
  bit vec_ready_after [8];
  longint adj_req_edge = -1;
  logic [31:0] watched_vertex = '0;
  int watched_tile = 0;

  // Sampled at the falling edge: a transfer seen here happens at the next rising edge, and a
  // register seen high here was set at the last one. Both are recorded as the cycle count,
  // which is one less than the transfer's edge, and every formula above takes differences.
  always @(negedge core_clk) begin
    if (tile_msg_in_valid && tile_msg_in_ready) begin
      tile_msg_in_edge = cycle;
    end
    if (tile_adj_req_valid && tile_adj_req_edge < 0) begin
      tile_adj_req_edge = cycle;
    end
    if (tile_vec_valid && tile_vec_ready && tile_vec_last && !tile_vec_query) begin
      tile_vec_last_edge = cycle;
    end
    if (tile_msg_out_valid && tile_msg_out_edge < 0) begin
      tile_msg_out_edge = cycle;
      tile_msg_out_seen = tile_msg_out_data;
    end
    for (int t = 0; t < 8; t++) begin
      if (vec_last_edge[t] == cycle - 1) begin
        vec_ready_after[t] = bank_vec_ready[t];
      end
      if (bank_vec_valid[t] && bank_vec_ready[t] && bank_vec_last[t]) begin
        vec_last_edge[t] = cycle;
      end
    end
    if (adj_req_edge < 0 && bank_adj_req_valid[watched_tile]
        && bank_adj_req_vertex[32*watched_tile +: 32] == watched_vertex) begin
      adj_req_edge = cycle;
    end
  end

  // LONE TILE DRIVER
  // Inputs change a quarter period after a rising edge; a handshake is judged at the falling
  // edge before the rising edge that takes it.
  task automatic tile_beat(input logic [255:0] data, input bit query, input bit last);
    @(negedge core_clk);
    #(drive_delay_ns);
    tile_vec_valid = 1'b1;
    tile_vec_query = query;
    tile_vec_last = last;
    tile_vec_data = data;
    @(negedge core_clk);
    while (!(tile_vec_valid && tile_vec_ready)) begin
      @(negedge core_clk);
    end
    #(drive_delay_ns);
    tile_vec_valid = 1'b0;
  endtask

  function automatic logic probe(input int which);
    case (which)
      0: return tile_adj_req_valid;
      1: return tile_vec_req_valid;
      default: return tile_msg_out_valid;
    endcase
  endfunction

  task automatic wait_for(input int which, input string what);
    int waited;
    waited = 0;
    while (!probe(which)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("timeout waiting for %s", what));
        end_run();
      end
    end
  endtask

  int tile_out_delay;
  int tile_in_delay;

  task automatic measure_tile();
    logic [31:0] vertex;
    logic [31:0] neighbour;
    vertex = 32'h0000_1238;
    neighbour = 32'h0000_4565;

    // Query, then one step whose list holds one neighbour.
    for (int beat = 0; beat < 4; beat++) begin
      tile_beat(query_beat(32'h77, beat), 1'b1, beat == 3);
    end
    repeat (8) @(negedge core_clk);
    #(drive_delay_ns);
    tile_msg_in_valid = 1'b1;
    tile_msg_in_data = {16'h0042, vertex, 8'd1, BOUND_ALL};
    @(negedge core_clk);
    while (!(tile_msg_in_valid && tile_msg_in_ready)) begin
      @(negedge core_clk);
    end
    #(drive_delay_ns);
    tile_msg_in_valid = 1'b0;
    wait_for(0, "the lone tile's adjacency request");
    if (tile_adj_req_vertex != vertex) begin
      fail("lone tile requested the wrong list");
    end
    @(negedge core_clk);
    #(drive_delay_ns);
    tile_adj_valid = 1'b1;
    tile_adj_last = 1'b1;
    tile_adj_mask = 2'b01;
    tile_adj_data = {32'h0, neighbour};
    @(negedge core_clk);
    while (!(tile_adj_valid && tile_adj_ready)) begin
      @(negedge core_clk);
    end
    #(drive_delay_ns);
    tile_adj_valid = 1'b0;
    wait_for(1, "the lone tile's vector request");
    for (int beat = 0; beat < 4; beat++) begin
      tile_beat(vector_beat(neighbour, beat), 1'b0, beat == 3);
    end
    wait_for(2, "the lone tile's new step");
    @(negedge core_clk);
    if (tile_msg_out_seen != {16'h0042, neighbour, 8'd0, BOUND_ALL}) begin
      fail($sformatf("lone tile sent step %020x", tile_msg_out_seen));
    end
    tile_out_delay = int'(tile_msg_out_edge - 2 - tile_vec_last_edge);
    tile_in_delay = int'(tile_adj_req_edge - tile_msg_in_edge - 2);
    $display("tile: vector port register to output queue write  a = %0d edges", tile_out_delay);
    $display("tile: input queue write to adjacency request       b = %0d edges", tile_in_delay);
  endtask

  // CLUSTER CONTROLLER
  task automatic wait_accepted(input bit seed);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (!(seed ? (ctl_seed_valid && ctl_seed_ready) : (ctl_qry_valid && ctl_qry_ready))) begin
      @(negedge core_clk);
      waited++;
      if (waited > 400) begin
        fail(seed ? "seed never accepted" : "query beat never accepted");
        end_run();
      end
    end
  endtask

  task automatic query_and_seed(input logic [79:0] seed);
    @(negedge core_clk);
    for (int beat = 0; beat < 4; beat++) begin
      #(drive_delay_ns);
      ctl_qry_valid = 1'b1;
      ctl_qry_last = (beat == 3);
      ctl_qry_data = query_beat(32'h77, beat);
      wait_accepted(1'b0);
    end
    #(drive_delay_ns);
    ctl_qry_valid = 1'b0;
    ctl_seed_valid = 1'b1;
    ctl_seed_data = seed;
    wait_accepted(1'b1);
    #(drive_delay_ns);
    ctl_seed_valid = 1'b0;
  endtask

  task automatic wait_readout();
    int waited;
    waited = 0;
    while (!(ctl_cand_valid && ctl_cand_last)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("timeout waiting for the read-out");
        end_run();
      end
    end
    @(negedge core_clk);
  endtask

  // PAIRS
  int latency [8][8];

  function automatic logic [31:0] source_vertex(input int source, input int destination);
    return 32'((16'h100 + 8 * source + destination) << 3) | 32'(source);
  endfunction

  function automatic logic [31:0] target_vertex(input int source, input int destination);
    return 32'((16'h300 + 8 * source + destination) << 3) | 32'(destination);
  endfunction

  task automatic measure_pair(input int source, input int destination);
    logic [31:0] vertex;
    logic [31:0] neighbour;
    int total;
    vertex = source_vertex(source, destination);
    neighbour = target_vertex(source, destination);
    watched_vertex = neighbour;
    watched_tile = destination;
    adj_req_edge = -1;
    vec_last_edge[source] = -1;
    query_and_seed({16'h0100, vertex, 8'd1, BOUND_ALL});
    wait_readout();
    if (adj_req_edge < 0 || vec_last_edge[source] < 0) begin
      fail($sformatf("pair %0d to %0d: step not seen", source, destination));
      return;
    end
    if (!vec_ready_after[source]) begin
      fail($sformatf("pair %0d to %0d: the vector slice waited", source, destination));
    end
    total = int'(adj_req_edge - vec_last_edge[source]);
    latency[source][destination] = total - 3 - tile_out_delay - tile_in_delay;
  endtask

  // CASE GRAPH
  task automatic build_graph();
    use_case_graph = 1'b1;
    bank_latency = '{default: 2};
    case_words.delete();
    case_offset.delete();
    for (int source = 0; source < 8; source++) begin
      for (int destination = 0; destination < 8; destination++) begin
        logic [31:0] vertex;
        vertex = source_vertex(source, destination);
        case_offset[vertex] = case_words.size();
        case_words.push_back(vertex);
        case_words.push_back(vertex);
        case_words.push_back(1);
        case_words.push_back(target_vertex(source, destination));
      end
    end
  endtask

  task automatic end_run();
    int total;
    total = errors;
    for (int t = 0; t < 8; t++) begin
      total += bank_errors[t];
    end
    if (total == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  endtask

  initial begin
    int worst;
    string line;
    void'($value$plusargs("limit=%d", limit));
    for (int t = 0; t < 8; t++) begin
      vec_last_edge[t] = -1;
    end
    build_graph();
    repeat (48) @(negedge core_clk);
    #(drive_delay_ns);
    core_rst_n = 1'b1;
    tile_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (200) @(negedge core_clk);

    measure_tile();
    for (int source = 0; source < 8; source++) begin
      for (int destination = 0; destination < 8; destination++) begin
        measure_pair(source, destination);
      end
    end

    // TABLE
    worst = 0;
    $display("");
    $display("tile-to-tile latency in cycles, output queue write to input queue write");
    $display("source \\ destination    0   1   2   3   4   5   6   7");
    for (int source = 0; source < 8; source++) begin
      line = $sformatf("tile %0d               ", source);
      for (int destination = 0; destination < 8; destination++) begin
        line = {line, $sformatf("%4d", latency[source][destination])};
        if (latency[source][destination] > worst) begin
          worst = latency[source][destination];
        end
      end
      $display("%s", line);
    end
    $display("");
    $display("worst pair %0d cycles, limit %0d", worst, limit);
    if (worst > limit) begin
      fail($sformatf("a pair takes %0d cycles, above the limit of %0d", worst, limit));
    end
    end_run();
  end

  // WATCHDOG
  initial begin
    #100000;
    fail("watchdog");
    end_run();
  end

endmodule
