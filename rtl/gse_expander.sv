// Step expander: requests adjacency lists and filters their neighbour ids.
module gse_expander
  import gse_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16                // neighbour queue entries
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // INPUT QUEUE
  input  logic                           step_valid,
  input  step_t                          step,
  output logic                           step_pop,

  // ADJACENCY REQUESTS
  output logic                           adj_req_valid,
  input  logic                           adj_req_ready,
  output logic [VERTEX_W-1:0]            adj_req_vertex,

  // ADJACENCY RESPONSES
  input  logic                           adj_valid,
  output logic                           adj_ready,
  input  logic                           adj_last,
  input  logic [1:0]                     adj_mask,
  input  logic [63:0]                    adj_data,

  // VISITED FILTER
  output logic                           lookup_valid0,
  output logic [FILTER_INDEX_W-1:0]      lookup_index0,
  output logic                           lookup_valid1,
  output logic [FILTER_INDEX_W-1:0]      lookup_index1,
  input  logic                           survive0,
  input  logic                           survive1,

  // NEIGHBOUR QUEUE
  input  logic [$clog2(QUEUE_DEPTH):0]   queue_count,
  output logic                           push0,
  output step_t                          push_step0,
  output logic                           push1,
  output step_t                          push_step1,

  output logic                           busy
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH) + 2;

  // HELD STEPS
  // The step whose list is being read and the next one, whose request may already be out.
  step_t                 held_steps [2];
  logic                  head_pointer;          // oldest step, owner of arriving beats
  logic                  tail_pointer;          // next free entry
  logic                  request_pointer;       // oldest step without a request
  logic [1:0]            held_count;
  logic [1:0]            unrequested_count;
  logic [QID_W-1:0]      head_query;
  logic [HOPS_W-1:0]     head_hops;
  logic [DIST_W-1:0]     head_bound;
  logic [VERTEX_W-1:0]   request_vertex;

  // REQUEST REGISTER
  logic                  adj_req_valid_q;
  logic [VERTEX_W-1:0]   adj_req_vertex_q;
  logic                  request_load;
  logic                  request_pending;
  logic                  request_taken;

  // PORT REGISTER
  logic                  adj_ready_q;
  logic                  port_valid;
  logic                  port_last;
  logic [1:0]            port_mask;
  logic [63:0]           port_data;
  logic                  port_accept;
  logic                  list_end;

  // LOOKUP STAGE
  logic                  lookup_valid0_q;
  logic                  lookup_valid1_q;
  logic [VERTEX_W-1:0]   lookup_vertex0;
  logic [VERTEX_W-1:0]   lookup_vertex1;
  logic [QID_W-1:0]      lookup_query;
  logic [HOPS_W-1:0]     lookup_hops;
  logic [DIST_W-1:0]     lookup_bound;

  // DECIDE STAGE
  logic                  decide_valid0;
  logic                  decide_valid1;
  logic [VERTEX_W-1:0]   decide_vertex0;
  logic [VERTEX_W-1:0]   decide_vertex1;
  logic [QID_W-1:0]      decide_query;
  logic [HOPS_W-1:0]     decide_hops;
  logic [DIST_W-1:0]     decide_bound;

  // PUSH STAGE
  logic                  push0_q;
  logic                  push1_q;
  logic [VERTEX_W-1:0]   push_vertex0;
  logic [VERTEX_W-1:0]   push_vertex1;
  logic [QID_W-1:0]      push_query;
  logic [HOPS_W-1:0]     push_hops;
  logic [DIST_W-1:0]     push_bound;

  // CREDIT
  logic [CREDIT_W-1:0]   entries_promised;
  logic                  adj_ready_next;

  // STEP INTAKE
  // A step is taken while an entry is free. Intake never waits on adj_req_ready, so that
  // input reaches only the request register and its pointer.
  assign list_end = port_valid && port_last;
  assign step_pop = step_valid && (held_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= 1'b0;
      tail_pointer <= 1'b0;
      request_pointer <= 1'b0;
      held_count <= 2'd0;
      unrequested_count <= 2'd0;
    end else begin
      if (step_pop) begin
        tail_pointer <= !tail_pointer;
      end
      if (list_end) begin
        head_pointer <= !head_pointer;
      end
      if (request_taken) begin
        request_pointer <= !request_pointer;
      end
      held_count <= held_count + 2'(step_pop) - 2'(list_end);
      unrequested_count <= unrequested_count + 2'(step_pop) - 2'(request_taken);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_held
    logic  write_enable;
    logic  entry_clock;
    step_t entry_data;

    assign write_enable = step_pop && (tail_pointer == 1'(entry));

    gse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= step;
    end

    assign held_steps[entry] = entry_data;
  end

  assign head_query = held_steps[head_pointer].query;
  assign head_hops = held_steps[head_pointer].hops;
  assign head_bound = held_steps[head_pointer].bound;
  assign request_vertex = held_steps[request_pointer].vertex;

  // ADJACENCY REQUEST
  // A step taken in this cycle with no older request waiting is sent straight from the input
  // queue head.
  assign request_load = !adj_req_valid_q || adj_req_ready;
  assign request_pending = (unrequested_count != 2'd0) || step_pop;
  assign request_taken = request_load && request_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adj_req_valid_q <= 1'b0;
    end else if (request_load) begin
      adj_req_valid_q <= request_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (request_taken) begin
      adj_req_vertex_q <= (unrequested_count != 2'd0) ? request_vertex : step.vertex;
    end
  end

  assign adj_req_valid = adj_req_valid_q;
  assign adj_req_vertex = adj_req_vertex_q;

  // ADJACENCY PORT REGISTER
  assign port_accept = adj_valid && adj_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_accept;
    end
  end

  // The data registers load whenever ready is high and port_valid qualifies them, so
  // adj_valid reaches no enable.
  always_ff @(posedge clk) begin
    if (adj_ready_q) begin
      port_last <= adj_last;
      port_mask <= adj_mask;
      port_data <= adj_data;
    end
  end

  // LOOKUP STAGE
  // The beat takes its parent's fields here, because the head moves on with the last beat.
  // The data registers of each stage load in every cycle without an enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid0_q <= 1'b0;
      lookup_valid1_q <= 1'b0;
    end else begin
      lookup_valid0_q <= port_valid && port_mask[0];
      lookup_valid1_q <= port_valid && port_mask[1];
    end
  end

  always_ff @(posedge clk) begin
    lookup_vertex0 <= port_data[31:0];
    lookup_vertex1 <= port_data[63:32];
    lookup_query <= head_query;
    lookup_hops <= head_hops;
    lookup_bound <= head_bound;
  end

  // The filter registers the hashed ids itself and answers in the decide stage.
  assign lookup_valid0 = port_valid && port_mask[0];
  assign lookup_index0 = filter_index(port_data[31:0]);
  assign lookup_valid1 = port_valid && port_mask[1];
  assign lookup_index1 = filter_index(port_data[63:32]);

  // DECIDE STAGE
  // The filter reads in the lookup stage and answers in this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid0 <= 1'b0;
      decide_valid1 <= 1'b0;
    end else begin
      decide_valid0 <= lookup_valid0_q;
      decide_valid1 <= lookup_valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    decide_vertex0 <= lookup_vertex0;
    decide_vertex1 <= lookup_vertex1;
    decide_query <= lookup_query;
    decide_hops <= lookup_hops;
    decide_bound <= lookup_bound;
  end

  // PUSH STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push0_q <= 1'b0;
      push1_q <= 1'b0;
    end else begin
      push0_q <= survive0;
      push1_q <= survive1;
    end
  end

  always_ff @(posedge clk) begin
    push_vertex0 <= decide_vertex0;
    push_vertex1 <= decide_vertex1;
    push_query <= decide_query;
    push_hops <= decide_hops;
    push_bound <= decide_bound;
  end

  assign push0 = push0_q;
  assign push1 = push1_q;
  assign push_step0 = '{query: push_query, vertex: push_vertex0, hops: push_hops, bound: push_bound};
  assign push_step1 = '{query: push_query, vertex: push_vertex1, hops: push_hops, bound: push_bound};

  // ADJACENCY READY
  // Ready promises room for every id already past the port, for a beat that may arrive in
  // this cycle and for one more in the next. Pops are left out, so the promise never depends
  // on the vector side in the same cycle.
  assign entries_promised = CREDIT_W'(queue_count)
                          + CREDIT_W'(push0_q) + CREDIT_W'(push1_q)
                          + CREDIT_W'(decide_valid0) + CREDIT_W'(decide_valid1)
                          + CREDIT_W'(lookup_valid0_q) + CREDIT_W'(lookup_valid1_q)
                          + CREDIT_W'(port_valid && port_mask[0]) + CREDIT_W'(port_valid && port_mask[1])
                          + (adj_ready_q ? CREDIT_W'(2) : CREDIT_W'(0));
  assign adj_ready_next = (entries_promised + CREDIT_W'(2)) <= CREDIT_W'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adj_ready_q <= 1'b0;
    end else begin
      adj_ready_q <= adj_ready_next;
    end
  end

  assign adj_ready = adj_ready_q;

  // STATUS
  assign busy = (held_count != 2'd0)
              || port_valid
              || lookup_valid0_q
              || lookup_valid1_q
              || decide_valid0
              || decide_valid1
              || push0_q
              || push1_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !port_valid || (held_count != 2'd0));

endmodule
