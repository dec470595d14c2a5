// Shifts patterns through every scan chain of one level's netlist and checks each at its scan output.
`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS
  // CHAINS, LENGTH and INVERT come from the chain description of the netlist.
  `include "scan_shift_chains.svh"

  localparam int PATTERN_TAIL = 96;

  // The pattern of one chain: alternating bits that fill the chain, then a one
  // walking through zeros with a growing gap, the same with ones and zeros
  // swapped, and a pseudo-random run. The alternating part alone passes a chain
  // one flop too long, because the extra inversion cancels the extra shift, so
  // the walking parts set the length.
  function automatic bit pattern(int chain, int step, int length);
    int position;
    int gap_end;
    logic [15:0] random;
    if (step < length) begin
      return bit'((step + chain) % 2);
    end
    position = step - length;
    if (position < 64) begin
      gap_end = 0;
      for (int gap = 1; gap_end <= position % 32; gap++) begin
        if (gap_end == position % 32) begin
          return bit'(position < 32);
        end
        gap_end += gap;
      end
      return bit'(position >= 32);
    end
    random = 16'hace1 ^ 16'(chain * 16'h3d1);
    for (int shift = 64; shift <= position; shift++) begin
      random = {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};
    end
    return random[0];
  endfunction

  // DEVICE
  logic clock = 1'b0;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  wire  [PORT_WIDTH-1:0] scan_out;

  // FUNCTIONAL INPUTS
  // No register may take one while it shifts. They change at random on every
  // shift edge, so a register that took one would break its chain's pattern.
  logic [3007:0] noise = '0;

  always @(negedge clock) begin
    for (int word = 0; word < 94; word++) begin
      noise[word*32 +: 32] = $urandom;
    end
  end

`ifdef TOP_LEVEL
  lakeshore_gse dut (
    .core_clk           (1'b0),
    .core_rst_n         (1'b0),
    .bank_adj_req_ready (noise[7:0]),
    .bank_vec_req_ready (noise[15:8]),
    .bank_vec_valid     (noise[23:16]),
    .bank_vec_last      (noise[31:24]),
    .bank_vec_data      (noise[2079:32]),
    .bank_adj_valid     (noise[2087:2080]),
    .bank_adj_last      (noise[2095:2088]),
    .bank_adj_mask      (noise[2111:2096]),
    .bank_adj_data      (noise[2623:2112]),
    .ctl_qry_valid      (noise[2624]),
    .ctl_qry_last       (noise[2625]),
    .ctl_qry_data       (noise[2881:2626]),
    .ctl_seed_valid     (noise[2882]),
    .ctl_seed_data      (noise[2962:2883]),
    .ctl_cand_ready     (noise[2963]),
    .ring_clk           (1'b0),
    .ring_rst_n         (1'b0),
    .ring_in_valid      (noise[2964]),
    .ring_in_data       (noise[2980:2965]),
    .scan_clk0          (clock),
    .scan_clk1          (clock),
    .scan_clk2          (clock),
    .scan_clk3          (clock),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  gse_tile dut (
    .core_clk      (1'b0),
    .core_rst_n    (1'b0),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b0),
    .ring_in_valid (noise[0]),
    .ring_in_data  (noise[16:1]),
    .scan_clk      (clock),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .vec_valid     (noise[17]),
    .vec_last      (noise[18]),
    .vec_query     (noise[19]),
    .vec_data      (noise[275:20]),
    .vec_req_ready (noise[276]),
    .adj_valid     (noise[277]),
    .adj_last      (noise[278]),
    .adj_mask      (noise[280:279]),
    .adj_data      (noise[344:281]),
    .adj_req_ready (noise[345]),
    .msg_in_valid  (noise[346]),
    .msg_in_data   (noise[426:347]),
    .msg_out_ready (noise[427]),
    .cand_ready    (noise[428]),
    .home_bound    (noise[452:429])
  );
`endif

  // 100 MHz shift clock
  always #5 clock = ~clock;

  // SHIFT
  // Each bit goes in on the falling edge and each output is read on the falling
  // edge after the rising one that moved it.
  int edges;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int passed;
  int failed;
  bit expected;

  initial begin
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges = (LENGTH[chain] * 2 + PATTERN_TAIL > edges) ? LENGTH[chain] * 2 + PATTERN_TAIL : edges;
      checked[chain] = 0;
      mismatches[chain] = 0;
      scan_in[chain] = pattern(chain, 0, LENGTH[chain]);
    end

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain] - 1 && edge_index - LENGTH[chain] + 1 < LENGTH[chain] + PATTERN_TAIL) begin
          expected = pattern(chain, edge_index - LENGTH[chain] + 1, LENGTH[chain]) ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: bit %0d out after %0d edges is %b, expected %b", chain,
                       edge_index - LENGTH[chain] + 1, edge_index + 1, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, edge_index + 1, LENGTH[chain]);
      end
    end

    // RESULT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] == 0 && checked[chain] == LENGTH[chain] + PATTERN_TAIL) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
