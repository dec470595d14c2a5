`timescale 1ns/1ps
// Four-state reset check of the tile and of the cluster: registers start unknown, and after the resets no control output may be.

module reset_x_tile_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real RING_PERIOD = 10.0;
  localparam int CONTROL_COUNT = 9;

  int core_cycles = 64;
  int ring_cycles = 4;

  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;

  // INPUTS
  // Valid inputs low, ready inputs low only while the core is in reset, data unknown.
  logic                ring_in_valid = 1'b0;
  logic [15:0]         ring_in_data = 'x;
  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [7:0]          scan_in = '0;
  logic                vec_valid = 1'b0;
  logic                vec_last = 1'bx;
  logic                vec_query = 1'bx;
  logic [255:0]        vec_data = 'x;
  logic                vec_req_ready;
  logic                adj_valid = 1'b0;
  logic                adj_last = 1'bx;
  logic [1:0]          adj_mask = 'x;
  logic [63:0]         adj_data = 'x;
  logic                adj_req_ready;
  logic                msg_in_valid = 1'b0;
  logic [79:0]         msg_in_data = 'x;
  logic                msg_out_ready;
  logic                cand_ready;
  logic [23:0]         home_bound = 'x;

  assign vec_req_ready = core_rst_n;
  assign adj_req_ready = core_rst_n;
  assign msg_out_ready = core_rst_n;
  assign cand_ready = core_rst_n;

  // OUTPUTS
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;
  logic [7:0]          scan_out;
  logic                vec_ready;
  logic                vec_req_valid;
  logic [31:0]         vec_req_vertex;
  logic                adj_ready;
  logic                adj_req_valid;
  logic [31:0]         adj_req_vertex;
  logic                msg_in_ready;
  logic                msg_out_valid;
  logic [79:0]         msg_out_data;
  logic                cand_valid;
  logic [55:0]         cand_data;
  logic                tile_idle;

  gse_tile dut (.*);

  // CONTROL OUTPUTS
  // Valid, ready and idle outputs and ring_out_valid are judged in every cycle once both resets
  // have acted. Data, and ring_out_data with it, only while its valid is high, because stored
  // data has no reset. scan_out carries scan data and is not judged.
  logic [CONTROL_COUNT-1:0] control;
  string control_names [CONTROL_COUNT] = '{"vec_ready", "vec_req_valid", "adj_ready", "adj_req_valid",
                                           "msg_in_ready", "msg_out_valid", "cand_valid", "tile_idle",
                                           "ring_out_valid"};

  assign control = {ring_out_valid, tile_idle, cand_valid, msg_out_valid, msg_in_ready, adj_req_valid,
                    adj_ready, vec_req_valid, vec_ready};

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // CHECK
  bit judging = 1'b0;
  int failures = 0;
  int samples = 0;
  bit reported [CONTROL_COUNT];
  real first_ns = 0.0;

  always @(negedge core_clk) begin
    if (judging) begin
      samples++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control[index])) begin
          failures++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("X: %s is %b at %0.3f ns", control_names[index], control[index], $realtime);
          end
        end
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        failures++;
        $display("X: ring_out_data unknown with ring_out_valid high at %0.3f ns", $realtime);
      end
    end
  end

  // RESET SEQUENCE
  // Both resets from power-up with every clock running: the ring reset for ring_cycles ring
  // cycles, the core reset for core_cycles core cycles. A case file given with +sequence holds
  // the two counts in hexadecimal (core first), and a count of 0 leaves that reset unasserted.
  initial begin
    string path;
    logic [31:0] words [2];
    if ($value$plusargs("sequence=%s", path)) begin
      words[0] = 'x;
      words[1] = 'x;
      $readmemh(path, words);
      if ($isunknown(words[0]) || $isunknown(words[1])) begin
        $display("RESET X FAIL: case file %s does not hold two counts", path);
        $finish;
      end
      core_cycles = int'(words[0]);
      ring_cycles = int'(words[1]);
    end
    core_rst_n = (core_cycles == 0);
    ring_rst_n = (ring_cycles == 0);
    $display("gse_tile: core reset %0d core cycles, ring reset %0d ring cycles", core_cycles, ring_cycles);

    fork
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        repeat (8) @(posedge core_clk);
        judging = 1'b1;
        first_ns = $realtime;
      end
    join

    // Eight ring cycles, as the ring master waits before its first command.
    repeat (8) @(posedge ring_clk);
    repeat (128) @(posedge core_clk);
    judging = 1'b0;
    if (failures == 0 && samples > 0) begin
      $display("RESET X PASS: %0d control outputs known in %0d core cycles from %0.1f to %0.1f ns",
               CONTROL_COUNT, samples, first_ns, $realtime);
    end else begin
      $display("RESET X FAIL: %0d unknown samples of control outputs in %0d core cycles", failures,
               samples);
    end
    $finish;
  end

endmodule

module reset_x_top_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real RING_PERIOD = 10.0;
  localparam int CONTROL_COUNT = 37;

  int core_cycles = 64;
  int ring_cycles = 4;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // INPUTS
  // Valid inputs low, ready inputs low only while the core is in reset, data unknown.
  logic [7:0]    bank_adj_req_ready;
  logic [7:0]    bank_vec_req_ready;
  logic [7:0]    bank_vec_valid = '0;
  logic [7:0]    bank_vec_last = 'x;
  logic [2047:0] bank_vec_data = 'x;
  logic [7:0]    bank_adj_valid = '0;
  logic [7:0]    bank_adj_last = 'x;
  logic [15:0]   bank_adj_mask = 'x;
  logic [511:0]  bank_adj_data = 'x;
  logic          ctl_qry_valid = 1'b0;
  logic          ctl_qry_last = 1'bx;
  logic [255:0]  ctl_qry_data = 'x;
  logic          ctl_seed_valid = 1'b0;
  logic [79:0]   ctl_seed_data = 'x;
  logic          ctl_cand_ready;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = 'x;
  logic          scan_clk0 = 1'b0;
  logic          scan_clk1 = 1'b0;
  logic          scan_clk2 = 1'b0;
  logic          scan_clk3 = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [71:0]   scan_in = '0;

  assign bank_adj_req_ready = {8{core_rst_n}};
  assign bank_vec_req_ready = {8{core_rst_n}};
  assign ctl_cand_ready = core_rst_n;

  // OUTPUTS
  logic [7:0]    bank_adj_req_valid;
  logic [255:0]  bank_adj_req_vertex;
  logic [7:0]    bank_vec_req_valid;
  logic [255:0]  bank_vec_req_vertex;
  logic [7:0]    bank_vec_ready;
  logic [7:0]    bank_adj_ready;
  logic          ctl_qry_ready;
  logic          ctl_seed_ready;
  logic          ctl_cand_valid;
  logic          ctl_cand_last;
  logic          ctl_cand_empty;
  logic [55:0]   ctl_cand_data;
  logic          ctl_idle;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic [71:0]   scan_out;

  lakeshore_gse dut (.*);

  // CONTROL OUTPUTS
  // As at the tile. ctl_cand_last and ctl_cand_empty travel with a read-out transfer, so they are
  // judged with ctl_cand_data while ctl_cand_valid is high.
  logic [CONTROL_COUNT-1:0] control;
  string control_names [CONTROL_COUNT];

  assign control = {ring_out_valid, ctl_idle, ctl_cand_valid, ctl_seed_ready, ctl_qry_ready,
                    bank_adj_ready, bank_vec_ready, bank_vec_req_valid, bank_adj_req_valid};

  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      control_names[tile] = $sformatf("bank_adj_req_valid[%0d]", tile);
      control_names[8 + tile] = $sformatf("bank_vec_req_valid[%0d]", tile);
      control_names[16 + tile] = $sformatf("bank_vec_ready[%0d]", tile);
      control_names[24 + tile] = $sformatf("bank_adj_ready[%0d]", tile);
    end
    control_names[32] = "ctl_qry_ready";
    control_names[33] = "ctl_seed_ready";
    control_names[34] = "ctl_cand_valid";
    control_names[35] = "ctl_idle";
    control_names[36] = "ring_out_valid";
  end

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // CHECK
  bit judging = 1'b0;
  int failures = 0;
  int samples = 0;
  bit reported [CONTROL_COUNT];
  real first_ns = 0.0;

  always @(negedge core_clk) begin
    if (judging) begin
      samples++;
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if ($isunknown(control[index])) begin
          failures++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("X: %s is %b at %0.3f ns", control_names[index], control[index], $realtime);
          end
        end
      end
      if (ctl_cand_valid === 1'b1 && $isunknown({ctl_cand_last, ctl_cand_empty, ctl_cand_data})) begin
        failures++;
        $display("X: read-out fields unknown with ctl_cand_valid high at %0.3f ns", $realtime);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        failures++;
        $display("X: ring_out_data unknown with ring_out_valid high at %0.3f ns", $realtime);
      end
    end
  end

  // RESET SEQUENCE
  // As at the tile.
  initial begin
    string path;
    logic [31:0] words [2];
    if ($value$plusargs("sequence=%s", path)) begin
      words[0] = 'x;
      words[1] = 'x;
      $readmemh(path, words);
      if ($isunknown(words[0]) || $isunknown(words[1])) begin
        $display("RESET X FAIL: case file %s does not hold two counts", path);
        $finish;
      end
      core_cycles = int'(words[0]);
      ring_cycles = int'(words[1]);
    end
    core_rst_n = (core_cycles == 0);
    ring_rst_n = (ring_cycles == 0);
    $display("lakeshore_gse: core reset %0d core cycles, ring reset %0d ring cycles", core_cycles,
             ring_cycles);

    fork
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        repeat (8) @(posedge core_clk);
        judging = 1'b1;
        first_ns = $realtime;
      end
    join

    // Eight ring cycles, as the ring master waits before its first command.
    repeat (8) @(posedge ring_clk);
    repeat (128) @(posedge core_clk);
    judging = 1'b0;
    if (failures == 0 && samples > 0) begin
      $display("RESET X PASS: %0d control outputs known in %0d core cycles from %0.1f to %0.1f ns",
               CONTROL_COUNT, samples, first_ns, $realtime);
    end else begin
      $display("RESET X FAIL: %0d unknown samples of control outputs in %0d core cycles", failures,
               samples);
    end
    $finish;
  end

endmodule
