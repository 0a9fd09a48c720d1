-- SIZES
-- The line run replaces the stores by lines of other sets, enough to fill a bank's output and skid
-- registers and its entries at the write master.
const
  LINE_RUN: false;
  INTERVALS: 3;
  BANKS: 2;
  LINES: 2;                 -- both lines share one set of bank 0
  BYTES: 1;
  WAYS: 1;
  VALUES: 2;
  ENTRIES: 3;               -- bypass entries
  CLOSE_RESERVE: 2;
  CLOSE_LIMIT: 0;           -- core_close_req while more parked entries than this
  QUEUE: 2;                 -- store queue slots
  DRAIN_QUEUE: 2;
  CMD_QUEUE: 2;             -- sweeps and clears
  DRAINS_OPEN: 2;           -- drains whose writes are not all issued
  AXI_DEPTH: 1;             -- writes awaiting their response
  OVERFLOW: 1;              -- write master entries shared by the banks behind their own slots
  STORES: LINE_RUN ? 0 : 2; -- stores the core pair issues in one run
  REQUESTS: LINE_RUN ? 2 : 3;         -- requests of any kind in one run, closing loads aside
  OTHER_LINES: LINE_RUN ? 4 : 0;      -- lines of other sets that each drain of bank 0 reads
  OTHER_LINES_1: LINE_RUN ? 2 : 0;    -- the same in bank 1

-- RULES UNDER TEST
const
  RULE_PARK_LATER: true;
  RULE_DISCARD_STALE: true;
  RULE_CLOSE_PER_INTERVAL: true;
  RULE_DRAIN_FIRST: true;
  RULE_CLEAR_IN_ORDER: true;
  RULE_BANK_FENCE: true;          -- a bank starts a drain only when no store of its interval is queued
  RULE_DROP_STALE_DONE: true;     -- a drain report counts only while an open drain expects it
  RULE_PARK_AFTER_REPORTS: true;  -- parked stores wait until every store of the interval is reported
  RULE_WRITE_NOT_SWEPT: true;     -- the write master never writes a line of an interval being swept
  RULE_STORE_WAITS_CLEAR: true;   -- a store of a retired number waits at the head of the store queue
  RULE_DRAIN_WAITS_CLEAR: true;   -- a drain of a retired number waits in the drain queue
  RULE_DEAD_NO_VERSION: true;     -- loads and seeds skip the entries of a retired number
  RULE_CLEAR_BEFORE_DRAIN: true;  -- sweeps and clears go before drains while the head store waits
  RULE_REPORT_OWN_LINES: true;    -- an owed done report waits only for lines of its own interval
  RULE_CANCEL_OWED: true;         -- CANCEL of an ended drain drops its owed report
  RULE_RESERVE: true;             -- ready on a full slot reserves a free overflow entry
  RULE_DROP_EVERY_ENTRY: true;    -- swept lines are dropped from every write master entry

-- TYPES
type
  interval_t: 0..INTERVALS-1;
  bank_t: 0..BANKS-1;
  line_t: scalarset(LINES);
  byte_t: 0..BYTES-1;
  way_t: scalarset(WAYS);
  value_t: 0..VALUES;       -- 0 is the reset content of memory
  store_value_t: 1..VALUES;
  entry_t: scalarset(ENTRIES);
  rank_t: 0..ENTRIES-1;
  strobe_t: 1..1;
  mask_t: array [byte_t] of boolean;
  data_t: array [byte_t] of value_t;
  phase_t: enum { FREE, OPEN, CLOSED, AHEAD, VERIFIED, DRAINING, FAILED };
  status_t: enum { WAITING, SENT, PARKED };
  close_mode_t: enum { NORMAL, COUNTING, SPENT };

  version_t: record
    valid: boolean;
    line: line_t;
    interval: interval_t;
    data: data_t;
    mask: mask_t;
    dead: boolean;          -- reference only, its interval was retired before the bank cleared it
  end;

  item_t: record
    entry: entry_t;
    interval: interval_t;
  end;

  queue_t: record
    count: 0..QUEUE;
    items: array [0..QUEUE-1] of item_t;
  end;

  drains_t: record
    count: 0..DRAIN_QUEUE;
    items: array [0..DRAIN_QUEUE-1] of interval_t;
  end;

  command_t: record
    sweep: boolean;         -- SWEEP, or CLEAR
    interval: interval_t;
  end;

  commands_t: record
    count: 0..CMD_QUEUE;
    items: array [0..CMD_QUEUE-1] of command_t;
  end;

  walk_t: record
    active: boolean;
    interval: interval_t;
    drained: array [way_t] of boolean;
    left: 0..OTHER_LINES;   -- lines of other sets still to read
  end;

  bypass_entry_t: record
    used: boolean;
    status: status_t;
    rank: rank_t;           -- number of older entries in use
    line: line_t;
    interval: interval_t;
    value: store_value_t;
    mask: mask_t;
    written: boolean;       -- parked store already sent on AXI4
  end;

  drain_line_t: record
    valid: boolean;
    line: line_t;
    interval: interval_t;
    data: data_t;
    mask: mask_t;
    failed: boolean;        -- reference only, its interval has failed since the read
    other: boolean;         -- line of another set, with no byte of the run
  end;

  overflow_t: record
    valid: boolean;
    bank: bank_t;
    line: drain_line_t;
  end;

  request_t: record
    valid: boolean;
    store: boolean;
    close: boolean;
    line: line_t;
    value: store_value_t;
    mask: mask_t;
  end;

  verdict_t: record
    full: boolean;
    pass: boolean;
    target: interval_t;     -- interval the checker meant
  end;

