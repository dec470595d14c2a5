// Flip-flop FIFO of surviving neighbours with two pushes and one pop a cycle.
module gse_neighbour_queue
  import gse_pkg::*;
#(
  parameter int DEPTH = 16                      // a power of two
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WRITE SIDE
  input  logic                   push0,
  input  step_t                  push_step0,
  input  logic                   push1,
  input  step_t                  push_step1,

  // READ SIDE
  output logic                   nbr_valid,
  input  logic                   nbr_ready,
  output step_t                  nbr,

  // OCCUPANCY
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [DEPTH-1:0]     read_select;              // one-hot, so the read is a flat AND-OR
  logic [POINTER_W:0]   count_q;
  logic [POINTER_W:0]   push_count;
  logic                 pop;
  logic                 push_any;
  logic                 push_both;
  step_t                first_step;
  step_t                entries [DEPTH];

  // PUSH ORDER
  // Id 0 goes ahead of id 1. A lone id 1 takes the first free entry.
  assign push_any = push0 || push1;
  assign push_both = push0 && push1;
  assign push_count = (POINTER_W + 1)'(push0) + (POINTER_W + 1)'(push1);
  assign first_step = push0 ? push_step0 : push_step1;
  assign second_pointer = write_pointer + 1'b1;
  assign pop = nbr_valid && nbr_ready;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count_q <= '0;
    end else begin
      write_pointer <= write_pointer + push_count[POINTER_W-1:0];
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count_q <= count_q + push_count - (POINTER_W + 1)'(pop);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic  write_first;
    logic  write_second;
    logic  entry_clock;
    step_t entry_data;

    assign write_first = push_any && (write_pointer == POINTER_W'(entry));
    assign write_second = push_both && (second_pointer == POINTER_W'(entry));

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_first ? first_step : push_step1;
    end

    assign entries[entry] = entry_data;
  end

  // OUTPUTS
  assign nbr_valid = (count_q != '0);

  always_comb begin
    nbr = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      nbr = nbr | (entries[entry] & {STEP_W{read_select[entry]}});
    end
  end

  assign count = count_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (count_q + push_count) <= (POINTER_W + 1)'(DEPTH));

endmodule
