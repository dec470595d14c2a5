// Clock multiplexer between the functional clock and the scan shift clock.
module gse_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Plain multiplexer without glitch protection. The select only changes while
  // both clocks are stopped, which the test procedure guarantees.
  assign clk_out = select_test ? clk_test : clk_func;

endmodule