-- STATE
var
  -- tracker
  phase: array [interval_t] of phase_t;
  oldest: interval_t;
  next_open: interval_t;
  early: verdict_t;
  sweeping: boolean;
  to_sweep: array [interval_t] of boolean;
  outstanding: array [interval_t] of array [bank_t] of boolean;   -- sweep not yet reported
  finished: array [interval_t] of boolean;
  drain_interval: interval_t;                  -- the interval being written
  drains_done: array [bank_t] of 0..DRAINS_OPEN;
  drain_reported: boolean;
  cancel: array [bank_t] of boolean;
  cancel_interval: interval_t;

  -- bypass
  entries: array [entry_t] of bypass_entry_t;

  -- banks
  ways: array [bank_t] of array [way_t] of version_t;
  retired: array [bank_t] of array [interval_t] of boolean;   -- CLEAR taken and not finished
  queue: array [bank_t] of queue_t;
  drains: array [bank_t] of drains_t;
  commands: array [bank_t] of commands_t;
  walk: array [bank_t] of walk_t;
  flight: array [bank_t] of drain_line_t;  -- line read, on its way to the output or skid register
  drain_out: array [bank_t] of drain_line_t;
  skid: array [bank_t] of drain_line_t;
  drain_owed: array [bank_t] of boolean;   -- drain ended with a line still in flight or in the skid register
  owed_intv: array [bank_t] of interval_t;

  -- AXI4 and memory
  slot: array [bank_t] of drain_line_t;    -- write master line slot of each bank
  overflow: array [0..OVERFLOW-1] of overflow_t;
  reserved: array [bank_t] of boolean;     -- ready with a full slot, holding an overflow entry
  responses: record
    count: 0..AXI_DEPTH;
    intervals: array [0..AXI_DEPTH-1] of interval_t;
  end;
  memory: array [line_t] of data_t;

  -- core pair and checker
  request: request_t;
  core_interval: interval_t;
  close_mode: close_mode_t;
  close_count: 0..CLOSE_RESERVE;
  stores_left: 0..STORES;
  requests_left: 0..REQUESTS;
  open_busy: boolean;       -- open interval has taken a request
  checker_next: interval_t;
  stale: verdict_t;         -- verdict already on its way when a failure is sent

  -- reference
  written: array [interval_t] of array [line_t] of data_t;
  committed: array [line_t] of data_t;
  ghost_oldest: interval_t;

-- HELPERS
-- bank 1 holds no line and sees commands only
function bank_of(line: line_t): bank_t;
begin
  return 0;
end;

function next_interval(i: interval_t): interval_t;
begin
  return (i + 1) % INTERVALS;
end;

function age(i: interval_t): interval_t;
begin
  return (i + INTERVALS - oldest) % INTERVALS;
end;

function ghost_age(i: interval_t): interval_t;
begin
  return (i + INTERVALS - ghost_oldest) % INTERVALS;
end;

function live(i: interval_t): boolean;
begin
  return phase[i] != FREE & phase[i] != FAILED;
end;

function strobe_mask(s: strobe_t): mask_t;
var m: mask_t;
begin
  for lane: byte_t do
    m[lane] := true;
  end;
  return m;
end;

function parked_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].used & entries[e].status = PARKED then
      n := n + 1;
    end;
  end;
  return n;
end;

function close_request(): boolean;
begin
  return parked_count() > CLOSE_LIMIT;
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

function open_interval_exists(): boolean;
begin
  return exists i: interval_t do phase[i] = OPEN end;
end;

function open_interval(): interval_t;
begin
  for i: interval_t do
    if phase[i] = OPEN then
      return i;
    end;
  end;
  error "no open interval";
end;

-- youngest value of a byte among stores of intervals up to a given age
function reference(line: line_t; b: byte_t; limit: interval_t): value_t;
var i: interval_t;
begin
  for a := limit to 0 by -1 do
    i := (ghost_oldest + a) % INTERVALS;
    if live(i) & written[i][line][b] != 0 then
      return written[i][line][b];
    end;
  end;
  return committed[line][b];
end;

-- a line of the interval in the bank's flight, output or skid register
function line_of(b: bank_t; i: interval_t): boolean;
begin
  return (flight[b].valid & flight[b].interval = i) | (drain_out[b].valid & drain_out[b].interval = i)
       | (skid[b].valid & skid[b].interval = i);
end;

-- A number may open again while a bank still holds the dead entries of its last use and their CLEAR.
function interval_in_use(i: interval_t): boolean;
begin
  for b: bank_t do
    for w: way_t do
      if ways[b][w].valid & ways[b][w].interval = i & !ways[b][w].dead then
        return true;
      end;
    end;
    if line_of(b, i) then
      return true;
    end;
    if slot[b].valid & slot[b].interval = i then
      return true;
    end;
    if walk[b].active & walk[b].interval = i then
      return true;
    end;
    if cancel[b] & cancel_interval = i then
      return true;
    end;
    for q := 0 to QUEUE-1 do
      if q < queue[b].count & queue[b].items[q].interval = i then
        return true;
      end;
    end;
    for q := 0 to DRAIN_QUEUE-1 do
      if q < drains[b].count & drains[b].items[q] = i then
        return true;
      end;
    end;
    for q := 0 to CMD_QUEUE-1 do
      if q < commands[b].count & commands[b].items[q].interval = i & commands[b].items[q].sweep then
        return true;
      end;
    end;
  end;
  for o := 0 to OVERFLOW-1 do
    if overflow[o].valid & overflow[o].line.interval = i then
      return true;
    end;
  end;
  for e: entry_t do
    if entries[e].used & entries[e].interval = i then
      return true;
    end;
  end;
  for r := 0 to AXI_DEPTH-1 do
    if r < responses.count & responses.intervals[r] = i then
      return true;
    end;
  end;
  return false;
end;

-- a drain of the interval waits in the bank's queue or walks
function line_of_walk(b: bank_t; i: interval_t): boolean;
begin
  return (walk[b].active & walk[b].interval = i)
       | exists q: 0..DRAIN_QUEUE-1 do q < drains[b].count & drains[b].items[q] = i end;
end;

-- drains sent whose writes are not all issued
function drains_open(): 0..INTERVALS;
var n: 0..INTERVALS;
begin
  n := 0;
  for j: interval_t do
    if phase[j] = AHEAD | (phase[j] = DRAINING & !finished[j]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ahead(): boolean;
begin
  return exists j: interval_t do phase[j] = AHEAD end;
end;

-- The interval read ahead is always the youngest drain, so it is the one to write only when it is alone.
function drain_go(): boolean;
begin
  return !(ahead() & drains_open() = 1);
end;

-- BYPASS ENTRIES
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

function unsent(i: interval_t): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].interval = i & entries[e].status = WAITING end;
end;

function unreported(i: interval_t): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].interval = i & entries[e].status != PARKED end;
end;

