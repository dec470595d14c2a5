-- SIZES
const
  TILES: 2;
  SOURCES: 3;
  SEED: 2;                 -- crossbar source of the controller's seed step
  FULL_TILE: 0;            -- tile 1 keeps only its message side
  IN_DEPTH: 1;             -- behind the msg_in port register
  OUT_DEPTH: 1;            -- the msg_out port register alone
  NBR_DEPTH: 2;
  TAG_DEPTH: 2;
  EXPANDER_STEPS: 1;
  INGRESS_DEPTH: 2;
  MAX_IN_FLIGHT: 4;        -- output queue, ingress FIFO and crossbar output

type
  tile_t: 0..TILES-1;
  source_t: 0..SOURCES-1;
  in_count_t: 0..IN_DEPTH;
  out_slot_t: 0..OUT_DEPTH-1;
  out_count_t: 0..OUT_DEPTH;
  nbr_count_t: 0..NBR_DEPTH;
  tag_count_t: 0..TAG_DEPTH;
  expander_count_t: 0..EXPANDER_STEPS;
  ingress_slot_t: 0..INGRESS_DEPTH-1;
  ingress_count_t: 0..INGRESS_DEPTH;
  sequence_t: 0..MAX_IN_FLIGHT-1;
  pending_t: 0..MAX_IN_FLIGHT;
  survivor_count_t: 0..2;

  message_t: record
    valid: boolean;
    destination: tile_t;
    source: source_t;
    sequence: sequence_t;  -- place among the pair's messages in flight
  end;

  message_side_t: record
    in_port: boolean;      -- msg_in port register, pushed into the queue on the next edge
    in_count: in_count_t;
    in_ready: boolean;     -- registered msg_in_ready
    out_queue: array[out_slot_t] of message_t;  -- head is the msg_out port register
  end;

  adjacency_beat_t: record
    valid: boolean;
    survivors: survivor_count_t;
    last: boolean;
  end;

  distance_t: record
    valid: boolean;        -- decision register, held until the candidate register is free
    step: boolean;         -- a new step still to be offered
    owner: tile_t;
  end;

  peer_core_t: enum { PEER_IDLE, PEER_BUSY, PEER_NO_STEP, PEER_STEP_0, PEER_STEP_1 };

var
  side: array[tile_t] of message_side_t;

  expander_count: expander_count_t;
  adj_port: adjacency_beat_t;
  nbr_count: nbr_count_t;
  tag_count: tag_count_t;
  distance: distance_t;
  candidate: boolean;

  adj_open: expander_count_t;
  vec_open: tag_count_t;

  peer: peer_core_t;

  ingress: array[source_t] of array[ingress_slot_t] of message_t;
  crossbar_out: array[tile_t] of message_t;
  pointer: array[tile_t] of source_t;

  pending: array[source_t] of array[tile_t] of pending_t;

  draining: boolean;       -- no new work, so the cluster must empty

-- HELPERS
procedure clear_message(var m: message_t);
begin
  m.valid := false;
  undefine m.destination;
  undefine m.source;
  undefine m.sequence;
end;

function out_count(t: tile_t): out_count_t;
var n: out_count_t;
begin
  n := 0;
  for i: out_slot_t do
    if side[t].out_queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function empty(): boolean;
begin
  for t: tile_t do
    if side[t].in_port | side[t].in_count != 0 | side[t].out_queue[0].valid | crossbar_out[t].valid then
      return false;
    end;
  end;
  for s: source_t do
    if ingress[s][0].valid then
      return false;
    end;
  end;
  return expander_count = 0 & !adj_port.valid & nbr_count = 0 & tag_count = 0 & !distance.valid & !candidate
       & adj_open = 0 & vec_open = 0 & peer = PEER_IDLE;
end;

procedure renumber(var m: message_t; s: source_t; d: tile_t; gone: sequence_t);
begin
  if m.valid & m.source = s & m.destination = d & m.sequence > gone then
    m.sequence := m.sequence - 1;
  end;
end;

