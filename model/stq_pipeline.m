-- SIZES
-- The seed run issues four stores and no loads, to lines 0 and 2, so that two seeded allocations can
-- follow each other through the pending-store table.
const
  SEED_RUN: false;
  INTERVALS: 3;
  SETS: 2;
  WAYS: 2;
  LINES: 3;                 -- lines 0 and 1 share set 0, line 2 is in set 1
  LANES: 2;                 -- byte lanes of the word
  VALUES: 1;
  PENDING: 2;               -- pending-store table
  QUEUE: 2;                 -- store queue
  DRAIN_QUEUE: 2;
  CMD_QUEUE: 2;             -- clears
  DRAINS_OPEN: 2;
  ENTRIES: 2;               -- bypass entries
  REQUESTS: SEED_RUN ? 4 : 3;  -- requests the core pair issues in one run
  STORES_FIRST: 1;          -- stores waiting at which a drain gives the ports to the stores
  LATENCY: 8;

-- RULES UNDER TEST
const
  RULE_PENDING_VIEW: true;        -- younger store takes its view of the ways from the table
  RULE_CLEAR_WAITS_DECISION: true; -- clear writes the set only when no store has read it and not decided
  RULE_VISIBLE_IN_ORDER: true;    -- stores leave the table and report visible in arrival order
  RULE_LOAD_KEEPS_OLDEST: true;   -- load compares ages against the oldest interval of its index read
  RULE_BANK_FENCE: true;          -- a drain starts when no store of its interval is left in the bank
  RULE_STORE_WAITS_CLEAR: true;   -- a store of a retired number waits at the head of the store queue
  RULE_DRAIN_WAITS_CLEAR: true;   -- a drain of a retired number waits in the drain queue
  RULE_DEAD_NO_VERSION: true;     -- loads and seeds skip the entries of a retired number
  RULE_LOAD_KEEPS_RETIRED: true;  -- a load skips the numbers retired at its index read
  RULE_CLEAR_REREAD: true;        -- a clear reads its set again after a store's index write to it
  RULE_CLEAR_BEFORE_DRAIN: true;  -- clears go before drains while the head store waits
  RULE_YIELD_UNLESS_HELD: true;   -- a drain yields to the stores only when the head store may start
  RULE_CLEAR_URGENT: true;        -- the walk gives the index port to a clear that something waits for
  RULE_ROW_WITH_INDEX: true;      -- a store writes its index entry in the edge of its row write
  RULE_INDEX_NOT_FIRST: true;     -- no index entry is written before its row
  RULE_SEED_AHEAD: true;          -- the next store's older version is read while the head waits for its own
  RULE_AHEAD_OTHER_ROW: true;     -- that read skips the row that the head writes
  RULE_AHEAD_HEAD_LEAVES: true;   -- that read is used only if the head writes and leaves at the next edge

-- TYPES
type
  interval_t: 0..INTERVALS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  lane_t: 0..LANES-1;
  value_t: 0..VALUES;
  store_value_t: 1..VALUES;
  stage_t: 1..LATENCY;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..PENDING-1;
  phase_t: enum { FREE, OPEN, CLOSED, DRAINING, DRAINED };
  kind_t: enum { NONE, LOAD, STORE };
  step_t: enum { INDEX_DATA, COMPARED, SEED_DATA, FILL, WRITING };
  outcome_t: enum { HIT, ALLOCATE, PARK };
  command_t: enum { DRAIN, CLEAR_INDEX };
  clear_step_t: enum { CLEAR_IDLE, CLEAR_READ, CLEAR_HELD, CLEAR_WRITE };
  sets_t: array [set_t] of boolean;

  tag_t: record
    valid: boolean;
    line: line_t;
    interval: interval_t;
    dead: boolean;          -- reference only, its interval was retired before the clear reached it
  end;

  row_t: array [way_t] of tag_t;

  cell_t: record
    data: array [lane_t] of value_t;
    mask: array [lane_t] of boolean;
  end;

  word_t: array [lane_t] of value_t;

  request_t: record
    kind: kind_t;
    line: line_t;
    interval: interval_t;
    lane: lane_t;           -- store
    value: store_value_t;   -- store
    entry: entry_t;         -- store
    expect: word_t;         -- load, youngest older value as the core pair sees it
    bypass: cell_t;         -- load, from n+1
    row: row_t;             -- load, index data at n+3 and n+4
    base: interval_t;       -- load, oldest interval at n+3
    retired: array [interval_t] of boolean;   -- load, retired numbers at n+3
    found: boolean;         -- load, from n+5
    cell: cell_t;           -- load, line data at n+5 and n+6
  end;

  pending_t: record
    used: boolean;
    step: step_t;
    entry: entry_t;
    line: line_t;
    interval: interval_t;
    lane: lane_t;
    value: store_value_t;
    row: row_t;
    outcome: outcome_t;
    way: way_t;
    seed_way: way_t;
    seeded: boolean;        -- older version exists
    seed: cell_t;           -- row buffer
    ahead: boolean;         -- older version read ahead, now in the line data register
    row_written: boolean;
    index_written: boolean;
  end;

  item_t: record
    entry: entry_t;
    interval: interval_t;
  end;

  commands_t: record
    count: 0..CMD_QUEUE;
    items: array [0..CMD_QUEUE-1] of interval_t;
  end;

  drains_t: record
    count: 0..DRAIN_QUEUE;
    items: array [0..DRAIN_QUEUE-1] of interval_t;
  end;

  added_t: record
    valid: boolean;
    set: set_t;
    interval: interval_t;
  end;

  bypass_entry_t: record
    used: boolean;
    parked: boolean;
    rank: 0..ENTRIES-1;
    line: line_t;
    interval: interval_t;
    lane: lane_t;
    value: store_value_t;
  end;