-- TRACKER
procedure update_oldest();
begin
  if exists i: interval_t do phase[i] != FREE end then
    for n := 1 to INTERVALS do
      if phase[ghost_oldest] = FREE then
        ghost_oldest := next_interval(ghost_oldest);
      end;
    end;
  else
    ghost_oldest := next_open;
  end;
  oldest := ghost_oldest;
end;

procedure open_next();
begin
  if !sweeping & !open_interval_exists() & phase[next_open] = FREE then
    assert !interval_in_use(next_open) "interval number reused while an entry carries it";
    phase[next_open] := OPEN;
  end;
end;

-- core pair restarts from the checkpoint that opened k
procedure restart(k: interval_t);
begin
  undefine request;
  request.valid := false;
  core_interval := k;
  close_mode := NORMAL;
  close_count := 0;
  next_open := k;
  open_busy := false;
end;

-- The interval read ahead leaves the drains. If it was the one being written, its reports are
-- forgotten, and otherwise those beyond the older drain's are.
procedure cancel_ahead(k: interval_t);
var room: 0..1;
begin
  if drains_open() = 1 then
    for b: bank_t do
      drains_done[b] := 0;
    end;
    drain_reported := false;
  else
    room := drain_reported ? 0 : 1;
    for b: bank_t do
      if drains_done[b] > room then
        drains_done[b] := room;
      end;
    end;
  end;
  for b: bank_t do
    cancel[b] := true;
  end;
  cancel_interval := k;
end;

procedure fail(k: interval_t);
var i: interval_t;
begin
  sweeping := true;
  if phase[k] = AHEAD then
    cancel_ahead(k);
  end;
  for a := ghost_age(k) to INTERVALS-1 do
    i := (ghost_oldest + a) % INTERVALS;
    if phase[i] != FREE then
      assert phase[i] = OPEN | phase[i] = CLOSED | phase[i] = AHEAD "failed verdict reaches a verified interval";
      phase[i] := FAILED;
      undefine written[i];
      for l: line_t do
        for b: byte_t do
          written[i][l][b] := 0;
        end;
      end;
      to_sweep[i] := true;
    end;
  end;

  -- lines already read of a failed interval
  for b: bank_t do
    if flight[b].valid & phase[flight[b].interval] = FAILED then
      flight[b].failed := true;
    end;
    if drain_out[b].valid & phase[drain_out[b].interval] = FAILED then
      drain_out[b].failed := true;
    end;
    if skid[b].valid & phase[skid[b].interval] = FAILED then
      skid[b].failed := true;
    end;
    if slot[b].valid & phase[slot[b].interval] = FAILED then
      slot[b].failed := true;
    end;
  end;
  for o := 0 to OVERFLOW-1 do
    if overflow[o].valid & phase[overflow[o].line.interval] = FAILED then
      overflow[o].line.failed := true;
    end;
  end;

  -- held verdict of a swept interval
  undefine early;
  early.full := false;

  -- bypass entries never sent and parked ones leave at once
  for e: entry_t do
    if entries[e].used then
      if phase[entries[e].interval] = FAILED & entries[e].status != SENT then
        free_entry(e);
      end;
    end;
  end;

  restart(k);
end;

procedure apply_verdict(pass: boolean; target: interval_t; i: interval_t);
begin
  assert target = i "verdict applied to another interval";
  if !pass then
    fail(i);
  elsif phase[i] = AHEAD then
    phase[i] := DRAINING;
  else
    phase[i] := VERIFIED;
  end;
end;

-- A verdict applies to the oldest closed interval without one, read ahead or not, and is held
-- otherwise, a failure as well as a pass.
procedure verdict(pass: boolean; target: interval_t);
var found: boolean;
    k: interval_t;
begin
  if sweeping & RULE_DISCARD_STALE then
    return;
  end;
  found := false;
  for a := 0 to INTERVALS-1 do
    if !found & (phase[(ghost_oldest + a) % INTERVALS] = CLOSED | phase[(ghost_oldest + a) % INTERVALS] = AHEAD) then
      found := true;
      k := (ghost_oldest + a) % INTERVALS;
    end;
  end;
  if found then
    apply_verdict(pass, target, k);
  elsif early.full then
    error "verdict finds the early register full";
  else
    early.full := true;
    early.pass := pass;
    early.target := target;
  end;
end;

procedure close_interval(i: interval_t);
var pass: boolean;
    target: interval_t;
begin
  phase[i] := CLOSED;
  open_busy := false;
  next_open := next_interval(i);
  core_interval := next_interval(i);
  if RULE_CLOSE_PER_INTERVAL then
    close_mode := NORMAL;
    close_count := 0;
  elsif close_mode = COUNTING then
    close_mode := SPENT;
    close_count := 0;
  end;
  open_next();
  if early.full then
    pass := early.pass;
    target := early.target;
    undefine early;
    early.full := false;
    apply_verdict(pass, target, i);
  end;
end;

-- START
startstate "reset"
begin
  for i: interval_t do
    phase[i] := FREE;
    undefine finished[i];
    to_sweep[i] := false;
    for b: bank_t do
      outstanding[i][b] := false;
    end;
    for l: line_t do
      for b: byte_t do
        written[i][l][b] := 0;
      end;
    end;
  end;
  phase[0] := OPEN;
  oldest := 0;
  ghost_oldest := 0;
  next_open := 0;
  undefine early;
  early.full := false;
  sweeping := false;
  drain_interval := 0;
  drain_reported := false;
  undefine cancel_interval;

  for e: entry_t do
    undefine entries[e];
    entries[e].used := false;
  end;

  for b: bank_t do
    for w: way_t do
      undefine ways[b][w];
      ways[b][w].valid := false;
    end;
    for i: interval_t do
      retired[b][i] := false;
    end;
    undefine queue[b];
    queue[b].count := 0;
    undefine drains[b];
    drains[b].count := 0;
    undefine commands[b];
    commands[b].count := 0;
    undefine walk[b];
    walk[b].active := false;
    drain_owed[b] := false;
    undefine owed_intv[b];
    undefine flight[b];
    flight[b].valid := false;
    undefine drain_out[b];
    drain_out[b].valid := false;
    undefine skid[b];
    skid[b].valid := false;
    undefine slot[b];
    slot[b].valid := false;
    reserved[b] := false;
    drains_done[b] := 0;
    cancel[b] := false;
  end;
  for o := 0 to OVERFLOW-1 do
    undefine overflow[o];
    overflow[o].valid := false;
  end;

  undefine responses;
  responses.count := 0;
  for l: line_t do
    for b: byte_t do
      memory[l][b] := 0;
      committed[l][b] := 0;
    end;
  end;

  undefine request;
  request.valid := false;
  core_interval := 0;
  close_mode := NORMAL;
  close_count := 0;
  stores_left := STORES;
  requests_left := REQUESTS;
  open_busy := false;
  checker_next := 0;
  undefine stale;
  stale.full := false;
