class stq_tb_model;

  int ways;
  stq_tb_interval intervals[$];         // indexed by id
  int live[$];                          // ids since reset that were not swept, oldest first
  int open_id;
  int store_seq;

  // VERDICTS
  bit early_valid;
  bit early_pass;
  bit sweep_window;                     // from a failure until core_req_ready is high again
  bit swept_taking;                     // requests still taken before core_req_ready falls belong to the sweep
  int sweep_cycle;

  // HISTORY AND BANK OCCUPANCY
  stq_tb_pkg::store_t history [bit [27:0]][$];
  stq_tb_pkg::entry_t entries [int][$];
  int parked_lines [bit [27:0]][$];     // interval ids with a parked store to the line
  int undecided_lines [bit [27:0]][$];  // interval ids whose stores to the line may have parked

  // PARK MARKERS, BY BANK AND SET
  int marker_sure [int];                // interval that surely holds the marker
  int marker_maybe [int][$];            // intervals that may hold it
  stq_tb_pkg::load_t loads[$];

  // MEMORY, WRITES, REGISTERS
  byte unsigned memory [bit [31:0]];
  int write_owner[$];
  bit [31:0] write_address[$];
  longint unsigned counters [stq_tb_pkg::COUNTERS];
  longint unsigned parked_undecided;    // PARKED_STORES may read this much above its count
  int parked_generation;
  bit [31:0] ctrl;
  bit [31:0] ctrl_next;                 // value of a CTRL write in progress, else ctrl
  bit [31:0] qos;
  bit [31:0] qos_next;                  // value of a QOS write in progress, else qos

  // STATUS.IN_USE AND URGENCY
  localparam int NEVER = 32'h7FFF_0000;
  localparam int USAGE_KEPT = 512;
  stq_tb_pkg::usage_t usage[$];         // one record for each edge since rst_n, the latest last
  int sweeping[$];                      // swept intervals that may still be counted
  int sweep_closes;                     // closes taken by a sweep before core_req_ready fell
  int sweep_end_cycle;                  // first cycle with core_req_ready high again, -1 during a sweep

  // DRAIN FIGURE
  longint unsigned drain_cycles;
  longint unsigned drain_lines;

  string error;                         // first mismatch, empty while none

  bit debug;

  function new(int ways);
    this.ways = ways;
    debug = $test$plusargs("debug");
    error = "";
    drain_cycles = 0;
    drain_lines = 0;
    reset();
  endfunction

  function void fail(string message);
    if (error == "")
      error = message;
  endfunction

  // Stores to a line, for failure messages.
  function string line_story(bit [27:0] line);
    string text;
    text = "";
    if (!history.exists(line))
      return " (no store to the line since reset)";
    foreach (history[line][k]) begin
      stq_tb_pkg::store_t store;
      string notes;
      store = history[line][k];
      notes = "";
      if (intervals[store.interval].swept)
        notes = {notes, " swept"};
      if (store.parked)
        notes = {notes, " parked"};
      text = {text, $sformatf("\n  store %0d interval %0d%0s word %0d strb %b data %h", store.seq, store.interval,
                              notes, store.word, store.strb, store.data)};
    end
    return text;
  endfunction

  // RESET
  function void reset();
    stq_tb_interval first;
    intervals.delete();
    live.delete();
    history.delete();
    entries.delete();
    parked_lines.delete();
    undecided_lines.delete();
    marker_sure.delete();
    marker_maybe.delete();
    loads.delete();
    write_owner.delete();
    write_address.delete();
    foreach (counters[i])
      counters[i] = 0;
    parked_undecided = 0;
    parked_generation = 0;
    ctrl = stq_tb_pkg::CTRL_RESET;
    ctrl_next = stq_tb_pkg::CTRL_RESET;
    qos = stq_tb_pkg::QOS_RESET;
    qos_next = stq_tb_pkg::QOS_RESET;
    usage.delete();
    sweeping.delete();
    sweep_closes = 0;
    sweep_end_cycle = -1;
    store_seq = 0;
    early_valid = 0;
    early_pass = 0;
    sweep_window = 0;
    swept_taking = 0;
    sweep_cycle = 0;
    first = new(0, 0);
    intervals.push_back(first);
    live.push_back(0);
    open_id = 0;
  endfunction

  // INTERVAL QUERIES
  function stq_tb_interval open_interval();
    return intervals[open_id];
  endfunction

  function bit maybe_freed(stq_tb_interval interval, int cycle);
    if (interval.freed)
      return 1;
    return interval.last_response_cycle >= 0 && interval.last_response_cycle <= cycle;
  endfunction

  function int live_position(int id);
    foreach (live[i])
      if (live[i] == id)
        return i;
    return -1;
  endfunction

  function int intervals_in_use();
    int count;
    count = 0;
    foreach (live[i])
      if (!intervals[live[i]].freed)
        count++;
    return count;
  endfunction

  function int unverdicted_closed();
    int count;
    count = 0;
    foreach (live[i])
      if (intervals[live[i]].closed && !intervals[live[i]].has_verdict)
        count++;
    return count;
  endfunction

  // True when every closed interval has retired in the model.
  function bit quiet();
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.closed && interval.last_response_cycle < 0)
        return 0;
    end
    return loads.size() == 0;
  endfunction

  // The design reports one interval in use, so every closed one is free.
  function void mark_all_freed();
    foreach (live[i])
      if (live[i] != open_id)
        intervals[live[i]].freed = 1;
    prune();
  endfunction

  // An interval seen freed through a status read.
  function void mark_freed(int id);
    intervals[id].freed = 1;
    prune();
  endfunction

  function void prune();
    while (live.size() > 1 && intervals[live[0]].freed)
      void'(live.pop_front());
  endfunction

  // A request in an interval proves that the number eight places back is free again.
  function void note_open(stq_tb_interval interval, int cycle);
    int position;
    // STATUS counts an interval from the second edge after it can take a request
    if (interval.counted_from > cycle + 2)
      interval.counted_from = cycle + 2;
    position = live_position(interval.id);
    for (int i = 0; i <= position - 8; i++) begin
      stq_tb_interval old;
      old = intervals[live[i]];
      if (!old.freed && old.last_response_cycle < 0)
        fail($sformatf("cycle %0d: request accepted into ring number %0d while interval %0d of that number has not retired",
                       cycle, interval.number, old.id));
      old.freed = 1;
    end
    prune();
  endfunction

  // OCCUPANCY
  // Entries that may be gone count in maybe, entries that may never have been made in undecided.
  function void set_entries(int key, int cycle, output int sure, output int maybe, output int undecided);
    stq_tb_pkg::entry_t kept[$];
    sure = 0;
    maybe = 0;
    undecided = 0;
    if (!entries.exists(key))
      return;
    foreach (entries[key][i]) begin
      stq_tb_interval interval;
      interval = intervals[entries[key][i].interval];
      if (interval.swept || interval.freed)
        continue;
      if (entries[key][i].undecided && interval.undecided_state[entries[key][i].line] == 2)
        continue;
      kept.push_back(entries[key][i]);
      if (maybe_freed(interval, cycle))
        maybe++;
      else if (entries[key][i].undecided && interval.undecided_state[entries[key][i].line] == 0)
        undecided++;
      else
        sure++;
    end
    entries[key] = kept;
  endfunction

  function void set_occupancy(int key, int cycle, output int sure, output int maybe);
    int undecided;
    set_entries(key, cycle, sure, maybe, undecided);
    maybe += undecided;
  endfunction

  function void line_parked_all(bit [27:0] line, int cycle, output int sure, output int maybe, output int undecided);
    sure = 0;
    maybe = 0;
    undecided = 0;
    if (parked_lines.exists(line))
      foreach (parked_lines[line][i]) begin
        stq_tb_interval interval;
        interval = intervals[parked_lines[line][i]];
        if (interval.swept || interval.freed)
          continue;
        if (maybe_freed(interval, cycle))
          maybe++;
        else
          sure++;
      end
    if (undecided_lines.exists(line))
      foreach (undecided_lines[line][i]) begin
        stq_tb_interval interval;
        interval = intervals[undecided_lines[line][i]];
        if (interval.swept || interval.freed || interval.undecided_state[line] == 1)
          continue;
        if (maybe_freed(interval, cycle))
          maybe++;
        else if (interval.undecided_state[line] == 2)
          sure++;
        else
          undecided++;
      end
  endfunction

  function void line_parked(bit [27:0] line, int cycle, output int sure, output int maybe);
    int undecided;
    line_parked_all(line, cycle, sure, maybe, undecided);
    maybe += undecided;
  endfunction

  // The marker goes when a CLEAR or SWEEP of its interval finishes in the bank, which the ports show only as a
  // window from the interval's last write response until it is seen free.
  function void set_marker(int key, int cycle, output bit sure, output bit maybe);
    int kept[$];
    sure = 0;
    maybe = 0;
    if (marker_sure.exists(key)) begin
      stq_tb_interval interval;
      interval = intervals[marker_sure[key]];
      if (interval.swept || interval.freed)
        marker_sure.delete(key);
      else if (maybe_freed(interval, cycle))
        maybe = 1;
      else
        sure = 1;
    end
    if (!marker_maybe.exists(key))
      return;
    foreach (marker_maybe[key][i]) begin
      stq_tb_interval interval;
      interval = intervals[marker_maybe[key][i]];
      if (interval.swept || interval.freed)
        continue;
      kept.push_back(marker_maybe[key][i]);
      maybe = 1;
    end
    marker_maybe[key] = kept;
  endfunction

  function bit set_marked(bit [31:0] addr, int cycle);
    bit sure;
    bit maybe;
    set_marker(stq_tb_pkg::bank_of(addr) * 64 + stq_tb_pkg::set_of(addr), cycle, sure, maybe);
    return sure || maybe;
  endfunction

  function void parked_in_use(int cycle, output int sure, output int most);
    sure = 0;
    most = 0;
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.freed)
        continue;
      foreach (interval.parked[k]) begin
        most++;
        if (!maybe_freed(interval, cycle) &&
            (!interval.parked[k].undecided || interval.undecided_state[interval.parked[k].line] == 2))
          sure++;
      end
    end
  endfunction

  // Number of bank entries that a new line in this set may find taken, for the traffic generator.
  function int set_load(bit [31:0] addr, int cycle);
    int sure;
    int maybe;
    set_occupancy(stq_tb_pkg::bank_of(addr) * 64 + stq_tb_pkg::set_of(addr), cycle, sure, maybe);
    return sure + maybe;
  endfunction

  function bit open_has_line(bit [31:0] addr);
    return intervals[open_id].line_mask.exists(addr[31:4]);
  endfunction

  // REQUESTS
  function void accept(stq_tb_pkg::request_t request, int cycle);
    stq_tb_interval interval;
    if (swept_taking) begin
      stq_tb_pkg::load_t load;
      if (request.close)
        sweep_closes++;
      if (request.store)
        counters[stq_tb_pkg::C_STORES]++;
      else begin
        counters[stq_tb_pkg::C_LOADS]++;
        load.accept_cycle = cycle;
        load.line = request.addr[31:4];
        load.word = request.addr[3:2];
        load.undefined = 1;
        loads.push_back(load);
      end
      return;
    end
    interval = intervals[open_id];
    interval.requests++;
    if (interval.requests == 1)
      note_open(interval, cycle);
    if (request.store)
      accept_store(request, interval, cycle);
    else
      accept_load(request, cycle);
    if (request.close)
      close_open(cycle);
  endfunction

  function void accept_store(stq_tb_pkg::request_t request, stq_tb_interval interval, int cycle);
    stq_tb_pkg::store_t store;
    bit [27:0] line;
    int key;
    int sure;
    int maybe;
    int undecided;
    bit marked_sure;
    bit marked_maybe;
    int outcome;                        // 0 bank line, 1 parked, 2 either
    bit line_rule;

    line = request.addr[31:4];
    key = stq_tb_pkg::bank_of(request.addr) * 64 + stq_tb_pkg::set_of(request.addr);
    counters[stq_tb_pkg::C_STORES]++;

    // parking decision
    outcome = 0;
    line_rule = 0;
    line_parked_all(line, cycle, sure, maybe, undecided);
    if (interval.undecided_state.exists(line))
      outcome = 2;
    else if (sure > 0) begin
      outcome = 1;
      line_rule = 1;
    end
    else if (maybe > 0)
      fail($sformatf("cycle %0d: store to %h may or may not park behind a retiring parked store (bench sequence fault)",
                     cycle, request.addr));
    else if (!interval.line_mask.exists(line)) begin
      if (undecided > 0)
        outcome = 2;
      set_marker(key, cycle, marked_sure, marked_maybe);
      set_entries(key, cycle, sure, maybe, undecided);
      if (marked_sure || sure >= ways)
        outcome = 1;
      else if (sure + maybe >= ways)
        fail($sformatf("cycle %0d: store to %h may or may not find a free way (bench sequence fault)",
                       cycle, request.addr));
      else if (marked_maybe || sure + undecided >= ways)
        outcome = 2;
    end

    store.seq = store_seq++;
    store.interval = interval.id;
    store.line = line;
    store.word = request.addr[3:2];
    store.strb = request.strb;
    store.data = request.data;
    store.parked = outcome == 1;
    store.undecided = outcome == 2;
    store.generation = parked_generation;
    history[line].push_back(store);

    // A store parked behind its line is held in the top and need not reach the bank, so it may leave the marker as it was.
    if (outcome == 1) begin
      interval.parked.push_back(store);
      parked_lines[line].push_back(interval.id);
      counters[stq_tb_pkg::C_PARKED]++;
      if (line_rule)
        marker_maybe[key].push_back(interval.id);
      else begin
        marker_sure[key] = interval.id;
        marker_maybe.delete(key);
      end
    end
    else if (outcome == 2) begin
      if (debug)
        $display("cycle %0d: store %0d to %h of interval %0d may park or take a way", cycle, store.seq, request.addr,
                 interval.id);
      interval.parked.push_back(store);
      parked_undecided++;
      if (!interval.undecided_state.exists(line)) begin
        stq_tb_pkg::entry_t entry;
        interval.undecided_state[line] = 0;
        interval.undecided_mask[line] = 0;
        interval.undecided_data[line] = 0;
        undecided_lines[line].push_back(interval.id);
        entry.interval = interval.id;
        entry.line = line;
        entry.undecided = 1;
        entries[key].push_back(entry);
      end
      marker_maybe[key].push_back(interval.id);
      for (int b = 0; b < 4; b++)
        if (request.strb[b]) begin
          interval.undecided_mask[line][4 * store.word + b] = 1;
          interval.undecided_data[line][32 * store.word + 8 * b +: 8] = request.data[8 * b +: 8];
        end
    end
    else begin
      stq_tb_pkg::entry_t entry;
      if (!interval.line_mask.exists(line)) begin
        interval.line_mask[line] = 0;
        interval.line_data[line] = 0;
        interval.line_done[line] = 0;
        interval.lines_left++;
        entry.interval = interval.id;
        entry.line = line;
        entry.undecided = 0;
        entries[key].push_back(entry);
      end
      for (int b = 0; b < 4; b++)
        if (request.strb[b]) begin
          interval.line_mask[line][4 * store.word + b] = 1;
          interval.line_data[line][32 * store.word + 8 * b +: 8] = request.data[8 * b +: 8];
        end
    end
  endfunction

  function void close_open(int cycle);
    stq_tb_interval closing;
    stq_tb_interval next;
    closing = intervals[open_id];
    closing.closed = 1;
    closing.close_cycle = cycle;
    next = new(intervals.size(), (closing.number + 1) % 8);
    intervals.push_back(next);
    live.push_back(next.id);
    open_id = next.id;

    // A number that may still be in use opens once it is free, which the ports show only by the first request.
    next.counted_earliest = cycle + 2;
    next.counted_from = live.size() <= 8 || intervals[live[live.size() - 9]].freed ? cycle + 2 : NEVER;
    if (early_valid) begin
      early_valid = 0;
      apply_verdict(closing, early_pass, cycle);
    end
    advance(cycle);
  endfunction

  // LOAD EXPECTATION
  function void expect_load(bit [27:0] line, bit [1:0] word, int cycle,
                            output bit [3:0] must_hit, output bit [3:0] may_hit, output bit [31:0] value);
    must_hit = 0;
    may_hit = 0;
    value = 0;
    if (!history.exists(line))
      return;
    for (int b = 0; b < 4; b++) begin
      for (int k = history[line].size() - 1; k >= 0; k--) begin
        stq_tb_pkg::store_t store;
        stq_tb_interval interval;
        store = history[line][k];
        interval = intervals[store.interval];
        if (interval.swept || store.word != word || !store.strb[b])
          continue;
        value[8 * b +: 8] = store.data[8 * b +: 8];
        if (maybe_freed(interval, cycle))
          may_hit[b] = 1;
        else
          must_hit[b] = 1;
        break;
      end
    end
  endfunction

  function void accept_load(stq_tb_pkg::request_t request, int cycle);
    stq_tb_pkg::load_t load;
    counters[stq_tb_pkg::C_LOADS]++;
    load.accept_cycle = cycle;
    load.line = request.addr[31:4];
    load.word = request.addr[3:2];
    expect_load(load.line, load.word, cycle, load.must_hit, load.may_hit, load.value);
    load.undefined = 0;
    loads.push_back(load);
  endfunction

  function string judge(bit [31:0] data, bit [3:0] hit, bit [3:0] must_hit, bit [3:0] may_hit, bit [31:0] value);
    for (int b = 0; b < 4; b++) begin
      if (must_hit[b] && !hit[b])
        return $sformatf("byte %0d: hit 0, expected hit 1 with %h", b, value[8 * b +: 8]);
      if (hit[b] && !must_hit[b] && !may_hit[b])
        return $sformatf("byte %0d: hit 1 with %h, expected hit 0", b, data[8 * b +: 8]);
      if (hit[b] && data[8 * b +: 8] != value[8 * b +: 8])
        return $sformatf("byte %0d: data %h, expected %h", b, data[8 * b +: 8], value[8 * b +: 8]);
      if (!hit[b] && data[8 * b +: 8] != 0)
        return $sformatf("byte %0d: hit 0 with data %h, expected 0", b, data[8 * b +: 8]);
    end
    return "";
  endfunction

  // Returns the latency of the answered load, or -1.
  function int response(bit [31:0] data, bit [3:0] hit, int cycle);
    stq_tb_pkg::load_t load;
    string first;
    int latency;
    if (loads.size() == 0) begin
      fail($sformatf("cycle %0d: core_rsp_valid with no load outstanding", cycle));
      return -1;
    end
    load = loads.pop_front();
    latency = cycle - load.accept_cycle - 1;
    if (latency != 8)
      fail($sformatf("cycle %0d: load of %h accepted at cycle %0d answered after %0d cycles, expected exactly 8",
                     cycle, {load.line, load.word, 2'b00}, load.accept_cycle, latency));
    first = load.undefined ? "" : judge(data, hit, load.must_hit, load.may_hit, load.value);
    if (first != "")
      fail($sformatf("cycle %0d: load of %h accepted at cycle %0d: data %h hit %b: %s%s",
                     cycle, {load.line, load.word, 2'b00}, load.accept_cycle, data, hit, first, line_story(load.line)));
    return latency;
  endfunction

  // A load whose answer is more than 8 cycles late.
  function void check_overdue(int cycle);
    if (loads.size() > 0 && cycle - loads[0].accept_cycle - 1 > 8)
      fail($sformatf("cycle %0d: load of %h accepted at cycle %0d has no answer after 8 cycles",
                     cycle, {loads[0].line, loads[0].word, 2'b00}, loads[0].accept_cycle));
  endfunction

  // VERDICTS
  // core_req_ready must fall within two cycles of a failure, and the window ends when it is high again.
  function void ready_sample(bit ready, int cycle);
    if (!sweep_window || cycle <= sweep_cycle)
      return;
    if (!ready)
      swept_taking = 0;
    else if (swept_taking) begin
      if (cycle > sweep_cycle + 2)
        fail($sformatf("cycle %0d: core_req_ready still high three cycles after the failure at cycle %0d",
                       cycle, sweep_cycle));
    end
    else begin
      // the sweep has ended by now, and STATUS follows within two edges as it does for a close
      sweep_window = 0;
      sweep_end_cycle = cycle;
      intervals[open_id].counted_earliest = cycle;
      if (intervals[open_id].counted_from > cycle + 2)
        intervals[open_id].counted_from = cycle + 2;
    end
  endfunction

  function void verdict(bit pass, int cycle);
    if (sweep_window && cycle > sweep_cycle) begin
      counters[stq_tb_pkg::C_DISCARDED]++;
      return;
    end
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.closed && !interval.has_verdict) begin
        apply_verdict(interval, pass, cycle);
        return;
      end
    end
    if (!early_valid) begin
      early_valid = 1;
      early_pass = pass;
    end
    else
      counters[stq_tb_pkg::C_VERDICT_ERRORS]++;
  endfunction

  function void apply_verdict(stq_tb_interval interval, bit pass, int cycle);
    interval.has_verdict = 1;
    interval.pass = pass;
    interval.verdict_cycle = cycle;
    if (pass)
      advance(cycle);
    else
      sweep(interval, cycle);
  endfunction

  function void sweep(stq_tb_interval failed, int cycle);
    int position;
    stq_tb_interval reopened;
    counters[stq_tb_pkg::C_FAILED]++;
    if (early_valid) begin
      early_valid = 0;
      counters[stq_tb_pkg::C_DISCARDED]++;
    end
    position = live_position(failed.id);
    for (int i = position; i < live.size(); i++) begin
      intervals[live[i]].swept = 1;
      intervals[live[i]].swept_cycle = cycle;
      uncount_parked(intervals[live[i]]);
      sweeping.push_back(live[i]);
    end
    while (live.size() > position)
      void'(live.pop_back());
    reopened = new(intervals.size(), failed.number);
    reopened.counted_earliest = NEVER;
    reopened.counted_from = NEVER;
    intervals.push_back(reopened);
    live.push_back(reopened.id);
    open_id = reopened.id;
    sweep_window = 1;
    sweep_cycle = cycle;
    sweep_end_cycle = -1;

    swept_taking = 1;

    // a load taken at the failing edge has no fixed answer
    foreach (loads[i])
      if (loads[i].accept_cycle == cycle)
        loads[i].undefined = 1;
  endfunction

  // PARKED_STORES leaves out a bank's park report that comes after the store's interval was swept, and the ports
  // do not show when the report came, so each counted park of a swept interval may be missing from the register.
  function void uncount_parked(stq_tb_interval interval);
    foreach (interval.parked[k])
      if (!interval.parked[k].undecided && interval.parked[k].generation == parked_generation) begin
        counters[stq_tb_pkg::C_PARKED]--;
        parked_undecided++;
      end
  endfunction

  // DRAIN ORDER
  function void advance(int cycle);
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.written)
        continue;
      if (!(interval.closed && interval.has_verdict && interval.pass))
        break;
      if (interval.drain_start_cycle < 0)
        interval.drain_start_cycle = cycle;
      if (interval.writes_total() == 0) begin
        interval.written = 1;
        interval.last_write_cycle = cycle;
        continue;
      end
      break;
    end
    retire(cycle);
  endfunction

  function void retire(int cycle);
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.last_response_cycle >= 0)
        continue;
      if (!(interval.written && interval.writes_acked == interval.writes_issued))
        break;
      interval.last_response_cycle = cycle;
      counters[stq_tb_pkg::C_PASSED]++;
    end
  endfunction

  // A beat that carries bytes of one swept interval's stores to the line, and elsewhere only bytes that memory
  // already holds, for failure messages.
  function string swept_note(bit [27:0] line, bit [127:0] data, bit [15:0] strb);
    if (!history.exists(line))
      return "";
    foreach (history[line][k]) begin
      stq_tb_interval owner;
      int own;
      bit other;
      owner = intervals[history[line][k].interval];
      if (!owner.swept)
        continue;
      own = 0;
      other = 0;
      for (int b = 0; b < 16; b++) begin
        bit found;
        if (!strb[b])
          continue;
        found = 0;
        foreach (history[line][m])
          if (history[line][m].interval == owner.id && history[line][m].word == b / 4 && history[line][m].strb[b % 4])
            found = history[line][m].data[8 * (b % 4) +: 8] == data[8 * b +: 8];
        if (found)
          own++;
        else if (!memory.exists({line, 4'(b)}) || memory[{line, 4'(b)}] != data[8 * b +: 8])
          other = 1;
      end
      if (own > 0 && !other)
        return $sformatf(" (the beat carries %0d bytes of interval %0d, swept at cycle %0d after %0s)", own, owner.id,
                         owner.swept_cycle, owner.has_verdict ? "its own failed verdict" : "an older interval failed");
    end
    return "";
  endfunction

  // Passed intervals whose writes have not all been issued and answered, for failure messages.
  function string unwritten_story();
    string text;
    text = "";
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (!interval.closed || !interval.has_verdict || !interval.pass || interval.last_response_cycle >= 0)
        continue;
      text = {text, $sformatf("\n  interval %0d (ring number %0d) passed at cycle %0d: %0d of %0d writes issued, %0d answered",
                              interval.id, interval.number, interval.verdict_cycle, interval.writes_issued,
                              interval.writes_total(), interval.writes_acked)};
    end
    return text;
  endfunction

  // AXI4 WRITES
  // Returns 1 when the write completes its interval, so that the memory image can be compared.
  // A CTRL write takes effect at one clk edge inside its access, so an address issued then may carry either value.
  function bit axi_write(bit [31:0] addr, bit [127:0] data, bit [15:0] strb, bit [3:0] cache, bit [2:0] prot,
                         bit [31:0] ctrl_before, bit [31:0] ctrl_after, int cycle);
    stq_tb_interval interval;
    bit [27:0] line;
    bit found;
    string note;

    counters[stq_tb_pkg::C_LINES]++;
    note = swept_note(addr[31:4], data, strb);
    advance(cycle);
    found = 0;
    foreach (live[i])
      if (!intervals[live[i]].written) begin
        interval = intervals[live[i]];
        found = 1;
        break;
      end
    if (!found || !(interval.closed && interval.has_verdict && interval.pass)) begin
      fail($sformatf("cycle %0d: AXI4 write to %h while no verified interval has writes left%s", cycle, addr, note));
      return 0;
    end
    if ((cache != ctrl_before[7:4] || prot != ctrl_before[10:8]) && (cache != ctrl_after[7:4] || prot != ctrl_after[10:8]))
      fail($sformatf("cycle %0d: AXI4 write to %h with AWCACHE %h AWPROT %h, CTRL gives %h and %h%s", cycle, addr,
                     cache, prot, ctrl_before[7:4], ctrl_before[10:8], ctrl_after == ctrl_before ? "" :
                     $sformatf(" (or %h and %h while it changes)", ctrl_after[7:4], ctrl_after[10:8])));
    if (addr[3:0] != 0)
      fail($sformatf("cycle %0d: AXI4 write address %h is not line aligned", cycle, addr));
    line = addr[31:4];

    skip_bank_resolved(interval);
    if (!interval.parking_started && interval.line_mask.exists(line) && !interval.line_done[line]) begin
      string message;
      message = bank_line_error(interval, line, interval.line_mask[line], interval.line_data[line], addr, data, strb,
                                cycle);
      if (message != "") begin
        fail({message, note});
        return 0;
      end
      interval.line_done[line] = 1;
      interval.lines_left--;
    end
    else begin
      bit undecided_line;
      string bank_message;
      string parked_message;
      undecided_line = !interval.parking_started && interval.undecided_state.exists(line) &&
                       interval.undecided_state[line] == 0;
      bank_message = undecided_line ? bank_line_error(interval, line, interval.undecided_mask[line],
                                                      interval.undecided_data[line], addr, data, strb, cycle) :
                                      "not an undecided line";
      parked_message = parked_error(interval, line, data, strb, addr, cycle);

      // A lone store with nothing taken over writes the same beat either way, so its PARKED_STORES count stays open.
      if (bank_message == "")
        settle(interval, line, 1, !(interval.lines_left == 0 && parked_message == ""));
      else if (interval.lines_left == 0 && parked_message == "") begin
        if (!interval.parking_started) begin
          interval.parking_started = 1;
          foreach (interval.undecided_state[other])
            if (interval.undecided_state[other] == 0)
              settle(interval, other, 2, 1);
        end
        interval.parked_next++;
      end
      else begin
        if (undecided_line)
          fail({bank_message, note});
        else if (interval.lines_left > 0)
          fail($sformatf("cycle %0d: AXI4 write to %h is not a line of interval %0d left to drain (%0d lines left, %0d undecided)%s",
                         cycle, addr, interval.id, interval.lines_left, undecided_left(interval), note));
        else
          fail({parked_message, note});
        return 0;
      end
    end

    for (int b = 0; b < 16; b++)
      if (strb[b])
        memory[{line, 4'(b)}] = data[8 * b +: 8];
    write_owner.push_back(interval.id);
    write_address.push_back(addr);
    interval.writes_issued++;
    if (interval.first_write_cycle < 0)
      interval.first_write_cycle = cycle;
    interval.last_write_cycle = cycle;
    skip_bank_resolved(interval);
    if (interval.lines_left == 0 && undecided_left(interval) == 0 && interval.parked_next == interval.parked.size()) begin
      interval.written = 1;
      drain_cycles += cycle - interval.drain_start_cycle + 1;
      drain_lines += interval.writes_issued;
      if (debug)
        $display("drain interval %0d: verified %0d start %0d first write %0d last write %0d lines %0d",
                 interval.id, interval.verdict_cycle, interval.drain_start_cycle, interval.first_write_cycle,
                 cycle, interval.writes_issued);
      advance(cycle);
      return 1;
    end
    return 0;
  endfunction

  // The bytes of a bank line write, own bytes under the mask and older verified bytes elsewhere.
  function string bank_line_error(stq_tb_interval interval, bit [27:0] line, bit [15:0] mask, bit [127:0] expected,
                                  bit [31:0] addr, bit [127:0] data, bit [15:0] strb, int cycle);
    for (int b = 0; b < 16; b++) begin
      bit [31:0] byte_addr;
      byte_addr = {line, 4'(b)};
      if (mask[b]) begin
        if (!strb[b] || data[8 * b +: 8] != expected[8 * b +: 8])
          return $sformatf("cycle %0d: AXI4 line %h of interval %0d byte %0d: strobe %b data %h, expected %h%s",
                           cycle, addr, interval.id, b, strb[b], data[8 * b +: 8], expected[8 * b +: 8],
                           line_story(line));
      end
      else if (strb[b]) begin
        if (!memory.exists(byte_addr) || memory[byte_addr] != data[8 * b +: 8])
          return $sformatf("cycle %0d: AXI4 line %h of interval %0d writes byte %0d (%h) that no older verified store holds%s",
                           cycle, addr, interval.id, b, data[8 * b +: 8], line_story(line));
      end
    end
    return "";
  endfunction

  // The next parked store in the order taken.
  function string parked_error(stq_tb_interval interval, bit [27:0] line, bit [127:0] data, bit [15:0] strb,
                               bit [31:0] addr, int cycle);
    stq_tb_pkg::store_t store;
    bit [15:0] lane;
    if (interval.parked_next >= interval.parked.size())
      return $sformatf("cycle %0d: AXI4 write %h strobes %h, interval %0d has no parked store left", cycle, addr, strb,
                       interval.id);
    store = interval.parked[interval.parked_next];
    lane = 16'(store.strb) << (4 * store.word);
    if (line != store.line || strb != lane)
      return $sformatf("cycle %0d: AXI4 write %h strobes %h, expected parked store %0d of interval %0d at %h strobes %h",
                       cycle, addr, strb, interval.parked_next, interval.id, {store.line, 4'h0}, lane);
    for (int b = 0; b < 4; b++)
      if (store.strb[b] && data[32 * store.word + 8 * b +: 8] != store.data[8 * b +: 8])
        return $sformatf("cycle %0d: AXI4 parked store %h byte %0d: data %h, expected %h",
                         cycle, addr, 4 * store.word + b, data[32 * store.word + 8 * b +: 8], store.data[8 * b +: 8]);
    return "";
  endfunction

  // UNDECIDED LINES
  function void skip_bank_resolved(stq_tb_interval interval);
    while (interval.parked_next < interval.parked.size() && interval.parked[interval.parked_next].undecided &&
           interval.undecided_state[interval.parked[interval.parked_next].line] == 1)
      interval.parked_next++;
  endfunction

  function int undecided_left(stq_tb_interval interval);
    int count;
    count = 0;
    foreach (interval.undecided_state[line])
      if (interval.undecided_state[line] == 0)
        count++;
    return count;
  endfunction

  // Fixes how an undecided line was written and, when the write shows it, the count of its parked stores.
  function void settle(stq_tb_interval interval, bit [27:0] line, int state, bit known);
    interval.undecided_state[line] = state;
    if (!known)
      return;
    foreach (interval.parked[k])
      if (interval.parked[k].undecided && interval.parked[k].line == line &&
          interval.parked[k].generation == parked_generation) begin
        parked_undecided--;
        if (state == 2)
          counters[stq_tb_pkg::C_PARKED]++;
      end
  endfunction

  function void axi_response(bit [1:0] resp, int cycle);
    stq_tb_interval interval;
    bit [31:0] addr;
    if (write_owner.size() == 0) begin
      fail($sformatf("cycle %0d: AXI4 write response with no write outstanding", cycle));
      return;
    end
    interval = intervals[write_owner.pop_front()];
    addr = write_address.pop_front();
    interval.writes_acked++;
    if (resp != 0) begin
      if (counters[stq_tb_pkg::C_AXI_ERRORS] == 0)
        counters[stq_tb_pkg::C_AXI_ERROR_ADDR] = addr;
      counters[stq_tb_pkg::C_AXI_ERRORS]++;
    end
    retire(cycle);
  endfunction

  // STATUS.IN_USE
  // An interval leaves the count at some edge after its last write response, and a swept one once the sweep has
  // ended, which the ports bound only by core_req_ready rising again. Those edges give a range, not a value.
  function void in_use_range(int cycle, output int low, output int high);
    low = 0;
    high = 0;
    if (sweep_end_cycle >= 0 && cycle >= sweep_end_cycle + 2) begin
      sweeping.delete();
      sweep_closes = 0;
    end
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.freed || interval.counted_earliest > cycle)
        continue;
      high++;
      if (interval.counted_from <= cycle && (interval.last_response_cycle < 0 || interval.last_response_cycle >= cycle))
        low++;
    end
    high += sweeping.size() + sweep_closes;
    if (high > 8)
      high = 8;
  endfunction

  function void sample_usage(int cycle, bit first);
    stq_tb_pkg::usage_t record;
    record.cycle = cycle;
    in_use_range(cycle, record.low, record.high);
    record.qos_old = qos;
    record.qos_new = qos_next;
    record.first = first;
    usage.push_back(record);
    if (usage.size() > USAGE_KEPT)
      void'(usage.pop_front());
  endfunction

  function bit usage_at(int cycle, output stq_tb_pkg::usage_t record);
    int index;
    if (usage.size() == 0)
      return 0;
    index = usage.size() - 1 - (usage[$].cycle - cycle);
    if (index < 0 || index >= usage.size() || usage[index].cycle != cycle)
      return 0;
    record = usage[index];
    return 1;
  endfunction

  // URGENCY
  // Urgency at edge t comes from STATUS.in_use and QOS.level at edge t-1, and is 0 at the first edge after rst_n.
  function void urgency_at(int cycle, output bit may_low, output bit may_high);
    stq_tb_pkg::usage_t now;
    stq_tb_pkg::usage_t previous;
    may_low = 1;
    may_high = 0;
    if (!usage_at(cycle, now) || now.first || !usage_at(cycle - 1, previous))
      return;
    may_low = previous.low < int'(previous.qos_old[11:8]) || previous.low < int'(previous.qos_new[11:8]);
    may_high = previous.high >= int'(previous.qos_old[11:8]) || previous.high >= int'(previous.qos_new[11:8]);
  endfunction

  // A write first presented at edge a takes urgency and QOS at edge a-1, and that urgency took in_use and the
  // level at edge a-2. A QOS write in progress lets either value stand at each edge, but once its level is seen,
  // its other fields are too.
  function void awqos_allowed(int cycle, output bit [15:0] urgent_values, output bit [15:0] normal_values);
    stq_tb_pkg::usage_t previous;
    stq_tb_pkg::usage_t earlier;
    bit calm;
    urgent_values = 0;
    normal_values = 0;
    if (!usage_at(cycle - 1, previous)) begin
      normal_values[stq_tb_pkg::QOS_RESET[3:0]] = 1;
      return;
    end
    calm = previous.first || !usage_at(cycle - 2, earlier);
    for (int level_new = 0; level_new < 2; level_new++)
      for (int values_new = 0; values_new < 2; values_new++) begin
        bit [31:0] values;
        int level;
        values = values_new ? previous.qos_new : previous.qos_old;
        if (calm) begin
          normal_values[values[3:0]] = 1;
          continue;
        end
        if (level_new && earlier.qos_new != earlier.qos_old && !values_new && previous.qos_new != previous.qos_old)
          continue;
        level = int'(level_new ? earlier.qos_new[11:8] : earlier.qos_old[11:8]);
        if (earlier.high >= level)
          urgent_values[values[7:4]] = 1;
        if (earlier.low < level)
          normal_values[values[3:0]] = 1;
      end
  endfunction

  // A STATUS read returns the register at one edge of its access, from first to last. A read that rst_n cut may
  // still answer with the value from before it, whose records the reset has cleared, so that read is not judged.
  function string status_error(bit [31:0] status, int first, int last);
    int low;
    int high;
    bit may_low;
    bit may_high;
    low = 9;
    high = -1;
    may_low = 0;
    may_high = 0;
    for (int cycle = first; cycle <= last; cycle++) begin
      stq_tb_pkg::usage_t record;
      bit edge_low;
      bit edge_high;
      if (!usage_at(cycle, record))
        return "";
      if (record.low < low)
        low = record.low;
      if (record.high > high)
        high = record.high;
      urgency_at(cycle, edge_low, edge_high);
      may_low |= edge_low;
      may_high |= edge_high;
    end
    if (int'(status[8:5]) < low || int'(status[8:5]) > high)
      return $sformatf("STATUS %h read over cycles %0d to %0d shows %0d intervals in use, the model %0d to %0d",
                       status, first, last, status[8:5], low, high);
    if (status[15] ? !may_high : !may_low)
      return $sformatf("STATUS %h read over cycles %0d to %0d shows urgent %b, the model allows %0s", status, first,
                       last, status[15], may_high ? "1" : "0");
    return "";
  endfunction

  // A count as low as the fewest surely counted over the access shows that every interval that had retired before
  // it began has left the count.
  function void learn_in_use(int count, int first, int last);
    for (int cycle = first; cycle <= last; cycle++) begin
      stq_tb_pkg::usage_t record;
      if (!usage_at(cycle, record) || record.low < count)
        return;
    end
    foreach (live[i]) begin
      stq_tb_interval interval;
      interval = intervals[live[i]];
      if (interval.last_response_cycle >= 0 && interval.last_response_cycle < first)
        interval.freed = 1;
    end
    prune();
  endfunction

  // REGISTERS
  function void clear_counters(bit [31:0] mask);
    for (int i = 0; i < stq_tb_pkg::COUNTERS; i++)
      if (mask[i])
        counters[i] = 0;
    if (mask[stq_tb_pkg::C_PARKED]) begin
      parked_undecided = 0;
      parked_generation++;
    end
  endfunction

endclass