-- STATE
var
  index: array [set_t] of row_t;
  lines: array [set_t] of array [way_t] of cell_t;
  line_data: cell_t;                      -- line data register, loaded in the cycle after a read
  line_read: boolean;                     -- line SRAM read at the last edge
  line_read_set: set_t;
  line_read_way: way_t;
  map: array [interval_t] of sets_t;     -- sets that hold lines of each interval
  added: added_t;                         -- allocation on its way to the map

  stage: array [stage_t] of request_t;
  pending: array [slot_t] of pending_t;
  queue: record
    count: 0..QUEUE;
    items: array [0..QUEUE-1] of item_t;
  end;
  drains: drains_t;
  clears: commands_t;
  -- drain walk
  walk_on: boolean;
  walk_interval: interval_t;
  walk_map: sets_t;                       -- sets left to read
  walk_set: set_t;
  walk_row: row_t;                        -- index data of the set whose lines are read
  walk_ways: array [way_t] of boolean;    -- ways of that set still to read
  ahead_read: boolean;                    -- index read of ahead_set went out at the last edge
  ahead_set: set_t;
  ahead_data: boolean;                    -- index data of data_set is in the index register
  ahead_row: row_t;
  data_set: set_t;
  data_row: row_t;
  walk_taken: sets_t;                     -- sets whose ways the walk has taken
  -- clear engine
  clear_step: clear_step_t;
  clear_interval: interval_t;
  clear_set: set_t;
  clear_row: row_t;
  clear_stale: boolean;                   -- a store wrote the set's index after the clear read it
  retired: array [interval_t] of boolean; -- CLEAR taken and not finished

  entries: array [entry_t] of bypass_entry_t;

  phase: array [interval_t] of phase_t;
  oldest: interval_t;
  open_interval: interval_t;
  requests_left: 0..REQUESTS;

  written: array [interval_t] of array [line_t] of word_t;
  memory: array [line_t] of word_t;

-- HELPERS
function set_of(line: line_t): set_t;
begin
  return (line = 2) ? 1 : 0;
end;

function age(i: interval_t): interval_t;
begin
  return (i + INTERVALS - oldest) % INTERVALS;
end;

function age_from(i: interval_t; base: interval_t): interval_t;
begin
  return (i + INTERVALS - base) % INTERVALS;
end;

function live(i: interval_t): boolean;
begin
  return phase[i] != FREE;
end;

function reference(line: line_t; lane: lane_t; limit: interval_t): value_t;
var i: interval_t;
begin
  for a := limit to 0 by -1 do
    i := (oldest + a) % INTERVALS;
    if live(i) & written[i][line][lane] != 0 then
      return written[i][line][lane];
    end;
  end;
  return memory[line][lane];
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_entry(e: entry_t);
begin
  for other: entry_t do
    if entries[other].used & entries[other].rank > entries[e].rank then
      entries[other].rank := entries[other].rank - 1;
    end;
  end;
  undefine entries[e];
  entries[e].used := false;
end;