end;

-- CORE PAIR
function may_present(close: boolean): boolean;
var counting: boolean;
    count: 0..CLOSE_RESERVE;
begin
  if request.valid | sweeping then
    return false;
  end;
  counting := close_mode = COUNTING | (close_mode = NORMAL & close_request());
  count := (close_mode = COUNTING) ? close_count : 0;
  if counting then
    return count < CLOSE_RESERVE & (count + 1 < CLOSE_RESERVE | close);
  end;
  return true;
end;

ruleset line: line_t; strobe: strobe_t; value: store_value_t; close: boolean do
  rule "core presents a store"
    may_present(close) & stores_left > 0 & requests_left > 0
  ==>
  begin
    stores_left := stores_left - 1;
    requests_left := requests_left - 1;
    request.valid := true;
    request.store := true;
    request.close := close;
    request.line := line;
    request.value := value;
    request.mask := strobe_mask(strobe);
  end;
end;

ruleset line: line_t; close: boolean do
  rule "core presents a load"
    may_present(close) & (requests_left > 0 | (close & open_busy))
  ==>
  begin
    if requests_left > 0 then
      requests_left := requests_left - 1;
    end;
    request.valid := true;
    request.store := false;
    request.close := close;
    request.line := line;
    undefine request.value;
    undefine request.mask;
  end;
end;

rule "core sees core_close_req"
  close_mode = SPENT & !close_request()
==>
begin
  close_mode := NORMAL;
end;

-- REQUEST PORT
function store_fits(): boolean;
var free: 0..ENTRIES;
begin
  free := free_entries();
  return free > CLOSE_RESERVE | (close_request() & free > 0);
end;

procedure load(line: line_t; i: interval_t);
var b: bank_t;
    best: 0..INTERVALS;
    hit: mask_t;
    data: data_t;
    view: value_t;
begin
  b := bank_of(line);
  best := INTERVALS;
  for lane: byte_t do
    hit[lane] := false;
    data[lane] := 0;
  end;

  -- bank answer, youngest version
  for w: way_t do
    if ways[b][w].valid & ways[b][w].line = line & !(RULE_DEAD_NO_VERSION & retired[b][ways[b][w].interval]) then
      assert !ways[b][w].dead "load sees a dead entry";
      if best = INTERVALS | age(ways[b][w].interval) > best then
        best := age(ways[b][w].interval);
        for lane: byte_t do
          hit[lane] := ways[b][w].mask[lane];
          data[lane] := ways[b][w].mask[lane] ? ways[b][w].data[lane] : 0;
        end;
      end;
    end;
  end;

  -- bypass merge, youngest last
  for r: rank_t do
    for e: entry_t do
      if entries[e].used & entries[e].rank = r & entries[e].line = line then
        if phase[entries[e].interval] != FAILED then
          for lane: byte_t do
            if entries[e].mask[lane] then
              hit[lane] := true;
              data[lane] := entries[e].value;
            end;
          end;
        end;
      end;
    end;
  end;

  -- a byte without a hit is read from memory by the core pair
  for lane: byte_t do
    view := hit[lane] ? data[lane] : memory[line][lane];
    assert view = reference(line, lane, ghost_age(i)) "load misses the youngest older value";
  end;
end;

rule "accept request"
  request.valid & !sweeping & open_interval_exists() & (!request.store | store_fits())
==>
var i: interval_t;
    e: entry_t;
    park: boolean;
begin
  i := open_interval();
  assert core_interval = i "core pair and tracker disagree on the open interval";
  open_busy := true;

  if close_mode = NORMAL & close_request() then
    close_mode := COUNTING;
    close_count := 0;
  end;
  if close_mode = COUNTING then
    assert close_count < CLOSE_RESERVE "request beyond CLOSE_RESERVE";
    close_count := close_count + 1;
  end;

  if request.store then
    for f: entry_t do
      if !entries[f].used then
        e := f;
      end;
    end;
    park := false;
    if RULE_PARK_LATER then
      for f: entry_t do
        if entries[f].used & entries[f].status = PARKED & entries[f].line = request.line then
          park := true;
        end;
      end;
    end;
    entries[e].used := true;
    entries[e].status := park ? PARKED : WAITING;
    entries[e].rank := ENTRIES - free_entries() - 1;
    entries[e].line := request.line;
    entries[e].interval := i;
    entries[e].value := request.value;
    entries[e].mask := request.mask;
    entries[e].written := false;
    for lane: byte_t do
      if request.mask[lane] then
        written[i][request.line][lane] := request.value;
      end;
    end;
  else
    load(request.line, i);
  end;

  if request.close then
    close_interval(i);
  end;
  undefine request;
  request.valid := false;
end;

-- CHECKER
function checker_ready(k: interval_t): boolean;
begin
  return phase[k] = CLOSED | phase[k] = AHEAD
       | (request.valid & request.close & core_interval = k & (phase[k] = OPEN | phase[k] = FREE));
end;

-- After a failure the checker waits for the restart, also while the failure is held.
ruleset pass: boolean do
  rule "checker sends a verdict"
    !sweeping & !(early.full & !early.pass) & checker_ready(checker_next)
  ==>
  var k: interval_t;
  begin
    k := checker_next;
    checker_next := next_interval(k);
    if !pass & checker_ready(checker_next) then
      stale.full := true;
      stale.pass := true;
      stale.target := checker_next;
    end;
    verdict(pass, k);
    if !pass then
      checker_next := k;
    end;
  end;
end;

rule "stale verdict arrives"
  stale.full & sweeping
==>
var pass: boolean;
    target: interval_t;
begin
  pass := stale.pass;
  target := stale.target;
  undefine stale;
  stale.full := false;
  verdict(pass, target);
end;

-- TRACKER RULES
function older_than(j: interval_t; i: interval_t): boolean;
begin
  return ghost_age(j) < ghost_age(i);
end;

