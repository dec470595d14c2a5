// Two-stage synchroniser for an active-low reset, bypassed in test mode.
module gse_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  // SYNCHRONISER STAGES
  // The raw reset is sampled as data, because ASAP7 scan flops have no reset pin.
  // Assertion and release both take two edges of clk.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  // TEST BYPASS
  // In test mode reset comes straight from the port, so the tester controls it.
  assign rst_n = test_mode ? rst_n_async : second_stage;

endmodule
