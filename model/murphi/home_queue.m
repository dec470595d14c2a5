-- SIZES
const
  LINKS: 3;
  ENTRIES: 3;
  KEYS: 5;                 -- key k has distance k / 2, so pairs of keys tie in distance
  NO_KEY: KEYS;
  ALL_ONES: 3;             -- home_bound of a list that is not full

type
  link_t: 0..LINKS-1;
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  offer_t: 0..KEYS;        -- NO_KEY offers nothing
  bound_t: 0..ALL_ONES;

  slot_t: record
    valid: boolean;
    key: key_t;
  end;

  key_set_t: array[key_t] of boolean;

  phase_t: enum { RUNNING, LOADING };

var
  -- MERGE
  spine: array[link_t] of slot_t;
  last_winner: link_t;
  insert: slot_t;

  -- COMPARE STAGE REGISTERS
  pending: slot_t;
  seen_above: array[entry_t] of boolean;
  seen_equal: array[entry_t] of boolean;
  seen_key_above: boolean;
  seen_key_equal: boolean;

  -- APPLY STAGE
  last_write: array[entry_t] of boolean;
  last_takes_key: array[entry_t] of boolean;   -- entry 0 unused
  entry: array[entry_t] of slot_t;

  -- BOUND
  home_bound: bound_t;
  tile_bound: bound_t;

  -- ABSTRACT RECORD
  offered: key_set_t;      -- smallest distinct keys the tiles have made this query
  applied: key_set_t;      -- smallest distinct keys the apply stage has seen

  phase: phase_t;

-- HELPERS
function distance(k: key_t): bound_t;
begin
  return k / 2;
end;

