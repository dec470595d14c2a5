// Query sequencer: loads the query into every tile, admits the seed and detects the end of a search.
module gse_query_bcast
  import gse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // QUERY BEATS AND SEED FROM THE CONTROLLER PORT
  input  logic                 beat_in_valid,    // a beat sent on a grant, taken at once
  output logic                 beat_grant,       // one beat may leave the port's FIFO
  input  logic                 beat_in_last,
  input  logic [255:0]         beat_in_data,
  input  logic                 seed_in_valid,
  output logic                 seed_in_ready,
  input  logic [STEP_W-1:0]    seed_in_data,

  // SEED STEP INTO THE CROSSBAR
  output logic                 seed_valid,
  input  logic                 seed_ready,
  output logic [STEP_W-1:0]    seed_data,
  input  logic                 seed_pending,

  // QUERY BEATS TO THE VECTOR SLICES
  output logic                 vec_open,
  output logic                 query_write,
  output logic                 query_last,
  output logic [255:0]         query_data,
  input  logic [TILES-1:0]     vec_free,

  // SEARCH ACTIVITY
  input  logic [TILES-1:0]     tile_idle,
  input  logic [TILES-1:0]     bank_empty,
  input  logic                 crossbar_empty,
  input  logic                 home_empty,

  // HOME QUEUE READ-OUT
  output logic                 read_start,
  input  logic                 read_end,         // final read-out transfer at the port one cycle ago

  // STATUS
  output logic [2:0]           state,
  output logic [15:0]          queries_done
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    LOADING = 3'd1,
    SEEDED  = 3'd2,
    RUNNING = 3'd3,
    DONE    = 3'd4,
    READOUT = 3'd5
  } state_t;

  localparam int QUIET_CYCLES = 16;     // longer than any message path between registers that report activity

  state_t state_q;
  state_t state_next;
  logic   beat_valid;
  logic   beat_valid_next;
  logic   last_taken;                   // beat 3 accepted
  logic   last_taken_next;
  logic   slices_free;                  // every vector slice empty and no write in the last cycle
  logic   qry_grant_q;                  // a one-cycle grant of one query beat to the port
  logic   grant_open_q;                 // a grant that no beat has answered yet
  logic   grant_open_next;
  logic   seed_ready_q;
  logic   vec_open_q;
  logic   beat_accept;
  logic   seed_accept;
  logic   seed_held;                    // accepted seed on its way to the crossbar

  // HANDSHAKES
  // The controller port at the west end sends a query beat only on a grant from
  // here, one beat a grant, so a beat that arrives is always taken. The grant
  // is a register whose only load at the port is the port's credit register:
  // with a ready into the port's FIFO instead, one path crossed the spine from
  // the centre of the south strip and then fanned out to the FIFO's 257 load
  // enables in the same cycle (-39.5 ps at the top's global route on the second
  // 2026-12-22 build, a launch clocked 78 ps after its capture).
  assign beat_accept = beat_in_valid;
  assign grant_open_next = (grant_open_q || qry_grant_q) && !beat_in_valid;
  assign seed_accept = seed_in_valid && seed_ready_q;
  assign query_write = beat_valid && slices_free;

  // QUERY BEAT REGISTER
  // Writes a beat into all eight vector slices in one cycle, and only when every
  // slice was empty in the cycle before. The bank side is shut during the load,
  // so no slice can fill in between.
  logic         beat_clock;
  logic         beat_last;
  logic [255:0] beat_data;

  assign beat_valid_next = beat_accept || (beat_valid && !query_write);
  assign last_taken_next = (beat_accept && beat_in_last) || (last_taken && (state_next != IDLE));

  gse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_last <= beat_in_last;
    beat_data <= beat_in_data;
  end

  // QUIESCENCE
  logic       quiet;
  logic       quiet_q;
  logic [3:0] quiet_count;
  logic       search_ended;

  assign quiet = (&tile_idle) && (&bank_empty) && crossbar_empty && home_empty;
  assign search_ended = quiet_q && (quiet_count == 4'(QUIET_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= 1'b0;
      quiet_count <= '0;
    end else begin
      quiet_q <= quiet;
      if ((state_q == RUNNING) && quiet_q) begin
        quiet_count <= quiet_count + 1'b1;
      end else begin
        quiet_count <= '0;
      end
    end
  end

  // STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (beat_accept) begin
          state_next = LOADING;
        end
      end
      LOADING: begin
        if (seed_accept) begin
          state_next = SEEDED;
        end
      end
      SEEDED: begin
        if (!seed_held && !seed_pending) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (search_ended) begin
          state_next = DONE;
        end
      end
      DONE: begin
        state_next = READOUT;
      end
      READOUT: begin
        if (read_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // CONTROL REGISTERS
  // The seed is admitted once beat 3 has left the beat register and every tile
  // has taken it from its slice, so each tile is idle through its query load.
  // The bank vector link opens with the seed, after the last query beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      beat_valid <= 1'b0;
      last_taken <= 1'b0;
      slices_free <= 1'b0;
      qry_grant_q <= 1'b0;
      grant_open_q <= 1'b0;
      seed_ready_q <= 1'b0;
      vec_open_q <= 1'b0;
    end else begin
      state_q <= state_next;
      beat_valid <= beat_valid_next;
      last_taken <= last_taken_next;
      slices_free <= !query_write && (&vec_free);
      qry_grant_q <= ((state_next == IDLE) || ((state_next == LOADING) && !last_taken_next && !beat_valid_next))
                     && !grant_open_next;
      grant_open_q <= grant_open_next;
      seed_ready_q <= (state_q == LOADING) && last_taken && !beat_valid && slices_free && seed_ready && !seed_accept;
      vec_open_q <= (state_next != IDLE) && (state_next != LOADING);
    end
  end

  // SEED REGISTER
  // The seed crosses from the controller port at the west end to the crossbar's
  // clock-gated ingress FIFO at the spine centre. It is registered here, halfway,
  // and held until the crossbar takes it, at the cost of one cycle. Its data
  // register loads by enable rather than a clock gate, since the accept arrives
  // late from the west end.
  logic [STEP_W-1:0] seed_held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_held <= 1'b0;
    end else begin
      seed_held <= seed_accept || (seed_held && !seed_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (seed_accept) begin
      seed_held_data <= seed_in_data;
    end
  end

  // QUERIES DONE
  logic [15:0] queries_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queries_done_q <= '0;
    end else if (read_end) begin
      queries_done_q <= queries_done_q + 1'b1;
    end
  end

  // OUTPUTS
  assign beat_grant = qry_grant_q;
  assign seed_in_ready = seed_ready_q;
  assign seed_valid = seed_held;
  assign seed_data = seed_held_data;
  assign vec_open = vec_open_q;
  assign query_last = beat_last;
  assign query_data = beat_data;
  assign read_start = (state_q == DONE);
  assign state = state_q;
  assign queries_done = queries_done_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(read_end && (state_q != READOUT)));
  assert property (@(posedge clk) disable iff (!rst_n) !(seed_accept && !seed_ready));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_in_valid && !grant_open_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_in_valid && beat_valid && !query_write));

endmodule
