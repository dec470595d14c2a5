// Distance array: squared L2 distance of every 4-beat vector against the stored query.
module gse_distance_array
  import gse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // VECTOR AND QUERY BEATS
  input  logic                vec_valid,
  input  logic                vec_last,
  input  logic                vec_query,
  input  logic [255:0]        vec_data,
  output logic                vec_ready,
  output logic                query_start,

  // DISTANCES
  output logic                dist_valid,
  output logic [DIST_W-1:0]   distance,
  input  logic                dist_ready,

  output logic                busy
);

  localparam int BEAT_W = $clog2(BEATS_PER_VECTOR);
  localparam int PART_W = (CYCLES_PER_BEAT > 1) ? $clog2(CYCLES_PER_BEAT) : 1;
  localparam int ENTRY_W = $clog2(DIMS / LANES);
  localparam int SQUARE_W = 16;
  localparam int SUM_W = SQUARE_W + $clog2(LANES);
  localparam int ACCUMULATOR_W = DIST_W - 1;           // 128 x 255^2 < 2^23
  localparam int RESULT_DEPTH = 4;
  localparam int RESULT_POINTER_W = $clog2(RESULT_DEPTH);
  localparam int RESULT_COUNT_W = $clog2(RESULT_DEPTH + 1);

  // BEAT POSITION
  logic              accept;
  logic [BEAT_W-1:0] beat_count;
  logic [BEAT_W-1:0] beat_count_next;

  assign accept = vec_valid && vec_ready;

  always_comb begin
    beat_count_next = beat_count;
    if (accept) begin
      if (vec_last) begin
        beat_count_next = '0;
      end else begin
        beat_count_next = beat_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // RESULT CREDITS
  // The first beat of a vector reserves a result slot, and the slot is freed when the distance
  // is taken. Beats in the lane pipeline therefore always find room and the pipeline never stalls.
  logic                      opens_vector;
  logic                      result_pop;
  logic [RESULT_COUNT_W-1:0] reserved;
  logic [RESULT_COUNT_W-1:0] reserved_next;

  assign opens_vector = accept && !vec_query && (beat_count == '0);
  assign result_pop = dist_valid && dist_ready;

  always_comb begin
    reserved_next = reserved;
    if (opens_vector && !result_pop) begin
      reserved_next = reserved + 1'b1;
    end else if (!opens_vector && result_pop) begin
      reserved_next = reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // READY
  // Computed for the next cycle. A beat that continues a vector or query needs no slot, a beat
  // that opens one needs a free slot, and a beat split over two cycles blocks the cycle after it.
  logic continues_next;
  logic slot_free_next;
  logic port_held_next;

  assign continues_next = (beat_count_next != '0);
  assign slot_free_next = (reserved_next < RESULT_COUNT_W'(RESULT_DEPTH));
  assign port_held_next = (CYCLES_PER_BEAT > 1) && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= !port_held_next && (continues_next || slot_free_next);
    end
  end

  // PORT REGISTER
  // Loaded in every cycle that vec_ready is high, so no input port reaches a clock gate enable.
  logic              port_clk;
  logic              port_valid;
  logic              port_last;
  logic              port_query;
  logic [BEAT_W-1:0] port_beat;
  logic [255:0]      port_data;
  logic [PART_W-1:0] port_part;
  logic              port_done;

  gse_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (vec_ready),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_last <= vec_last;
    port_query <= vec_query;
    port_beat <= beat_count;
    port_data <= vec_data;
  end

  if (CYCLES_PER_BEAT > 1) begin : g_split_beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_part <= '0;
      end else if (accept) begin
        port_part <= '0;
      end else if (port_valid) begin
        port_part <= port_part + 1'b1;
      end
    end
  end else begin : g_whole_beat
    assign port_part = '0;
  end

  assign port_done = (port_part == PART_W'(CYCLES_PER_BEAT - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept || (port_valid && !port_done);
    end
  end

  // QUERY LOAD
  logic [BEATS_PER_VECTOR-1:0] slice_write;
  logic [BEATS_PER_VECTOR-1:0] slice_clk;

  for (genvar beat = 0; beat < BEATS_PER_VECTOR; beat++) begin : g_slice_gate
    assign slice_write[beat] = port_valid && port_query && (port_beat == BEAT_W'(beat)) && (port_part == '0);

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slice_write[beat]),
      .test_enable (scan_en),
      .gclk        (slice_clk[beat])
    );
  end

  assign query_start = slice_write[0];

  // QUERY BYTE SELECT
  // Every lane picks the query byte of the beat part that the port register holds in the next
  // cycle. A split beat shows its second part in the cycle after it was taken, while vec_ready is low.
  logic               select_clk;
  logic [ENTRY_W-1:0] select_entry;

  if (CYCLES_PER_BEAT > 1) begin : g_split_select
    logic select_enable;

    assign select_enable = vec_ready || (port_valid && !port_done);
    assign select_entry = vec_ready ? {beat_count, PART_W'(0)} : {port_beat, PART_W'(CYCLES_PER_BEAT - 1)};

    gse_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (select_enable),
      .test_enable (scan_en),
      .gclk        (select_clk)
    );
  end else begin : g_whole_select
    assign select_entry = beat_count;
    assign select_clk = port_clk;
  end

  // LANE PIPELINE CONTROL
  logic               lane_valid;
  logic               difference_clk;
  logic               difference_valid;
  logic               difference_first;
  logic               difference_last;
  logic               square_clk;
  logic               square_valid;
  logic               square_first;
  logic               square_last;

  assign lane_valid = port_valid && !port_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      difference_valid <= lane_valid;
      square_valid <= difference_valid;
    end
  end

  gse_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gclk        (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_first <= (port_beat == '0) && (port_part == '0);
    difference_last <= port_last && port_done;
  end

  gse_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_first <= difference_first;
    square_last <= difference_last;
  end

  // LANES
  logic [LANES*SQUARE_W-1:0] squares;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [CYCLES_PER_BEAT*8-1:0] lane_bytes;

    for (genvar part = 0; part < CYCLES_PER_BEAT; part++) begin : g_part
      assign lane_bytes[8*part +: 8] = port_data[8 * (part * LANES + lane) +: 8];
    end

    gse_distance_lane u_lane (
      .slice_clk      (slice_clk),
      .select_clk     (select_clk),
      .difference_clk (difference_clk),
      .square_clk     (square_clk),
      .query_bytes    (lane_bytes),
      .vector_byte    (lane_bytes[8 * port_part +: 8]),
      .select_entry   (select_entry),
      .square         (squares[lane * SQUARE_W +: SQUARE_W])
    );
  end

  // ADDER TREE
  logic             tree_valid;
  logic             tree_first;
  logic             tree_last;
  logic [SUM_W-1:0] tree_sum;

  gse_adder_tree #(
    .INPUTS  (LANES),
    .INPUT_W (SQUARE_W)
  ) u_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (square_valid),
    .in_first  (square_first),
    .in_last   (square_last),
    .in_values (squares),
    .out_valid (tree_valid),
    .out_first (tree_first),
    .out_last  (tree_last),
    .out_sum   (tree_sum)
  );

  // ACCUMULATION
  logic                     accumulator_clk;
  logic [ACCUMULATOR_W-1:0] accumulator;
  logic [ACCUMULATOR_W-1:0] accumulator_base;
  logic [ACCUMULATOR_W-1:0] accumulator_next;

  assign accumulator_base = tree_first ? '0 : accumulator;
  assign accumulator_next = accumulator_base + ACCUMULATOR_W'(tree_sum);

  gse_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (tree_valid),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_next;
  end

  // RESULT BUFFER
  logic                        result_push;
  logic [RESULT_POINTER_W-1:0] write_pointer;
  logic [RESULT_POINTER_W-1:0] read_pointer;
  logic [RESULT_COUNT_W-1:0]   result_count;
  logic [ACCUMULATOR_W-1:0]    result [RESULT_DEPTH];

  assign result_push = tree_valid && tree_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (result_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      result_count <= result_count + RESULT_COUNT_W'(result_push) - RESULT_COUNT_W'(result_pop);
    end
  end

  for (genvar slot = 0; slot < RESULT_DEPTH; slot++) begin : g_result
    logic                     write_enable;
    logic                     slot_clk;
    logic [ACCUMULATOR_W-1:0] stored;

    assign write_enable = result_push && (write_pointer == RESULT_POINTER_W'(slot));

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= accumulator_next;
    end

    assign result[slot] = stored;
  end

  // OUTPUTS
  assign dist_valid = (result_count != '0);
  assign distance = {1'b0, result[read_pointer]};
  assign busy = (reserved != '0) || port_valid || (beat_count != '0);

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(result_push && (result_count == RESULT_COUNT_W'(RESULT_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) !(opens_vector && (reserved == RESULT_COUNT_W'(RESULT_DEPTH))));
  assert property (@(posedge clk) disable iff (!rst_n) (result_count <= reserved));

endmodule