function pending_count(): 0..PENDING;
var n: 0..PENDING;
begin
  n := 0;
  for s: slot_t do
    if pending[s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

-- pending slots are kept in arrival order from slot 0
procedure remove_pending(s: slot_t);
begin
  for t: slot_t do
    if t >= s & t < PENDING-1 then
      pending[t] := pending[t + 1];
    end;
  end;
  undefine pending[PENDING-1];
  pending[PENDING-1].used := false;
end;

procedure clear_request(p: stage_t);
begin
  undefine stage[p];
  stage[p].kind := NONE;
end;

procedure pop();
begin
  for q := 0 to QUEUE-1 do
    if q + 1 < queue.count then
      queue.items[q] := queue.items[q + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

function any_set(m: sets_t): boolean;
begin
  return exists s: set_t do m[s] end;
end;

function lowest(m: sets_t): set_t;
begin
  for s: set_t do
    if m[s] then
      return s;
    end;
  end;
  error "no set left";
end;

-- stores of an interval that have reached the bank and not made their last write
function unfinished(k: interval_t): boolean;
begin
  return (exists q: 0..QUEUE-1 do q < queue.count & queue.items[q].interval = k end)
       | (exists t: slot_t do pending[t].used & pending[t].interval = k end);
end;

-- BANK STORE ENGINE
-- the view of the ways that a store compares against
function view(s: slot_t): row_t;
var r: row_t;
begin
  r := pending[s].row;
  if RULE_PENDING_VIEW then
    for t: slot_t do
      if t < s & pending[t].used & pending[t].step != INDEX_DATA & pending[t].outcome != PARK
         & set_of(pending[t].line) = set_of(pending[s].line) then
        r[pending[t].way].valid := true;
        r[pending[t].way].line := pending[t].line;
        r[pending[t].way].interval := pending[t].interval;
        r[pending[t].way].dead := false;
      end;
    end;
  end;
  return r;
end;

-- the ways as they will be once every older store has written
function truth(s: slot_t): row_t;
var r: row_t;
begin
  r := index[set_of(pending[s].line)];
  for t: slot_t do
    if t < s & pending[t].used & pending[t].step != INDEX_DATA & pending[t].outcome != PARK
       & set_of(pending[t].line) = set_of(pending[s].line) then
      r[pending[t].way].valid := true;
      r[pending[t].way].line := pending[t].line;
      r[pending[t].way].interval := pending[t].interval;
      r[pending[t].way].dead := false;
    end;
  end;
  return r;
end;

-- The decision takes the retired numbers as they are now. The way of a dead entry is free, and the
-- dead entry is no version.
procedure compare(s: slot_t);
var r: row_t;
    actual: row_t;
    found: boolean;
    best: 0..INTERVALS;
begin
  r := view(s);
  actual := truth(s);
  undefine pending[s].row;
  found := false;
  for w: way_t do
    if r[w].valid & r[w].line = pending[s].line & r[w].interval = pending[s].interval then
      assert !(actual[w].valid & actual[w].dead) "store merges into a dead entry";
      found := true;
      pending[s].outcome := HIT;
      pending[s].way := w;
    end;
  end;
  if !found then
    for w: way_t do
      if !found & (!r[w].valid | retired[r[w].interval]) then
        found := true;
        pending[s].outcome := ALLOCATE;
        pending[s].way := w;
        assert !(actual[w].valid & !actual[w].dead) "two stores allocate one way";
      end;
    end;
  end;
  if !found then
    pending[s].outcome := PARK;
    undefine pending[s].way;
    return;
  end;

  -- The youngest other version seeds an allocation. A dead entry ranks as the youngest, so it is no seed.
  pending[s].seeded := false;
  if pending[s].outcome = ALLOCATE then
    added.valid := true;
    added.set := set_of(pending[s].line);
    added.interval := pending[s].interval;
    best := INTERVALS;
    for w: way_t do
      if r[w].valid & r[w].line = pending[s].line & r[w].interval != pending[s].interval
         & !(RULE_DEAD_NO_VERSION & retired[r[w].interval]) then
        assert !(actual[w].valid & actual[w].dead) "store seeds from a dead entry";
        if best = INTERVALS | age(r[w].interval) > best then
          best := age(r[w].interval);
          pending[s].seeded := true;
          pending[s].seed_way := w;
        end;
      end;
    end;
  end;
  pending[s].row_written := false;
  pending[s].index_written := pending[s].outcome = HIT;
end;

-- DRAIN WALK AND CLEAR ENGINE
procedure walk_idle();
begin
  walk_on := false;
  undefine walk_interval;
  undefine walk_map;
  undefine walk_set;
  undefine walk_row;
  undefine walk_ways;
  ahead_read := false;
  undefine ahead_set;
  undefine ahead_row;
  ahead_data := false;
  undefine data_set;
  undefine data_row;
  undefine walk_taken;
end;

procedure clear_idle();
begin
  clear_step := CLEAR_IDLE;
  undefine clear_interval;
  undefine clear_set;
  undefine clear_row;
  clear_stale := false;
end;

-- A clear has written the last of its sets. Its number's next interval may now use the bank. The
-- clear before it was sent one interval earlier.
procedure clear_finished(k: interval_t);
begin
  assert !retired[(k + INTERVALS - 1) % INTERVALS] "clears finish out of order";
  for t: set_t do
    for v: way_t do
      assert !(index[t][v].valid & index[t][v].interval = k) "clear leaves an entry of its interval";
    end;
    map[k][t] := false;
  end;
  retired[k] := false;
  clear_idle();
end;

-- the walk has read its last line, and every line of its interval must have been read
procedure drain_finished(k: interval_t);
begin
  for t: set_t do
    for v: way_t do
      assert !(index[t][v].valid & index[t][v].interval = k & !index[t][v].dead & !walk_taken[t])
        "drain misses a set of its interval";
    end;
  end;
  phase[k] := DRAINED;
  walk_idle();
end;

procedure start_drain(k: interval_t; m: sets_t);
begin
  walk_on := true;
  walk_interval := k;
  walk_map := m;
  undefine walk_set;
  undefine walk_row;
  for v: way_t do
    walk_ways[v] := false;
  end;
  for t: set_t do
    walk_taken[t] := false;
  end;
  if !any_set(m) then
    drain_finished(k);
  end;
end;

procedure pop_drain();
begin
  for q := 0 to DRAIN_QUEUE-2 do
    if q + 1 < drains.count then
      drains.items[q] := drains.items[q + 1];
    end;
  end;
  drains.count := drains.count - 1;
  undefine drains.items[drains.count];
end;

-- STATE AT RESET
startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      index[s][w].valid := false;
      undefine index[s][w].line;
      undefine index[s][w].interval;
      undefine index[s][w].dead;
      for lane: lane_t do
        lines[s][w].data[lane] := 0;
        lines[s][w].mask[lane] := false;
      end;
    end;
  end;
  undefine line_data;
  line_read := false;
  undefine line_read_set;
  undefine line_read_way;
  for i: interval_t do
    for s: set_t do
      map[i][s] := false;
    end;
  end;
  undefine added;
  added.valid := false;
  for p: stage_t do
    clear_request(p);
  end;
  for s: slot_t do
    undefine pending[s];
    pending[s].used := false;
  end;
  undefine queue;
  queue.count := 0;
  undefine drains;
  drains.count := 0;
  undefine clears;
  clears.count := 0;
  walk_idle();
  clear_idle();
  for e: entry_t do
    undefine entries[e];
    entries[e].used := false;
  end;
  for i: interval_t do
    phase[i] := FREE;
    retired[i] := false;
    for l: line_t do
      for lane: lane_t do
        written[i][l][lane] := 0;
      end;
    end;
  end;
  phase[0] := OPEN;
  oldest := 0;
  open_interval := 0;
  requests_left := REQUESTS;
  for l: line_t do
    for lane: lane_t do
      memory[l][lane] := 0;
    end;
  end;
end;

-- ONE CLOCK EDGE
procedure clock(kind: kind_t; line: line_t; lane: lane_t; value: store_value_t; close: boolean;
                command: boolean; what: command_t; target: interval_t);
var index_busy: boolean;
    line_busy: boolean;
    old_index: array [set_t] of row_t;
    old_lines: array [set_t] of array [way_t] of cell_t;
    old_map: array [interval_t] of sets_t;
    next: array [stage_t] of request_t;
    best: 0..INTERVALS;
    e: entry_t;
    s: slot_t;
    done: boolean;
    more: boolean;
    answer: value_t;
    k: interval_t;
    base: interval_t;
    expected: value_t;
    deciding: array [set_t] of boolean;
    drain_waiting: boolean;
    quiet: boolean;
    held_store: boolean;
    stores_first: boolean;
    clear_urgent: boolean;
    walk_claim: boolean;
    clear_claim: boolean;
    data_ways: array [way_t] of boolean;
    direct: boolean;
    read: boolean;
    row: row_t;
    t0: set_t;
    set_empty: boolean;
    ahead: 0..WAYS+2;
    issue: boolean;
    last: boolean;
    set_done: boolean;
    w: way_t;
    found: boolean;
    dead: array [interval_t] of boolean;
    head_found: boolean;
    head: slot_t;
    register: cell_t;
    row_set: set_t;
    filled: boolean;
    writing: boolean;
    wrote: boolean;
begin
  old_index := index;
  old_lines := lines;
  old_map := map;

  -- line data register
  -- The read of the last edge arrives. That edge wrote no line, so the row still holds what it read.
  register := line_data;
  if line_read then
    line_data := old_lines[line_read_set][line_read_way];
  end;
  line_read := false;
  undefine line_read_set;
  undefine line_read_way;
  for t: set_t do
    deciding[t] := exists u: slot_t do pending[u].used & pending[u].step = INDEX_DATA & set_of(pending[u].line) = t end;
  end;

  -- The head store of a retired number waits, and then sweeps and clears go before drains. A drain
  -- gives both ports to the stores while enough of them wait, unless the head one waits for a clear.
  held_store := RULE_STORE_WAITS_CLEAR & queue.count > 0 & retired[queue.items[0].interval];
  drain_waiting := drains.count > 0 & !(RULE_BANK_FENCE & unfinished(drains.items[0]))
                 & !(RULE_DRAIN_WAITS_CLEAR & retired[drains.items[0]])
                 & !(RULE_CLEAR_BEFORE_DRAIN & held_store & clears.count > 0);
  quiet := pending_count() = 0 & (queue.count = 0 | held_store);
  stores_first := queue.count >= STORES_FIRST & !(RULE_YIELD_UNLESS_HELD & held_store);
  clear_urgent := held_store | (drains.count > 0 & retired[drains.items[0]]);
  index_busy := false;
  line_busy := false;
  for p: stage_t do
    undefine next[p];
    next[p].kind := NONE;
  end;

  -- allocation reaches the set map
  if added.valid then
    map[added.interval][added.set] := true;
    undefine added;
    added.valid := false;
  end;

  -- n+8 output register and its check
  if stage[7].kind = LOAD then
    for b: lane_t do
      if stage[7].bypass.mask[b] then
        answer := stage[7].bypass.data[b];
      elsif stage[7].cell.mask[b] then
        answer := stage[7].cell.data[b];
      else
        answer := memory[stage[7].line][b];
      end;
      assert answer = stage[7].expect[b] "load misses the youngest older value";
    end;
  end;

  -- load stages
  for p := 1 to LATENCY-2 do
    if stage[p].kind = LOAD then
      next[p + 1] := stage[p];
    end;
  end;
  if stage[2].kind = LOAD then
    next[3].row := old_index[set_of(stage[2].line)];
    next[3].base := oldest;
    next[3].retired := retired;
    index_busy := true;
  end;
  if stage[4].kind = LOAD then
    base := RULE_LOAD_KEEPS_OLDEST ? stage[4].base : oldest;
    dead := RULE_LOAD_KEEPS_RETIRED ? stage[4].retired : retired;
    best := INTERVALS;
    next[5].found := false;
    for v: way_t do
      if stage[4].row[v].valid & stage[4].row[v].line = stage[4].line
         & !(RULE_DEAD_NO_VERSION & dead[stage[4].row[v].interval]) then
        assert !stage[4].row[v].dead "load sees a dead entry";
        if best = INTERVALS | age_from(stage[4].row[v].interval, base) > best then
          best := age_from(stage[4].row[v].interval, base);
          next[5].found := true;
          next[5].cell := old_lines[set_of(stage[4].line)][v];
          line_read := true;
          line_read_set := set_of(stage[4].line);
          line_read_way := v;
        end;
      end;
    end;
    undefine next[5].row;
    undefine next[5].base;
    undefine next[5].retired;
    if !next[5].found then
      for b: lane_t do
        next[5].cell.data[b] := 0;
        next[5].cell.mask[b] := false;
      end;
    end;
    line_busy := true;
  end;

  -- DRAIN WALK
  -- The walk reads the index of a set every cycle and the lines of one set after the other. A set's
  -- ways are kept when its index data arrives if the set before has read its last line, and otherwise
  -- the set goes back into the map to be read again. With no set left, the first line is read
  -- straight from the index data. The walk claims the index port ahead of the clear and the stores,
  -- and gives it to a clear that a store or drain waits for.
  walk_claim := false;
  if walk_on then
    k := walk_interval;
    for v: way_t do
      data_ways[v] := ahead_data & data_row[v].valid & data_row[v].interval = k;
    end;
    direct := ahead_data & !(exists v: way_t do walk_ways[v] end);
    found := false;
    for v: way_t do
      if !found & (direct ? data_ways[v] : walk_ways[v]) then
        found := true;
        w := v;
      end;
    end;
    read := found & !line_busy & (!stores_first | quiet);
    if read then
      line_busy := true;
      row := direct ? data_row : walk_row;
      t0 := direct ? data_set : walk_set;
      line_read := true;
      line_read_set := t0;
      line_read_way := w;
      assert !row[w].dead "drain reads a dead entry";
      for f: entry_t do
        assert !(entries[f].used & !entries[f].parked & entries[f].interval = k & entries[f].line = row[w].line)
               "drain reads a line before its last store is written";
      end;
      if !(exists f: entry_t do entries[f].used & entries[f].parked end) then
        for b: lane_t do
          expected := reference(row[w].line, b, age(k));
          assert old_lines[t0][w].mask[b] ? old_lines[t0][w].data[b] = expected
                                          : memory[row[w].line][b] = expected
                 "drain reads a stale line";
        end;
      end;
      if direct then
        data_ways[w] := false;
      else
        walk_ways[w] := false;
      end;
    end;
    set_empty := !(exists v: way_t do walk_ways[v] end);
    more := any_set(walk_map);
    ahead := (ahead_read ? 1 : 0) + (ahead_data ? 1 : 0);
    for v: way_t do
      if walk_ways[v] | (read & !direct & v = w) then
        ahead := ahead + 1;
      end;
    end;
    walk_claim := more & ahead <= 3 & (!stores_first | quiet)
                & !(RULE_CLEAR_URGENT & clear_urgent & clear_step != CLEAR_IDLE);
    issue := walk_claim & !index_busy;
    last := !more & !ahead_read & !ahead_data & set_empty;

    if ahead_data & set_empty then
      walk_set := data_set;
      walk_row := data_row;
      walk_ways := data_ways;
      walk_taken[data_set] := true;
    elsif ahead_data then
      walk_map[data_set] := true;
    end;
    ahead_data := ahead_read;
    if ahead_read then
      data_set := ahead_set;
      data_row := ahead_row;
    else
      undefine data_set;
      undefine data_row;
    end;
    ahead_read := false;
    undefine ahead_set;
    undefine ahead_row;
    if issue then
      index_busy := true;
      ahead_read := true;
      ahead_set := lowest(walk_map);
      ahead_row := old_index[ahead_set];
      walk_map[ahead_set] := false;
    end;
    if last then
      drain_finished(k);
    end;
  end;

  -- CLEAR ENGINE
  -- The clear runs beside the walk in index cycles that the walk has not claimed, and takes each set
  -- out of its map once the set is written. It gives way to the stores while they wait, unless a
  -- store or drain of its number's next interval waits for it.
  clear_claim := !walk_claim & (clear_urgent | !stores_first);
  if clear_step = CLEAR_READ then
    if clear_claim & !index_busy then
      index_busy := true;
      clear_set := lowest(map[clear_interval]);
      clear_row := old_index[clear_set];
      clear_stale := false;
      clear_step := CLEAR_HELD;
    end;
  elsif clear_step = CLEAR_HELD then
    clear_step := CLEAR_WRITE;
  elsif clear_step = CLEAR_WRITE then
    k := clear_interval;
    found := exists v: way_t do clear_row[v].valid & clear_row[v].interval = k end;
    set_done := false;
    if RULE_CLEAR_REREAD & clear_stale then
      -- a store wrote this set's index after the clear read it
      undefine clear_row;
      clear_step := CLEAR_READ;
    elsif !found then
      set_done := true;
    elsif clear_claim & !index_busy & !(RULE_CLEAR_WAITS_DECISION & deciding[clear_set]) then
      index_busy := true;
      set_done := true;
      for v: way_t do
        if clear_row[v].valid & clear_row[v].interval = k then
          assert index[clear_set][v].valid & index[clear_set][v].interval = k "clear removes another entry";
          assert index[clear_set][v].dead "clear removes a live entry";
          index[clear_set][v].valid := false;
          undefine index[clear_set][v].line;
          undefine index[clear_set][v].interval;
          undefine index[clear_set][v].dead;
        end;
      end;
    end;
    if set_done then
      map[k][clear_set] := false;
      if any_set(map[k]) then
        undefine clear_set;
        undefine clear_row;
        clear_step := CLEAR_READ;
      else
        clear_finished(k);
      end;
    end;
  end;

  -- STORE ENGINE
  -- Only the oldest decided store that writes uses the ports, by its step before the edge. A seeded
  -- allocation reads its older version, which is in the line data register one cycle later, and writes
  -- the merged row at the edge after that, or keeps it in the row buffer while a load or drain holds
  -- the line port.
  head_found := false;
  for t: slot_t do
    if !head_found & pending[t].used & pending[t].step != INDEX_DATA & pending[t].outcome != PARK then
      head_found := true;
      head := t;
    end;
  end;
  if head_found then
    alias h: pending[head] do
      row_set := set_of(h.line);
      filled := h.step = FILL;
      writing := false;
      wrote := false;
      if h.step = COMPARED & h.outcome = ALLOCATE & h.seeded then
        if !line_busy then
          line_busy := true;
          line_read := true;
          line_read_set := row_set;
          line_read_way := h.seed_way;
          undefine h.seed_way;
          h.step := SEED_DATA;
        end;
      elsif h.step = SEED_DATA then
        h.step := FILL;

        -- read ahead of the next store's older version
        if RULE_SEED_AHEAD & !line_busy then
          for u: slot_t do
            if u = head + 1 & pending[u].used & pending[u].step = COMPARED & pending[u].outcome = ALLOCATE
               & pending[u].seeded
               & !(RULE_AHEAD_OTHER_ROW & set_of(pending[u].line) = row_set & pending[u].seed_way = h.way) then
              line_busy := true;
              line_read := true;
              line_read_set := set_of(pending[u].line);
              line_read_way := pending[u].seed_way;
              pending[u].ahead := true;
            end;
          end;
        end;
      else
        -- row write, merged from the line data register or from the row buffer
        writing := true;
        if !h.row_written & !line_busy then
          line_busy := true;
          wrote := true;
          h.row_written := true;
          if h.outcome = ALLOCATE then
            for b: lane_t do
              if !h.seeded then
                lines[row_set][h.way].data[b] := 0;
                lines[row_set][h.way].mask[b] := false;
              elsif filled then
                lines[row_set][h.way].data[b] := register.data[b];
                lines[row_set][h.way].mask[b] := register.mask[b];
              else
                lines[row_set][h.way].data[b] := h.seed.data[b];
                lines[row_set][h.way].mask[b] := h.seed.mask[b];
              end;
            end;
          end;
          lines[row_set][h.way].data[h.lane] := h.value;
          lines[row_set][h.way].mask[h.lane] := true;
          undefine h.seed;
        elsif filled then
          h.seed := register;
        end;
        if filled then
          h.step := WRITING;
        end;
      end;

      -- index entry, with the row or after it
      if !h.index_written & !index_busy
         & (RULE_INDEX_NOT_FIRST -> (h.row_written & (RULE_ROW_WITH_INDEX | !wrote))) then
        index_busy := true;
        h.index_written := true;
        index[row_set][h.way].valid := true;
        index[row_set][h.way].line := h.line;
        index[row_set][h.way].interval := h.interval;
        index[row_set][h.way].dead := false;
        if (clear_step = CLEAR_HELD | clear_step = CLEAR_WRITE) & clear_set = row_set then
          clear_stale := true;
        end;
      end;

      -- The line data register keeps a read ahead only until a read of its own, so the next store
      -- takes it only from a head that writes and leaves at the edge after the read.
      if writing then
        for u: slot_t do
          if u = head + 1 & pending[u].used & pending[u].ahead then
            if h.row_written & h.index_written & (!RULE_AHEAD_HEAD_LEAVES | (filled & wrote)) then
              pending[u].step := FILL;
              pending[u].ahead := false;
              undefine pending[u].seed_way;
            elsif RULE_AHEAD_HEAD_LEAVES then
              pending[u].ahead := false;
            end;
          end;
        end;
      end;
    end;
  end;

  -- decisions, after the head's step so that a store decided at this edge is not read ahead
  for t: slot_t do
    if pending[t].used & pending[t].step = INDEX_DATA then
      pending[t].step := COMPARED;
      compare(t);
      if pending[t].outcome = PARK then
        entries[pending[t].entry].parked := true;
      end;
    end;
  end;

  -- stores that are written or parked leave the table and their bypass entries
  for n := 1 to PENDING do
    done := false;
    for t: slot_t do
      if !done & pending[t].used & pending[t].step != INDEX_DATA & (t = 0 | !RULE_VISIBLE_IN_ORDER) then
        if pending[t].outcome = PARK then
          done := true;
          s := t;
        elsif pending[t].row_written & pending[t].index_written then
          done := true;
          s := t;
          free_entry(pending[t].entry);
        end;
      end;
    end;
    if done then
      remove_pending(s);
    end;
  end;

  -- the line data register matters only while a store waits for its older version
  if !(exists u: slot_t do
         pending[u].used & (pending[u].step = SEED_DATA | pending[u].step = FILL | pending[u].ahead)
       end) then
    undefine line_data;
    line_read := false;
    undefine line_read_set;
    undefine line_read_way;
  end;

  -- store queue head
  if queue.count > 0 & !held_store then
    if !index_busy & pending_count() < PENDING then
        index_busy := true;
        s := pending_count();
        e := queue.items[0].entry;
        pending[s].used := true;
        pending[s].step := INDEX_DATA;
        pending[s].entry := e;
        pending[s].line := entries[e].line;
        pending[s].interval := entries[e].interval;
        pending[s].lane := entries[e].lane;
        pending[s].value := entries[e].value;
        pending[s].row := old_index[set_of(entries[e].line)];
        undefine pending[s].outcome;
        pending[s].ahead := false;
        pending[s].row_written := false;
        pending[s].index_written := false;
        pop();
    end;
  end;

  -- command queue heads: a drain whose stores are written, and a clear beside it
  if !walk_on & drain_waiting then
    k := drains.items[0];
    pop_drain();
    start_drain(k, old_map[k]);
  end;
  if clear_step = CLEAR_IDLE & clears.count > 0 then
    k := clears.items[0];
    for q := 0 to CMD_QUEUE-2 do
      if q + 1 < clears.count then
        clears.items[q] := clears.items[q + 1];
      end;
    end;
    clears.count := clears.count - 1;
    undefine clears.items[clears.count];
    clear_interval := k;
    if any_set(map[k]) then
      clear_step := CLEAR_READ;
    else
      clear_finished(k);
    end;
  end;

  -- bank port register to the queues
  if stage[2].kind = STORE then
    queue.items[queue.count].entry := stage[2].entry;
    queue.items[queue.count].interval := stage[2].interval;
    queue.count := queue.count + 1;
  end;
  if command then
    if what = DRAIN then
      assert drains.count < DRAIN_QUEUE "drain queue overflow";
      drains.items[drains.count] := target;
      drains.count := drains.count + 1;
      phase[target] := DRAINING;
    else
      -- The last write response has come, so memory holds the interval, and the number is free. The
      -- bank marks it retired at the edge that moves cmd_oldest.
      assert clears.count < CMD_QUEUE "command queue overflow";
      clears.items[clears.count] := target;
      clears.count := clears.count + 1;
      assert !retired[target] "CLEAR of a number still retired";
      retired[target] := true;
      for t: set_t do
        for v: way_t do
          if index[t][v].valid & index[t][v].interval = target then
            index[t][v].dead := true;
          end;
        end;
      end;
      for l: line_t do
        for b: lane_t do
          if written[target][l][b] != 0 then
            memory[l][b] := written[target][l][b];
          end;
          written[target][l][b] := 0;
        end;
      end;
      for f: entry_t do
        if entries[f].used then
          if entries[f].interval = target then
            free_entry(f);
          end;
        end;
      end;
      phase[target] := FREE;
      oldest := (target + 1) % INTERVALS;
    end;
  end;
  if stage[1].kind = STORE then
    next[2] := stage[1];
  end;

  -- n+1 dispatch register and bypass lookup
  if stage[1].kind = LOAD then
    for b: lane_t do
      next[2].bypass.data[b] := 0;
      next[2].bypass.mask[b] := false;
    end;
    for r := 0 to ENTRIES-1 do
      for f: entry_t do
        if entries[f].used & entries[f].rank = r & entries[f].line = stage[1].line then
          next[2].bypass.data[entries[f].lane] := entries[f].value;
          next[2].bypass.mask[entries[f].lane] := true;
        end;
      end;
    end;
  end;

  -- acceptance at n
  if kind != NONE then
    requests_left := requests_left - 1;
    next[1].kind := kind;
    next[1].line := line;
    next[1].interval := open_interval;
    if kind = STORE then
      for f: entry_t do
        if !entries[f].used then
          e := f;
        end;
      end;
      entries[e].used := true;
      entries[e].parked := false;
      entries[e].rank := ENTRIES - free_entries() - 1;
      entries[e].line := line;
      entries[e].interval := open_interval;
      entries[e].lane := lane;
      entries[e].value := value;
      next[1].lane := lane;
      next[1].value := value;
      next[1].entry := e;
      written[open_interval][line][lane] := value;
    else
      for b: lane_t do
        next[1].expect[b] := reference(line, b, age(open_interval));
      end;
    end;
  end;
  if close then
    phase[open_interval] := CLOSED;
    open_interval := (open_interval + 1) % INTERVALS;
    assert phase[open_interval] = FREE "close with every interval in use";
    phase[open_interval] := OPEN;
  end;

  stage := next;
end;

-- INPUTS
function queue_room(): boolean;
begin
  -- one slot for each store already on its way
  return queue.count + (stage[1].kind = STORE ? 1 : 0) + (stage[2].kind = STORE ? 1 : 0) < QUEUE;
end;

function may_close(): boolean;
begin
  return phase[(open_interval + 1) % INTERVALS] = FREE;
end;

ruleset close: boolean do
  rule "idle cycle"
    close -> may_close()
  ==>
  begin
    clock(NONE, 0, 0, 1, close, false, DRAIN, 0);
  end;
end;

-- Loads probe set 0 only, and stores to set 1 write one lane, to stay within five minutes.
ruleset line: line_t; close: boolean do
  rule "load"
    !SEED_RUN & requests_left > 0 & set_of(line) = 0 & (close -> may_close())
  ==>
  begin
    clock(LOAD, line, 0, 1, close, false, DRAIN, 0);
  end;
end;

ruleset line: line_t; lane: lane_t; value: store_value_t; close: boolean do
  rule "store"
    requests_left > 0 & free_entries() > 0 & queue_room() & (set_of(line) = 1 -> lane = 0)
    & (SEED_RUN -> line != 1) & (close -> may_close())
  ==>
  begin
    clock(STORE, line, lane, value, close, false, DRAIN, 0);
  end;
end;

function older_all(k: interval_t; a: phase_t; b: phase_t; c: phase_t): boolean;
begin
  return forall j: interval_t do
           age(j) < age(k) -> (phase[j] = a | phase[j] = b | phase[j] = c)
         end;
end;

function count_phase(a: phase_t): 0..INTERVALS;
var n: 0..INTERVALS;
begin
  n := 0;
  for j: interval_t do
    if phase[j] = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function count_retired(): 0..INTERVALS;
var n: 0..INTERVALS;
begin
  n := 0;
  for j: interval_t do
    if retired[j] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The drain leaves the tracker after the close, and the closing request reaches the bank's port
-- register one cycle ahead of it. A drain goes out while the one before it is still on its way.
-- The oldest interval's CLEAR goes out once it is drained, without waiting for the clear before it
-- to finish, within the command slots.
ruleset k: interval_t do
  rule "drain command"
    phase[k] = CLOSED & older_all(k, DRAINING, DRAINED, DRAINED) & count_phase(DRAINING) < DRAINS_OPEN
    & !(stage[1].kind = STORE & stage[1].interval = k)
  ==>
  begin
    clock(NONE, 0, 0, 1, false, true, DRAIN, k);
  end;

  rule "clear command"
    phase[k] = DRAINED & age(k) = 0 & count_retired() < CMD_QUEUE
  ==>
  begin
    clock(NONE, 0, 0, 1, false, true, CLEAR_INDEX, k);
  end;
end;

-- PROPERTIES
invariant "dead entries only of a retired number"
  forall t: set_t do
    forall v: way_t do
      (index[t][v].valid & index[t][v].dead) -> retired[index[t][v].interval]
    end
  end;

invariant "a retired number has its clear"
  forall k: interval_t do
    retired[k] ->
      ((exists q: 0..CMD_QUEUE-1 do q < clears.count & clears.items[q] = k end)
       | (clear_step != CLEAR_IDLE & clear_interval = k))
  end;