function older_passed(i: interval_t): boolean;
begin
  return forall j: interval_t do older_than(j, i) -> phase[j] = DRAINING end;
end;

function command_room(): boolean;
begin
  return forall b: bank_t do commands[b].count < CMD_QUEUE end;
end;

procedure send_command(i: interval_t; sweep: boolean);
begin
  for b: bank_t do
    assert commands[b].count < CMD_QUEUE "command queue overflow";
    commands[b].items[commands[b].count].sweep := sweep;
    commands[b].items[commands[b].count].interval := i;
    commands[b].count := commands[b].count + 1;
    if sweep then
      outstanding[i][b] := true;
    end;
  end;
end;

procedure send_drain(i: interval_t);
begin
  finished[i] := false;
  for b: bank_t do
    assert drains[b].count < DRAIN_QUEUE "drain queue overflow";
    drains[b].items[drains[b].count] := i;
    drains[b].count := drains[b].count + 1;
  end;
end;

-- A store reaches its bank a fixed number of cycles after it is taken, and a drain leaves the tracker
-- later than its interval's close. Here that is the rule that no store of the interval is still
-- unsent, and the bank fence does the rest.
ruleset i: interval_t do
  rule "send drain ahead of the verdict"
    phase[i] = CLOSED & older_passed(i) & !ahead() & drains_open() < DRAINS_OPEN & !sweeping & !unsent(i)
  ==>
  begin
    phase[i] := AHEAD;
    send_drain(i);
  end;

  rule "send drain"
    phase[i] = VERIFIED & older_passed(i) & drains_open() < DRAINS_OPEN & !unsent(i)
  ==>
  begin
    phase[i] := DRAINING;
    send_drain(i);
  end;
end;

ruleset i: interval_t do
  rule "send sweep"
    to_sweep[i] & command_room()
    & !(exists j: interval_t do to_sweep[j] & older_than(j, i) end)
    & (forall b: bank_t do !cancel[b] end)
  ==>
  begin
    to_sweep[i] := false;
    send_command(i, true);
  end;
end;

-- Lines of the swept intervals that reach the write master during the sweep are dropped there. The
-- sweep lasts longer than the way of a line from a bank, so none is left when it ends.
rule "sweep done"
  sweeping
  & (forall i: interval_t do
       phase[i] = FAILED -> (!to_sweep[i] & forall b: bank_t do !outstanding[i][b] end)
     end)
  & !(exists e: entry_t do entries[e].used & phase[entries[e].interval] = FAILED end)
  & (forall b: bank_t do
       !cancel[b] & !(slot[b].valid & phase[slot[b].interval] = FAILED)
     end)
  & (RULE_DROP_EVERY_ENTRY ->
       forall o: 0..OVERFLOW-1 do !(overflow[o].valid & phase[overflow[o].line.interval] = FAILED) end)
==>
begin
  for b: bank_t do
    assert !(flight[b].valid & phase[flight[b].interval] = FAILED)
         & !(drain_out[b].valid & phase[drain_out[b].interval] = FAILED)
         & !(skid[b].valid & phase[skid[b].interval] = FAILED)
         & !(walk[b].active & phase[walk[b].interval] = FAILED) "line of a swept interval left in a bank";
  end;
  for i: interval_t do
    if phase[i] = FAILED then
      phase[i] := FREE;
    end;
  end;
  sweeping := false;
  undefine stale;
  stale.full := false;
  update_oldest();
  open_next();
end;

-- Each bank reports its drains in order, so a report counts when it names the interval that the
-- bank's next report must carry. A report of a drain cancelled after the bank sent it finds no open
-- drain to count for. The tracker takes every report in the cycle after it is sent, so a report
-- arrives here at once.
procedure drain_report(b: bank_t; i: interval_t);
var counted: 0..DRAINS_OPEN+1;
    expected: interval_t;
begin
  counted := drains_done[b] + (drain_reported ? 1 : 0);
  expected := (drain_interval + counted) % INTERVALS;
  if i = expected & (counted < drains_open() | !RULE_DROP_STALE_DONE) then
    assert counted < DRAINS_OPEN "more drain reports than drains";
    assert !line_of_walk(b, i) "drain reported before its walk has ended";
    drains_done[b] := drains_done[b] + 1;
  else
    assert phase[i] = FAILED "drain report lost";
  end;
end;

-- The parked stores follow the bank lines, so the bypass must hold every report of the interval's
-- stores first.
rule "every bank has sent its lines"
  drains_open() > 0 & !drain_reported
  & (forall b: bank_t do drains_done[b] > 0 end)
  & (RULE_PARK_AFTER_REPORTS -> !unreported(drain_interval))
==>
begin
  drain_reported := true;
  for b: bank_t do
    drains_done[b] := drains_done[b] - 1;
  end;
end;

-- BYPASS TO BANKS
ruleset e: entry_t do
  rule "send store"
    entries[e].used & entries[e].status = WAITING
    & queue[bank_of(entries[e].line)].count < QUEUE
    & !(exists f: entry_t do
          entries[f].used & entries[f].status = WAITING & entries[f].rank < entries[e].rank
          & bank_of(entries[f].line) = bank_of(entries[e].line)
        end)
  ==>
  var b: bank_t;
  begin
    b := bank_of(entries[e].line);
    entries[e].status := SENT;
    queue[b].items[queue[b].count].entry := e;
    queue[b].items[queue[b].count].interval := entries[e].interval;
    queue[b].count := queue[b].count + 1;
  end;
end;

-- BANKS
procedure pop(b: bank_t);
begin
  for q := 0 to QUEUE-1 do
    if q + 1 < queue[b].count then
      queue[b].items[q] := queue[b].items[q + 1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].items[queue[b].count];
end;

procedure bank_store(b: bank_t; e: entry_t);
var i: interval_t;
    line: line_t;
    found: boolean;
    target: way_t;
    best: 0..INTERVALS;
    seed: version_t;
