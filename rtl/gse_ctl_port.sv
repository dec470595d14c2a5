// Cluster controller port at the west end of the spine, with a register on every controller input and output.
module gse_ctl_port
  import gse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CLUSTER CONTROLLER
  input  logic                 ctl_qry_valid,
  output logic                 ctl_qry_ready,
  input  logic                 ctl_qry_last,
  input  logic [255:0]         ctl_qry_data,
  input  logic                 ctl_seed_valid,
  output logic                 ctl_seed_ready,
  input  logic [STEP_W-1:0]    ctl_seed_data,
  output logic                 ctl_cand_valid,
  input  logic                 ctl_cand_ready,
  output logic                 ctl_cand_last,
  output logic                 ctl_cand_empty,
  output logic [CAND_W-1:0]    ctl_cand_data,
  output logic                 ctl_idle,

  // QUERY BEATS TO THE SEQUENCER
  output logic                 beat_valid,       // a beat sent, one a grant
  input  logic                 beat_grant,       // the sequencer's grant of one beat
  output logic                 beat_last,
  output logic [255:0]         beat_data,

  // SEED TO THE SEQUENCER
  output logic                 seed_valid,
  input  logic                 seed_ready,       // the sequencer takes a seed, registered
  output logic [STEP_W-1:0]    seed_data,

  // READ-OUT FROM THE HOME QUEUE
  input  logic                 read_valid,
  output logic                 read_ready,
  input  logic [CAND_W+1:0]    read_word,        // last, empty, key
  output logic                 read_end          // final read-out transfer one cycle ago
);

  // PORT STATE
  // The port follows the query at its own handshakes, so the controller's view of
  // the sequencer needs no path from the strip centre in the same cycle. A query is
  // open from beat 0 until the final read-out transfer, and the query link is shut
  // from beat 3 until then. ctl_idle therefore rises one cycle before the sequencer
  // returns to idle, and a beat 0 taken in that cycle waits in the query FIFO.
  logic query_push;
  logic seed_push;
  logic final_transfer;
  logic busy_q;
  logic busy_next;
  logic closed_q;
  logic closed_next;
  logic idle_q;
  logic seed_held_q;
  logic seed_held_next;
  logic read_end_q;

  assign query_push = ctl_qry_valid && ctl_qry_ready;
  assign seed_push = ctl_seed_valid && ctl_seed_ready;
  assign final_transfer = ctl_cand_valid && ctl_cand_ready && ctl_cand_last;

  assign busy_next = (busy_q || query_push) && !final_transfer;
  assign closed_next = (closed_q || (query_push && ctl_qry_last)) && !final_transfer;

  // A seed taken here shuts the seed link until the sequencer has withdrawn its
  // own ready, which it does one cycle after taking the seed from this FIFO.
  assign seed_held_next = (seed_held_q || seed_push) && seed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      closed_q <= 1'b0;
      idle_q <= 1'b0;
      seed_held_q <= 1'b0;
      read_end_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      closed_q <= closed_next;
      idle_q <= !busy_next;
      seed_held_q <= seed_held_next;
      read_end_q <= final_transfer;
    end
  end

  // QUERY LINK
  // A beat leaves the FIFO only on a credit, which the sequencer's one-cycle
  // grant sets and the beat sent clears. The FIFO's read side sees only the
  // credit register, so its load enables fan out from a register at the west
  // end, and the sequencer's grant crosses the spine into this one register.
  logic query_open;
  logic beat_credit_q;
  logic fifo_beat_valid;

  assign query_open = !closed_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credit_q <= 1'b0;
    end else begin
      beat_credit_q <= beat_grant || (beat_credit_q && !fifo_beat_valid);
    end
  end

  assign beat_valid = fifo_beat_valid && beat_credit_q;

  gse_link_fifo #(
    .WIDTH (257)
  ) u_query (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (query_open),
    .in_valid  (ctl_qry_valid),
    .in_ready  (ctl_qry_ready),
    .in_data   ({ctl_qry_last, ctl_qry_data}),
    .out_valid (fifo_beat_valid),
    .out_ready (beat_credit_q),
    .out_data  ({beat_last, beat_data})
  );

  // SEED LINK
  // Opens one cycle after the sequencer's own seed ready, so the rule that beat 3
  // has reached every tile still holds at the port.
  logic seed_open;

  assign seed_open = seed_ready && !seed_held_next;

  gse_link_fifo #(
    .WIDTH (STEP_W)
  ) u_seed (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (seed_open),
    .in_valid  (ctl_seed_valid),
    .in_ready  (ctl_seed_ready),
    .in_data   (ctl_seed_data),
    .out_valid (seed_valid),
    .out_ready (seed_ready),
    .out_data  (seed_data)
  );

  // READ-OUT LINK
  // Refilled from the read register at the list, whose load sees only this FIFO's
  // registered ready, so ctl_cand_ready stays inside the port.
  logic [CAND_W+1:0] cand_word;

  gse_link_fifo #(
    .WIDTH (CAND_W + 2)
  ) u_readout (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (1'b1),
    .in_valid  (read_valid),
    .in_ready  (read_ready),
    .in_data   (read_word),
    .out_valid (ctl_cand_valid),
    .out_ready (ctl_cand_ready),
    .out_data  (cand_word)
  );

  // OUTPUTS
  assign ctl_cand_last = cand_word[CAND_W+1];
  assign ctl_cand_empty = cand_word[CAND_W];
  assign ctl_cand_data = cand_word[CAND_W-1:0];
  assign ctl_idle = idle_q;
  assign read_end = read_end_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(query_push && final_transfer));
  assert property (@(posedge clk) disable iff (!rst_n) !(seed_push && !closed_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_grant && beat_credit_q));

endmodule