-- A message of the pair left the network, delivered or dropped.
procedure retire(s: source_t; d: tile_t; gone: sequence_t);
begin
  pending[s][d] := pending[s][d] - 1;
  for i: ingress_slot_t do
    renumber(ingress[s][i], s, d, gone);
  end;
  renumber(crossbar_out[d], s, d, gone);
  if s != SEED then
    for i: out_slot_t do
      renumber(side[s].out_queue[i], s, d, gone);
    end;
  end;
end;

procedure new_step(t: tile_t; d: tile_t; var m: message_t);
begin
  m.valid := true;
  m.destination := d;
  m.source := t;
  m.sequence := pending[t][d];
  pending[t][d] := pending[t][d] + 1;
end;

-- RESET
startstate "reset"
begin
  for t: tile_t do
    side[t].in_port := false;
    side[t].in_count := 0;
    side[t].in_ready := true;
    for i: out_slot_t do
      clear_message(side[t].out_queue[i]);
    end;
    clear_message(crossbar_out[t]);
    pointer[t] := 0;
  end;
  expander_count := 0;
  adj_port.valid := false;
  undefine adj_port.survivors;
  undefine adj_port.last;
  nbr_count := 0;
  tag_count := 0;
  distance.valid := false;
  undefine distance.step;
  undefine distance.owner;
  candidate := false;
  adj_open := 0;
  vec_open := 0;
  peer := PEER_IDLE;
  draining := false;
  for s: source_t do
    for i: ingress_slot_t do
      clear_message(ingress[s][i]);
    end;
    for d: tile_t do
      pending[s][d] := 0;
    end;
  end;
end;

-- SEED
-- The sequencer admits one seed per query, into an empty cluster.
ruleset d: tile_t do
  rule "seed step"
    empty() & !draining
  ==>
  begin
    ingress[SEED][0].valid := true;
    ingress[SEED][0].destination := d;
    ingress[SEED][0].source := SEED;
    ingress[SEED][0].sequence := pending[SEED][d];
    pending[SEED][d] := pending[SEED][d] + 1;
  end;
end;

-- BANK ARRAY
procedure return_adjacency_beat(n: survivor_count_t; l: boolean);
begin
  assert expander_count > 0 "adjacency beat with no list outstanding";
  adj_port.valid := true;
  adj_port.survivors := n;
  adj_port.last := l;
  if l then
    adj_open := adj_open - 1;
  end;
end;

-- A distance always makes a candidate here. One without a candidate behaves as one
-- that the home queue takes at once.
procedure return_vector(s: boolean; o: tile_t);
begin
  assert tag_count > 0 "vector with no request outstanding";
  distance.valid := true;
  distance.step := s;
  if s then
    distance.owner := o;
  end;
  vec_open := vec_open - 1;
end;

ruleset n: survivor_count_t; l: boolean do
  rule "bank returns adjacency beat"
    !draining & adj_open > 0 & !adj_port.valid
  ==>
  begin
    return_adjacency_beat(n, l);
  end;
end;

ruleset s: boolean; o: tile_t do
  rule "bank returns vector"
    !draining & vec_open > 0 & !distance.valid & (s | o = 0)
  ==>
  begin
    return_vector(s, o);
  end;
end;

-- HOME QUEUE
rule "home takes candidate"
  !draining & candidate
==>
begin
  candidate := false;
end;

-- PEER TILE
-- Tile 1 takes one step at a time and ends it with at most one new step. Its message side
-- is the same as tile 0's.
ruleset r: 0..2 do
  rule "peer finishes a step"
    !draining & peer = PEER_BUSY
  ==>
  begin
    switch r
      case 0: peer := PEER_NO_STEP;
      case 1: peer := PEER_STEP_0;
      else peer := PEER_STEP_1;
    end;
  end;
end;

-- DRAIN
-- From any state the environment may stop making work and answer at once: no seed, empty
-- adjacency lists, distances without steps. The deadlock check then shows that every such
-- run empties the cluster.
rule "stop new work"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & empty()
==>
begin
  draining := false;
end;

-- CORE CLOCK
rule "clock"
  !empty()