begin
  i := entries[e].interval;
  line := entries[e].line;

  -- swept interval
  if phase[i] = FAILED then
    free_entry(e);
    return;
  end;

  -- hit on the entry of its own interval
  found := false;
  for w: way_t do
    if ways[b][w].valid & ways[b][w].line = line & ways[b][w].interval = i then
      found := true;
      target := w;
    end;
  end;
  if found then
    assert !ways[b][target].dead "store changes a dead entry";
    for lane: byte_t do
      if entries[e].mask[lane] then
        ways[b][target].data[lane] := entries[e].value;
        ways[b][target].mask[lane] := true;
      end;
    end;
    free_entry(e);
    return;
  end;

  -- Allocate, seeded with the youngest other version. A dead entry ranks as the youngest, so it is no seed,
  -- and its way is free.
  for w: way_t do
    if !found & (!ways[b][w].valid | retired[b][ways[b][w].interval]) then
      found := true;
      target := w;
    end;
  end;
  if !found then
    entries[e].status := PARKED;
    return;
  end;
  best := INTERVALS;
  for lane: byte_t do
    seed.data[lane] := 0;
    seed.mask[lane] := false;
  end;
  for w: way_t do
    if ways[b][w].valid & ways[b][w].line = line & ways[b][w].interval != i
       & !(RULE_DEAD_NO_VERSION & retired[b][ways[b][w].interval]) then
      assert !ways[b][w].dead "store seeds from a dead entry";
      if best = INTERVALS | age(ways[b][w].interval) > best then
        best := age(ways[b][w].interval);
        seed.data := ways[b][w].data;
        seed.mask := ways[b][w].mask;
      end;
    end;
  end;
  ways[b][target].valid := true;
  ways[b][target].dead := false;
  ways[b][target].line := line;
  ways[b][target].interval := i;
  for lane: byte_t do
    if entries[e].mask[lane] then
      ways[b][target].data[lane] := entries[e].value;
      ways[b][target].mask[lane] := true;
    else
      ways[b][target].data[lane] := seed.mask[lane] ? seed.data[lane] : 0;
      ways[b][target].mask[lane] := seed.mask[lane];
    end;
  end;
  free_entry(e);
end;

-- a bank may still walk a failed interval until the CANCEL reaches it
function walk_expected(b: bank_t; i: interval_t): boolean;
begin
  return phase[i] = AHEAD | phase[i] = DRAINING | (phase[i] = FAILED & cancel[b] & cancel_interval = i);
end;

function fenced(b: bank_t): boolean;
begin
  return RULE_BANK_FENCE
       & exists q: 0..QUEUE-1 do q < queue[b].count & queue[b].items[q].interval = drains[b].items[0] end;
end;

-- A line in flight lands before the next is read.
function room(b: bank_t): boolean;
begin
  return !flight[b].valid & (drain_out[b].valid ? 1 : 0) + (skid[b].valid ? 1 : 0) <= 1;
end;

-- the store at the head belongs to a number whose clear has not finished in this bank
function store_held(b: bank_t): boolean;
begin
  return RULE_STORE_WAITS_CLEAR & queue[b].count > 0 & retired[b][queue[b].items[0].interval];
end;

function drain_ready(b: bank_t): boolean;
begin
  return drains[b].count > 0 & !fenced(b)
       & !(RULE_DRAIN_WAITS_CLEAR & retired[b][drains[b].items[0]]);
end;