function set_size(s: key_set_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if s[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Keeps the ENTRIES smallest keys of the set.
procedure keep_smallest(var s: key_set_t; k: key_t);
var n: 0..KEYS;
begin
  s[k] := true;
  n := 0;
  for j: key_t do
    if s[j] then
      if n = ENTRIES then
        s[j] := false;
      else
        n := n + 1;
      end;
    end;
  end;
end;

function smaller_count(s: key_set_t; k: key_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for j: key_t do
    if s[j] & j < k then
      n := n + 1;
    end;
  end;
  return n;
end;

function list_matches(s: key_set_t): boolean;
var i: 0..ENTRIES;
begin
  i := 0;
  for k: key_t do
    if s[k] then
      if !entry[i].valid then
        return false;
      end;
      if entry[i].key != k then
        return false;
      end;
      i := i + 1;
    end;
  end;
  return i = ENTRIES | !entry[i].valid;
end;

function pipeline_empty(): boolean;
begin
  for t: link_t do
    if spine[t].valid then
      return false;
    end;
  end;
  return !insert.valid & !pending.valid;
end;

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.key;
end;

-- RESET
startstate "reset"
begin
  for t: link_t do
    clear_slot(spine[t]);
  end;
  last_winner := LINKS - 1;
  clear_slot(insert);
  clear_slot(pending);
  for i: entry_t do
    undefine seen_above[i];
    undefine seen_equal[i];
    last_write[i] := false;
    undefine last_takes_key[i];
    clear_slot(entry[i]);
  end;
  undefine seen_key_above;
  undefine seen_key_equal;
  home_bound := ALL_ONES;
  tile_bound := ALL_ONES;
  for k: key_t do
    offered[k] := false;
    applied[k] := false;
  end;
  phase := RUNNING;
end;

-- TILE FILTER
-- A tile drops a candidate above its registered home_bound. The key never reaches a link.
ruleset t: link_t; k: key_t do
  rule "tile drops a candidate above home_bound"
    phase = RUNNING & distance(k) > tile_bound
  ==>
  begin
    assert smaller_count(offered, k) = ENTRIES "home_bound dropped a key that belongs in the list";
    keep_smallest(offered, k);
    cover "home_bound drops a candidate" true;
  end;
end;

-- QUERY END
-- The list clears after the read-out with the pipeline empty. The next query's load takes
-- longer than the bound registers, so candidates start again only once home_bound is all ones.
rule "read-out ends and the list clears"
  phase = RUNNING & pipeline_empty()
==>
begin
  for i: entry_t do
    clear_slot(entry[i]);
    last_write[i] := false;
    undefine last_takes_key[i];
  end;
  for k: key_t do
    offered[k] := false;
    applied[k] := false;
  end;
  phase := LOADING;
end;

-- CORE CLOCK
-- Each link may offer one key a cycle, into its spine register when that register is empty.
-- Any key may be offered whatever the bound, because a decision can wait in its tile for any
-- number of cycles.
ruleset offer0: offer_t; offer1: offer_t; offer2: offer_t do
  rule "clock"
    (phase = RUNNING | (offer0 = NO_KEY & offer1 = NO_KEY & offer2 = NO_KEY))
    & (offer0 = NO_KEY | !spine[0].valid)
    & (offer1 = NO_KEY | !spine[1].valid)
    & (offer2 = NO_KEY | !spine[2].valid)
  ==>
  var
    offer: array[link_t] of offer_t;
    old_spine: array[link_t] of slot_t;
    old_insert: slot_t;
    old_pending: slot_t;
    old_entry: array[entry_t] of slot_t;
    old_home_bound: bound_t;
    found: boolean;
    winner: link_t;
    probe: link_t;
    above: array[entry_t] of boolean;
    equal: array[entry_t] of boolean;
    takes_key: array[entry_t] of boolean;
    write: array[entry_t] of boolean;
    duplicate: boolean;
    go: boolean;
    dropped: boolean;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    offer[2] := offer2;
    old_spine := spine;
    old_insert := insert;
    old_pending := pending;
    old_entry := entry;
    old_home_bound := home_bound;

    -- BOUND REGISTERS
    -- One cycle behind the list at the home queue, one more in the tile.
    home_bound := old_entry[ENTRIES-1].valid ? distance(old_entry[ENTRIES-1].key) : ALL_ONES;
    tile_bound := old_home_bound;
    if phase = LOADING & old_home_bound = ALL_ONES & tile_bound = ALL_ONES then
      phase := RUNNING;
    end;

    -- MERGE ARBITER
    found := false;
    for i: link_t do
      probe := (last_winner + 1 + i) % LINKS;
      if !found & old_spine[probe].valid then
        found := true;
        winner := probe;
      end;
    end;
    if found then
      insert := old_spine[winner];
      last_winner := winner;
      clear_slot(spine[winner]);
    else
      clear_slot(insert);
    end;

    -- SPINE REGISTERS
    -- Ready is the register's own empty state, so an offer never meets a full register.
    for t: link_t do
      if offer[t] != NO_KEY then
        assert !old_spine[t].valid "candidate overwrote a spine register";
        spine[t].valid := true;
        spine[t].key := offer[t];
        keep_smallest(offered, offer[t]);
      end;
    end;

    -- APPLY STAGE
    -- Corrects the compare results for the insert applied in between. It runs before the
    -- compare stage here, so it reads the compare registers of the previous cycle.
    for i: entry_t do
      write[i] := false;
      undefine takes_key[i];
    end;
    if old_pending.valid then
      for i: entry_t do
        if !last_write[i] then
          above[i] := seen_above[i];
          equal[i] := seen_equal[i];
        elsif i = 0 then
          above[i] := seen_key_above;
          equal[i] := seen_key_equal;
        elsif last_takes_key[i] then
          above[i] := seen_key_above;
          equal[i] := seen_key_equal;
        else
          above[i] := seen_above[i-1];
          equal[i] := seen_equal[i-1];
        end;
      end;

      duplicate := false;
      for i: entry_t do
        if equal[i] then
          duplicate := true;
        end;
        if i > 0 then
          assert !above[i-1] | above[i] "compare results not ordered";
        end;
      end;
      go := !duplicate;

      for i: entry_t do
        if i = 0 then
          write[i] := go & above[i];
          if write[i] then
            entry[i] := old_pending;
          end;
        else
          takes_key[i] := !above[i-1];
          write[i] := go & above[i] & (takes_key[i] | old_entry[i-1].valid);
          if write[i] then
            if takes_key[i] then
              entry[i] := old_pending;
            else
              entry[i] := old_entry[i-1];
            end;
          end;
        end;
      end;
      dropped := go & !above[ENTRIES-1];

      -- Outcome against the abstract list.
      assert duplicate = applied[old_pending.key] "duplicate flag disagrees with the list";
      assert dropped = (!duplicate & set_size(applied) = ENTRIES & smaller_count(applied, old_pending.key) = ENTRIES)
        "drop flag disagrees with the list";
      keep_smallest(applied, old_pending.key);

      cover "back-to-back equal keys" !isundefined(seen_key_equal) & seen_key_equal;
      cover "equal to the last entry of a full list" duplicate & old_entry[ENTRIES-1].valid
        & old_entry[ENTRIES-1].key = old_pending.key;
      cover "full list drops a key" dropped;
      cover "last entry falls off" go & above[ENTRIES-1] & old_entry[ENTRIES-1].valid;
      cover "key at home_bound's distance enters a full list" go & above[ENTRIES-1] & old_entry[ENTRIES-1].valid
        & distance(old_pending.key) = distance(old_entry[ENTRIES-1].key);
    end;
    last_write := write;
    last_takes_key := takes_key;

    -- COMPARE STAGE
    if old_insert.valid then
      for i: entry_t do
        seen_above[i] := !old_entry[i].valid | old_insert.key < old_entry[i].key;
        seen_equal[i] := old_entry[i].valid & old_insert.key = old_entry[i].key;
      end;
      if old_pending.valid then
        seen_key_above := old_insert.key < old_pending.key;
        seen_key_equal := old_insert.key = old_pending.key;
      else
        undefine seen_key_above;
        undefine seen_key_equal;
      end;
      pending := old_insert;
    else
      for i: entry_t do
        undefine seen_above[i];
        undefine seen_equal[i];
      end;
      undefine seen_key_above;
      undefine seen_key_equal;
      clear_slot(pending);
    end;
  end;
end;

-- PROPERTIES
invariant "list ascending and filled from entry 0"
  forall i: entry_t do
    i = 0 | (!entry[i].valid | (entry[i-1].valid & entry[i-1].key < entry[i].key))
  end;

invariant "list holds the smallest distinct keys applied"
  list_matches(applied);

invariant "an empty pipeline holds the smallest distinct keys offered"
  !pipeline_empty() | list_matches(offered);
