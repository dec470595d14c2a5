// Pipelined adder tree that sums the lane squares in groups of four, one register level per stage.
module gse_adder_tree #(
  parameter int INPUTS = 32,
  parameter int INPUT_W = 16,
  parameter int SUM_W = INPUT_W + $clog2(INPUTS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // OPERANDS
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic [INPUTS*INPUT_W-1:0] in_values,

  // SUM
  output logic                      out_valid,
  output logic                      out_first,
  output logic                      out_last,
  output logic [SUM_W-1:0]          out_sum
);

  localparam int LEVELS = ($clog2(INPUTS) + 1) / 2;

  // LEVEL SHAPES
  function automatic int level_count(input int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = (count + 3) / 4;
    end
    return count;
  endfunction

  function automatic int level_width(input int level);
    int width;
    width = INPUT_W + 2 * level;
    if (width > SUM_W) begin
      width = SUM_W;
    end
    return width;
  endfunction

  // LEVELS
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int IN_COUNT = level_count(level - 1);
    localparam int IN_W = level_width(level - 1);
    localparam int OUT_COUNT = level_count(level);
    localparam int OUT_W = level_width(level);

    logic                       source_valid;
    logic                       source_first;
    logic                       source_last;
    logic [IN_COUNT*IN_W-1:0]   source_values;
    logic                       level_clk;
    logic                       valid;
    logic                       first;
    logic                       last;
    logic [OUT_COUNT*OUT_W-1:0] values;

    if (level == 1) begin : g_source
      assign source_valid = in_valid;
      assign source_first = in_first;
      assign source_last = in_last;
      assign source_values = in_values;
    end else begin : g_source
      assign source_valid = g_level[level-1].valid;
      assign source_first = g_level[level-1].first;
      assign source_last = g_level[level-1].last;
      assign source_values = g_level[level-1].values;
    end

    // VALID
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= source_valid;
      end
    end

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gclk        (level_clk)
    );

    always_ff @(posedge level_clk) begin
      first <= source_first;
      last <= source_last;
    end

    // GROUP SUMS
    for (genvar group = 0; group < OUT_COUNT; group++) begin : g_group
      localparam int MEMBERS = (IN_COUNT - 4 * group < 4) ? (IN_COUNT - 4 * group) : 4;

      logic [OUT_W-1:0] operand [MEMBERS];
      logic [OUT_W-1:0] total;
      logic [OUT_W-1:0] total_q;

      for (genvar member = 0; member < MEMBERS; member++) begin : g_member
        assign operand[member] = OUT_W'(source_values[(4 * group + member) * IN_W +: IN_W]);
      end

      if (MEMBERS == 4) begin : g_four
        logic [OUT_W-1:0] first_sum;
        logic [OUT_W-1:0] first_carry;
        logic [OUT_W-1:0] second_sum;
        logic [OUT_W-1:0] second_carry;

        gse_carry_save_adder #(.WIDTH(OUT_W)) u_first (
          .a     (operand[0]),
          .b     (operand[1]),
          .c     (operand[2]),
          .sum   (first_sum),
          .carry (first_carry)
        );

        gse_carry_save_adder #(.WIDTH(OUT_W)) u_second (
          .a     (first_sum),
          .b     (first_carry),
          .c     (operand[3]),
          .sum   (second_sum),
          .carry (second_carry)
        );

        assign total = second_sum + second_carry;
      end else if (MEMBERS == 3) begin : g_three
        logic [OUT_W-1:0] first_sum;
        logic [OUT_W-1:0] first_carry;

        gse_carry_save_adder #(.WIDTH(OUT_W)) u_first (
          .a     (operand[0]),
          .b     (operand[1]),
          .c     (operand[2]),
          .sum   (first_sum),
          .carry (first_carry)
        );

        assign total = first_sum + first_carry;
      end else if (MEMBERS == 2) begin : g_two
        assign total = operand[0] + operand[1];
      end else begin : g_one
        assign total = operand[0];
      end

      always_ff @(posedge level_clk) begin
        total_q <= total;
      end

      assign values[group * OUT_W +: OUT_W] = total_q;
    end
  end

  // OUTPUT
  assign out_valid = g_level[LEVELS].valid;
  assign out_first = g_level[LEVELS].first;
  assign out_last = g_level[LEVELS].last;
  assign out_sum = g_level[LEVELS].values;

endmodule