-- Stores and commands run side by side. A drain starts when no store of its interval waits in the
-- bank and the clear of its number's last use has finished, and until then a sweep or clear may go
-- first. While the head store waits for a clear, every sweep and clear goes first. A sweep waits for
-- the store queue to empty.
ruleset b: bank_t do
  rule "bank takes a store"
    queue[b].count > 0 & !store_held(b)
  ==>
  begin
    bank_store(b, queue[b].items[0].entry);
    pop(b);
  end;

  rule "bank starts a drain"
    !walk[b].active & drain_ready(b)
    & !(RULE_CLEAR_BEFORE_DRAIN & store_held(b) & commands[b].count > 0)
  ==>
  var i: interval_t;
  begin
    i := drains[b].items[0];
    if !walk_expected(b, i) then
      error "bank command for an interval that expects none";
    end;
    walk[b].active := true;
    walk[b].interval := i;
    for w: way_t do
      walk[b].drained[w] := false;
    end;
    walk[b].left := (b = 0) ? OTHER_LINES : OTHER_LINES_1;
    for q := 0 to DRAIN_QUEUE-2 do
      if q + 1 < drains[b].count then
        drains[b].items[q] := drains[b].items[q + 1];
      end;
    end;
    drains[b].count := drains[b].count - 1;
    undefine drains[b].items[drains[b].count];
  end;

  -- A line is read only when the output and skid registers will have room for it.
  rule "bank drains a line"
    walk[b].active & room(b)
    & (exists w: way_t do
         !walk[b].drained[w] & ways[b][w].valid & ways[b][w].interval = walk[b].interval
       end)
  ==>
  var i: interval_t;
      found: boolean;
  begin
    i := walk[b].interval;
    if !walk_expected(b, i) then
      error "bank command for an interval that expects none";
    end;
    found := false;
    for w: way_t do
      if !found & !walk[b].drained[w] & ways[b][w].valid & ways[b][w].interval = i then
        assert !ways[b][w].dead "drain reads a dead entry";
        found := true;
        flight[b].valid := true;
        flight[b].line := ways[b][w].line;
        flight[b].interval := i;
        flight[b].data := ways[b][w].data;
        flight[b].mask := ways[b][w].mask;
        flight[b].failed := phase[i] = FAILED;
        flight[b].other := false;
        walk[b].drained[w] := true;
      end;
    end;
  end;

  rule "bank drains a line of another set"
    walk[b].active & room(b) & walk[b].left > 0
  ==>
  var i: interval_t;
  begin
    i := walk[b].interval;
    if !walk_expected(b, i) then
      error "bank command for an interval that expects none";
    end;
    walk[b].left := walk[b].left - 1;
    flight[b].valid := true;
    flight[b].interval := i;
    flight[b].failed := phase[i] = FAILED;
    flight[b].other := true;
  end;

  -- The line goes into the output register, or into the skid register behind it.
  rule "line lands"
    flight[b].valid
  ==>
  begin
    if !drain_out[b].valid then
      drain_out[b] := flight[b];
    else
      assert !skid[b].valid "skid register overflow";
      skid[b] := flight[b];
    end;
    undefine flight[b];
    flight[b].valid := false;
  end;

  rule "bank ends a drain"
    walk[b].active & !drain_owed[b] & walk[b].left = 0
    & !(exists w: way_t do
          !walk[b].drained[w] & ways[b][w].valid & ways[b][w].interval = walk[b].interval
        end)
  ==>
  var i: interval_t;
  begin
    i := walk[b].interval;
    if !walk_expected(b, i) then
      error "bank command for an interval that expects none";
    end;
    undefine walk[b];
    walk[b].active := false;
    if flight[b].valid | skid[b].valid then
      drain_owed[b] := true;
      owed_intv[b] := i;
    else
      drain_report(b, i);
    end;
  end;

  -- The owed report goes out once the drain's last line is in the output register. The write
  -- master sees a line of the interval there and waits for it.
  rule "bank reports an owed drain"
    drain_owed[b]
    & (RULE_REPORT_OWN_LINES -> !(flight[b].valid & flight[b].interval = owed_intv[b])
                              & !(skid[b].valid & skid[b].interval = owed_intv[b]))
    & (!RULE_REPORT_OWN_LINES -> !flight[b].valid & !skid[b].valid)
  ==>
  begin
    drain_owed[b] := false;
    drain_report(b, owed_intv[b]);
    undefine owed_intv[b];
  end;

  -- CANCEL names the last drain sent. It leaves the drain queue if it still waits there, and
  -- otherwise its walk stops and its lines in the flight, output and skid registers are dropped. An
  -- ended drain whose report is owed gives no report.
  rule "bank takes a CANCEL"
    cancel[b]
  ==>
  var k: interval_t;
  begin
    k := cancel_interval;
    cancel[b] := false;
    if forall c: bank_t do !cancel[c] end then
      undefine cancel_interval;
    end;
    if drains[b].count > 0 & drains[b].items[drains[b].count - 1] = k then
      drains[b].count := drains[b].count - 1;
      undefine drains[b].items[drains[b].count];
    else
      if walk[b].active & walk[b].interval = k then
        undefine walk[b];
        walk[b].active := false;
      end;
      if flight[b].valid & flight[b].interval = k then
        undefine flight[b];
        flight[b].valid := false;
      end;
      if skid[b].valid & skid[b].interval = k then
        undefine skid[b];
        skid[b].valid := false;
      end;
      if drain_out[b].valid & drain_out[b].interval = k then
        drain_out[b] := skid[b];
        undefine skid[b];
        skid[b].valid := false;
      end;
      if RULE_CANCEL_OWED & drain_owed[b] & owed_intv[b] = k then
        drain_owed[b] := false;
        undefine owed_intv[b];
      end;
    end;
    assert !(exists q: 0..DRAIN_QUEUE-1 do q < drains[b].count & drains[b].items[q] = k end)
      "cancelled drain left in the queue";
  end;
  rule "bank sweeps or clears"
    commands[b].count > 0 & !walk[b].active
    & (RULE_DRAIN_FIRST ->
         (!drain_ready(b) | (RULE_CLEAR_BEFORE_DRAIN & store_held(b))))
    & (commands[b].items[0].sweep -> queue[b].count = 0)
  ==>
  var i: interval_t;
  begin
    i := commands[b].items[0].interval;
    if !commands[b].items[0].sweep then
      assert retired[b][i] "CLEAR of a number that is not retired";
      for w: way_t do
        if ways[b][w].valid & ways[b][w].interval = i then
          assert ways[b][w].dead "clear removes a live entry";
          undefine ways[b][w];
          ways[b][w].valid := false;
        end;
      end;
      retired[b][i] := false;
    elsif phase[i] = FAILED then
      for w: way_t do
        if ways[b][w].valid & ways[b][w].interval = i then
          assert !ways[b][w].dead "sweep meets a dead entry";
          undefine ways[b][w];
          ways[b][w].valid := false;
        end;
      end;
      outstanding[i][b] := false;
    else
      error "bank command for an interval that expects none";
    end;
    for q := 0 to CMD_QUEUE-2 do
      if q + 1 < commands[b].count then
        commands[b].items[q] := commands[b].items[q + 1];
      end;
    end;
    commands[b].count := commands[b].count - 1;
    undefine commands[b].items[commands[b].count];
  end;
end;

-- AXI4 WRITE MASTER
procedure write_checks(i: interval_t);
begin
  assert phase[i] != FAILED "line of a failed interval written";
  assert phase[i] != AHEAD "interval written before its pass";
  assert phase[i] = DRAINING & !finished[i] "write of an interval that is not draining";
  assert !(exists j: interval_t do
             ghost_age(j) < ghost_age(i) & phase[j] = DRAINING & !finished[j]
           end) "write ahead of an older interval";
  responses.intervals[responses.count] := i;
  responses.count := responses.count + 1;
end;

procedure write_memory(line: line_t; i: interval_t; data: data_t; mask: mask_t);
begin
  write_checks(i);
  for lane: byte_t do
    if mask[lane] then
      memory[line][lane] := data[lane];
    end;
  end;
end;

procedure axi_write(l: drain_line_t);
begin
  if !l.other then
    write_memory(l.line, l.interval, l.data, l.mask);
  else
    write_checks(l.interval);
  end;
end;

function line_ready(): boolean;
begin
  return drain_go() & exists b: bank_t do slot[b].valid & slot[b].interval = drain_interval end;
end;

-- a bank reports its drain with the last line still in its output register
function line_waiting(): boolean;
begin
  return exists b: bank_t do drain_out[b].valid & drain_out[b].interval = drain_interval end;
end;

function free_overflow(): 0..OVERFLOW;
var n: 0..OVERFLOW;
begin
  n := 0;
  for o := 0 to OVERFLOW-1 do
    if !overflow[o].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function reservations(): 0..BANKS;
