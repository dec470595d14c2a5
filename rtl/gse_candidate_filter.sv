// Candidate filter: pairs each distance with its step, sends candidates home and new steps on.
module gse_candidate_filter
  import gse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // DISTANCES AND THEIR STEPS
  input  logic                dist_valid,
  input  logic [DIST_W-1:0]   distance,
  output logic                dist_ready,
  input  logic                tag_valid,
  input  step_t               tag,
  output logic                tag_pop,
  input  logic [DIST_W-1:0]   home_bound,

  // CANDIDATES
  output logic                cand_valid,
  input  logic                cand_ready,
  output logic [CAND_W-1:0]   cand_data,

  // NEW STEPS
  output logic                step_valid,
  output step_t               step,
  input  logic                step_full,
  output logic                step_dropped,

  output logic                busy
);

  // CAPTURE
  // A distance and its step are taken into the decision register first and compared in the next
  // cycle, so the FIFO read multiplexers and the bound compare fall in different cycles.
  logic              decision_valid;
  logic              decision_ready;
  logic              decided_home;
  logic              retire;
  logic              take;
  logic              decision_clk;
  logic              has_hops;
  logic [DIST_W-1:0] decided_distance;
  step_t             decided_step;

  assign retire = decision_ready && (!decided_home || !cand_valid);
  assign dist_ready = tag_valid && (!decision_valid || retire);
  assign take = dist_valid && dist_ready;
  assign tag_pop = take;

  gse_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decided_distance <= distance;
    decided_step.query <= tag.query;
    decided_step.vertex <= tag.vertex;
    decided_step.hops <= tag.hops - 1'b1;
    decided_step.bound <= tag.bound;
    has_hops <= (tag.hops != '0);
  end

  // COMPARE
  logic compare;
  logic below_bound;
  logic goes_home;
  logic walks_on;
  logic step_pending;

  assign compare = decision_valid && !decision_ready;
  assign below_bound = (decided_distance < decided_step.bound);
  assign goes_home = below_bound && (decided_distance <= home_bound);
  assign walks_on = below_bound && has_hops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_ready <= 1'b0;
      decided_home <= 1'b0;
      step_pending <= 1'b0;
    end else begin
      decision_valid <= take || (decision_valid && !retire);
      decision_ready <= decision_valid && !retire;
      if (compare) begin
        decided_home <= goes_home;
      end
      step_pending <= compare && walks_on;
    end
  end

  // NEW STEP
  // Offered once, in the first cycle after the compare. A full output queue drops it.
  assign step_valid = step_pending && !step_full;
  assign step_dropped = step_pending && step_full;
  assign step = decided_step;

  // CANDIDATE REGISTER
  // Loaded only while empty, so cand_ready drives this register alone. One candidate every two
  // cycles is twice the distance rate.
  logic cand_load;
  logic cand_clk;

  assign cand_load = decision_ready && decided_home && !cand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (!cand_valid || cand_ready) begin
      cand_valid <= cand_load;
    end
  end

  gse_clock_gate u_cand_gate (
    .clk         (clk),
    .enable      (cand_load),
    .test_enable (scan_en),
    .gclk        (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_data <= {decided_distance, decided_step.vertex};
  end

  assign busy = decision_valid || cand_valid;

endmodule
