// Hashed visited filter with two lookups and two sets a cycle.
module gse_visited_filter
  import gse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // CONTROL
  input  logic                      query_start,
  input  logic [FILTER_COUNT_W-1:0] threshold,

  // LOOKUPS
  // The answer to a lookup comes two cycles later.
  input  logic                      lookup_valid0,
  input  logic [FILTER_INDEX_W-1:0] lookup_index0,
  input  logic                      lookup_valid1,
  input  logic [FILTER_INDEX_W-1:0] lookup_index1,
  output logic                      survive0,
  output logic                      survive1
);

  localparam int GROUPS = 8;
  localparam int GROUP_BITS = FILTER_BITS / GROUPS;

  // FILTER
  logic [FILTER_BITS-1:0]    bits;
  logic [FILTER_BITS-1:0]    bits_next;
  logic                      bits_update;
  logic                      filter_clock;
  logic [FILTER_COUNT_W-1:0] count;

  // INDEX STAGE
  logic                      index_valid0;
  logic                      index_valid1;
  logic [FILTER_INDEX_W-1:0] index_held0;
  logic [FILTER_INDEX_W-1:0] index_held1;
  logic [7:0]                select_low0;             // index bits 2:0, one-hot
  logic [7:0]                select_middle0;          // index bits 5:3, one-hot
  logic [7:0]                select_high0;            // index bits 8:6, one-hot
  logic [7:0]                select_low1;
  logic [7:0]                select_middle1;
  logic [7:0]                select_high1;
  logic [GROUPS-1:0]         group_bit0;
  logic [GROUPS-1:0]         group_bit1;

  // READ STAGE
  logic                      valid0;
  logic                      valid1;
  logic [FILTER_INDEX_W-1:0] index0;
  logic [FILTER_INDEX_W-1:0] index1;
  logic [7:0]                group_select0;
  logic [7:0]                group_select1;
  logic [GROUPS-1:0]         group_read0;
  logic [GROUPS-1:0]         group_read1;
  logic                      read0;
  logic                      read1;

  // DECIDE STAGE
  logic                      clear_request;
  logic                      clear_due;
  logic                      clear;
  logic                      cleared;                 // a clear ended the previous cycle
  logic [FILTER_COUNT_W:0]   count_base;
  logic                      reach0;
  logic                      reach1;
  logic                      reach2;
  logic                      set0;                    // survivors of the previous cycle
  logic                      set1;
  logic [FILTER_INDEX_W-1:0] set_index0;
  logic [FILTER_INDEX_W-1:0] set_index1;
  logic [7:0]                set_low0;                // set_index0 as one-hot groups
  logic [7:0]                set_middle0;
  logic [7:0]                set_high0;
  logic [7:0]                set_low1;
  logic [7:0]                set_middle1;
  logic [7:0]                set_high1;
  logic                      older_set0;              // survivors of the cycle before
  logic                      older_set1;
  logic [FILTER_INDEX_W-1:0] older_index0;
  logic [FILTER_INDEX_W-1:0] older_index1;
  logic                      recent0;
  logic                      recent1;
  logic                      older0;
  logic                      older1;
  logic                      seen0;
  logic                      seen1;
  logic                      same_index;

  // INDEX STAGE
  // Each index is also held as three one-hot groups, so the read is a flat AND-OR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid0 <= 1'b0;
      index_valid1 <= 1'b0;
    end else begin
      index_valid0 <= lookup_valid0;
      index_valid1 <= lookup_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid0 || lookup_valid1) begin
      index_held0 <= lookup_index0;
      index_held1 <= lookup_index1;
      select_low0 <= 8'b1 << lookup_index0[2:0];
      select_middle0 <= 8'b1 << lookup_index0[5:3];
      select_high0 <= 8'b1 << lookup_index0[8:6];
      select_low1 <= 8'b1 << lookup_index1[2:0];
      select_middle1 <= 8'b1 << lookup_index1[5:3];
      select_high1 <= 8'b1 << lookup_index1[8:6];
    end
  end

  // GROUP READ
  // All 512 bits are sampled in this cycle. Each group of 64 is narrowed to one bit here,
  // and the group is picked in the decide stage.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_bit0[group] = 1'b0;
      group_bit1[group] = 1'b0;
      for (int offset = 0; offset < GROUP_BITS; offset++) begin
        group_bit0[group] = group_bit0[group] | (bits[group * GROUP_BITS + offset] & select_middle0[offset / 8] & select_low0[offset % 8]);
        group_bit1[group] = group_bit1[group] | (bits[group * GROUP_BITS + offset] & select_middle1[offset / 8] & select_low1[offset % 8]);
      end
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= index_valid0;
      valid1 <= index_valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid0 || index_valid1) begin
      index0 <= index_held0;
      index1 <= index_held1;
      group_select0 <= select_high0;
      group_select1 <= select_high1;
      group_read0 <= group_bit0;
      group_read1 <= group_bit1;
    end
  end

  assign read0 = |(group_read0 & group_select0);
  assign read1 = |(group_read1 & group_select1);

  // CLEAR
  // The clear acts in the cycle after the count reaches the threshold, or after a query
  // start. Lookups decided in the clearing cycle see an empty filter, and their survivors
  // are the first bits set after it. The threshold compare is made a cycle early for all
  // three possible counts, so the late survivors only pick the result.
  assign count_base = clear ? '0 : {1'b0, count};
  assign reach0 = count_base >= {1'b0, threshold};
  assign reach1 = (count_base + (FILTER_COUNT_W + 1)'(1)) >= {1'b0, threshold};
  assign reach2 = (count_base + (FILTER_COUNT_W + 1)'(2)) >= {1'b0, threshold};

  // Reset leaves a clear request behind, so the bits are emptied by the normal clear and
  // the reset does not fan out to all 512 of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 1'b1;
      clear_due <= 1'b0;
      cleared <= 1'b0;
    end else begin
      clear_request <= query_start;
      cleared <= clear;
      if (survive0 && survive1) begin
        clear_due <= reach2;
      end else if (survive0 || survive1) begin
        clear_due <= reach1;
      end else begin
        clear_due <= reach0;
      end
    end
  end

  assign clear = clear_request || clear_due;

  // FORWARDING
  // Survivors reach the bits two cycles after their decision, so a read misses the two
  // previous decisions. A clear between the read and the decision hides the read and the
  // older survivors.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set0 <= 1'b0;
      set1 <= 1'b0;
      older_set0 <= 1'b0;
      older_set1 <= 1'b0;
    end else begin
      set0 <= survive0;
      set1 <= survive1;
      older_set0 <= set0;
      older_set1 <= set1;
    end
  end

  always_ff @(posedge clk) begin
    set_index0 <= index0;
    set_index1 <= index1;
    set_low0 <= 8'b1 << index0[2:0];
    set_middle0 <= 8'b1 << index0[5:3];
    set_high0 <= 8'b1 << index0[8:6];
    set_low1 <= 8'b1 << index1[2:0];
    set_middle1 <= 8'b1 << index1[5:3];
    set_high1 <= 8'b1 << index1[8:6];
    older_index0 <= set_index0;
    older_index1 <= set_index1;
  end

  assign recent0 = (set0 && (set_index0 == index0)) || (set1 && (set_index1 == index0));
  assign recent1 = (set0 && (set_index0 == index1)) || (set1 && (set_index1 == index1));
  assign older0 = (older_set0 && (older_index0 == index0)) || (older_set1 && (older_index1 == index0));
  assign older1 = (older_set0 && (older_index0 == index1)) || (older_set1 && (older_index1 == index1));

  // DECISION
  // Id 0 is looked up first, so an id 1 on the same index is dropped whatever the bit holds.
  assign seen0 = !clear && (recent0 || (!cleared && (read0 || older0)));
  assign seen1 = !clear && (recent1 || (!cleared && (read1 || older1)));
  assign same_index = (index0 == index1);
  assign survive0 = valid0 && !seen0;
  assign survive1 = valid1 && !seen1 && !(valid0 && same_index);

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_base[FILTER_COUNT_W-1:0] + FILTER_COUNT_W'(survive0) + FILTER_COUNT_W'(survive1);
    end
  end

  // FILTER BITS
  // The survivors of the previous cycle are written from their registers.
  always_comb begin
    for (int position = 0; position < FILTER_BITS; position++) begin
      bits_next[position] = !clear && (bits[position]
                          || (set0 && set_high0[position / 64] && set_middle0[(position / 8) % 8] && set_low0[position % 8])
                          || (set1 && set_high1[position / 64] && set_middle1[(position / 8) % 8] && set_low1[position % 8]));
    end
  end

  assign bits_update = set0 || set1 || clear;

  gse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bits_update),
    .test_enable (scan_en),
    .gclk        (filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    bits <= bits_next;
  end

endmodule
