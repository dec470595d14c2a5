// Two-entry link FIFO whose ready comes from its own registers.
module gse_link_fifo #(
  parameter int WIDTH = gse_pkg::STEP_W,
  parameter int FLAG_W = 0                    // top bits of out_data held at zero while empty
) (
  input  logic             clk,
  input  logic             rst_n,

  // WRITE SIDE
  input  logic             open,              // ready may be high in the next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // READ SIDE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             tail_valid;
  logic             ready_q;           // open and not full, low in reset
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_load;
  logic             tail_load;
  logic             head_data_load;
  logic             tail_data_load;

  // HANDSHAKE
  assign push = in_valid && ready_q;
  assign pop = out_ready && head_valid;

  // OCCUPANCY
  // The head always sits in the head register, so the consumer decodes it
  // straight from flops. A push never meets a full FIFO, because ready is low.
  assign head_load = (pop && tail_valid) || (push && (!head_valid || pop));
  assign tail_load = push && head_valid && !pop;
  assign head_valid_next = head_valid ? (!pop || tail_valid || push) : push;
  assign tail_valid_next = tail_valid ? !pop : tail_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q <= open && !(head_valid_next && tail_valid_next);
    end
  end

  // STORAGE
  // The registers load by enable, not behind clock gates. A gate's clock pin sits
  // far up the tree from the registers that launch its enable, and the enables
  // from the crossbar's arbitration and from the controller's ports missed the
  // gate's setup check by 80 to 290 ps at the top.
  // The data registers' enables come from this FIFO's own registers and the
  // read side only, not from in_valid: a register that would hold no valid
  // entry after the edge may take in_data whether or not a push comes, since
  // its valid flag says whether the data counts. So the write side's valid
  // reaches only the valid flags. At the top, the controller's query valid,
  // arriving at a port's budget, fanned out to the query FIFO's 257 load
  // enables in one cycle (-18.6 ps on the routed wires of the 2026-12-23 build).
  // The flag bits below keep the push-qualified enable, so that they stay at
  // zero while the head is empty.
  assign head_next = tail_valid ? tail_data : in_data;
  assign head_data_load = (pop && tail_valid) || (ready_q && (!head_valid || pop));
  assign tail_data_load = ready_q && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (head_data_load) begin
      head_data[WIDTH-FLAG_W-1:0] <= head_next[WIDTH-FLAG_W-1:0];
    end
    if (tail_data_load) begin
      tail_data <= in_data;
    end
  end

  // HEAD FLAGS
  // The flag bits are reset and cleared when the head empties, so a consumer can
  // decode them without the valid.
  if (FLAG_W > 0) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_data[WIDTH-1 -: FLAG_W] <= '0;
      end else if (head_load) begin
        head_data[WIDTH-1 -: FLAG_W] <= head_next[WIDTH-1 -: FLAG_W];
      end else if (pop) begin
        head_data[WIDTH-1 -: FLAG_W] <= '0;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(!head_valid && |head_data[WIDTH-1 -: FLAG_W]));
  end

  // OUTPUTS
  assign in_ready = ready_q;
  assign out_valid = head_valid;
  assign out_data = head_data;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(tail_valid && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(head_load && !head_data_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(tail_load && !tail_data_load));
  assert property (@(posedge clk) disable iff (!rst_n) !(ready_q && head_valid && tail_valid));

endmodule
