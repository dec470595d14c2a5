// One distance lane: its query slice, the absolute difference and the square of one byte.
module gse_distance_lane
  import gse_pkg::*;
(
  // GATED CLOCKS
  input  logic [BEATS_PER_VECTOR-1:0]        slice_clk,        // one per query beat
  input  logic                               select_clk,
  input  logic                               difference_clk,
  input  logic                               square_clk,

  // PORT REGISTER BYTES
  input  logic [CYCLES_PER_BEAT*8-1:0]       query_bytes,      // this lane's bytes of a query beat
  input  logic [7:0]                         vector_byte,
  input  logic [$clog2(DIMS / LANES)-1:0]    select_entry,     // slice entry of the next vector byte

  // RESULT
  output logic [15:0]                        square
);

  localparam int ENTRIES = DIMS / LANES;

  // QUERY SLICE
  logic [7:0] query_entry [ENTRIES];

  for (genvar beat = 0; beat < BEATS_PER_VECTOR; beat++) begin : g_beat
    for (genvar part = 0; part < CYCLES_PER_BEAT; part++) begin : g_part
      logic [7:0] stored;

      always_ff @(posedge slice_clk[beat]) begin
        stored <= query_bytes[8*part +: 8];
      end

      assign query_entry[beat * CYCLES_PER_BEAT + part] = stored;
    end
  end

  // QUERY BYTE SELECT
  // Selected beside the port register, so the wide select fan-out stays out of the difference.
  logic [7:0] query_byte;

  always_ff @(posedge select_clk) begin
    query_byte <= query_entry[select_entry];
  end

  // ABSOLUTE DIFFERENCE
  logic [8:0] forward;
  logic [7:0] backward;
  logic [7:0] magnitude_next;
  logic [7:0] magnitude;

  // Both signs are formed in parallel, so the sign only drives the final select.
  assign forward = {vector_byte[7], vector_byte} - {query_byte[7], query_byte};
  assign backward = query_byte - vector_byte;
  assign magnitude_next = forward[8] ? backward : forward[7:0];

  always_ff @(posedge difference_clk) begin
    magnitude <= magnitude_next;
  end

  // PARTIAL PRODUCT ROWS
  // Row i holds m[i] * 2^(2i) and the cross terms m[i] * m[j] * 2^(i+j+1) for j > i.
  logic [15:0] row [8];

  for (genvar position = 0; position < 8; position++) begin : g_row
    logic [15:0] cross_terms;

    assign cross_terms = 16'(magnitude >> (position + 1)) << (2 * position + 2);
    assign row[position] = magnitude[position] ? (cross_terms | (16'd1 << (2 * position))) : 16'd0;
  end

  // ROW REDUCTION
  logic [15:0] level1_sum [2];
  logic [15:0] level1_carry [2];
  logic [15:0] level2_sum [2];
  logic [15:0] level2_carry [2];
  logic [15:0] level3_sum;
  logic [15:0] level3_carry;
  logic [15:0] level4_sum;
  logic [15:0] level4_carry;

  gse_carry_save_adder #(.WIDTH(16)) u_level1_low (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[2]),
    .sum   (level1_sum[0]),
    .carry (level1_carry[0])
  );

  gse_carry_save_adder #(.WIDTH(16)) u_level1_high (
    .a     (row[3]),
    .b     (row[4]),
    .c     (row[5]),
    .sum   (level1_sum[1]),
    .carry (level1_carry[1])
  );

  gse_carry_save_adder #(.WIDTH(16)) u_level2_low (
    .a     (level1_sum[0]),
    .b     (level1_carry[0]),
    .c     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  gse_carry_save_adder #(.WIDTH(16)) u_level2_high (
    .a     (level1_carry[1]),
    .b     (row[6]),
    .c     (row[7]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  gse_carry_save_adder #(.WIDTH(16)) u_level3 (
    .a     (level2_sum[0]),
    .b     (level2_carry[0]),
    .c     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  gse_carry_save_adder #(.WIDTH(16)) u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_carry[1]),
    .sum   (level4_sum),
    .carry (level4_carry)
  );

  // SQUARE REGISTER
  always_ff @(posedge square_clk) begin
    square <= level4_sum + level4_carry;
  end

endmodule