==>
var
  old_side: array[tile_t] of message_side_t;
  old_ingress: array[source_t] of array[ingress_slot_t] of message_t;
  old_out: array[tile_t] of message_t;
  deliver: array[tile_t] of boolean;
  arrived: array[tile_t] of message_t;
  dropped: array[tile_t] of boolean;
  lost: array[tile_t] of message_t;
  pop: array[source_t] of boolean;
  take: array[tile_t] of boolean;
  step_push: array[tile_t] of boolean;
  step_owner: array[tile_t] of tile_t;
  found: boolean;
  winner: source_t;
  candidate_source: source_t;
  push: boolean;
  out_pop: boolean;
  finish: boolean;
  nbr_push: survivor_count_t;
  nbr_pop: boolean;
  tag_pop: boolean;
  n: ingress_count_t;
  k: out_count_t;
begin
  if draining then
    if adj_open > 0 & !adj_port.valid then
      return_adjacency_beat(0, true);
    end;
    if vec_open > 0 & !distance.valid then
      return_vector(false, 0);
    end;
    candidate := false;
    if peer = PEER_BUSY then
      peer := PEER_NO_STEP;
    end;
  end;

  old_side := side;
  old_ingress := ingress;
  old_out := crossbar_out;

  -- CROSSBAR OUTPUT TO MSG_IN
  for d: tile_t do
    deliver[d] := old_out[d].valid & old_side[d].in_ready;
    if deliver[d] then
      assert old_out[d].destination = d "message at the wrong tile";
      assert old_out[d].sequence = 0 "message overtook an older one of its pair";
      arrived[d] := old_out[d];
    end;
  end;

  -- ARBITERS
  -- Every request is granted in its cycle. A grant that finds the output register full and
  -- the tile not ready drops its step. The seed asks only for an empty output register.
  for s: source_t do
    pop[s] := false;
  end;
  for d: tile_t do
    dropped[d] := false;
    found := false;
    for i: source_t do
      candidate_source := (pointer[d] + i) % SOURCES;
      if !found & old_ingress[candidate_source][0].valid & old_ingress[candidate_source][0].destination = d
         & (candidate_source != SEED | !old_out[d].valid) then
        found := true;
        winner := candidate_source;
      end;
    end;
    if found then
      pop[winner] := true;
      pointer[d] := (winner + 1) % SOURCES;
    end;
    if !old_out[d].valid | old_side[d].in_ready then
      if found then
        crossbar_out[d] := old_ingress[winner][0];
      else
        clear_message(crossbar_out[d]);
      end;
    elsif found then
      assert winner != SEED "seed step dropped";
      dropped[d] := true;
      lost[d] := old_ingress[winner][0];
      cover "busy destination drops a granted step" true;
    end;
  end;

  -- INGRESS FIFOS
  for s: source_t do
    push := s != SEED & old_side[s].out_queue[0].valid & !old_ingress[s][INGRESS_DEPTH-1].valid;
    n := 0;
    for i: ingress_slot_t do
      if old_ingress[s][i].valid & !(pop[s] & i = 0) then
        ingress[s][n] := old_ingress[s][i];
        n := n + 1;
      end;
    end;
    if push then
      ingress[s][n] := old_side[s].out_queue[0];
      n := n + 1;
    end;
    for i: ingress_slot_t do
      if i >= n then
        clear_message(ingress[s][i]);
      end;
    end;
  end;

  -- MSG_IN PORT AND INPUT QUEUE
  -- Ready promises room for the port register, for a step arriving in this cycle and for one
  -- more in the next. Pops are not counted.
  take[FULL_TILE] := old_side[FULL_TILE].in_count > 0 & expander_count < EXPANDER_STEPS;
  for t: tile_t do
    if t != FULL_TILE then
      take[t] := old_side[t].in_count > 0 & peer = PEER_IDLE;
    end;
  end;
  for t: tile_t do
    assert !old_side[t].in_port | old_side[t].in_count < IN_DEPTH "push into a full input queue";
    side[t].in_port := deliver[t];
    side[t].in_count := old_side[t].in_count - (take[t] ? 1 : 0) + (old_side[t].in_port ? 1 : 0);
    side[t].in_ready := old_side[t].in_count + (old_side[t].in_port ? 1 : 0) + (old_side[t].in_ready ? 1 : 0) < IN_DEPTH;
  end;

  -- EXPANDER
  -- Taking a step issues its adjacency request; the bank holds it until it answers.
  if take[FULL_TILE] then
    adj_open := adj_open + 1;
  end;
  finish := false;
  nbr_push := 0;
  if adj_port.valid then
    if nbr_count + adj_port.survivors <= NBR_DEPTH then
      nbr_push := adj_port.survivors;
      finish := adj_port.last;
      adj_port.valid := false;
      undefine adj_port.survivors;
      undefine adj_port.last;
    else
      cover "full neighbour queue holds the adjacency link" vec_open > 0;
    end;
  end;
  expander_count := expander_count + (take[FULL_TILE] ? 1 : 0) - (finish ? 1 : 0);

  -- VECTOR FETCH
  nbr_pop := nbr_count > 0 & tag_count < TAG_DEPTH;
  if nbr_pop then
    vec_open := vec_open + 1;
  end;
  nbr_count := nbr_count + nbr_push - (nbr_pop ? 1 : 0);

  -- CANDIDATE FILTER
  -- The new step is offered once, as soon as the distance is decided. The decision then
  -- waits for the candidate register, which holds the distance stage behind it.
  for t: tile_t do
    step_push[t] := false;
  end;
  tag_pop := false;
  if distance.valid then
    if distance.step then
      if out_count(FULL_TILE) = OUT_DEPTH then
        cover "step dropped at a full output queue" true;
      else
        step_push[FULL_TILE] := true;
        step_owner[FULL_TILE] := distance.owner;
      end;
      distance.step := false;
      undefine distance.owner;
    end;
    if candidate then
      cover "candidate link stalls the distance stage" true;
    else
      tag_pop := true;
      candidate := true;
      distance.valid := false;
      undefine distance.step;
    end;
  end;
  tag_count := tag_count + (nbr_pop ? 1 : 0) - (tag_pop ? 1 : 0);

  -- PEER CORE
  for t: tile_t do
    if t != FULL_TILE then
      if (peer = PEER_STEP_0 | peer = PEER_STEP_1) & out_count(t) < OUT_DEPTH then
        step_push[t] := true;
        step_owner[t] := (peer = PEER_STEP_0) ? 0 : 1;
      end;
      if take[t] then
        peer := PEER_BUSY;
      elsif peer != PEER_BUSY then
        peer := PEER_IDLE;
      end;
    end;
  end;

  -- OUTPUT QUEUE
  for t: tile_t do
    out_pop := old_side[t].out_queue[0].valid & !old_ingress[t][INGRESS_DEPTH-1].valid;
    k := 0;
    for i: out_slot_t do
      if old_side[t].out_queue[i].valid & !(out_pop & i = 0) then
        side[t].out_queue[k] := old_side[t].out_queue[i];
        k := k + 1;
      end;
    end;
    if step_push[t] then
      new_step(t, step_owner[t], side[t].out_queue[k]);
      k := k + 1;
    end;
    for i: out_slot_t do
      if i >= k then
        clear_message(side[t].out_queue[i]);
      end;
    end;
  end;

  -- ORDER BOOKKEEPING
  for d: tile_t do
    if deliver[d] then
      retire(arrived[d].source, d, 0);
    end;
    if dropped[d] then
      retire(lost[d].source, d, lost[d].sequence);
    end;
  end;

  cover "both tiles contend for one tile"
    old_ingress[0][0].valid & old_ingress[1][0].valid
    & old_ingress[0][0].destination = old_ingress[1][0].destination;
  cover "crossbar output waits on msg_in ready"
    old_out[FULL_TILE].valid & !old_side[FULL_TILE].in_ready;
end;

-- PROPERTIES
invariant "bank and expander agree"
  adj_open = expander_count - (adj_port.valid & adj_port.last ? 1 : 0);

invariant "bank and tag FIFO agree"
  vec_open + (distance.valid ? 1 : 0) = tag_count;

invariant "an empty cluster owes no message"
  !empty() | forall s: source_t do forall d: tile_t do pending[s][d] = 0 end end;
