// Round-robin arbiter that grants in the cycle of the request and moves past every winner.
module gse_rr_arbiter #(
  parameter int N = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,          // the grant is taken this cycle
  output logic [N-1:0] grant,            // one-hot, or zero without a request
  output logic         any_request
);

  logic [N-1:0] priority_mask;           // requesters after the last winner
  logic [N-1:0] masked;
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;
  logic         any_masked;

  // PRIORITY SEARCH
  // Each _below vector is the OR of all lower bits, so it is also the mask of
  // the bits above the lowest set bit, which is the next priority mask.
  assign masked = request & priority_mask;

  assign masked_below[0] = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar index = 1; index < N; index++) begin : g_below
    assign masked_below[index] = |masked[index-1:0];
    assign request_below[index] = |request[index-1:0];
  end

  assign any_masked = |masked;
  assign any_request = |request;
  assign grant = any_masked ? (masked & ~masked_below) : (request & ~request_below);

  // POINTER
  // A zero mask stands for the pointer at requester 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance && any_request) begin
      priority_mask <= any_masked ? masked_below : request_below;
    end
  end

endmodule
