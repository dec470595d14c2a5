`timescale 1ns/1ps
// Self-checking bench of the whole cluster, with bank-array and cluster-controller models.
module lakeshore_gse_tb;
  import gse_tb_pkg::*;

  // CLOCKS
  real period_ns = 0.8333;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  longint cycle = 0;

  // A stopped clock stays low and starts again in its own phase.
  bit core_clock_run = 1'b1;
  bit ring_clock_run = 1'b1;
  bit scan_clock_run = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = 0.75 * period_ns;
    forever begin
      #(period_ns / 2.0) core_clk = !core_clk && core_clock_run;
    end
  end

  // Ring clock starts off-phase: it is asynchronous to the core clock.
  initial begin
    #3.1;
    forever begin
      #5.0 ring_clk = !ring_clk && ring_clock_run;
    end
  end

  // Shift phases rise at 0, 2.5, 5.0 and 7.5 ns. They clock nothing unless test_mode and scan_en
  // are high.
  initial begin
    forever begin
      scan_clk0 = scan_clock_run;
      #5.0 scan_clk0 = 1'b0;
      #5.0;
    end
  end

  initial begin
    #2.5;
    forever begin
      scan_clk1 = scan_clock_run;
      #5.0 scan_clk1 = 1'b0;
      #5.0;
    end
  end

  initial begin
    #5.0;
    forever begin
      scan_clk2 = scan_clock_run;
      #5.0 scan_clk2 = 1'b0;
      #5.0;
    end
  end

  initial begin
    #7.5;
    forever begin
      scan_clk3 = scan_clock_run;
      #5.0 scan_clk3 = 1'b0;
      #5.0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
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
  logic          ctl_cand_ready = 1'b0;
  logic          ctl_cand_last;
  logic          ctl_cand_empty;
  logic [55:0]   ctl_cand_data;
  logic          ctl_idle;
  logic          ring_rst_n = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [71:0]   scan_in = '0;
  logic [71:0]   scan_out;

  lakeshore_gse dut (.*);

  // BENCH STATE
  string test_name = "workload";
  logic [31:0] random_seed = 32'd1;
  int errors = 0;

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // BANK ARRAY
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
      .random_seed    (random_seed),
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

  // VECTOR LINK USE PER TILE
  // Beats taken, cycles the design held a beat back (ready low) and cycles with no beat
  // offered, for the throughput windows.
  int link_beats [8];
  int link_held [8];
  int link_empty [8];
  int link_idle [8];

  always @(negedge core_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (outstanding[t] == 0 && !bank_vec_req_valid[t] && !bank_adj_req_valid[t]) begin
        link_idle[t]++;
      end
      if (bank_vec_valid[t] && bank_vec_ready[t]) begin
        link_beats[t]++;
      end else if (bank_vec_valid[t]) begin
        link_held[t]++;
      end else begin
        link_empty[t]++;
      end
    end
  end

  task automatic clear_link_use();
    for (int t = 0; t < 8; t++) begin
      link_beats[t] = 0;
      link_held[t] = 0;
      link_empty[t] = 0;
      link_idle[t] = 0;
    end
  endtask

  task automatic print_link_use(input string window);
    for (int t = 0; t < 8; t++) begin
      $display("%s: tile %0d vector link %0d beats, %0d cycles held by the tile, %0d cycles empty, %0d with no request at all",
               window, t, link_beats[t], link_held[t], link_empty[t], link_idle[t]);
    end
  endtask

  // HISTORY
  // Distances and vector link use up to every rising edge, kept in the workload run, so that a
  // window can be measured once its start is known. Entry p counts what was taken up to edge p.
  localparam int DISTANCE_LATENCY = 7;  // last beat taken to distance complete
  localparam int RING_CORE_CYCLES = 12; // core cycles in one ring cycle
  localparam int RING_HALF_CYCLES = 6;
  bit record_history = 1'b0;
  int distance_history [$];
  int link_history [$];                 // per edge, per tile: beats, held, empty, no request
  int first_taken [8] = '{default: -1};

  always @(posedge core_clk) begin
    if (record_history) begin
      distance_history.push_back(total_distances());
      for (int t = 0; t < 8; t++) begin
        link_history.push_back(link_beats[t]);
        link_history.push_back(link_held[t]);
        link_history.push_back(link_empty[t]);
        link_history.push_back(link_idle[t]);
        if (first_taken[t] < 0 && distances[t] > 0) begin
          first_taken[t] = distance_history.size() - 1;
        end
      end
    end
  end

  // Link use over edges [first, last].
  task automatic print_link_window(input string window, input int first, input int last);
    for (int t = 0; t < 8; t++) begin
      int counts [4];
      for (int k = 0; k < 4; k++) begin
        counts[k] = link_history[32*last + 4*t + k] - link_history[32*(first - 1) + 4*t + k];
      end
      $display("%s: tile %0d vector link %0d beats, %0d cycles held by the tile, %0d cycles empty, %0d with no request at all",
               window, t, counts[0], counts[1], counts[2], counts[3]);
    end
  endtask

  // Distances are counted where the vector beats are consumed at the bank ports (four beats,
  // the last one flagged, per distance), since the bench does not look inside the design.
  function automatic int total_distances();
    int sum = 0;
    for (int t = 0; t < 8; t++) begin
      sum += distances[t];
    end
    return sum;
  endfunction

  // REQUESTS PER VERTEX
  // Counted over one query, from its beat 0; the model gives both for a timing-free case.
  int vec_requests [logic [31:0]];
  int list_requests [logic [31:0]];

  always @(negedge core_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (bank_vec_req_valid[t] && bank_vec_req_ready[t]) begin
        logic [31:0] vertex;
        vertex = bank_vec_req_vertex[32*t +: 32];
        vec_requests[vertex] = vec_requests.exists(vertex) ? vec_requests[vertex] + 1 : 1;
      end
      if (bank_adj_req_valid[t] && bank_adj_req_ready[t]) begin
        logic [31:0] vertex;
        vertex = bank_adj_req_vertex[32*t +: 32];
        list_requests[vertex] = list_requests.exists(vertex) ? list_requests[vertex] + 1 : 1;
      end
    end
  end

  // FETCHES AND LIST REQUESTS IN ORDER
  // Vector responses come back in request order, so each last beat is paired with its vertex,
  // and the cycle in which a tile took it is kept. Both records restart with each query.
  logic [31:0] vec_order [8][$];
  logic [31:0] fetch_vertex [$];
  int fetch_tile [$];
  longint fetch_cycle [$];
  logic [31:0] list_vertex [$];
  int list_tile [$];

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      for (int t = 0; t < 8; t++) begin
        vec_order[t].delete();
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (bank_vec_req_valid[t] && bank_vec_req_ready[t]) begin
          vec_order[t].push_back(bank_vec_req_vertex[32*t +: 32]);
        end
        if (bank_vec_valid[t] && bank_vec_ready[t] && bank_vec_last[t] && vec_order[t].size() > 0) begin
          fetch_vertex.push_back(vec_order[t].pop_front());
          fetch_tile.push_back(t);
          fetch_cycle.push_back(cycle);
        end
        if (bank_adj_req_valid[t] && bank_adj_req_ready[t]) begin
          list_vertex.push_back(bank_adj_req_vertex[32*t +: 32]);
          list_tile.push_back(t);
        end
      end
    end
  end

  task automatic clear_order_records();
    fetch_vertex.delete();
    fetch_tile.delete();
    fetch_cycle.delete();
    list_vertex.delete();
    list_tile.delete();
  endtask

  // PORTS DURING CORE RESET
  // The port reset passes four register stages to the top's registers and the tiles' logic
  // (specification, section Resets), so the ports are judged from the 4th cycle of the reset
  // on. The entry and exit delays are measured and printed once.
  localparam int RESET_PORT_CYCLES = 4;
  int core_reset_cycles = 0;
  int core_free_cycles = 0;
  int reset_entry_delay = -1;
  int reset_exit_delay = -1;
  bit run_reset_seen = 1'b0;

  function automatic bit core_ports_quiet();
    return !(|bank_adj_req_valid) && !(|bank_vec_req_valid) && !(|bank_vec_ready)
        && !(|bank_adj_ready) && !ctl_qry_ready && !ctl_seed_ready && !ctl_cand_valid;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_free_cycles <= 0;
      if (core_reset_cycles >= RESET_PORT_CYCLES && !core_ports_quiet()) begin
        fail("a core port holds ready or valid high during the core reset");
      end
      if (cycle > 100) begin
        run_reset_seen = 1'b1;
      end
      if (cycle > 100 && reset_entry_delay < 0 && core_ports_quiet()) begin
        reset_entry_delay = core_reset_cycles;
        $display("core reset reaches the ports %0d cycles after core_rst_n falls", reset_entry_delay);
      end
    end else begin
      core_reset_cycles <= 0;
      core_free_cycles <= core_free_cycles + 1;
      if (run_reset_seen && reset_exit_delay < 0 && ctl_qry_ready) begin
        reset_exit_delay = core_free_cycles;
        $display("ctl_qry_ready rises %0d cycles after core_rst_n rises", reset_exit_delay);
      end
    end
  end

  // CASE FILES
  // Graph records (vertex, vector source, count, ids) end with 0, then queries (1, query
  // source, query id and hops, seed vertex, bound, revisit vertex, count, keys, vector
  // requests, list requests, marked vertices) end with 0.
  typedef struct {
    string name;
    logic [31:0] query_source;
    logic [79:0] seed;
    logic [31:0] revisit;
    int expected_count;
    int expected_offset;
    int vec_count;
    int vec_offset;
    int list_count;
    int list_offset;
    int mark_count;
    int mark_offset;
    bit check;
  } query_t;

  query_t queries [$];
  logic [31:0] file_words [0:65535];

  function automatic int add_query(input string name, input logic [31:0] query_source,
                                   input logic [79:0] seed);
    query_t entry;
    entry.name = name;
    entry.query_source = query_source;
    entry.seed = seed;
    entry.revisit = '0;
    entry.expected_count = 0;
    entry.expected_offset = 0;
    entry.vec_count = 0;
    entry.vec_offset = 0;
    entry.list_count = 0;
    entry.list_offset = 0;
    entry.mark_count = 0;
    entry.mark_offset = 0;
    entry.check = 1'b0;
    queries.push_back(entry);
    return queries.size() - 1;
  endfunction

  task automatic load_cases(input string path, input string names [$]);
    int position;
    int index;
    for (int k = 0; k < 65536; k++) begin
      file_words[k] = '0;
    end
    $readmemh(path, file_words);
    case_words.delete();
    case_offset.delete();
    position = 0;
    while (file_words[position] != 0) begin
      int count;
      count = int'(file_words[position + 2]);
      case_offset[file_words[position]] = case_words.size();
      for (int k = 0; k < 3 + count; k++) begin
        case_words.push_back(file_words[position + k]);
      end
      position += 3 + count;
    end
    position++;
    index = 0;
    while (file_words[position] == 1) begin
      query_t entry;
      int count;
      entry.name = (index < names.size()) ? names[index] : $sformatf("%s:%0d", path, index);
      entry.query_source = file_words[position + 1];
      entry.seed = {file_words[position + 2][31:16], file_words[position + 3],
                    file_words[position + 2][7:0], file_words[position + 4][23:0]};
      entry.revisit = file_words[position + 5];
      count = int'(file_words[position + 6]);
      entry.expected_count = count;
      entry.expected_offset = case_words.size();
      entry.check = 1'b1;
      for (int k = 0; k < 2 * count; k++) begin
        case_words.push_back(file_words[position + 7 + k]);
      end
      position += 7 + 2 * count;
      entry.vec_count = int'(file_words[position]);
      entry.vec_offset = case_words.size();
      for (int k = 0; k < entry.vec_count; k++) begin
        case_words.push_back(file_words[position + 1 + k]);
      end
      position += 1 + entry.vec_count;
      entry.list_count = int'(file_words[position]);
      entry.list_offset = case_words.size();
      for (int k = 0; k < entry.list_count; k++) begin
        case_words.push_back(file_words[position + 1 + k]);
      end
      position += 1 + entry.list_count;
      entry.mark_count = int'(file_words[position]);
      entry.mark_offset = case_words.size();
      for (int k = 0; k < entry.mark_count; k++) begin
        case_words.push_back(file_words[position + 1 + k]);
      end
      position += 1 + entry.mark_count;
      queries.push_back(entry);
      index++;
    end
    if (index == 0) begin
      fail($sformatf("no query in %s", path));
    end
  endtask

  function automatic int find_query(input string name);
    foreach (queries[k]) begin
      if (queries[k].name == name) begin
        return k;
      end
    end
    fail($sformatf("no query named %s", name));
    return 0;
  endfunction

  // CLUSTER CONTROLLER
  // Loads a query (4 beats, then the seed) and reads the list out. A core reset discards the
  // query in flight on this side too: the controller then starts it again from beat 0.
  int submitted [$];
  int load_slot = 0;
  int load_beat = 0;
  bit overlap = 1'b0;
  bit early_seed = 1'b0;
  bit seed_hold = 1'b0;
  int pause_beat = -1;                  // query beat held back while set
  bit cand_hold = 1'b0;
  int cand_ready_pct = 100;
  bit abort_on_reset = 1'b0;
  int completed = 0;
  int seeds_accepted = 0;
  int beats_accepted = 0;
  longint first_beat_edge = 0;
  longint final_transfer_edge = 0;
  longint beat0_after_final = 0;
  longint seed_edge = 0;
  longint first_valid_edge = 0;
  logic [55:0] received [$];
  bit received_empty = 1'b0;
  bit busy_check = 1'b0;
  bit closed_check = 1'b0;
  bit after_readout = 1'b0;
  bit after_seed = 1'b0;
  int idle_after_seed_checks = 0;
  int query_waits_in_search = 0;
  int query_waits_in_readout = 0;
  int seed_waits = 0;
  bit cand_waiting = 1'b0;
  logic [57:0] cand_held;
  logic [31:0] controller_random = 32'h1234567;
  bit readout_seen = 1'b0;

  // QUERY LOAD PACE
  // Beat 0 reaches the vector slices two edges after it is accepted at the port, and each later
  // beat reaches the sequencer at the earliest three cycles after the one before it (the
  // specification, Query sequencer). The bench does not reach inside the design, so the pace is
  // judged at the controller port. The port's FIFO holds two beats and ctl_qry_ready is low while
  // it is full (the interface, Cluster controller), so beat 3 is accepted only after beat 1 has
  // left for the sequencer. ctl_seed_ready rises four edges after beat 3 is in the slices. Both
  // figures are lower bounds, because the controller or a busy slice may hold a beat back. A
  // handshake is sampled at the falling edge before the edge that takes it, but a rising level
  // at the falling edge after its edge, so one edge is taken off the seed ready's count.
  localparam int BEAT_SPACING = 3;
  localparam int LAST_BEAT_EDGES = 1 + BEAT_SPACING + 1;         // beat 1 leaves the FIFO, then ready rises
  localparam int SEED_READY_EDGES = 2 + 3 * BEAT_SPACING + 4;    // beat 3 in the slices, then seed ready
  longint last_beat_edge = 0;
  bit seed_ready_before = 1'b0;
  bit load_pace_shown = 1'b0;

  // Requests per vertex in a block of the case file.
  function automatic void count_vertices(input int offset, input int count,
                                         ref int counts [logic [31:0]]);
    for (int k = 0; k < count; k++) begin
      logic [31:0] vertex;
      vertex = case_words[offset + k];
      counts[vertex] = counts.exists(vertex) ? counts[vertex] + 1 : 1;
    end
  endfunction

  // Requests seen against the model's, as counts per vertex. The revisit vertex is left to
  // its own run, which knows the threshold in force.
  function automatic int compare_requests(input string what, input string name,
                                          ref int seen [logic [31:0]], input int offset,
                                          input int count, input logic [31:0] skip);
    int expected [logic [31:0]];
    int mismatches;
    mismatches = 0;
    count_vertices(offset, count, expected);
    foreach (expected[vertex]) begin
      if (vertex != skip && (!seen.exists(vertex) || seen[vertex] != expected[vertex])) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("query %s: %s for vertex %08x requested %0d times, model %0d", name, what,
                         vertex, seen.exists(vertex) ? seen[vertex] : 0, expected[vertex]));
        end
      end
    end
    foreach (seen[vertex]) begin
      if (vertex != skip && !expected.exists(vertex)) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("query %s: %s for vertex %08x requested %0d times, model none", name, what,
                         vertex, seen[vertex]));
        end
      end
    end
    return mismatches;
  endfunction

  // A flooded destination drops steps, so a list may be requested fewer times than the model
  // says, never more, and never for a vertex that the model does not expand.
  bit relax_lists = 1'b0;

  function automatic int dropped_lists(input string name, input int offset, input int count);
    int expected [logic [31:0]];
    int mismatches;
    mismatches = 0;
    count_vertices(offset, count, expected);
    foreach (list_requests[vertex]) begin
      if (!expected.exists(vertex) || list_requests[vertex] > expected[vertex]) begin
        mismatches++;
        fail($sformatf("query %s: list for vertex %08x requested %0d times, model %0d", name,
                       vertex, list_requests[vertex], expected.exists(vertex) ? expected[vertex] : 0));
      end
    end
    return mismatches;
  endfunction

  function automatic void finish_query();
    query_t entry;
    int mismatches;
    entry = queries[submitted[0]];
    mismatches = 0;
    if (entry.check) begin
      if (received.size() != entry.expected_count) begin
        fail($sformatf("query %s: %0d keys read out, model gives %0d", entry.name,
                       received.size(), entry.expected_count));
      end
      for (int k = 0; k < received.size() && k < entry.expected_count; k++) begin
        logic [55:0] expected;
        expected = {case_words[entry.expected_offset + 2*k][23:0],
                    case_words[entry.expected_offset + 2*k + 1]};
        if (received[k] != expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("query %s key %0d: read (%0d, %08x), model (%0d, %08x)", entry.name, k,
                           received[k][55:32], received[k][31:0], expected[55:32], expected[31:0]));
          end
        end
      end
      mismatches += compare_requests("vector", entry.name, vec_requests, entry.vec_offset,
                                     entry.vec_count, entry.revisit);
      if (relax_lists) begin
        mismatches += dropped_lists(entry.name, entry.list_offset, entry.list_count);
      end else begin
        mismatches += compare_requests("list", entry.name, list_requests, entry.list_offset,
                                       entry.list_count, entry.revisit);
      end
      if (mismatches == 0 && received.size() == entry.expected_count) begin
        $display("query %s: %0d keys, %0d vector and %0d list requests match the model (cycle %0d)",
                 entry.name, received.size(), entry.vec_count, entry.list_count, cycle);
      end
    end else begin
      $display("query %s: %0d keys read out (cycle %0d)", entry.name, received.size(), cycle);
    end
    void'(submitted.pop_front());
    load_slot--;
    completed++;
    received.delete();
    received_empty = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (abort_on_reset) begin
        submitted.delete();
      end
      load_slot = 0;
      load_beat = 0;
      beats_accepted = 0;
      received.delete();
      received_empty = 1'b0;
      busy_check = 1'b0;
      closed_check = 1'b0;
      after_readout = 1'b0;
      after_seed = 1'b0;
      cand_waiting = 1'b0;
      readout_seen = 1'b0;
      seed_ready_before = 1'b0;
      ctl_qry_valid <= #(drive_delay_ns) 1'b0;
      ctl_seed_valid <= #(drive_delay_ns) 1'b0;
      ctl_cand_ready <= #(drive_delay_ns) 1'b0;
    end else begin

      // SEQUENCER RULES SEEN AT THE PORTS
      if (after_readout) begin
        if (!ctl_qry_ready || !ctl_idle) begin
          fail("ctl_qry_ready and ctl_idle must be high in the cycle after the final read-out transfer");
        end
        after_readout = 1'b0;
      end
      if (after_seed) begin
        if (ctl_idle) begin
          fail("ctl_idle is high in the cycle after the seed");
        end
        idle_after_seed_checks++;
        after_seed = 1'b0;
      end
      if (busy_check && ctl_idle) begin
        fail("ctl_idle is high while a query is loaded, searched or read out");
      end
      if (closed_check && ctl_qry_ready) begin
        fail("ctl_qry_ready is high between query beat 3 and the end of the read-out");
      end
      if (ctl_seed_ready && load_beat != 4) begin
        fail("ctl_seed_ready is high while no loaded query waits for its seed");
      end
      if (ctl_seed_ready && !seed_ready_before && load_beat == 4) begin
        if (cycle - first_beat_edge - 1 < SEED_READY_EDGES) begin
          fail($sformatf("ctl_seed_ready rose %0d edges after query beat 0, at least %0d at one beat every %0d cycles",
                         cycle - first_beat_edge - 1, SEED_READY_EDGES, BEAT_SPACING));
        end
        if (!load_pace_shown) begin
          $display("query load: beat 3 accepted %0d edges and ctl_seed_ready rose %0d edges after beat 0 (at least %0d and %0d)",
                   last_beat_edge - first_beat_edge, cycle - first_beat_edge - 1, LAST_BEAT_EDGES,
                   SEED_READY_EDGES);
          load_pace_shown = 1'b1;
        end
      end
      seed_ready_before = ctl_seed_ready;
      if (ctl_cand_valid && load_slot == 0) begin
        fail("ctl_cand_valid is high with no query searched");
      end
      if (cand_waiting && (!ctl_cand_valid
                           || {ctl_cand_last, ctl_cand_empty, ctl_cand_data} != cand_held)) begin
        fail("read-out entry changed or withdrawn while ctl_cand_ready was low");
      end
      if (ctl_qry_valid && !ctl_qry_ready && load_slot > 0) begin
        if (readout_seen) begin
          query_waits_in_readout++;
        end else begin
          query_waits_in_search++;
        end
      end
      if (ctl_seed_valid && !ctl_seed_ready && load_beat < 4 && load_slot > 0) begin
        seed_waits++;
      end

      // QUERY BEATS
      if (ctl_qry_valid && ctl_qry_ready) begin
        if (load_beat == 0) begin
          if (!ctl_idle) begin
            fail("query beat 0 accepted while ctl_idle is low");
          end
          first_beat_edge = cycle;
          beat0_after_final = cycle - final_transfer_edge;
          busy_check = 1'b1;
          vec_requests.delete();
          list_requests.delete();
          clear_order_records();
        end
        load_beat++;
        beats_accepted++;
        if (load_beat == 4) begin
          closed_check = 1'b1;
          last_beat_edge = cycle;
          if (cycle - first_beat_edge < LAST_BEAT_EDGES) begin
            fail($sformatf("query beat 3 accepted %0d edges after beat 0, at least %0d at one beat every %0d cycles",
                           cycle - first_beat_edge, LAST_BEAT_EDGES, BEAT_SPACING));
          end
        end
      end

      // SEED
      if (ctl_seed_valid && ctl_seed_ready) begin
        if (load_beat != 4) begin
          fail("seed accepted before query beat 3");
        end
        seed_edge = cycle;
        first_valid_edge = 0;
        seeds_accepted++;
        after_seed = 1'b1;
        load_slot++;
        load_beat = 0;
        beats_accepted = 0;
      end

      // READ-OUT
      if (ctl_cand_valid && load_slot > 0) begin
        readout_seen = 1'b1;
        if (first_valid_edge == 0) begin
          first_valid_edge = cycle;
        end
      end
      if (ctl_cand_valid && ctl_cand_ready && load_slot > 0) begin
        if (ctl_cand_empty) begin
          if (!ctl_cand_last || ctl_cand_data != '0 || received.size() != 0) begin
            fail("an empty read-out must be one transfer with last set and data zero");
          end
          received_empty = 1'b1;
        end else begin
          if (received.size() > 0 && ctl_cand_data <= received[received.size() - 1]) begin
            fail("read-out keys are not in strictly ascending order");
          end
          received.push_back(ctl_cand_data);
          if (received.size() > 32) begin
            fail("more than 32 keys read out");
          end
        end
        if (ctl_cand_last) begin
          final_transfer_edge = cycle;
          finish_query();
          after_readout = 1'b1;
          busy_check = 1'b0;
          closed_check = 1'b0;
          readout_seen = 1'b0;
        end
      end
      cand_waiting = ctl_cand_valid && !ctl_cand_ready;
      cand_held = {ctl_cand_last, ctl_cand_empty, ctl_cand_data};

      // NEXT OUTPUTS
      if (load_slot < submitted.size() && (load_slot == 0 || overlap)) begin
        query_t entry;
        entry = queries[submitted[load_slot]];
        ctl_qry_valid <= #(drive_delay_ns) (load_beat < 4) && (load_beat != pause_beat);
        ctl_qry_data <= #(drive_delay_ns) query_beat(entry.query_source, (load_beat < 4) ? load_beat : 0);
        ctl_qry_last <= #(drive_delay_ns) (load_beat == 3);
        ctl_seed_valid <= #(drive_delay_ns) !seed_hold && (load_beat == 4 || early_seed);
        ctl_seed_data <= #(drive_delay_ns) entry.seed;
      end else begin
        ctl_qry_valid <= #(drive_delay_ns) 1'b0;
        ctl_seed_valid <= #(drive_delay_ns) 1'b0;
      end
      ctl_cand_ready <= #(drive_delay_ns) !cand_hold
                     && ((next_random(controller_random) % 100) < 32'(cand_ready_pct));
    end
  end

  task automatic submit(input int index);
    submitted.push_back(index);
  endtask

  task automatic wait_completed(input int count, input int timeout_cycles);
    int waited;
    waited = 0;
    while (completed < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("timeout: %0d of %0d queries read out", completed, count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic core_reset(input int hold_cycles);
    @(posedge core_clk);
    core_rst_n <= #(drive_delay_ns) 1'b0;
    repeat (hold_cycles) @(posedge core_clk);
    core_rst_n <= #(drive_delay_ns) 1'b1;
  endtask

  // REGISTER RING
  logic [15:0] ring_words [$];
  int ring_reset_cycles = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      ring_words.push_back(ring_out_data);
    end
    if (!ring_rst_n) begin
      ring_reset_cycles <= ring_reset_cycles + 1;
      if (ring_reset_cycles >= 4 && ring_out_valid) begin
        fail("ring_out_valid is high during the ring reset");
      end
    end else begin
      ring_reset_cycles <= 0;
    end
  end

  // The data word is the next valid word after the header, so ring_gap idle cycles may
  // come between them.
  int ring_gap = 0;

  task automatic ring_command(input bit write, input int hop, input logic [7:0] address,
                              input logic [15:0] data, output logic [15:0] header_back,
                              output logic [15:0] data_back, output bit answered);
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {write, 1'b0, 4'(hop), 2'b00, address};
    repeat (ring_gap) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'hFFFF;
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int k = 0; k < 24 && ring_words.size() < 2; k++) begin
      @(negedge ring_clk);
    end
    answered = (ring_words.size() >= 2);
    header_back = answered ? ring_words[0] : '0;
    data_back = answered ? ring_words[1] : '0;
  endtask

  // Status words are refreshed from the core domain every few ring cycles, so a status read
  // waits 8 ring cycles first to see the state it follows.
  task automatic ring_read(input int hop, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] header_back;
    bit answered;
    if (address >= 8'h80) begin
      repeat (8) @(negedge ring_clk);
    end
    ring_command(1'b0, hop, address, 16'h0000, header_back, value, answered);
    if (!answered || !header_back[14] || header_back[7:0] != address || header_back[15]) begin
      fail($sformatf("ring read of hop %0d address %02x not answered (header %04x)", hop, address,
                     header_back));
    end
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [15:0] value);
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit answered;
    ring_command(1'b1, hop, address, value, header_back, data_back, answered);
    if (!answered || !header_back[14] || header_back[7:0] != address) begin
      fail($sformatf("ring write of hop %0d address %02x not taken (header %04x)", hop, address,
                     header_back));
    end
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [15:0] expected,
                             input string what);
    logic [15:0] value;
    ring_read(hop, address, value);
    if (value != expected) begin
      fail($sformatf("%s: ring read %0d, expected %0d", what, value, expected));
    end else begin
      $display("ring: %s = %0d", what, value);
    end
  endtask

  task automatic ring_reset(input int hold_cycles);
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (hold_cycles) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // READS BACK TO BACK
  // The core cycle of every rising ring edge, so that the edge at which a node takes a word can
  // be dated. The top node takes a word at the first rising edge after the bench drives it, and
  // each later node one ring cycle after the node before it.
  longint ring_edge_cycle [$];

  always @(posedge ring_clk) begin
    ring_edge_cycle.push_back(cycle);
  end

  // Reads of one register with no idle word between commands, one to each hop listed, so a node
  // read every time answers once every two ring cycles. Returns each value and the core cycle at
  // which its node took the data word.
  task automatic ring_read_stream(input int hops [$], input logic [7:0] address,
                                  output logic [15:0] values [$], output longint taken [$]);
    int edges [$];
    ring_words.delete();
    values.delete();
    taken.delete();
    foreach (hops[k]) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= {1'b0, 1'b0, 4'(hops[k]), 2'b00, address};
      @(negedge ring_clk);
      ring_in_data <= 16'h0000;
      edges.push_back(ring_edge_cycle.size() + hops[k]);
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    for (int k = 0; k < 24 && ring_words.size() < 2 * hops.size(); k++) begin
      @(negedge ring_clk);
    end
    foreach (hops[k]) begin
      if (ring_words.size() < 2 * (k + 1) || !ring_words[2 * k][14] || ring_words[2 * k][7:0] != address) begin
        fail($sformatf("read %0d of a stream to hop %0d address %02x not answered", k, hops[k], address));
        return;
      end
      values.push_back(ring_words[2 * k + 1]);
      taken.push_back(ring_edge_cycle[edges[k]]);
    end
  endtask

  // Hop numbers and addresses.
  localparam int TOP = 0;
  localparam logic [7:0] FILTER_THRESHOLD = 8'h00;
  localparam logic [7:0] DROPPED_STEPS = 8'h80;
  localparam logic [7:0] DISTANCES = 8'h81;
  localparam logic [7:0] STATUS = 8'h82;
  localparam logic [7:0] QUERY_STATE = 8'h80;
  localparam logic [7:0] HOME_COUNT = 8'h81;
  localparam logic [7:0] HOME_DROPPED = 8'h82;
  localparam logic [7:0] HOME_DUPLICATES = 8'h83;
  localparam logic [7:0] QUERIES_DONE = 8'h84;
  localparam logic [7:0] TOP_DROPPED_STEPS = 8'h85;

  function automatic int tile_hop(input int tile);
    return tile + 1;
  endfunction

  // END OF RUN
  task automatic finish_bench();
    int total;
    total = errors;
    for (int t = 0; t < 8; t++) begin
      total += bank_errors[t];
    end
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG
  int watchdog_cycles = 60000;

  initial begin
    #1;
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    finish_bench();
  end

  // MODEL CASES
  string model_names [$] = '{"tree", "ties", "deep", "wide", "none", "small", "bare", "visible0",
                             "visible1", "visible2", "cut", "converge0", "converge1", "drop", "chain",
                             "sweep0", "sweep1", "sweep2"};

  function automatic logic [79:0] walk_seed(input logic [15:0] query_id, input logic [31:0] vertex,
                                            input logic [7:0] hops, input logic [23:0] bound);
    return {query_id, vertex, hops, bound};
  endfunction

  task automatic run_model_queries(input string names [$], input int timeout_cycles);
    int target;
    target = completed + names.size();
    foreach (names[k]) begin
      submit(find_query(names[k]));
    end
    wait_completed(target, timeout_cycles);
  endtask

  // TESTS

  // Sustained workload: every distance passes and every step has hops to spare, so each tile's
  // input queue stays full and its vector link busy.
  task automatic test_workload();
    int index;
    int start_sum;
    int window_sum;
    int waited;
    int window_start;
    real rate;
    logic [15:0] value;
    logic [15:0] crossbar_dropped;
    logic [15:0] home_dropped;
    logic [15:0] home_duplicates;
    int full_edge;
    int not_full_edge;
    int started_edge;
    use_case_graph = 1'b0;
    hash_degree = 16;
    abort_on_reset = 1'b1;
    index = add_query("workload", 32'h0000_0077, walk_seed(16'h0001, 32'h1234_5673, 8'd255, BOUND_ALL));
    submit(index);

    // HOME LIST FULL
    // Until the list is full nearly every distance is a candidate, and the home queue's one
    // insert a cycle holds a few tiles back for some cycles. The ports show the fill only
    // through HOME_COUNT, a snapshot at most 6 ring cycles old, so reads are sent back to back
    // and the fill is placed at the edge where the top node answered the first read of 32.
    poll_full(full_edge, not_full_edge);

    // EVERY TILE STARTED
    // A distance is complete 7 cycles after its last beat is taken at the bank port.
    waited = 0;
    while (first_taken[0] < 0 || first_taken[1] < 0 || first_taken[2] < 0 || first_taken[3] < 0
           || first_taken[4] < 0 || first_taken[5] < 0 || first_taken[6] < 0 || first_taken[7] < 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail("not every tile completed a distance within 4,000 cycles");
        finish_bench();
      end
    end
    started_edge = 0;
    for (int t = 0; t < 8; t++) begin
      if (first_taken[t] + DISTANCE_LATENCY > started_edge) begin
        started_edge = first_taken[t] + DISTANCE_LATENCY;
      end
    end

    // WINDOWS
    // Distances completed in edges [W, W + 1999] are the last beats taken in
    // [W - 7, W + 1992]. The sustained window starts once every tile has completed a
    // distance and the list is full; the second one at every tile's first distance.
    window_start = (full_edge > started_edge) ? full_edge : started_edge;
    while (distance_history.size() < window_start + 2001) begin
      @(posedge core_clk);
    end
    window_sum = distance_history[window_start + 1999 - DISTANCE_LATENCY]
               - distance_history[window_start - 1 - DISTANCE_LATENCY];
    start_sum = distance_history[started_edge + 1999 - DISTANCE_LATENCY]
              - distance_history[started_edge - 1 - DISTANCE_LATENCY];
    print_link_window("window", window_start, window_start + 1999);
    rate = real'(window_sum) * 1000.0 / 2000.0;
    $display("every tile completed a distance by edge %0d; list full after edge %0d and by edge %0d",
             started_edge, not_full_edge, full_edge);
    $display("window edges %0d to %0d", window_start, window_start + 1999);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_start + 2000) * period_ns);
    $display("FIGURE distances_per_kcycle %0.1f", rate);
    $display("2,000 cycles from every tile's first distance (edges %0d to %0d), list filling included: %0.1f per 1,000 cycles",
             started_edge, started_edge + 1999, real'(start_sum) * 1000.0 / 2000.0);

    // DROPS
    // Steps multiply, so the crossbar must drop granted steps that a full destination cannot
    // take, and count them.
    ring_read(tile_hop(0), DROPPED_STEPS, value);
    ring_read(TOP, TOP_DROPPED_STEPS, crossbar_dropped);
    $display("dropped steps: %0d in tile 0, %0d in the crossbar", value, crossbar_dropped);
    if (crossbar_dropped == 0) begin
      fail("the crossbar dropped no step in a walk that multiplies steps");
    end
    ring_read(TOP, HOME_DROPPED, home_dropped);
    ring_read(TOP, HOME_DUPLICATES, home_duplicates);
    $display("home queue: %0d inserts dropped, %0d duplicates", home_dropped, home_duplicates);
    if (home_dropped == 0) begin
      fail("the workload left HOME_DROPPED at 0, so its reset is not seen");
    end

    // STOP BY CORE RESET
    // Every status counter clears with the core reset.
    core_reset(16);
    wait_cycles(12);
    if (!ctl_idle || !ctl_qry_ready) begin
      fail("cluster not idle after the core reset");
    end
    ring_expect(TOP, QUERY_STATE, 16'd0, "QUERY_STATE after the core reset");
    ring_expect(TOP, HOME_COUNT, 16'd0, "HOME_COUNT after the core reset");
    ring_expect(TOP, HOME_DROPPED, 16'd0, "HOME_DROPPED after the core reset");
    ring_expect(TOP, HOME_DUPLICATES, 16'd0, "HOME_DUPLICATES after the core reset");
    ring_expect(TOP, TOP_DROPPED_STEPS, 16'd0, "top DROPPED_STEPS after the core reset");
    ring_expect(tile_hop(0), DISTANCES, 16'd0, "tile 0 DISTANCES after the core reset");
    ring_expect(tile_hop(0), DROPPED_STEPS, 16'd0, "tile 0 DROPPED_STEPS after the core reset");

    test_drop_saturation();
  endtask

  // CROSSBAR DROPS TO SATURATION
  // The top's DROPPED_STEPS saturates at 65,535 (interface, top registers). The sustained walk
  // drops under 2 steps a cycle in the crossbar (8 tiles, one step per distance), so the count
  // needs more than 32,768 cycles to get there. It is read over and over: it never falls while
  // the walk goes on, it reaches 65,535 and holds it through the drops that follow, and the core
  // reset clears it.
  localparam int SATURATION_CYCLES = 48000;
  localparam int SATURATION_HOLD_CYCLES = 2000;

  task automatic test_drop_saturation();
    int index;
    longint start;
    longint saturated;
    logic [15:0] value;
    logic [15:0] previous;
    record_history = 1'b0;
    index = add_query("saturation", 32'h0000_0066, walk_seed(16'h0006, 32'h1357_9BDD, 8'd255, BOUND_ALL));
    submit(index);
    start = cycle;
    previous = '0;
    while (previous != 16'hFFFF && cycle < start + SATURATION_CYCLES) begin
      ring_read(TOP, TOP_DROPPED_STEPS, value);
      if (value < previous) begin
        fail($sformatf("top DROPPED_STEPS fell from %0d to %0d while steps were dropped", previous, value));
      end
      previous = value;
    end
    if (previous != 16'hFFFF) begin
      fail($sformatf("top DROPPED_STEPS reached only %0d in %0d cycles", previous, SATURATION_CYCLES));
      return;
    end
    saturated = cycle;
    wait_cycles(SATURATION_HOLD_CYCLES);
    ring_expect(TOP, TOP_DROPPED_STEPS, 16'hFFFF, "top DROPPED_STEPS after more drops");
    $display("saturation: top DROPPED_STEPS read 65,535 %0d cycles after the walk started", saturated - start);
    core_reset(16);
    wait_cycles(12);
    ring_expect(TOP, TOP_DROPPED_STEPS, 16'd0, "top DROPPED_STEPS after the core reset");
  endtask

  // Reads HOME_COUNT back to back. Returns the edge at which the top node answered the first
  // read of a full list, and one at which the list was not yet full: the previous answer's
  // edge less the 6 ring cycles that a snapshot may be old.
  task automatic poll_full(output int full_edge, output int not_full_edge);
    int answer_edge [$];
    int answers;
    int sent;
    full_edge = -1;
    not_full_edge = 0;
    answers = 0;
    sent = 0;
    ring_words.delete();
    // a command is never cut between its header and its data word
    while (full_edge < 0 || sent % 2 == 1) begin
      @(negedge ring_clk);
      if (sent < 4000) begin
        ring_in_valid <= 1'b1;
        if (sent % 2 == 0) begin
          ring_in_data <= {1'b0, 1'b0, 4'(TOP), 2'b00, HOME_COUNT};
        end else begin
          // taken by the top node at the next ring edge, half a ring cycle on
          ring_in_data <= 16'h0000;
          answer_edge.push_back(distance_history.size() - 1 + RING_HALF_CYCLES);
        end
        sent++;
      end
      while (ring_words.size() >= 2 * (answers + 1) && full_edge < 0) begin
        if (ring_words[2 * answers + 1] == 16'd32) begin
          full_edge = answer_edge[answers];
          if (answers > 0) begin
            not_full_edge = answer_edge[answers - 1] - 6 * RING_CORE_CYCLES;
          end
        end
        answers++;
      end
      if (sent >= 4000 && full_edge < 0) begin
        fail("home list never filled");
        finish_bench();
      end
    end

    // let the reads still on the ring come back
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    repeat (24) @(negedge ring_clk);
    ring_words.delete();
  endtask

  // Every distance passes, and every step stays in its own tile, so no tile waits for steps and
  // only the home queue could hold the tiles back: once the list is full, home_bound must keep
  // candidates from doing so.
  task automatic test_bound_all();
    int index;
    int start_sum;
    int held;
    int waited;
    real rate;
    logic [15:0] value;
    use_case_graph = 1'b0;
    local_owner = 1'b1;
    local_root = 32'h2468_ACE5;
    hash_degree = 16;
    abort_on_reset = 1'b1;
    index = add_query("bound_all", 32'h0000_0055, walk_seed(16'h0003, 32'h2468_ACE5, 8'd255, BOUND_ALL));
    submit(index);
    value = 0;
    waited = 0;
    while (value != 32) begin
      ring_read(TOP, HOME_COUNT, value);
      waited++;
      if (waited > 20) begin
        fail("home list never filled");
        finish_bench();
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (distances[t] == 0) begin
        fail($sformatf("tile %0d has not started", t));
      end
    end
    @(posedge core_clk);
    start_sum = total_distances();
    clear_link_use();
    wait_cycles(2000);
    print_link_use("list full");
    rate = real'(total_distances() - start_sum) * 1000.0 / 2000.0;
    held = 0;
    for (int t = 0; t < 8; t++) begin
      held += link_held[t];
    end
    $display("rate with the home list full: %0.1f distances per 1,000 cycles, vector links held %0d cycles",
             rate, held);
    if (rate < 1900.0) begin
      fail("rate with the home list full is below 1,900 distances per 1,000 cycles");
    end
    core_reset(16);
    wait_cycles(12);
  endtask

  // Result lists against the model.
  task automatic test_model();
    string names [$];
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    run_model_queries(model_names, 20000);

    // a bound equal to a distance, and hops at a power of two, through every tile
    names = '{"bound0", "bound1", "bound2", "hops6", "hops7"};
    load_cases("tests/cases/top_races.hex", race_names);
    run_model_queries(names, 20000);
  endtask

  // Sequencer: queries presented during a search and a read-out, seeds presented early, empty
  // lists and ctl_idle after the seed.
  task automatic test_sequencer();
    string names [$];
    names = '{"tree", "none", "small", "bare", "ties", "small"};
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    overlap = 1'b1;
    early_seed = 1'b1;
    cand_ready_pct = 30;
    run_model_queries(names, 30000);
    $display("query beats waited %0d cycles in searches and %0d in read-outs; seeds waited %0d",
             query_waits_in_search, query_waits_in_readout, seed_waits);
    if (query_waits_in_search == 0 || query_waits_in_readout == 0 || seed_waits == 0) begin
      fail("a query beat or seed was not presented early");
    end
    if (idle_after_seed_checks != names.size()) begin
      fail("ctl_idle was not sampled after every seed");
    end

    test_minimum_gap();
    test_paused_load();
  endtask

  // PAUSED QUERY LOAD
  // A tile that has taken part of a query holds it until the last beat, so it is not idle
  // (interface, tile ports: tile_idle). The controller stops after beat 0, then after beat 1,
  // and every tile's STATUS must read busy while the sequencer reads loading.
  task automatic test_paused_load();
    int index;
    int target;
    int hops [$];
    logic [15:0] values [$];
    longint taken [$];
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    overlap = 1'b0;
    early_seed = 1'b0;
    index = find_query("small");
    for (int t = 0; t < 8; t++) begin
      hops.push_back(tile_hop(t));
    end
    for (int pause = 1; pause <= 2; pause++) begin
      target = completed + 1;
      pause_beat = pause;
      submit(index);
      while (load_beat < pause) begin
        @(posedge core_clk);
      end
      ring_expect(TOP, QUERY_STATE, 16'd1, $sformatf("QUERY_STATE with the load paused after beat %0d", pause - 1));
      ring_read_stream(hops, STATUS, values, taken);
      foreach (values[t]) begin
        if (values[t][0]) begin
          fail($sformatf("tile %0d STATUS reads idle with the query load paused after beat %0d", t,
                         pause - 1));
        end
      end
      $display("paused load: every tile busy with the load paused after beat %0d", pause - 1);
      pause_beat = -1;
      wait_completed(target, 8000);
    end
  endtask

  // Revisit after a filter clear, and the threshold's core copy across resets of each side.
  task automatic revisit_query(input int index, input int expected_visits, input int duplicates);
    logic [31:0] vertex;
    vertex = queries[index].revisit;
    submit(index);
    wait_completed(completed + 1, 8000);
    if (!vec_requests.exists(vertex) || vec_requests[vertex] != expected_visits) begin
      fail($sformatf("vertex %08x fetched %0d times, expected %0d", vertex,
                     vec_requests.exists(vertex) ? vec_requests[vertex] : 0, expected_visits));
    end else begin
      $display("vertex %08x fetched %0d times", vertex, expected_visits);
    end
    ring_expect(TOP, HOME_DUPLICATES, 16'(duplicates), "HOME_DUPLICATES");
  endtask

  task automatic test_revisit();
    int index;
    string names [$];
    names.push_back("revisit");
    load_cases("tests/cases/top_revisit.hex", names);
    use_case_graph = 1'b1;
    index = find_query("revisit");

    // Threshold 8 in tile 4: the second visit survives and the home queue drops it.
    ring_write(tile_hop(4), FILTER_THRESHOLD, 16'd8);
    ring_expect(tile_hop(4), FILTER_THRESHOLD, 16'd8, "tile 4 FILTER_THRESHOLD");
    revisit_query(index, 2, 1);

    // Core reset after one write: the ring sends the threshold again.
    core_reset(16);
    repeat (40) @(posedge ring_clk);
    ring_expect(tile_hop(4), FILTER_THRESHOLD, 16'd8, "tile 4 FILTER_THRESHOLD after core reset");
    revisit_query(index, 2, 1);

    // Core reset after two writes.
    ring_write(tile_hop(4), FILTER_THRESHOLD, 16'd8);
    core_reset(16);
    repeat (40) @(posedge ring_clk);
    revisit_query(index, 2, 1);

    // Ring reset: the default threshold reaches the core and the revisit disappears.
    ring_reset(4);
    repeat (40) @(posedge ring_clk);
    ring_expect(tile_hop(4), FILTER_THRESHOLD, 16'd256, "tile 4 FILTER_THRESHOLD after ring reset");
    revisit_query(index, 1, 1);

    test_threshold_timing();
    test_equal_keys();
  endtask

  // Core reset in mid-traffic with bank responses outstanding, then a query presented from the
  // first cycle after the reset.
  task automatic test_core_reset();
    int index;
    int waited;
    int base [8];
    longint released;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b0;
    bank_latency = '{default: 12};
    abort_on_reset = 1'b1;
    index = add_query("traffic", 32'h0000_0099, walk_seed(16'h0002, 32'h0BAD_F00D, 8'd255, BOUND_ALL));
    submit(index);
    wait_cycles(1000);
    waited = 0;
    while (!(vector_open[2] && outstanding[2] > 2)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("no tile with a vector half sent and requests outstanding");
        finish_bench();
      end
    end
    $display("core reset at cycle %0d with %0d, %0d, %0d requests outstanding at tiles 0 to 2",
             cycle, outstanding[0], outstanding[1], outstanding[2]);
    @(posedge core_clk);
    core_rst_n <= #(drive_delay_ns) 1'b0;
    wait_cycles(2);
    for (int t = 0; t < 8; t++) begin
      base[t] = distances[t];
    end
    abort_on_reset = 1'b0;
    use_case_graph = 1'b1;
    bank_latency = '{default: 4};
    submit(find_query("tree"));
    wait_cycles(14);
    core_rst_n <= #(drive_delay_ns) 1'b1;
    released = cycle;
    waited = 0;
    while (first_beat_edge < released) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100) begin
        fail("query beat 0 not accepted within 100 cycles of the reset");
        finish_bench();
      end
    end
    $display("query beat 0 presented from the first cycle after core_rst_n rose, accepted %0d cycles later",
             first_beat_edge - released);
    wait_completed(1, 8000);
    ring_expect(TOP, QUERIES_DONE, 16'd1, "QUERIES_DONE after the core reset");
    ring_expect(TOP, QUERY_STATE, 16'd0, "QUERY_STATE");
    for (int t = 0; t < 8; t++) begin
      ring_expect(tile_hop(t), DISTANCES, 16'(distances[t] - base[t]),
                  $sformatf("tile %0d DISTANCES since the core reset", t));
    end

    test_status_after_reset();
    test_status_phases();
  endtask

  // STATUS AFTER SHORT CORE RESETS
  // A status read returns a snapshot at most 6 ring cycles old (specification, section
  // Crossings). Across a core reset a node keeps the snapshot taken before it until the first
  // one after it, so a read may return the state from before the reset, or one at most 6 ring
  // cycles old. Each node is read back to back across six one-cycle core resets in mid-search.
  // The query starts again from the first cycle after each reset, and its seed's tile has its
  // vector responses held, so that tile stays busy from the seed's arrival until the next reset.
  // A tile may read idle (the top QUERY_STATE idle) only within 6 ring cycles of a time when it
  // was idle: from a reset until the seed reaches the tile, or until the sequencer takes beat 0.
  // A snapshot taken as the reset ends shows only when the status handshake stood at the right
  // phase, which the ports do not show, so the gap between resets grows by 17 core cycles each
  // time to move the resets and the reads across it.
  localparam int STATUS_AGE_CYCLES = 6 * RING_CORE_CYCLES + 2;
  localparam int SEED_TO_TILE = 6;                      // seed accept, seen at the falling edge, to the input queue
  localparam int BEAT_TO_STATE = 4;                     // beat 0 accept to the sequencer's state
  localparam int RESET_TRIALS = 6;
  localparam int RESET_SPACING = 11 * RING_CORE_CYCLES;
  localparam int STREAM_READS = 41;

  task automatic test_status_after_reset();
    int index;
    int tile;
    int lead_reset;
    int lead_stream;
    int seeds_before;
    longint idle_from [$];
    longint idle_to [$];
    int hops [$];
    logic [15:0] values [$];
    longint taken [$];
    use_case_graph = 1'b0;
    hash_degree = 16;
    bank_latency = '{default: 4};
    abort_on_reset = 1'b1;
    for (int hop = 0; hop < 9; hop++) begin
      tile = (hop == TOP) ? 3 : hop - 1;
      vec_hold[tile] = 1'b1;
      index = add_query($sformatf("status after reset, hop %0d", hop), 32'h0000_00E0 + 32'(hop),
                        walk_seed(16'h00E0 + 16'(hop), 32'h00E0_0E00 + 32'(8 * hop) + 32'(tile),
                                  8'd255, BOUND_ALL));
      idle_from.delete();
      idle_to.delete();
      seeds_before = seeds_accepted;
      idle_from.push_back(cycle);
      submit(index);
      wait (seeds_accepted > seeds_before);
      idle_to.push_back((hop == TOP) ? first_beat_edge + BEAT_TO_STATE : seed_edge + SEED_TO_TILE);
      wait_cycles(60);

      // the node takes its first read about 5 ring cycles after the first reset
      lead_reset = (hop > 5) ? hop - 5 : 0;
      lead_stream = (hop < 5) ? 5 - hop : 0;
      fork
        begin
          repeat (lead_reset) @(negedge ring_clk);
          for (int trial = 0; trial < RESET_TRIALS; trial++) begin
            longint reset_cycle;
            seeds_before = seeds_accepted;
            core_reset(1);
            reset_cycle = cycle;
            idle_from.push_back(reset_cycle - 1);
            wait (core_rst_n === 1'b1);
            submit(index);
            wait (seeds_accepted > seeds_before);
            idle_to.push_back((hop == TOP) ? first_beat_edge + BEAT_TO_STATE : seed_edge + SEED_TO_TILE);
            while (cycle < reset_cycle + RESET_SPACING + 17 * trial) begin
              @(posedge core_clk);
            end
          end
        end
        begin
          hops.delete();
          repeat (STREAM_READS) hops.push_back(hop);
          repeat (lead_stream) @(negedge ring_clk);
          ring_read_stream(hops, (hop == TOP) ? QUERY_STATE : STATUS, values, taken);
        end
      join

      foreach (values[k]) begin
        bit idle;
        bit allowed;
        idle = (hop == TOP) ? (values[k] == 16'd0) : values[k][0];
        allowed = 1'b0;
        foreach (idle_from[n]) begin
          if (taken[k] >= idle_from[n] && taken[k] <= idle_to[n] + STATUS_AGE_CYCLES) begin
            allowed = 1'b1;
          end
        end
        if (idle && !allowed) begin
          fail($sformatf("hop %0d reads idle at cycle %0d, more than 6 ring cycles after it was last idle",
                         hop, taken[k]));
        end
      end
      $display("status after short core resets, hop %0d: %0d reads, %0d resets", hop, values.size(),
               RESET_TRIALS);
      core_reset(4);
      vec_hold[tile] = 1'b0;
      wait_cycles(20);
    end
  endtask

  // STATUS ACROSS A CORE RESET AT EVERY HANDSHAKE PHASE
  // The status handshake takes a snapshot every 3 ring cycles (36 core cycles) and restarts on a
  // ring edge after the exchange of each core reset. A reset on a ring edge is therefore followed
  // by a second one at a handshake phase set by the ring cycles j and core cycles d between them,
  // and j = 0 to 2 with d = 0 to 11 reach all 36 phases, at every node in turn. A query load
  // paused after beat 0 is held throughout, and the controller starts it again after each reset,
  // so every node is busy (the top loading) except from a reset until beat 0 reaches it. No
  // snapshot is taken between a core reset and the end of its exchange (specification, section
  // Crossings), which lasts at least until the ring side has seen the report through its
  // synchroniser (2 ring edges) and the core side the answer through its own (2 core edges): 18
  // core cycles from the reset at the port, whose reset reaches the nodes 4 cycles later. A node
  // that is busy again by then has no snapshot to show idle, so it must never read idle. Each
  // node is read back to back for the whole of its sweep.
  localparam int PHASE_SETTLE_RING = 8;                  // ring cycles from the first reset to the second
  localparam int PHASE_OBSERVE_RING = 9;                 // ring cycles after the second reset
  localparam int FIRST_SNAPSHOT = 4 + RING_CORE_CYCLES + 2;
  localparam int BEAT_TO_TILE = 4;                       // beat 0 accept to the tile's registered idle

  longint beat0_edges [$];

  always @(first_beat_edge) begin
    beat0_edges.push_back(first_beat_edge);
  end

  // A one-cycle reset reaches the ports 4 cycles after core_rst_n falls, so beat 0 is held back
  // until then, or the cluster would take it and lose it in its own reset.
  task automatic phase_reset(ref longint resets [$]);
    pause_beat = 0;
    core_reset(1);
    resets.push_back(cycle);
    fork
      begin
        wait_cycles(5);
        pause_beat = 1;
      end
    join_none
  endtask

  task automatic test_status_phases();
    int index;
    int hops [$];
    logic [15:0] values [$];
    longint taken [$];
    longint resets [$];
    int idle_reads;
    int strict_resets;
    int longest_idle;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    overlap = 1'b0;
    early_seed = 1'b0;
    abort_on_reset = 1'b0;
    index = find_query("small");
    pause_beat = 1;
    submit(index);
    while (load_beat < 1) begin
      @(posedge core_clk);
    end
    repeat (8) @(negedge ring_clk);

    for (int hop = 0; hop < 9; hop++) begin
      resets.delete();
      beat0_edges.delete();
      hops.delete();
      repeat (18 * (2 + PHASE_SETTLE_RING + PHASE_OBSERVE_RING + 1)) hops.push_back(hop);
      fork
        begin
          for (int j = 0; j < 3; j++) begin
            for (int d = 0; d < 12; d++) begin
              @(posedge ring_clk);
              phase_reset(resets);
              repeat (PHASE_SETTLE_RING + j) @(posedge ring_clk);
              repeat (d) @(posedge core_clk);
              phase_reset(resets);
              repeat (PHASE_OBSERVE_RING) @(posedge ring_clk);
            end
          end
        end
        begin
          ring_read_stream(hops, (hop == TOP) ? QUERY_STATE : STATUS, values, taken);
        end
      join

      // busy again from beat 0 of the restarted load
      idle_reads = 0;
      strict_resets = 0;
      longest_idle = 0;
      foreach (resets[n]) begin
        longint busy;
        busy = -1;
        foreach (beat0_edges[b]) begin
          if (busy < 0 && beat0_edges[b] > resets[n]) begin
            busy = beat0_edges[b] + ((hop == TOP) ? BEAT_TO_STATE : BEAT_TO_TILE);
          end
        end
        if (busy < 0) begin
          fail($sformatf("hop %0d: the query load did not start again after the reset at cycle %0d", hop, resets[n]));
          busy = resets[n] + 1000;
        end
        if (busy - resets[n] > longest_idle) begin
          longest_idle = int'(busy - resets[n]);
        end
        if (busy < resets[n] + FIRST_SNAPSHOT) begin
          strict_resets++;
        end
        resets[n] = (busy < resets[n] + FIRST_SNAPSHOT) ? -1 : busy;
      end
      foreach (values[k]) begin
        bit idle;
        bit allowed;
        idle = (hop == TOP) ? (values[k] == 16'd0) : values[k][0];
        allowed = 1'b0;
        foreach (resets[n]) begin
          if (resets[n] >= 0 && taken[k] <= resets[n] + STATUS_AGE_CYCLES) begin
            allowed = 1'b1;
          end
        end
        if (idle) begin
          idle_reads++;
          if (!allowed) begin
            fail($sformatf("hop %0d reads idle at cycle %0d, in a core reset sweep where no snapshot can show it idle",
                           hop, taken[k]));
          end
        end
      end
      $display("status at every handshake phase, hop %0d: %0d reads, %0d idle, %0d of %0d resets with the node busy within %0d cycles (at most %0d)",
               hop, values.size(), idle_reads, strict_resets, resets.size(), FIRST_SNAPSHOT, longest_idle);
    end
    pause_beat = -1;
    core_reset(4);
    wait_cycles(20);
  endtask

  // Core reset in every sequencer state; the controller starts the query again from beat 0.
  typedef enum int {AFTER_BEATS, SEED_WAITING, AFTER_SEED, READOUT_WAITING, AFTER_ENTRIES} restart_point_t;

  task automatic restart_case(input int index, input restart_point_t point, input int value,
                              input string what);
    int target;
    int waited;
    logic [15:0] state;
    target = completed + 1;
    if (point == SEED_WAITING) begin
      seed_hold = 1'b1;
    end
    if (point == READOUT_WAITING) begin
      cand_hold = 1'b1;
    end
    submit(index);
    waited = 0;
    forever begin
      @(posedge core_clk);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("restart case %s never reached", what));
        finish_bench();
      end
      if (point == AFTER_BEATS && beats_accepted >= value) break;
      if (point == SEED_WAITING && load_beat == 4) break;
      if (point == AFTER_SEED && seeds_accepted > 0 && seed_edge > 0 && cycle >= seed_edge + value
          && submitted.size() > 0) break;
      if (point == READOUT_WAITING && ctl_cand_valid) break;
      if (point == AFTER_ENTRIES && received.size() >= value) break;
    end
    if (point == SEED_WAITING) begin
      ring_read(TOP, QUERY_STATE, state);
      if (state != 1) begin
        fail($sformatf("QUERY_STATE %0d while the seed waits, expected 1 (loading)", state));
      end
    end
    if (point == READOUT_WAITING) begin
      ring_read(TOP, QUERY_STATE, state);
      if (state != 5) begin
        fail($sformatf("QUERY_STATE %0d while the first entry waits, expected 5 (read-out)", state));
      end
    end
    $display("restart: core reset %s (cycle %0d)", what, cycle);
    @(posedge core_clk);
    core_rst_n <= #(drive_delay_ns) 1'b0;
    seed_hold = 1'b0;
    cand_hold = 1'b0;
    wait_cycles(12);
    core_rst_n <= #(drive_delay_ns) 1'b1;
    wait_completed(target, 8000);
  endtask

  task automatic test_restart();
    int index;
    int readout_delay;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    index = find_query("small");

    // Reference run for the search's length.
    seed_edge = 0;
    submit(index);
    wait_completed(1, 8000);
    readout_delay = int'(first_valid_edge - seed_edge);
    $display("reference: read-out starts %0d cycles after the seed", readout_delay);

    restart_case(index, AFTER_BEATS, 1, "loading, after beat 0");
    restart_case(index, AFTER_BEATS, 3, "loading, after beat 2");
    restart_case(index, SEED_WAITING, 0, "loading, seed waiting");
    for (int offset = 1; offset <= 4; offset++) begin
      seed_edge = 0;
      restart_case(index, AFTER_SEED, offset, $sformatf("seeded, %0d cycles after the seed", offset));
    end
    seed_edge = 0;
    restart_case(index, AFTER_SEED, readout_delay / 2, "running");
    for (int offset = readout_delay - 12; offset <= readout_delay; offset++) begin
      seed_edge = 0;
      restart_case(index, AFTER_SEED, offset, $sformatf("near done, %0d cycles after the seed", offset));
    end
    restart_case(index, READOUT_WAITING, 0, "read-out, first entry waiting");
    restart_case(index, AFTER_ENTRIES, 3, "read-out, after 3 entries");
    seed_edge = 0;
    submit(index);
    wait_completed(completed + 1, 8000);
    if (int'(first_valid_edge - seed_edge) != readout_delay) begin
      $display("note: read-out now starts %0d cycles after the seed", first_valid_edge - seed_edge);
    end
  endtask

  // Ring reset alone, in mid-traffic and mid-command, and the first command after it.
  task automatic test_ring_reset();
    string names [$];
    int target;
    int first;
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit answered;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    ring_write(tile_hop(2), FILTER_THRESHOLD, 16'd496);
    ring_expect(tile_hop(2), FILTER_THRESHOLD, 16'd496, "tile 2 FILTER_THRESHOLD");

    // Mid-traffic: the core keeps searching on its copy.
    target = completed + 1;
    submit(find_query("deep"));
    wait (seeds_accepted > 0);
    wait_cycles(20);
    ring_reset(6);
    wait_completed(target, 8000);

    // First command after the reset ends.
    first = -1;
    for (int delay = 0; delay <= 8 && first < 0; delay++) begin
      ring_reset(4);
      repeat (delay) @(negedge ring_clk);
      ring_command(1'b0, tile_hop(7), FILTER_THRESHOLD, 16'h0000, header_back, data_back, answered);
      if (answered && header_back[14]) begin
        first = delay;
        if (data_back != 16'd256) begin
          fail($sformatf("tile 7 FILTER_THRESHOLD %0d after ring reset, expected 256", data_back));
        end
      end else begin
        repeat (24) @(posedge ring_clk);
      end
    end
    if (first < 0) begin
      fail("no ring command answered within 8 ring cycles of the reset ending");
    end else begin
      $display("first ring command answered when sent %0d ring cycles after ring_rst_n rose", first);
    end
    ring_expect(tile_hop(2), FILTER_THRESHOLD, 16'd256, "tile 2 FILTER_THRESHOLD after ring reset");

    // Mid-command: a write header reaches tile 0, which then waits for its data word; the
    // reset comes instead, and the next command must be read as a header.
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b1, 1'b0, 4'(tile_hop(0)), 2'b00, FILTER_THRESHOLD};
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (24) @(negedge ring_clk);
    ring_expect(tile_hop(0), FILTER_THRESHOLD, 16'd256, "tile 0 FILTER_THRESHOLD after a cut command");
    ring_expect(tile_hop(5), FILTER_THRESHOLD, 16'd256, "tile 5 FILTER_THRESHOLD");
    names.push_back("small");
    run_model_queries(names, 8000);

    test_thresholds();

    // reset values before the first snapshot, also a run of its own
    test_status_reset();
  endtask

  // STATUS RESET VALUES
  // Every tile's STATUS resets to 1 and its DISTANCES to 0, the top's QUERY_STATE and
  // QUERIES_DONE to 0 (interface, section Ring registers), and status reads return the reset
  // values until the first snapshot after a ring reset (specification, section Crossings). After
  // a query has run, the tiles are busy with a query load paused after beat 0 and the sequencer
  // reads loading when a core reset begins. A ring reset follows inside it, and every node is
  // read from the first command allowed while the core reset is held, so no snapshot can land
  // and one kept from before the resets would show. The tiles are read again in the first ring
  // cycles after the core reset ends, idle, and after ring resets of the idle cluster.
  localparam int STATUS_RING_RESETS [3] = '{6, 2, 1};

  task automatic status_stream_expect(input int hops [$], input logic [7:0] address, input string name,
                                      input logic [15:0] expected, input string when);
    logic [15:0] values [$];
    longint taken [$];
    string wrong;
    ring_read_stream(hops, address, values, taken);
    wrong = "";
    foreach (values[k]) begin
      if (values[k] !== expected) begin
        wrong = {wrong, (hops[k] == TOP) ? " top" : $sformatf(" tile %0d", hops[k] - 1),
                 $sformatf(" reads %0d,", values[k])};
      end
    end
    if (wrong != "") begin
      fail($sformatf("%s %s:%s its reset value is %0d", name, when, wrong, expected));
    end
  endtask

  task automatic test_status_reset();
    int index;
    int hops [$];
    int top_hop [$];
    logic [15:0] values [$];
    longint taken [$];
    string names [$];
    string when;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    overlap = 1'b0;
    early_seed = 1'b0;
    abort_on_reset = 1'b1;
    index = find_query("small");
    names.push_back("small");
    for (int t = 0; t < 8; t++) begin
      hops.push_back(tile_hop(t));
    end
    top_hop.push_back(TOP);

    foreach (STATUS_RING_RESETS[n]) begin
      // counts away from 0, then every tile busy
      run_model_queries(names, 8000);
      pause_beat = 1;
      submit(index);
      while (load_beat < 1) begin
        @(posedge core_clk);
      end
      repeat (8) @(negedge ring_clk);
      ring_read_stream(hops, STATUS, values, taken);
      foreach (values[t]) begin
        if (values[t][0]) begin
          fail($sformatf("tile %0d STATUS reads idle before the resets, so a snapshot from before them would not show", t));
        end
      end

      // ring reset inside a held core reset
      @(posedge core_clk);
      core_rst_n <= #(drive_delay_ns) 1'b0;
      wait_cycles(8);
      ring_reset(STATUS_RING_RESETS[n]);
      repeat (7) @(negedge ring_clk);
      when = $sformatf("after a %0d-cycle ring reset, core reset held", STATUS_RING_RESETS[n]);
      status_stream_expect(hops, STATUS, "STATUS", 16'd1, when);
      status_stream_expect(hops, DISTANCES, "DISTANCES", 16'd0, when);
      status_stream_expect(top_hop, QUERY_STATE, "QUERY_STATE", 16'd0, when);
      status_stream_expect(top_hop, QUERIES_DONE, "QUERIES_DONE", 16'd0, when);
      repeat (12) @(negedge ring_clk);
      status_stream_expect(hops, STATUS, "STATUS", 16'd1, {"later ", when});

      // release, then the idle tiles at once
      pause_beat = -1;
      @(posedge core_clk);
      core_rst_n <= #(drive_delay_ns) 1'b1;
      status_stream_expect(hops, STATUS, "STATUS", 16'd1,
                           $sformatf("as the core reset that held a %0d-cycle ring reset ends", STATUS_RING_RESETS[n]));
      repeat (24) @(negedge ring_clk);
    end

    // idle cluster, the first command allowed after each ring reset
    foreach (STATUS_RING_RESETS[n]) begin
      ring_reset(STATUS_RING_RESETS[n]);
      repeat (7) @(negedge ring_clk);
      status_stream_expect(hops, STATUS, "STATUS", 16'd1,
                           $sformatf("first after a %0d-cycle ring reset of the idle cluster", STATUS_RING_RESETS[n]));
      repeat (24) @(negedge ring_clk);
    end
    $display("status reset values: every tile read after %0d ring resets inside a core reset and %0d of the idle cluster",
             $size(STATUS_RING_RESETS), $size(STATUS_RING_RESETS));
  endtask

  // Adjacency stalled while vectors flow, and the reverse, on a 64-id list.
  task automatic test_stall_adjacency();
    int index;
    int target;
    int base;
    int start_count;
    int waited;
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    index = find_query("wide");

    // Adjacency held after 4 beats: the 8 queued neighbours still get their vectors.
    target = completed + 1;
    base = adj_beats[6];
    submit(index);
    waited = 0;
    while (adj_beats[6] < base + 4) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail("adjacency list of the wide query not started");
        finish_bench();
      end
    end
    adj_hold[6] = 1'b1;
    start_count = vec_beats[6];
    wait_cycles(200);
    $display("adjacency held 200 cycles: %0d vector beats consumed meanwhile", vec_beats[6] - start_count);
    if (vec_beats[6] - start_count < 32) begin
      fail("vector responses stopped while the adjacency response was held");
    end
    adj_hold[6] = 1'b0;
    wait_completed(target, 8000);
    if (!adj_ready_fell[6]) begin
      fail("a full neighbour queue never held the adjacency link of the 64-id list");
    end

    // Vectors held: the adjacency list still comes in until the neighbour queue is full.
    target = completed + 1;
    base = adj_beats[6];
    submit(index);
    waited = 0;
    while (adj_beats[6] < base + 2) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail("adjacency list of the wide query not started");
        finish_bench();
      end
    end
    vec_hold[6] = 1'b1;
    start_count = adj_beats[6];
    wait_cycles(150);
    $display("vectors held 150 cycles: %0d adjacency beats consumed meanwhile", adj_beats[6] - start_count);
    if (adj_beats[6] - start_count < 4) begin
      fail("adjacency responses stopped while the vector response was held");
    end
    vec_hold[6] = 1'b0;
    wait_completed(target, 8000);

    // Every tile's adjacency held in turns during a three-level walk.
    target = completed + 1;
    submit(find_query("deep"));
    while (completed < target) begin
      for (int t = 0; t < 8; t++) begin
        adj_hold[t] = (((cycle / 64) + t) % 3 == 0);
      end
      @(posedge core_clk);
    end
    adj_hold = '{default: 1'b0};

    // Grant order at one destination, and a destination flooded while its links stall.
    load_cases("tests/cases/top_races.hex", race_names);
    test_grant_order();
    test_bursts();
    flood_case("credit", 5, STALL_ADJACENCY, 500, 1'b0);
    flood_case("progress", 5, STALL_BOTH, 300, 1'b0);
    flood_case("crowd", 2, NO_STALL, 0, 1'b1);
  endtask

  // Random back-pressure on every bank link and on ctl_cand_ready, in two draws one after the
  // other: +seed and the next seed, which also overlaps queries and presents seeds early.
  task automatic backpressure_draw();
    logic [31:0] state;
    state = random_seed ^ 32'h51ED270B;
    for (int t = 0; t < 8; t++) begin
      bank_latency[t] = 1 + int'(next_random(state) % 12);
    end
    overlap = random_seed[1];
    early_seed = random_seed[1];
    $display("back-pressure draw of seed %0d", random_seed);
    run_model_queries(model_names, 40000);
  endtask

  task automatic test_backpressure();
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    request_stall_pct = 30;
    response_gap_pct = 30;
    mask_hole_pct = 20;
    cand_ready_pct = 40;
    backpressure_draw();
    random_seed = random_seed + 32'd1;
    controller_random = 32'h1234567 ^ (random_seed * 32'h2545F491);
    backpressure_draw();
  endtask

  // Status registers of the top and a tile, and a threshold write.
  task automatic test_ring();
    string names [$];
    int index;
    logic [15:0] value;
    logic [15:0] header_back;
    logic [15:0] data_back;
    bit answered;
    int base [8];
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    index = find_query("small");

    ring_expect(TOP, QUERY_STATE, 16'd0, "QUERY_STATE after reset");
    ring_expect(tile_hop(3), STATUS, 16'd1, "tile 3 STATUS after reset");
    ring_expect(tile_hop(3), FILTER_THRESHOLD, 16'd256, "tile 3 FILTER_THRESHOLD after reset");

    // Read-out held: the state and the list's length are visible.
    for (int t = 0; t < 8; t++) begin
      base[t] = distances[t];
    end
    cand_hold = 1'b1;
    submit(index);
    wait (ctl_cand_valid);
    ring_expect(TOP, QUERY_STATE, 16'd5, "QUERY_STATE with the read-out held");
    ring_expect(TOP, HOME_COUNT, 16'(queries[index].expected_count), "HOME_COUNT with the read-out held");
    ring_expect(tile_hop(3), STATUS, 16'd1, "tile 3 STATUS after the search");
    cand_hold = 1'b0;
    wait_completed(1, 8000);
    ring_expect(TOP, QUERIES_DONE, 16'd1, "QUERIES_DONE");
    ring_expect(TOP, HOME_COUNT, 16'd0, "HOME_COUNT after the read-out");
    ring_expect(TOP, HOME_DUPLICATES, 16'd0, "HOME_DUPLICATES");
    ring_expect(TOP, HOME_DROPPED, 16'd0, "HOME_DROPPED");
    ring_expect(TOP, TOP_DROPPED_STEPS, 16'd0, "top DROPPED_STEPS");
    for (int t = 0; t < 8; t++) begin
      ring_expect(tile_hop(t), DISTANCES, 16'(distances[t] - base[t]), $sformatf("tile %0d DISTANCES", t));
      ring_expect(tile_hop(t), DROPPED_STEPS, 16'd0, $sformatf("tile %0d DROPPED_STEPS", t));
      ring_expect(tile_hop(t), STATUS, 16'd1, $sformatf("tile %0d STATUS", t));
    end

    // Unused addresses, status writes and a header that names no node.
    ring_expect(TOP, 8'h00, 16'd0, "top address 0x00 (unused)");
    ring_expect(tile_hop(3), 8'h85, 16'd0, "tile 3 address 0x85 (unused)");
    ring_write(tile_hop(7), DISTANCES, 16'h1234);
    ring_expect(tile_hop(7), DISTANCES, 16'(distances[7] - base[7]), "tile 7 DISTANCES after a write");
    ring_command(1'b0, 9, FILTER_THRESHOLD, 16'hBEEF, header_back, data_back, answered);
    if (!answered || header_back[14] || data_back != 16'hBEEF) begin
      fail($sformatf("a header for hop 9 came back as %04x %04x", header_back, data_back));
    end

    // A key equal to home_bound goes home and is dropped there.
    ring_read(TOP, HOME_DROPPED, value);
    names.push_back("drop");
    run_model_queries(names, 8000);
    names.delete();
    ring_read(TOP, HOME_DROPPED, data_back);
    if (data_back == value) begin
      fail("HOME_DROPPED did not count the key equal to home_bound");
    end else begin
      $display("ring: HOME_DROPPED rose from %0d to %0d", value, data_back);
    end

    // Threshold write reaches one tile only.
    ring_write(tile_hop(5), FILTER_THRESHOLD, 16'h02AB);
    ring_expect(tile_hop(5), FILTER_THRESHOLD, 16'h02AB, "tile 5 FILTER_THRESHOLD");
    ring_expect(tile_hop(4), FILTER_THRESHOLD, 16'd256, "tile 4 FILTER_THRESHOLD");
    ring_expect(tile_hop(6), FILTER_THRESHOLD, 16'd256, "tile 6 FILTER_THRESHOLD");
    names.push_back("tree");
    run_model_queries(names, 8000);

    // Commands with idle ring cycles between header and data word, at every tile.
    for (int tile = 0; tile < 8; tile++) begin
      ring_gap = 1 + tile % 3;
      ring_write(tile_hop(tile), FILTER_THRESHOLD, 16'(300 + tile));
      ring_expect(tile_hop(tile), FILTER_THRESHOLD, 16'(300 + tile),
                  $sformatf("tile %0d FILTER_THRESHOLD written and read with %0d idle ring cycles inside",
                            tile, ring_gap));
    end
    ring_gap = 0;
  endtask

  // THRESHOLD TIMING
  // With no transfer outstanding, a ring write reaches a tile's core copy of FILTER_THRESHOLD
  // within 1 ring and 3 core cycles (specification, section Crossings). Tile 4's filter is
  // filled with 60 ids, and a list of 20 beats that revisit 40 of them is held at the bank
  // until shortly before a write of 40 reaches tile 4's node. The copy clears the filter one
  // cycle after it changes, so the first revisit beat that survives dates the copy. This relies
  // on the pipeline (bank slice, tile port register, a decision two cycles later, the clear one
  // cycle after the copy), which puts the first surviving beat at the bank port at most 12
  // edges after the first core edge that follows tile 4's node taking the data word. The
  // write is made at three ring phases, so a transfer that is never due cannot hide in all.
  localparam int PROBE_LIMIT = 12;
  localparam int PROBE_FILL = 60;
  localparam int PROBE_BEATS = 20;
  localparam int PROBE_THRESHOLD = 40;
  localparam logic [31:0] PROBE_ROOT = 32'h0C00_0004;   // owned by tile 4
  localparam logic [31:0] PROBE_LIST = 32'h0C00_000C;   // owned by tile 4
  longint ring_count = 0;
  int probe_adj_cycles [$];

  always @(negedge ring_clk) begin
    ring_count <= ring_count + 1;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && bank_adj_valid[4] && bank_adj_ready[4]) begin
      probe_adj_cycles.push_back(int'(cycle));
    end
  end

  function automatic void define_list(input logic [31:0] vertex, input logic [31:0] ids [$]);
    case_offset[vertex] = case_words.size();
    case_words.push_back(vertex);
    case_words.push_back(vertex);
    case_words.push_back(ids.size());
    foreach (ids[k]) begin
      case_words.push_back(ids[k]);
    end
  endfunction

  task automatic threshold_timing(input int phase, input longint first_write, output longint written);
    logic [31:0] fill [$];
    logic [31:0] probe [$];
    int index;
    int target;
    int base;
    int first_beat;
    int survived;
    int write_edge;
    int delay;
    for (int k = 0; k < PROBE_FILL - 1; k++) begin
      int offset;
      offset = k % 7;
      fill.push_back(32'h0D00_0000 + 32'(8 * k) + 32'(offset < 4 ? offset : offset + 1));
    end
    for (int k = 0; k < 2 * PROBE_BEATS; k++) begin
      probe.push_back(fill[k]);
    end
    fill.push_front(PROBE_LIST);
    define_list(PROBE_ROOT, fill);
    define_list(PROBE_LIST, probe);
    index = add_query("threshold timing", 32'h0000_0C0C, walk_seed(16'h0C0C, PROBE_ROOT, 8'd1, BOUND_ALL));
    target = completed + 1;

    // fill, with the list of the second step held
    adj_budget[4] = PROBE_FILL / 2;
    base = vec_beats[4];
    submit(index);
    while (vec_beats[4] < base + 4 * PROBE_FILL) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    first_beat = probe_adj_cycles.size();

    // the write, at the wanted ring phase
    while (first_write >= 0 && (ring_count - first_write) % 3 != longint'(phase)) begin
      @(negedge ring_clk);
    end
    ring_words.delete();
    @(negedge ring_clk);
    written = ring_count;
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b1, 1'b0, 4'(tile_hop(4)), 2'b00, FILTER_THRESHOLD};
    @(negedge ring_clk);
    ring_in_data <= 16'(PROBE_THRESHOLD);
    // taken by tile 4's node at the ring edge 5.5 ring cycles on
    write_edge = int'(cycle) + (RING_HALF_CYCLES + 5 * RING_CORE_CYCLES);
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    while (cycle < write_edge - 8) begin
      @(posedge core_clk);
    end
    adj_budget[4] = -1;
    wait_completed(target, 8000);

    // first revisit beat with both ids fetched again
    survived = -1;
    for (int beat = PROBE_BEATS - 1; beat >= 0; beat--) begin
      if (vec_requests.exists(probe[2 * beat]) && vec_requests[probe[2 * beat]] == 2
          && vec_requests[probe[2 * beat + 1]] == 2) begin
        survived = beat;
      end
    end
    if (survived < 0) begin
      fail($sformatf("threshold timing, phase %0d: no revisit beat survived within %0d beats of the write",
                     phase, PROBE_BEATS));
    end else if (survived == 0) begin
      fail($sformatf("threshold timing, phase %0d: the first revisit beat survived, so the clear is not dated",
                     phase));
    end else begin
      delay = probe_adj_cycles[first_beat + survived] - write_edge;
      $display("threshold timing, phase %0d: first surviving revisit beat taken %0d edges after the write (limit %0d)",
               phase, delay, PROBE_LIMIT);
      if (delay > PROBE_LIMIT) begin
        fail($sformatf("threshold timing, phase %0d: the copy changed %0d edges after the write, limit %0d",
                       phase, delay, PROBE_LIMIT));
      end
    end
    ring_write(tile_hop(4), FILTER_THRESHOLD, 16'd256);
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic test_threshold_timing();
    longint first_write;
    longint written;
    first_write = -1;
    for (int phase = 0; phase < 3; phase++) begin
      threshold_timing(phase, first_write, written);
      if (phase == 0) begin
        first_write = written;
      end
    end
  endtask

  // RACES
  // Cases whose situation needs two events in one cycle name marked vertices. A first run
  // finds the cycle in which each tile takes the last beat of a marked vertex's vector, and a
  // second run delays the vector responses of the earlier tiles by the difference, so that all
  // marked fetches end in the same cycle. The tiles are identical, so their candidates (or
  // steps) then leave in one cycle too. Both runs are checked against the model.
  string race_names [$] = '{"pair0", "pair24", "aba24", "triple8", "pair31", "tie", "gap_full",
                            "gap_next", "credit", "progress", "grant", "burst0", "burst1", "burst2",
                            "burst3", "burst4", "burst5", "burst6", "burst7", "crowd", "bound0",
                            "bound1", "bound2", "hops6", "hops7", "threshold5", "threshold10",
                            "sweep_filter", "threshold_reset"};

  function automatic bit is_marked(input int index, input logic [31:0] vertex);
    for (int k = 0; k < queries[index].mark_count; k++) begin
      if (case_words[queries[index].mark_offset + k] == vertex) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] mark(input int index, input int position);
    return case_words[queries[index].mark_offset + position];
  endfunction

  function automatic int fetches_of(input logic [31:0] vertex);
    int count;
    count = 0;
    foreach (fetch_vertex[k]) begin
      if (fetch_vertex[k] == vertex) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_query(input int index);
    submit(index);
    wait_completed(completed + 1, 8000);
  endtask

  task automatic run_aligned(input string name, output longint meet);
    int index;
    int delay [8];
    bit delayed [8];
    longint latest;
    index = find_query(name);
    vec_delay = '{default: 0};
    run_query(index);
    latest = 0;
    foreach (fetch_vertex[k]) begin
      if (is_marked(index, fetch_vertex[k]) && fetch_cycle[k] > latest) begin
        latest = fetch_cycle[k];
      end
    end
    delay = '{default: 0};
    delayed = '{default: 1'b0};
    foreach (fetch_vertex[k]) begin
      if (is_marked(index, fetch_vertex[k])) begin
        int needed;
        needed = int'(latest - fetch_cycle[k]);
        if (delayed[fetch_tile[k]] && delay[fetch_tile[k]] != needed) begin
          fail($sformatf("race %s: tile %0d fetches two marked vertices %0d cycles apart", name,
                         fetch_tile[k], needed - delay[fetch_tile[k]]));
        end
        delay[fetch_tile[k]] = needed;
        delayed[fetch_tile[k]] = 1'b1;
      end
    end
    vec_delay = delay;
    run_query(index);
    vec_delay = '{default: 0};
    meet = -1;
    foreach (fetch_vertex[k]) begin
      if (is_marked(index, fetch_vertex[k])) begin
        if (meet < 0) begin
          meet = fetch_cycle[k];
        end else if (fetch_cycle[k] != meet) begin
          fail($sformatf("race %s: marked fetch on tile %0d ends in cycle %0d, not %0d; the case no longer meets its timing",
                         name, fetch_tile[k], fetch_cycle[k], meet));
        end
      end
    end
    $display("race %s: marked fetches end together in cycle %0d (vector delays %0d %0d %0d %0d %0d %0d %0d %0d)",
             name, meet, delay[0], delay[1], delay[2], delay[3], delay[4], delay[5], delay[6], delay[7]);
  endtask

  // Equal keys in one cycle and back to back, and a tie with home_bound. The key of each
  // equal-key case is fetched by two or three tiles at once, so it reaches the merge from each
  // of them in one cycle; the merge passes them on in tile order, one insert a cycle (for
  // aba24 the middle tile brings another key in between). Every repeat is a duplicate.
  task automatic test_equal_keys();
    string names [$];
    logic [15:0] duplicates_before;
    logic [15:0] dropped_before;
    int expected;
    longint meet;
    int index;
    int late;
    longint last_other;
    names = '{"pair0", "pair24", "aba24", "triple8", "pair31"};
    load_cases("tests/cases/top_races.hex", race_names);
    use_case_graph = 1'b1;
    ring_read(TOP, HOME_DUPLICATES, duplicates_before);
    ring_read(TOP, HOME_DROPPED, dropped_before);
    expected = 0;
    foreach (names[n]) begin
      index = find_query(names[n]);
      run_aligned(names[n], meet);
      expected += 2 * (fetches_of(mark(index, 0)) - 1);

      // every other key is in the list first, so the marked key lands at its slot
      foreach (fetch_vertex[k]) begin
        if (!is_marked(index, fetch_vertex[k]) && fetch_cycle[k] + 24 > meet) begin
          fail($sformatf("race %s: vertex %08x fetched %0d cycles before the marked keys, too late to be listed first",
                         names[n], fetch_vertex[k], meet - fetch_cycle[k]));
        end
      end
    end

    // The late key must reach its tile after home_bound has fallen to its distance. The list is
    // full about 16 cycles after the last of the 32 fetches, so 24 cycles leave some margin.
    index = find_query("tie");
    run_query(index);
    late = -1;
    last_other = 0;
    foreach (fetch_vertex[k]) begin
      if (is_marked(index, fetch_vertex[k])) begin
        late = k;
      end else if (fetch_cycle[k] > last_other) begin
        last_other = fetch_cycle[k];
      end
    end
    if (late < 0 || fetch_cycle[late] < last_other + 24) begin
      fail("tie: the late key was fetched too soon after the list filled");
    end else begin
      $display("tie: late key fetched %0d cycles after the last of the others",
               fetch_cycle[late] - last_other);
    end
    ring_expect(TOP, HOME_DUPLICATES, duplicates_before + 16'(expected), "HOME_DUPLICATES after the equal-key cases");
    ring_expect(TOP, HOME_DROPPED, dropped_before, "HOME_DROPPED after the equal-key and tie cases");
  endtask

  // Next query at the minimum gap: its beats and seed wait for the first cycle allowed, and
  // every key is above the full list's home_bound that the first query left behind.
  task automatic test_minimum_gap();
    string names [$];
    names = '{"gap_full", "gap_next"};
    load_cases("tests/cases/top_races.hex", race_names);
    use_case_graph = 1'b1;
    overlap = 1'b1;
    early_seed = 1'b1;
    cand_ready_pct = 100;
    run_model_queries(names, 8000);
    if (beat0_after_final != 1) begin
      fail($sformatf("gap_next beat 0 taken %0d cycles after the final read-out transfer, not 1",
                     beat0_after_final));
    end else begin
      $display("gap_next: beat 0 taken in the cycle after the final read-out transfer");
    end
  endtask

  // Flooded destination: tiles send one tile walk steps, while its adjacency link, or its
  // adjacency and vector links, may be stalled. Every step made is delivered (its list is
  // requested) or dropped, in the crossbar or at a full output queue, so a step lost or
  // repeated anywhere on the way shows. Counters start from a core reset.
  typedef enum int {NO_STALL, STALL_ADJACENCY, STALL_BOTH} stall_t;

  task automatic flood_case(input string name, input int destination, input stall_t stall,
                            input int hold_cycles, input bit every_tile_drops);
    int index;
    int target;
    int seen;
    int waited;
    int base;
    logic [15:0] value;
    logic [15:0] crossbar_dropped;
    int tile_dropped [8];
    int dropped;
    core_reset(16);
    wait_cycles(16);
    index = find_query(name);
    target = completed + 1;
    relax_lists = 1'b1;
    base = adj_beats[destination];
    if (stall == STALL_ADJACENCY) begin
      adj_hold[destination] = 1'b1;
    end
    submit(index);
    if (stall == STALL_BOTH) begin
      waited = 0;
      while (adj_beats[destination] == base) begin
        @(posedge core_clk);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("%s: tile %0d took no adjacency beat", name, destination));
          finish_bench();
        end
      end
      adj_hold[destination] = 1'b1;
      vec_hold[destination] = 1'b1;
    end
    wait_cycles(hold_cycles);
    adj_hold[destination] = 1'b0;
    vec_hold[destination] = 1'b0;
    wait_completed(target, 8000);
    relax_lists = 1'b0;
    seen = 0;
    foreach (list_requests[vertex]) begin
      seen += list_requests[vertex];
    end
    ring_read(TOP, TOP_DROPPED_STEPS, value);
    dropped = int'(value);
    if (value == 0) begin
      fail($sformatf("%s: the crossbar dropped no step, so tile %0d was never full", name, destination));
    end
    crossbar_dropped = value;
    for (int t = 0; t < 8; t++) begin
      ring_read(tile_hop(t), DROPPED_STEPS, value);
      dropped += int'(value);
      tile_dropped[t] = int'(value);
      if (every_tile_drops && value == 0) begin
        fail($sformatf("%s: tile %0d dropped no step at its output queue", name, t));
      end
    end
    $display("%s: dropped %0d in the crossbar, %0d %0d %0d %0d %0d %0d %0d %0d in tiles 0 to 7", name,
             crossbar_dropped, tile_dropped[0], tile_dropped[1], tile_dropped[2], tile_dropped[3],
             tile_dropped[4], tile_dropped[5], tile_dropped[6], tile_dropped[7]);
    if (seen + dropped != queries[index].list_count) begin
      fail($sformatf("%s: %0d steps delivered and %0d dropped, but %0d made", name, seen, dropped,
                     queries[index].list_count));
    end else begin
      $display("%s: %0d steps made = %0d delivered + %0d dropped", name, queries[index].list_count,
               seen, dropped);
    end
  endtask

  // Bursts: at each destination in turn, after its last winner was source 7 (the seed for
  // destination 7), sources 0 to 6 ask in one cycle and must be granted in that order.
  task automatic test_bursts();
    for (int destination = 0; destination < 8; destination++) begin
      string name;
      int index;
      longint meet;
      logic [31:0] order [$];
      bit in_order;
      name = $sformatf("burst%0d", destination);
      index = find_query(name);
      run_aligned(name, meet);
      foreach (list_vertex[k]) begin
        if (list_tile[k] == destination && is_marked(index, list_vertex[k])) begin
          order.push_back(list_vertex[k]);
        end
      end
      in_order = (order.size() == 7);
      for (int source = 0; source < 7 && in_order; source++) begin
        in_order = (order[source] == mark(index, source));
      end
      if (!in_order) begin
        fail($sformatf("%s: tile %0d did not take the steps of sources 0 to 6 in order", name,
                       destination));
      end
    end
  endtask

  // Threshold in every tile: written to all tiles and seen through each tile's own list, which
  // reaches the threshold with id 0 alone, id 1 alone and both. The first value is taken from
  // the write itself, the second from the copy that a core reset makes again.
  task automatic test_thresholds();
    int values [2] = '{5, 10};
    string names [$];
    load_cases("tests/cases/top_races.hex", race_names);
    use_case_graph = 1'b1;
    foreach (values[v]) begin
      for (int tile = 0; tile < 8; tile++) begin
        ring_write(tile_hop(tile), FILTER_THRESHOLD, 16'(values[v]));
      end
      if (v == 1) begin
        core_reset(16);
      end
      repeat (12) @(posedge ring_clk);
      names = '{$sformatf("threshold%0d", values[v])};
      run_model_queries(names, 8000);
    end

    // every filter bit, set and read through both slots, in every tile
    for (int tile = 0; tile < 8; tile++) begin
      ring_write(tile_hop(tile), FILTER_THRESHOLD, 16'd512);
    end
    repeat (12) @(posedge ring_clk);
    names = '{"sweep_filter"};
    run_model_queries(names, 20000);

    // The ring held in reset across a core reset cannot send the copies again, so every tile
    // searches with the copy's reset value. The ring reset then leaves 256 in every register.
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    core_reset(16);
    wait_cycles(16);
    names = '{"threshold_reset"};
    run_model_queries(names, 8000);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (12) @(negedge ring_clk);
  endtask

  // Exact grant order: destination 5's last winner is source 7, then sources 3, 6 and 7 ask for
  // it in one cycle. The lowest-numbered requester after the last winner goes first, so tile 5
  // must take the steps, and request their lists, in the order 3, 6, 7.
  task automatic test_grant_order();
    int index;
    longint meet;
    logic [31:0] order [$];
    index = find_query("grant");
    run_aligned("grant", meet);
    foreach (list_vertex[k]) begin
      if (list_tile[k] == 5 && is_marked(index, list_vertex[k])) begin
        order.push_back(list_vertex[k]);
      end
    end
    if (order.size() != 3 || order[0] != mark(index, 0) || order[1] != mark(index, 1)
        || order[2] != mark(index, 2)) begin
      fail("grant: tile 5 did not take the steps of sources 3, 6 and 7 in that order");
    end else begin
      $display("grant: tile 5 took the steps of sources 3, 6 and 7 in that order");
    end
  endtask

  // SCAN SHIFT
  // Alternating patterns through every chain on the four phases, the load of the shift drop
  // analysis. Each clock is stopped while the clock multiplexers switch, as the test procedure
  // guarantees. The chains exist only in the netlist, so in RTL the registers run their own
  // logic on the phase clocks. The window starts once more bits have been shifted than the
  // longest chain holds, and spans whole periods of every phase.
  localparam int SHIFT_FILL = 1500;
  localparam int SHIFT_WINDOW = 1000;
  logic [3:0] scan_clocks;
  real shift_start_ns = 0.0;
  real shift_end_ns = 0.0;

  assign scan_clocks = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  // Byte 0 holds the top's chains, byte t + 1 those of tile t.
  function automatic int byte_phase(input int index);
    int tile;
    if (index == 0) begin
      return 0;
    end
    tile = index - 1;
    return (tile < 4) ? tile : 7 - tile;
  endfunction

  // Each partition's bits change after the falling edge of its own phase.
  task automatic shift_phase(input int phase);
    for (int shift = 0; shift < SHIFT_FILL + SHIFT_WINDOW; shift++) begin
      if (phase == 0 && shift == SHIFT_FILL) begin
        shift_start_ns = $realtime;
      end
      for (int index = 0; index < 9; index++) begin
        if (byte_phase(index) == phase) begin
          scan_in[8*index +: 8] = (shift % 2 == 0) ? 8'h55 : 8'hAA;
        end
      end
      wait (scan_clocks[phase] == 1'b1);
      wait (scan_clocks[phase] == 1'b0);
    end
    if (phase == 0) begin
      shift_end_ns = $realtime;
    end
  endtask

  task automatic test_shift();
    string names [$];

    // INTO SHIFT
    // Every assertion is off while the chains shift and until both resets that
    // follow have reached every register: in a netlist with its chains the
    // shift loads every flop with pattern bits, which break the units'
    // invariants (the top's shift run on the routed netlist stopped at 163 ns on
    // the expander's check in tile 1).
    core_clock_run = 1'b0;
    ring_clock_run = 1'b0;
    scan_clock_run = 1'b0;
    $assertoff;
    #20.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10.0;
    scan_clock_run = 1'b1;

    // ALTERNATING PATTERNS
    // Neighbouring chains take opposite patterns, and every bit changes in every cycle.
    fork
      shift_phase(0);
      shift_phase(1);
      shift_phase(2);
      shift_phase(3);
    join
    $display("shift: %0d cycles of 10.0 ns on each phase, window of %0d cycles after %0d",
             SHIFT_FILL + SHIFT_WINDOW, SHIFT_WINDOW, SHIFT_FILL);
    $display("FIGURE shift_start_ns %0.1f", shift_start_ns);
    $display("FIGURE shift_end_ns %0.1f", shift_end_ns);

    // OUT OF SHIFT, BOTH RESETS
    // As at power-up: both resets from the restart of the clocks.
    scan_clock_run = 1'b0;
    #10.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #10.0;
    core_clock_run = 1'b1;
    ring_clock_run = 1'b1;
    scan_clock_run = 1'b1;
    repeat (48) @(posedge core_clk);
    $asserton;
    core_rst_n <= #(drive_delay_ns) 1'b1;
    ring_rst_n <= 1'b1;
    repeat (8) @(posedge ring_clk);

    // A SHORT QUERY AGAINST THE MODEL
    load_cases("tests/cases/top_model.hex", model_names);
    use_case_graph = 1'b1;
    ring_expect(tile_hop(7), FILTER_THRESHOLD, 16'd256, "tile 7 FILTER_THRESHOLD after the shift");
    names = '{"small"};
    run_model_queries(names, 8000);
    ring_expect(TOP, QUERIES_DONE, 16'd1, "QUERIES_DONE after the shift");
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_seed));
    if (test_name == "core_reset") begin
      watchdog_cycles = 120000;   // the handshake phase sweep at every node
    end
    record_history = (test_name == "workload");
    controller_random = controller_random ^ (random_seed * 32'h2545F491);
    $display("run %s, seed %0d, core clock %0.4f ns", test_name, random_seed, period_ns);

    // Both resets from time zero; the ring reset spans several ring cycles.
    // Every assertion is off until the resets have reached every register. They
    // pass four register stages on the way to the top's units and the tiles
    // (specification, section Resets), and those stages start from random values
    // in a gate-level run, so an assertion that only its own unit's reset
    // disables fired at the first clock edge on the unreset state (every
    // gate-level run of the top, and the RTL runs with random initial values).
    $assertoff;
    repeat (48) @(posedge core_clk);
    $asserton;
    core_rst_n <= #(drive_delay_ns) 1'b1;
    ring_rst_n <= 1'b1;
    repeat (8) @(posedge ring_clk);

    case (test_name)
      "workload":     test_workload();
      "bound_all":    test_bound_all();
      "model":        test_model();
      "sequencer":    test_sequencer();
      "revisit":      test_revisit();
      "core_reset":   test_core_reset();
      "restart":      test_restart();
      "ring_reset":   test_ring_reset();
      "status_reset": test_status_reset();
      "stall_adj":    test_stall_adjacency();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "shift":        test_shift();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
