// Cycle accounting of the workload run, bound into the testbench for the throughput measurement only.
module stq_tb_throughput (
  input  logic clk,
  input  logic rst_n,
  input  logic core_req_valid,
  input  logic core_req_ready,
  input  logic m_axi_awvalid,
  input  logic m_axi_awready,
  input  logic m_axi_wvalid,
  input  logic m_axi_wready
);

  localparam int BANKS = 4;

  // STALL CAUSES, HIGHEST PRIORITY FIRST
  localparam int CAUSE_RESET = 0;       // core reset and the index clear after it
  localparam int CAUSE_SWEEP = 1;       // failed verdict until the sweep is done
  localparam int CAUSE_NUMBER = 2;      // no free interval number, or the close rule
  localparam int CAUSE_CREDITS = 3;
  localparam int CAUSE_BYPASS = 4;
  localparam int CAUSE_OTHER = 5;
  localparam int CAUSES = 6;

  // OLDEST INTERVAL
  localparam int OLDEST_VERDICT = 0;
  localparam int OLDEST_TO_DRAIN = 1;
  localparam int OLDEST_DRAINING = 2;
  localparam int OLDEST_RESPONSES = 3;
  localparam int OLDEST_TO_CLEAR = 4;    // last response taken, CLEAR not yet sent
  localparam int OLDEST_CLEARS = 5;      // CLEAR sent, the number frees in the next cycle
  localparam int OLDEST_OPEN = 6;
  localparam int OLDEST_STATES = 7;

  // DRAIN PARTS
  // Each cycle from the drain start to the first write takes the state of the interval's own drain, and counts
  // apart while the write master is still on an older interval. Cycles between the first write and the last
  // take the state of the next line.
  localparam int PART_SETTLE = 0;       // a store of the interval still on its way to its bank
  localparam int PART_LIMIT = 1;        // two drains already have writes left
  localparam int PART_CLEAR = 2;        // a CLEAR or SWEEP takes the command slot
  localparam int PART_TRACKER = 3;      // verdict on its way into the tracker, or DRAIN being sent
  localparam int PART_BANK = 4;         // DRAIN sent, no line of the interval at the top
  localparam int PART_OFFERED = 5;      // a line on a bank's drain bus, not yet taken
  localparam int PART_MASTER = 6;       // a line in the write master, not written
  localparam int PART_END = 7;          // bank lines written, parked stores left
  localparam int PART_WRITE = 8;
  localparam int PARTS = 9;

  // BANK COMMANDS
  localparam int OPS = 3;               // drain, sweep, clear, as cmd_op
  localparam logic [2:0] WALK_IDLE = 3'd0;

  string cause_names [CAUSES] = '{"reset", "sweep", "number", "credits", "bypass", "other"};
  string oldest_names [OLDEST_STATES] = '{"verdict", "to_drain", "draining", "responses", "to_clear", "clears",
                                           "open"};
  string part_names [PARTS] = '{"settle", "limit", "clear", "tracker", "bank", "offered", "master", "end", "writes"};
  string op_names [OPS] = '{"drain", "sweep", "clear"};

  // READY TERMS
  logic       reset_term;
  logic       sweep_term;
  logic       none_open;
  logic       close_rule;
  logic       credit_term;
  logic       bypass_term;
  logic       bypass_full;
  int         oldest_state;

  assign reset_term = stq_tb.dut.core_rst_n !== 1'b1 || stq_tb.dut.all_init_done !== 1'b1;
  assign sweep_term = stq_tb.dut.u_tracker.sweep_active
                    | stq_tb.dut.u_tracker.fail_start
                    | (stq_tb.dut.u_tracker.verdict_valid & ~stq_tb.dut.u_tracker.verdict_pass)
                    | (stq_tb.dut.chk_verdict_valid & ~stq_tb.dut.chk_verdict_pass)
                    | (stq_tb.dut.u_tracker.early_valid & ~stq_tb.dut.u_tracker.early_pass
                       & (stq_tb.dut.u_tracker.port_close | stq_tb.dut.u_tracker.accept_close));
  assign none_open = ~stq_tb.dut.u_tracker.open_valid;
  assign close_rule = stq_tb.dut.u_tracker.free_count < {2'd0, stq_tb.dut.u_tracker.opens_needed};
  assign credit_term = ~&stq_tb.dut.u_req_port.credit_ready;
  assign bypass_term = ~stq_tb.dut.u_bypass.entries_ok;
  assign bypass_full = stq_tb.dut.u_bypass.free_total
                     < 5'd1 + {4'd0, stq_tb.dut.u_bypass.store_take} + {4'd0, stq_tb.dut.u_bypass.accept_store};

  always_comb begin
    logic [2:0] head;
    head = stq_tb.dut.u_tracker.head;
    if (stq_tb.dut.u_tracker.count_drain != 0) begin
      if (stq_tb.dut.u_tracker.drain_intv == head)
        oldest_state = OLDEST_DRAINING;
      else if (stq_tb.dut.u_tracker.written[head]
               || (stq_tb.dut.u_tracker.written_valid && stq_tb.dut.u_tracker.written_intv == head))
        oldest_state = stq_tb.dut.u_tracker.clear_sent ? OLDEST_CLEARS : OLDEST_TO_CLEAR;
      else
        oldest_state = OLDEST_RESPONSES;
    end
    else if (stq_tb.dut.u_tracker.count_verified != 0)
      oldest_state = OLDEST_TO_DRAIN;
    else if (stq_tb.dut.u_tracker.count_closed != 0)
      oldest_state = OLDEST_VERDICT;
    else
      oldest_state = OLDEST_OPEN;
  end

  // BANK WALKS AND COMMAND QUEUES
  logic [2:0] walk          [BANKS];
  logic [1:0] walk_op       [BANKS];
  logic       queue_drain   [BANKS];    // a DRAIN enters its queue
  logic       queue_other   [BANKS];    // a SWEEP or CLEAR enters its queue
  logic [1:0] queue_op      [BANKS];
  logic       start_queued  [BANKS];    // a queued DRAIN starts
  logic       start_through [BANKS];    // a DRAIN starts from the port register
  logic       start_other   [BANKS];

  assign walk[0] = stq_tb.dut.u_bank0.u_drain.walk;
  assign walk[1] = stq_tb.dut.u_bank1.u_drain.walk;
  assign walk[2] = stq_tb.dut.u_bank2.u_drain.walk;
  assign walk[3] = stq_tb.dut.u_bank3.u_drain.walk;
  assign walk_op[0] = stq_tb.dut.u_bank0.u_drain.walk_op;
  assign walk_op[1] = stq_tb.dut.u_bank1.u_drain.walk_op;
  assign walk_op[2] = stq_tb.dut.u_bank2.u_drain.walk_op;
  assign walk_op[3] = stq_tb.dut.u_bank3.u_drain.walk_op;
  assign queue_drain[0] = stq_tb.dut.u_bank0.u_in.write_drain;
  assign queue_drain[1] = stq_tb.dut.u_bank1.u_in.write_drain;
  assign queue_drain[2] = stq_tb.dut.u_bank2.u_in.write_drain;
  assign queue_drain[3] = stq_tb.dut.u_bank3.u_in.write_drain;
  assign queue_other[0] = stq_tb.dut.u_bank0.u_in.write_other;
  assign queue_other[1] = stq_tb.dut.u_bank1.u_in.write_other;
  assign queue_other[2] = stq_tb.dut.u_bank2.u_in.write_other;
  assign queue_other[3] = stq_tb.dut.u_bank3.u_in.write_other;
  assign queue_op[0] = stq_tb.dut.u_bank0.u_in.port_cmd_op;
  assign queue_op[1] = stq_tb.dut.u_bank1.u_in.port_cmd_op;
  assign queue_op[2] = stq_tb.dut.u_bank2.u_in.port_cmd_op;
  assign queue_op[3] = stq_tb.dut.u_bank3.u_in.port_cmd_op;
  assign start_queued[0] = stq_tb.dut.u_bank0.u_in.pop_drain;
  assign start_queued[1] = stq_tb.dut.u_bank1.u_in.pop_drain;
  assign start_queued[2] = stq_tb.dut.u_bank2.u_in.pop_drain;
  assign start_queued[3] = stq_tb.dut.u_bank3.u_in.pop_drain;
  assign start_through[0] = stq_tb.dut.u_bank0.u_in.command_pop & stq_tb.dut.u_bank0.u_in.drain_through;
  assign start_through[1] = stq_tb.dut.u_bank1.u_in.command_pop & stq_tb.dut.u_bank1.u_in.drain_through;
  assign start_through[2] = stq_tb.dut.u_bank2.u_in.command_pop & stq_tb.dut.u_bank2.u_in.drain_through;
  assign start_through[3] = stq_tb.dut.u_bank3.u_in.command_pop & stq_tb.dut.u_bank3.u_in.drain_through;
  assign start_other[0] = stq_tb.dut.u_bank0.u_in.pop_other;
  assign start_other[1] = stq_tb.dut.u_bank1.u_in.pop_other;
  assign start_other[2] = stq_tb.dut.u_bank2.u_in.pop_other;
  assign start_other[3] = stq_tb.dut.u_bank3.u_in.pop_other;

  // CYCLE RECORD
  // One entry per cycle of the bench's own count, so that the model's drain cycles index it directly.
  typedef struct packed {
    logic [2:0] drain_intv;             // interval the write master is on
    logic [7:0] held;                   // intervals with a line in a write master register
    logic [7:0] offered;                // intervals with a line on a bank's drain bus
    logic       write;                  // an AXI4 write complete on AW and W
    logic       write_park;
    logic [2:0] write_intv;
    logic       drain_sent;             // DRAIN issued by the tracker
    logic [2:0] drain_pointer;          // next interval to drain
    logic [3:0] drain_hold;             // part that holds the DRAIN of drain_pointer
  } cycle_t;

  cycle_t     history[$];
  int         cycle;

  // REQUEST COUNTS
  longint     offered;
  longint     accepted;
  longint     stalls [CAUSES];
  longint     number_none;
  longint     number_close;
  longint     bypass_full_stalls;
  longint     bypass_reserve_stalls;
  longint     oldest_stalls [OLDEST_STATES];
  int         first_offer;
  int         last_offer;

  // Cause and oldest state of the cycle before, because core_req_ready is a register.
  int         cause_before;
  bit         number_none_before;
  bit         bypass_full_before;
  int         oldest_before;

  // WRITE PAIRING
  longint     aw_seen;
  longint     w_seen;
  longint     paired;
  bit         issue_park [$];
  bit [2:0]   issue_intv [$];

  // BANK FIGURES
  longint     walk_busy [BANKS][OPS];
  longint     walk_at_first [BANKS][OPS];
  longint     walk_at_last [BANKS][OPS];
  int         drain_arrival [BANKS][$];
  int         other_arrival [BANKS][$];
  int         other_op [BANKS][$];
  longint     wait_count [BANKS][OPS];
  longint     wait_total [BANKS][OPS];
  int         wait_max [BANKS][OPS];

  int         cycle_mismatches;
  bit         reported;
  bit         failed;
  string      test;

  initial begin
    cycle_t blank;
    blank = '0;
    history.push_back(blank);
    cycle = 0;
    offered = 0;
    accepted = 0;
    number_none = 0;
    number_close = 0;
    bypass_full_stalls = 0;
    bypass_reserve_stalls = 0;
    first_offer = -1;
    last_offer = -1;
    cause_before = CAUSE_RESET;
    number_none_before = 0;
    bypass_full_before = 0;
    oldest_before = OLDEST_OPEN;
    aw_seen = 0;
    w_seen = 0;
    paired = 0;
    cycle_mismatches = 0;
    reported = 0;
    failed = 0;
    foreach (stalls[i])
      stalls[i] = 0;
    foreach (oldest_stalls[i])
      oldest_stalls[i] = 0;
    for (int b = 0; b < BANKS; b++)
      for (int op = 0; op < OPS; op++) begin
        walk_busy[b][op] = 0;
        walk_at_first[b][op] = 0;
        walk_at_last[b][op] = 0;
        wait_count[b][op] = 0;
        wait_total[b][op] = 0;
        wait_max[b][op] = 0;
      end
    test = "workload";
    void'($value$plusargs("test=%s", test));
    #0.002;
    if (test != "workload")
      stq_tb.bench_fail($sformatf("the throughput measurement runs with +test=workload only, not %s", test));
  end

  // PER CYCLE
  function automatic int stall_cause();
    if (reset_term)
      return CAUSE_RESET;
    if (sweep_term)
      return CAUSE_SWEEP;
    if (none_open || close_rule)
      return CAUSE_NUMBER;
    if (credit_term)
      return CAUSE_CREDITS;
    if (bypass_term)
      return CAUSE_BYPASS;
    return CAUSE_OTHER;
  endfunction

  function automatic void count_request();
    int cause;
    if (core_req_valid !== 1'b1)
      return;
    offered++;
    if (first_offer < 0)
      first_offer = cycle;
    last_offer = cycle;
    if (core_req_ready === 1'b1) begin
      accepted++;
      return;
    end

    // The reset cause also covers a core reset that began within this cycle.
    cause = reset_term ? CAUSE_RESET : cause_before;
    stalls[cause]++;
    if (cause == CAUSE_NUMBER) begin
      if (number_none_before)
        number_none++;
      else
        number_close++;
      oldest_stalls[oldest_before]++;
    end
    if (cause == CAUSE_BYPASS) begin
      if (bypass_full_before)
        bypass_full_stalls++;
      else
        bypass_reserve_stalls++;
    end
  endfunction

  function automatic cycle_t record_cycle();
    cycle_t entry;
    longint pairs;
    entry = '0;
    entry.drain_intv = stq_tb.dut.u_tracker.drain_intv;
    for (int b = 0; b < BANKS; b++) begin
      if (stq_tb.dut.u_axi_wr.slot_full[b])
        entry.held[stq_tb.dut.u_axi_wr.slot_intv[b]] = 1;
      if (stq_tb.dut.drn_valid[b])
        entry.offered[stq_tb.dut.drn_intv[b]] = 1;
    end
    entry.drain_sent = stq_tb.dut.u_tracker.issue_drain | stq_tb.dut.u_tracker.issue_ahead;
    entry.drain_pointer = stq_tb.dut.u_tracker.drain_pointer;
    if (!stq_tb.dut.u_tracker.intv_settled[stq_tb.dut.u_tracker.drain_pointer])
      entry.drain_hold = 4'(PART_SETTLE);
    else if (stq_tb.dut.u_tracker.drains_open == 2'd2)
      entry.drain_hold = 4'(PART_LIMIT);
    else if (stq_tb.dut.u_tracker.cmd_credit_ok
             && (stq_tb.dut.u_tracker.want_sweep || stq_tb.dut.u_tracker.want_clear))
      entry.drain_hold = 4'(PART_CLEAR);
    else
      entry.drain_hold = 4'(PART_TRACKER);

    // writes in issue order, each counted when both its AW and its W have been taken
    if (stq_tb.dut.u_axi_wr.issue) begin
      issue_park.push_back(stq_tb.dut.u_axi_wr.issue_park);
      issue_intv.push_back(stq_tb.dut.u_axi_wr.issue_park ? stq_tb.dut.u_axi_wr.park_intv
                                                          : stq_tb.dut.u_tracker.drain_intv);
    end
    aw_seen += longint'(m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1);
    w_seen += longint'(m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1);
    pairs = aw_seen < w_seen ? aw_seen : w_seen;
    if (pairs > paired) begin
      if (pairs > paired + 1 || issue_park.size() == 0) begin
        failed = 1;
        $display("THROUGHPUT check write_pairing cycle=%0d FAIL", cycle);
      end
      paired = pairs;
      entry.write = 1;
      if (issue_park.size() > 0) begin
        entry.write_park = issue_park.pop_front();
        entry.write_intv = issue_intv.pop_front();
      end
    end
    return entry;
  endfunction

  function automatic void count_banks();
    for (int b = 0; b < BANKS; b++) begin
      if (walk[b] != WALK_IDLE && int'(walk_op[b]) < OPS)
        walk_busy[b][walk_op[b]]++;

      // command waits, first in first out per queue
      if (start_queued[b])
        note_wait(b, int'(stq_pkg::CMD_DRAIN), cycle - drain_arrival[b].pop_front());
      if (start_through[b])
        note_wait(b, int'(stq_pkg::CMD_DRAIN), 0);
      if (start_other[b])
        note_wait(b, other_op[b].pop_front(), cycle - other_arrival[b].pop_front());
      if (queue_drain[b])
        drain_arrival[b].push_back(cycle);
      if (queue_other[b]) begin
        other_arrival[b].push_back(cycle);
        other_op[b].push_back(int'(queue_op[b]));
      end
    end
  endfunction

  function automatic void note_wait(int bank, int op, int waited);
    wait_count[bank][op]++;
    wait_total[bank][op] += longint'(waited);
    if (waited > wait_max[bank][op])
      wait_max[bank][op] = waited;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_seen = 0;
      w_seen = 0;
      paired = 0;
      issue_park.delete();
      issue_intv.delete();
      for (int b = 0; b < BANKS; b++) begin
        drain_arrival[b].delete();
        other_arrival[b].delete();
        other_op[b].delete();
      end
    end
    else if (stq_tb.armed) begin
      cycle++;
      history.push_back(record_cycle());

      // walk cycles from the first offered request to the last, both included
      if (core_req_valid === 1'b1 && first_offer < 0)
        walk_at_first = walk_busy;
      count_banks();
      count_request();
      if (core_req_valid === 1'b1)
        walk_at_last = walk_busy;
    end
    cause_before = stall_cause();
    number_none_before = none_open;
    bypass_full_before = bypass_full;
    oldest_before = oldest_state;

    // The bench frees every interval but the open one at its quiet point, so the drain figure is final then.
    if (!reported && stq_tb.closes_accepted > 0 && stq_tb.model.live.size() == 1 && stq_tb.u_core.pending() == 0) begin
      reported = 1;
      report();
    end
  end

  // The bench counts its cycles in its own monitor at the same edge, so both counts are compared between edges.
  always @(negedge clk)
    if (cycle != stq_tb.cycle)
      cycle_mismatches++;

  // DRAIN PARTS OF ONE INTERVAL
  // A cycle without a write is judged on the cycle before, in which the write master could have issued one.
  function automatic bit behind_older(int at, int number);
    return history[at - 1].drain_intv != 3'(number);
  endfunction

  function automatic int drain_part(int at, int number, int drain_sent);
    cycle_t previous;
    previous = history[at - 1];
    if (drain_sent < 0 || drain_sent >= at - 1) begin
      if (previous.drain_pointer != 3'(number))
        return PART_TRACKER;
      return int'(previous.drain_hold);
    end
    if (previous.held[number])
      return PART_MASTER;
    if (previous.offered[number])
      return PART_OFFERED;
    return PART_BANK;
  endfunction

  // REPORT
  function automatic string part_list(string prefix, longint counts [PARTS], int from, int upto);
    string text;
    text = "";
    for (int p = from; p <= upto; p++)
      text = {text, $sformatf(" %s%s=%0d", prefix, part_names[p], counts[p])};
    return text;
  endfunction

  function automatic void report();
    longint startup [PARTS];
    longint older [PARTS];
    longint gaps [PARTS];
    longint startup_total [PARTS];
    longint older_total [PARTS];
    longint gap_total [PARTS];
    longint waits;
    longint lines;
    longint cycles;
    longint summed;
    longint spacing_cycles;
    longint spacing_gaps;
    int intervals;
    string text;

    foreach (startup_total[p]) begin
      startup_total[p] = 0;
      older_total[p] = 0;
      gap_total[p] = 0;
    end
    waits = 0;
    lines = 0;
    cycles = 0;
    spacing_cycles = 0;
    spacing_gaps = 0;
    intervals = 0;

    $display("THROUGHPUT run seed=%0d cycles=%0d", seed(), cycle);

    // requests
    $display("THROUGHPUT requests offered=%0d accepted=%0d stalled=%0d first=%0d last=%0d", offered, accepted,
             offered - accepted, first_offer, last_offer);
    text = "THROUGHPUT stalls";
    foreach (stalls[i])
      text = {text, $sformatf(" %s=%0d", cause_names[i], stalls[i])};
    $display("%s", text);
    $display("THROUGHPUT stall_detail number_none=%0d number_close=%0d bypass_full=%0d bypass_reserve=%0d",
             number_none, number_close, bypass_full_stalls, bypass_reserve_stalls);
    text = "THROUGHPUT oldest";
    foreach (oldest_stalls[i])
      text = {text, $sformatf(" %s=%0d", oldest_names[i], oldest_stalls[i])};
    $display("%s", text);

    // drained intervals
    for (int i = 0; i < stq_tb.model.intervals.size(); i++) begin
      stq_tb_interval interval;
      int drain_sent;
      int last_bank;
      int writes;
      int start;
      int first;
      int last;
      interval = stq_tb.model.intervals[i];
      if (interval.writes_issued == 0)
        continue;
      start = interval.drain_start_cycle;
      first = interval.first_write_cycle;
      last = interval.last_write_cycle;
      if (start < 1 || first < start || last < first || last >= history.size()) begin
        failed = 1;
        $display("THROUGHPUT check interval id=%0d start=%0d first=%0d last=%0d FAIL", interval.id, start, first,
                 last);
        continue;
      end

      drain_sent = -1;
      for (int at = interval.close_cycle; at <= last && drain_sent < 0; at++)
        if (history[at].drain_sent && history[at].drain_pointer == 3'(interval.number))
          drain_sent = at;

      writes = 0;
      last_bank = first - 1;
      for (int at = first; at <= last; at++)
        if (history[at].write) begin
          if (history[at].write_intv != 3'(interval.number)) begin
            failed = 1;
            $display("THROUGHPUT check write_owner id=%0d cycle=%0d FAIL", interval.id, at);
          end
          writes++;
          if (!history[at].write_park)
            last_bank = at;
        end
      if (writes != interval.writes_issued || !history[first].write || !history[last].write || drain_sent < 0) begin
        failed = 1;
        $display("THROUGHPUT check interval_writes id=%0d counted=%0d model=%0d sent=%0d FAIL", interval.id, writes,
                 interval.writes_issued, drain_sent);
      end

      foreach (startup[p]) begin
        startup[p] = 0;
        older[p] = 0;
        gaps[p] = 0;
      end
      for (int at = start; at < first; at++)
        if (behind_older(at, interval.number))
          older[drain_part(at, interval.number, drain_sent)]++;
        else
          startup[drain_part(at, interval.number, drain_sent)]++;
      for (int at = first; at <= last; at++)
        if (history[at].write)
          gaps[PART_WRITE]++;
        else if (at > last_bank)
          gaps[PART_END]++;
        else
          gaps[drain_part(at, interval.number, drain_sent)]++;

      $display("THROUGHPUT interval id=%0d number=%0d verdict=%0d start=%0d sent=%0d first=%0d last=%0d lines=%0d wait=%0d startup=%0d span=%0d%s%s%s",
               interval.id, interval.number, interval.verdict_cycle, start, drain_sent, first, last,
               interval.writes_issued, start - interval.verdict_cycle, first - start, last - first + 1,
               part_list("older_", older, PART_SETTLE, PART_MASTER), part_list("startup_", startup, PART_SETTLE, PART_MASTER),
               part_list("gap_", gaps, PART_BANK, PART_WRITE));
      foreach (startup[p]) begin
        startup_total[p] += startup[p];
        older_total[p] += older[p];
        gap_total[p] += gaps[p];
      end

      intervals++;
      lines += longint'(interval.writes_issued);
      cycles += longint'(last) - longint'(start) + 1;
      waits += longint'(start) - longint'(interval.verdict_cycle);
      if (interval.writes_issued > 1) begin
        spacing_cycles += longint'(last) - longint'(first);
        spacing_gaps += longint'(interval.writes_issued) - 1;
      end
    end

    // Every part adds up to the cycles that the drain figure counts.
    summed = 0;
    foreach (startup_total[p])
      summed += older_total[p] + startup_total[p] + gap_total[p];
    $display("THROUGHPUT drain intervals=%0d lines=%0d cycles=%0d wait=%0d spacing_cycles=%0d spacing_gaps=%0d",
             intervals, lines, cycles, waits, spacing_cycles, spacing_gaps);
    $display("THROUGHPUT drain_older%s", part_list("", older_total, PART_SETTLE, PART_MASTER));
    $display("THROUGHPUT drain_startup%s", part_list("", startup_total, PART_SETTLE, PART_MASTER));
    $display("THROUGHPUT drain_gaps%s", part_list("", gap_total, PART_BANK, PART_WRITE));
    check("drain_sum", $sformatf("parts=%0d figure_cycles=%0d lines=%0d figure_lines=%0d", summed,
                                 stq_tb.model.drain_cycles, lines, stq_tb.model.drain_lines),
          summed == longint'(stq_tb.model.drain_cycles) && cycles == summed
          && lines == longint'(stq_tb.model.drain_lines) && gap_total[PART_WRITE] == lines);

    // bank walks over the cycles in which requests were offered
    for (int b = 0; b < BANKS; b++) begin
      text = $sformatf("THROUGHPUT walk bank=%0d window=%0d", b, last_offer - first_offer + 1);
      for (int op = 0; op < OPS; op++)
        text = {text, $sformatf(" %s=%0d", op_names[op], walk_at_last[b][op] - walk_at_first[b][op])};
      $display("%s", text);
    end
    for (int b = 0; b < BANKS; b++)
      for (int op = 0; op < OPS; op++)
        $display("THROUGHPUT command_wait bank=%0d op=%s count=%0d total=%0d max=%0d", b, op_names[op],
                 wait_count[b][op], wait_total[b][op], wait_max[b][op]);

    check("requests", $sformatf("offered=%0d bench_offered=%0d accepted=%0d bench_accepted=%0d", offered,
                                stq_tb.u_core.offered_cycles, accepted, stq_tb.u_core.accepted_requests),
          offered == longint'(stq_tb.u_core.offered_cycles) && accepted == longint'(stq_tb.u_core.accepted_requests));
    check("cycles", $sformatf("counted=%0d mismatches=%0d", cycle, cycle_mismatches), cycle_mismatches == 0);
    if (failed)
      stq_tb.bench_fail("the throughput measurement does not add up, see the THROUGHPUT check lines");
  endfunction

  function automatic void check(string name, string values, bit ok);
    $display("THROUGHPUT check %s %s %s", name, values, ok ? "PASS" : "FAIL");
    if (!ok)
      failed = 1;
  endfunction

  function automatic int seed();
    int value;
    value = -1;
    void'($value$plusargs("verilator+seed+%d", value));
    return value;
  endfunction

  // A run that ends before its quiet point has no report, and that must not pass unnoticed.
  final begin
    if (!reported)
      $display("THROUGHPUT check report reached=0 FAIL");
  end

endmodule

bind stq_tb stq_tb_throughput u_throughput (
  .clk            (clk),
  .rst_n          (rst_n),
  .core_req_valid (core_req_valid),
  .core_req_ready (core_req_ready),
  .m_axi_awvalid  (m_axi_awvalid),
  .m_axi_awready  (m_axi_awready),
  .m_axi_wvalid   (m_axi_wvalid),
  .m_axi_wready   (m_axi_wready)
);