var n: 0..BANKS;
begin
  n := 0;
  for c: bank_t do
    if reserved[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The bank's line leaves its slot, and its line in an overflow entry moves up behind it.
procedure slot_pop(b: bank_t);
begin
  undefine slot[b];
  slot[b].valid := false;
  reserved[b] := false;
  for o := 0 to OVERFLOW-1 do
    if !slot[b].valid & overflow[o].valid & overflow[o].bank = b then
      slot[b] := overflow[o].line;
      undefine overflow[o];
      overflow[o].valid := false;
    end;
  end;
end;

-- Each bank has a line slot of its own at the write master, and the banks share the overflow entries
-- behind the slots. Ready is a register, so it is given a cycle ahead of the line. A bank whose slot
-- is empty always gets it. A bank whose slot will be full gets ready only while a free overflow entry
-- is left for it, and keeps that entry until its next line has come.
ruleset b: bank_t do
  rule "write master reserves an overflow entry"
    slot[b].valid & !reserved[b]
    & (RULE_RESERVE -> free_overflow() > reservations())
    & (!RULE_RESERVE -> free_overflow() > 0)
  ==>
  begin
    reserved[b] := true;
  end;

  rule "write master takes a line"
    drain_out[b].valid & (!slot[b].valid | reserved[b])
  ==>
  var placed: boolean;
  begin
    if !slot[b].valid then
      slot[b] := drain_out[b];
    else
      placed := false;
      for o := 0 to OVERFLOW-1 do
        if !placed & !overflow[o].valid then
          placed := true;
          overflow[o].valid := true;
          overflow[o].bank := b;
          overflow[o].line := drain_out[b];
        end;
      end;
      assert placed "write master queue overflow";
    end;
    reserved[b] := false;
    drain_out[b] := skid[b];
    undefine skid[b];
    skid[b].valid := false;
  end;

  rule "write a bank line"
    slot[b].valid & slot[b].interval = drain_interval & drain_go()
    & (RULE_WRITE_NOT_SWEPT -> !(sweeping & phase[slot[b].interval] = FAILED))
    & responses.count < AXI_DEPTH
  ==>
  begin
    assert !slot[b].failed "line of a failed interval written";
    axi_write(slot[b]);
    slot_pop(b);
  end;

  rule "drop a swept line"
    slot[b].valid & sweeping & phase[slot[b].interval] = FAILED
  ==>
  begin
    slot_pop(b);
  end;
end;

-- A line behind another bank line waits in an overflow entry, so a swept line there is dropped too.
ruleset o: 0..OVERFLOW-1 do
  rule "drop a swept overflow line"
    RULE_DROP_EVERY_ENTRY & overflow[o].valid & sweeping & phase[overflow[o].line.interval] = FAILED
  ==>
  begin
    undefine overflow[o];
    overflow[o].valid := false;
  end;
end;

ruleset e: entry_t do
  rule "write a parked store"
    entries[e].used & entries[e].status = PARKED & !entries[e].written
    & entries[e].interval = drain_interval & drain_reported & drain_go() & !line_ready() & !line_waiting()
    & !(exists f: entry_t do
          entries[f].used & entries[f].status = PARKED & !entries[f].written
          & entries[f].interval = entries[e].interval & entries[f].rank < entries[e].rank
        end)
    & responses.count < AXI_DEPTH
  ==>
  var data: data_t;
  begin
    for lane: byte_t do
      data[lane] := entries[e].mask[lane] ? entries[e].value : 0;
    end;
    write_memory(entries[e].line, entries[e].interval, data, entries[e].mask);
    entries[e].written := true;
  end;
end;

rule "last write of an interval issued"
  drain_reported & drain_go() & !line_ready() & !line_waiting()
  & !(exists e: entry_t do
        entries[e].used & entries[e].interval = drain_interval & entries[e].status = PARKED & !entries[e].written
      end)
==>
var i: interval_t;
begin
  i := drain_interval;
  assert phase[i] = DRAINING & !finished[i] "interval ends its writes before its pass";
  finished[i] := true;
  drain_reported := false;
  drain_interval := next_interval(i);
  for l: line_t do
    for lane: byte_t do
      assert memory[l][lane] = reference(l, lane, ghost_age(i)) "memory misses the youngest verified value";
    end;
  end;
end;

rule "write response"
  responses.count > 0
==>
begin
  for r := 0 to AXI_DEPTH-1 do
    if r + 1 < responses.count then
      responses.intervals[r] := responses.intervals[r + 1];
    end;
  end;
  responses.count := responses.count - 1;
  undefine responses.intervals[responses.count];
end;

-- The oldest interval retires at its last write response. Its CLEAR reaches every bank's port
-- register at the edge before the new cmd_oldest, and its number is free at once. Each bank marks the
-- number retired until its own clear has finished.
ruleset i: interval_t do
  rule "send clear"
    phase[i] = DRAINING & finished[i] & command_room()
    & (RULE_CLEAR_IN_ORDER -> (forall j: interval_t do older_than(j, i) -> phase[j] = FREE end))
    & !(exists r: 0..AXI_DEPTH-1 do r < responses.count & responses.intervals[r] = i end)
  ==>
  begin
    send_command(i, false);
    for b: bank_t do
      assert !retired[b][i] "CLEAR of a number still retired";
      retired[b][i] := true;
      for w: way_t do
        if ways[b][w].valid & ways[b][w].interval = i then
          ways[b][w].dead := true;
        end;
      end;
    end;
    for e: entry_t do
      if entries[e].used then
        if entries[e].interval = i then
          assert entries[e].status = PARKED "store of a retired interval left in the bypass";
          free_entry(e);
        end;
      end;
    end;
    phase[i] := FREE;
    undefine finished[i];
    for l: line_t do
      for lane: byte_t do
        if written[i][l][lane] != 0 then
          committed[l][lane] := written[i][l][lane];
        end;
        written[i][l][lane] := 0;
      end;
    end;
    update_oldest();
    open_next();
  end;
end;

-- PROPERTIES
invariant "one open interval at most"
  forall i: interval_t do
    forall j: interval_t do
      (phase[i] = OPEN & phase[j] = OPEN) -> i = j
    end
  end;

invariant "dead entries only of a retired number"
  forall b: bank_t do
    forall w: way_t do
      (ways[b][w].valid & ways[b][w].dead) -> retired[b][ways[b][w].interval]
    end
  end;

invariant "a retired number has its CLEAR queued"
  forall b: bank_t do
    forall i: interval_t do
      retired[b][i] ->
        exists q: 0..CMD_QUEUE-1 do
          q < commands[b].count & !commands[b].items[q].sweep & commands[b].items[q].interval = i
        end
    end
  end;

invariant "one interval read ahead at most"
  forall i: interval_t do
    forall j: interval_t do
      (phase[i] = AHEAD & phase[j] = AHEAD) -> i = j
    end
  end;

-- the run ends here, so this state is not a deadlock
rule "run complete"
  requests_left = 0 & !request.valid & !sweeping
  & (forall i: interval_t do phase[i] = FREE | phase[i] = OPEN end)
  & (forall e: entry_t do !entries[e].used end)
==>
begin
end;
