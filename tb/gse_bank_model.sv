// Bank-array model of one tile's adjacency and vector links.
module gse_bank_model
  import gse_tb_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  random_seed,

  input  logic         adj_req_valid,
  output logic         adj_req_ready,
  input  logic [31:0]  adj_req_vertex,
  input  logic         vec_req_valid,
  output logic         vec_req_ready,
  input  logic [31:0]  vec_req_vertex,

  output logic         vec_valid,
  input  logic         vec_ready,
  output logic         vec_last,
  output logic [255:0] vec_data,
  output logic         adj_valid,
  input  logic         adj_ready,
  output logic         adj_last,
  output logic [1:0]   adj_mask,
  output logic [63:0]  adj_data,

  output int           distances,
  output int           vec_beats,
  output int           adj_beats,
  output int           outstanding,
  output bit           vector_open,
  output bit           adj_ready_fell,
  output int           errors
);

  // The interface rules are followed here: the two kinds are served separately, each in
  // request order, and the core reset empties both queues at once. Ready and valid stay low
  // while the reset is asserted.

  longint cycle = 0;
  logic [31:0] random_state = '0;
  logic [31:0] seed_taken = '0;       // a new seed restarts the stream

  // COUNTERS
  int distance_count = 0;
  int vec_beat_count = 0;
  int adj_beat_count = 0;
  int error_count = 0;
  bit adj_ready_fell_seen = 1'b0;

  assign distances = distance_count;
  assign vec_beats = vec_beat_count;
  assign adj_beats = adj_beat_count;
  assign errors = error_count;
  assign adj_ready_fell = adj_ready_fell_seen;

  // REQUEST QUEUES
  logic [31:0] adj_queue [$];
  longint adj_due [$];
  logic [31:0] vec_queue [$];
  longint vec_due [$];

  // RESPONSE IN PROGRESS
  bit adj_active;
  int adj_position;
  int adj_count;
  logic [31:0] adj_vertex;
  int vec_beat;

  // HELD REQUESTS
  bit adj_req_held;
  logic [31:0] adj_req_held_vertex;
  bit vec_req_held;
  logic [31:0] vec_req_held_vertex;

  function automatic bit chance(input int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    return (next_random(random_state) % 100) < 32'(percent);
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (random_state == 0 || random_seed != seed_taken) begin
      random_state = random_seed ^ (32'h9E3779B9 * 32'(TILE + 1));
      seed_taken = random_seed;
    end

    if (!rst_n) begin
      adj_queue.delete();
      adj_due.delete();
      vec_queue.delete();
      vec_due.delete();
      adj_active = 1'b0;
      vec_beat = 0;
      adj_req_held = 1'b0;
      vec_req_held = 1'b0;
      adj_req_ready <= #(drive_delay_ns) 1'b0;
      vec_req_ready <= #(drive_delay_ns) 1'b0;
      adj_valid <= #(drive_delay_ns) 1'b0;
      vec_valid <= #(drive_delay_ns) 1'b0;
      vector_open <= 1'b0;
    end else begin

      // REQUEST CHECKS
      // A request that waited must be held unchanged.
      if (adj_req_held && (!adj_req_valid || adj_req_vertex != adj_req_held_vertex)) begin
        $display("ERROR bank %0d: adjacency request changed while waiting (cycle %0d)", TILE, cycle);
        error_count++;
      end
      if (vec_req_held && (!vec_req_valid || vec_req_vertex != vec_req_held_vertex)) begin
        $display("ERROR bank %0d: vector request changed while waiting (cycle %0d)", TILE, cycle);
        error_count++;
      end
      adj_req_held = adj_req_valid && !adj_req_ready;
      adj_req_held_vertex = adj_req_vertex;
      vec_req_held = vec_req_valid && !vec_req_ready;
      vec_req_held_vertex = vec_req_vertex;

      // REQUESTS ACCEPTED
      if (adj_req_valid && adj_req_ready) begin
        if (adj_req_vertex[2:0] != 3'(TILE)) begin
          $display("ERROR bank %0d: adjacency request for vertex %08x owned by tile %0d",
                   TILE, adj_req_vertex, adj_req_vertex[2:0]);
          error_count++;
        end
        adj_queue.push_back(adj_req_vertex);
        adj_due.push_back(cycle + longint'(bank_latency[TILE]));
      end
      if (vec_req_valid && vec_req_ready) begin
        vec_queue.push_back(vec_req_vertex);
        vec_due.push_back(cycle + longint'(bank_latency[TILE] + vec_delay[TILE]));
      end
      adj_req_ready <= #(drive_delay_ns) !chance(request_stall_pct);
      vec_req_ready <= #(drive_delay_ns) !chance(request_stall_pct);

      // VECTOR RESPONSE
      if (vec_valid && vec_ready) begin
        vec_beat_count++;
        if (vec_last) begin
          distance_count++;
        end
      end
      if (!vec_valid || vec_ready) begin
        if (vec_queue.size() > 0 && vec_due[0] <= cycle && !vec_hold[TILE]
            && !chance(response_gap_pct)) begin
          vec_valid <= #(drive_delay_ns) 1'b1;
          vec_last <= #(drive_delay_ns) (vec_beat == 3);
          vec_data <= #(drive_delay_ns) vector_beat(vector_source(vec_queue[0]), vec_beat);
          vector_open <= (vec_beat != 3);
          if (vec_beat == 3) begin
            vec_beat = 0;
            void'(vec_queue.pop_front());
            void'(vec_due.pop_front());
          end else begin
            vec_beat = vec_beat + 1;
          end
        end else begin
          vec_valid <= #(drive_delay_ns) 1'b0;
        end
      end

      // ADJACENCY RESPONSE
      // Ids go out two a beat in list order; with mask holes enabled a slot may be skipped,
      // and its id field then carries noise that the tile must ignore.
      if (adj_valid && adj_ready) begin
        adj_beat_count++;
      end
      if (adj_valid && !adj_ready) begin
        adj_ready_fell_seen = 1'b1;
      end
      if (!adj_valid || adj_ready) begin
        if (!adj_active && adj_queue.size() > 0 && adj_due[0] <= cycle) begin
          adj_active = 1'b1;
          adj_vertex = adj_queue[0];
          adj_count = list_length(adj_vertex);
          adj_position = 0;
          void'(adj_queue.pop_front());
          void'(adj_due.pop_front());
        end
        if (adj_active && !adj_hold[TILE] && adj_budget[TILE] != 0 && !chance(response_gap_pct)) begin
          logic [1:0] mask;
          logic [63:0] data;
          if (adj_budget[TILE] > 0) begin
            adj_budget[TILE]--;
          end
          mask = 2'b00;
          data = {next_random(random_state), next_random(random_state)};
          for (int slot = 0; slot < 2; slot++) begin
            if (adj_position < adj_count && !chance(mask_hole_pct)) begin
              mask[slot] = 1'b1;
              data[32*slot +: 32] = list_id(adj_vertex, adj_position);
              adj_position = adj_position + 1;
            end
          end
          adj_valid <= #(drive_delay_ns) 1'b1;
          adj_mask <= #(drive_delay_ns) mask;
          adj_data <= #(drive_delay_ns) data;
          adj_last <= #(drive_delay_ns) (adj_position >= adj_count);
          if (adj_position >= adj_count) begin
            adj_active = 1'b0;
          end
        end else begin
          adj_valid <= #(drive_delay_ns) 1'b0;
        end
      end
    end

    outstanding <= adj_queue.size() + vec_queue.size() + int'(adj_active) + int'(vec_beat != 0);
  end

endmodule
