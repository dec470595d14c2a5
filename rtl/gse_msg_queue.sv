// Flip-flop FIFO of walk steps with one push and one pop a cycle.
module gse_msg_queue #(
  parameter int WIDTH = gse_pkg::STEP_W,
  parameter int DEPTH = 8                       // a power of two
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // WRITE SIDE
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,

  // READ SIDE
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,

  // OCCUPANCY
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [DEPTH-1:0]     read_select;              // one-hot, so the read is a flat AND-OR
  logic [POINTER_W:0]   count_q;
  logic [WIDTH-1:0]     entries [DEPTH];
  logic                 full;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count_q <= count_q + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    assign write_enable = push && (write_pointer == POINTER_W'(entry));

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign entries[entry] = entry_data;
  end

  // OUTPUTS
  assign head_valid = (count_q != '0);

  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (entries[entry] & {WIDTH{read_select[entry]}});
    end
  end

  assign count = count_q;
  assign full = (count_q == (POINTER_W + 1)'(DEPTH));

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
