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

  // WALK USERS
  // In the cycles of one interval's drain, a walk on another interval's drain counts as other.
  localparam int USER_DRAIN = 0;
  localparam int USER_BUS = 1;          // drain stopped by its line not yet taken
  localparam int USER_STORES = 2;       // walk active, SRAM ports left to the stores
  localparam int USER_CLEAR = 3;
  localparam int USER_SWEEP = 4;
  localparam int USER_HELD = 5;         // walk idle, a DRAIN waits for its interval's stores
  localparam int USER_IDLE = 6;
  localparam int USER_OTHER = 7;
  localparam int USERS = 8;

  // PACE OF A BANK'S LINES
  // Each cycle from a bank's first line read of an interval to its last takes one part. A read and the cycle
  // after it, while the line is on its way to the output register, are the walk's least of two cycles a line.
  localparam int PACE_READ = 0;
  localparam int PACE_FLIGHT = 1;
  localparam int PACE_BUS = 2;          // line not yet taken
  localparam int PACE_STORES = 3;       // ports left to the stores
  localparam int PACE_LOAD = 4;         // the port wanted is in a load's slot
  localparam int PACE_SET = 5;          // the next set's index read and its data
  localparam int PACE_OTHER = 6;        // walk not on this drain
  localparam int PACES = 7;

  // SRAM PORT USERS
  localparam int PORT_LOAD = 0;         // the load's own slot, read or not
  localparam int PORT_STORE = 1;
  localparam int PORT_WALK = 2;
  localparam int PORT_FREE = 3;
  localparam int PORT_USERS = 4;

  string cause_names [CAUSES] = '{"reset", "sweep", "number", "credits", "bypass", "other"};
  string oldest_names [OLDEST_STATES] = '{"verdict", "to_drain", "draining", "responses", "to_clear", "clears",
                                           "open"};
  string part_names [PARTS] = '{"settle", "limit", "clear", "tracker", "bank", "offered", "master", "end", "writes"};
  string op_names [OPS] = '{"drain", "sweep", "clear"};
  string user_names [USERS] = '{"drain", "bus", "stores", "clear", "sweep", "held", "idle", "other"};
  string port_names [PORT_USERS] = '{"load", "store", "walk", "free"};
  string pace_names [PACES] = '{"read", "flight", "bus", "stores", "load", "set", "other"};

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

  // BANK PROBES
  // Every reference into a bank's internals stands in this section, so that a changed bank is probed by
  // editing the macro below alone. Port use is read at the SRAM wrappers' enable and write enable, and the
  // walk's own state tells which user an access belongs to and why a walk holds back.
  localparam logic [2:0] WALK_DRAIN = 3'd1;
  localparam logic [2:0] WALK_READ = 3'd2;
  localparam logic [2:0] WALK_DECIDE = 3'd4;
  localparam logic [2:0] WALK_CLEAR = 3'd5;
  localparam logic [2:0] WALK_LINES = 3'd6;

  logic       walk_active   [BANKS];
  logic [1:0] walk_op       [BANKS];
  logic [2:0] walk_intv     [BANKS];
  logic       walk_index    [BANKS];    // the walk reads or clears an index row
  logic       walk_line     [BANKS];    // the walk reads a line
  logic       index_wait    [BANKS];    // the walk wants the index port and does not get it
  logic       line_wait     [BANKS];    // a drain has a line to read and reads none
  logic       walk_bus      [BANKS];    // that drain's output register holds a line not yet taken
  logic       walk_stores   [BANKS];    // the walk leaves the SRAM ports to the stores
  logic       drain_held    [BANKS];    // a DRAIN waits for its interval's stores
  logic       drain_ready   [BANKS];    // a DRAIN may start
  logic       index_enable  [BANKS];
  logic       index_write   [BANKS];
  logic       line_enable   [BANKS];
  logic       line_write    [BANKS];
  logic       queue_drain   [BANKS];    // a DRAIN enters its queue
  logic       queue_other   [BANKS];    // a SWEEP or CLEAR enters its queue
  logic [1:0] queue_op      [BANKS];
  logic       start_queued  [BANKS];    // a queued DRAIN starts
  logic       start_through [BANKS];    // a DRAIN starts from the port register
  logic       start_other   [BANKS];

  // A walk gives way to the stores when a drain yields to many waiting stores, or when a clear waits for a
  // store that has read the same set and not yet decided. A drain that cannot read a line because the one
  // before is still in flight is at its own pace, not held back.
  `define STQ_WALK(b) stq_tb.dut.u_bank``b.u_drain
  `define STQ_QUEUE(b) stq_tb.dut.u_bank``b.u_in
  `define STQ_BANK_PROBE(b) \
    assign walk_active[b] = `STQ_WALK(b).walk != 3'd0; \
    assign walk_op[b] = `STQ_WALK(b).walk_op; \
    assign walk_intv[b] = `STQ_WALK(b).walk_intv; \
    assign walk_index[b] = `STQ_WALK(b).command_read | `STQ_WALK(b).command_clear; \
    assign walk_line[b] = `STQ_WALK(b).drain_read; \
    assign index_wait[b] = ((`STQ_WALK(b).walk == WALK_READ) & ~`STQ_WALK(b).command_read) \
                         | (~`STQ_WALK(b).draining & ~`STQ_WALK(b).command_clear \
                            & (`STQ_WALK(b).walk == WALK_CLEAR | `STQ_WALK(b).walk == WALK_DECIDE)); \
    assign line_wait[b] = `STQ_WALK(b).draining & (`STQ_WALK(b).walk == WALK_DRAIN | `STQ_WALK(b).walk == WALK_DECIDE | `STQ_WALK(b).walk == WALK_LINES) \
                        & (`STQ_WALK(b).pick_ways != '0) & ~`STQ_WALK(b).drain_read & ~`STQ_WALK(b).flight; \
    assign walk_bus[b] = line_wait[b] \
                       & (`STQ_WALK(b).drn_stuck | (`STQ_WALK(b).drn_valid & ~`STQ_WALK(b).cmd_drn_ready)); \
    assign walk_stores[b] = ((`STQ_WALK(b).walk == WALK_DRAIN) & `STQ_WALK(b).draining & `STQ_WALK(b).drain_yields) \
                          | (line_wait[b] & ~walk_bus[b] & `STQ_WALK(b).stores_first & ~`STQ_WALK(b).store_quiet) \
                          | (~`STQ_WALK(b).draining \
                             & (`STQ_WALK(b).walk == WALK_CLEAR | `STQ_WALK(b).walk == WALK_DECIDE) \
                             & ~`STQ_WALK(b).command_clear & ~`STQ_WALK(b).clear_stale & `STQ_WALK(b).probe_busy \
                             & (`STQ_WALK(b).probe_set == `STQ_WALK(b).walk_set)); \
    assign drain_held[b] = ((`STQ_QUEUE(b).drain_count != '0) | `STQ_QUEUE(b).drain_through) \
                         & (`STQ_QUEUE(b).pending[`STQ_QUEUE(b).drain_head] != '0); \
    assign drain_ready[b] = `STQ_QUEUE(b).drain_valid; \
    assign index_enable[b] = stq_tb.dut.u_bank``b.u_index.u_index_low.en; \
    assign index_write[b] = stq_tb.dut.u_bank``b.u_index.u_index_low.we; \
    assign line_enable[b] = stq_tb.dut.u_bank``b.u_line.g_macro[0].u_line.en; \
    assign line_write[b] = stq_tb.dut.u_bank``b.u_line.g_macro[0].u_line.we; \
    assign queue_drain[b] = `STQ_QUEUE(b).write_drain; \
    assign queue_other[b] = `STQ_QUEUE(b).write_other; \
    assign queue_op[b] = `STQ_QUEUE(b).port_cmd_op; \
    assign start_queued[b] = `STQ_QUEUE(b).pop_drain; \
    assign start_through[b] = `STQ_QUEUE(b).command_pop & `STQ_QUEUE(b).drain_through; \
    assign start_other[b] = `STQ_QUEUE(b).pop_other;

  `STQ_BANK_PROBE(0)
  `STQ_BANK_PROBE(1)
  `STQ_BANK_PROBE(2)
  `STQ_BANK_PROBE(3)
  `undef STQ_BANK_PROBE
  `undef STQ_QUEUE
  `undef STQ_WALK

  // END OF BANK PROBES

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
    logic [BANKS-1:0][2:0] walk_user;
    logic [BANKS-1:0]      drain_walk;  // the walk is on a drain
    logic [BANKS-1:0][2:0] walk_intv;
    logic [BANKS-1:0][1:0] index_user;
    logic [BANKS-1:0][1:0] line_user;
    logic [BANKS-1:0]      index_wait;
    logic [BANKS-1:0]      line_wait;
    logic [BANKS-1:0]      drain_held;
    logic [BANKS-1:0]      drain_ready;
    logic [BANKS-1:0]      pin_load;    // a load at the bank's request pins
    logic [BANKS-1:0]      bus_valid;
    logic [BANKS-1:0]      bus_ready;
    logic [BANKS-1:0][2:0] bus_intv;
    logic [BANKS-1:0]      credit_stall;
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
  bit         credit_short_before [BANKS];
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

  // LINE SUPPLY CHECKS
  int         probe_mismatches;         // load slots and walk accesses against the wrapper pins
  int         bus_mismatches;           // lines on a drain bus against the walk's line reads
  int         skid_lines [BANKS];
  int         supply_errors;            // intervals whose bank lines differ from their writes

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
    probe_mismatches = 0;
    bus_mismatches = 0;
    foreach (skid_lines[b])
      skid_lines[b] = 0;
    supply_errors = 0;
    foreach (credit_short_before[b])
      credit_short_before[b] = 0;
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

    // line supply
    for (int b = 0; b < BANKS; b++) begin
      bit index_slot;
      bit line_slot;
      bit line_new;
      entry.pin_load[b] = stq_tb.dut.pin_req_valid[b] & ~stq_tb.dut.pin_req_store[b];
      entry.bus_valid[b] = stq_tb.dut.drn_valid[b];
      entry.bus_ready[b] = stq_tb.dut.drn_ready[b];
      entry.bus_intv[b] = stq_tb.dut.drn_intv[b];
      entry.walk_user[b] = 3'(walk_user(b));
      entry.drain_walk[b] = walk_active[b] && walk_op[b] == stq_pkg::CMD_DRAIN;
      entry.walk_intv[b] = walk_intv[b];
      entry.index_wait[b] = index_wait[b];
      entry.line_wait[b] = line_wait[b];
      entry.drain_held[b] = drain_held[b];
      entry.drain_ready[b] = drain_ready[b];
      entry.credit_stall[b] = credit_stalled() && credit_short_before[b];

      // A load reads the index one cycle after it reaches the bank's pins and the line three cycles after.
      index_slot = cycle >= 1 && history[cycle - 1].pin_load[b];
      line_slot = cycle >= 3 && history[cycle - 3].pin_load[b];
      entry.index_user[b] = 2'(port_user(index_slot, walk_index[b], index_enable[b]));
      entry.line_user[b] = 2'(port_user(line_slot, walk_line[b], line_enable[b]));
      if ((index_slot && !index_enable[b]) || (walk_index[b] && (index_slot || !index_enable[b]))
          || (walk_line[b] && (line_slot || !line_enable[b] || line_write[b])) || (line_slot && line_write[b]))
        probe_mismatches++;

      // Every verdict of the workload passes, so no drain is cancelled and each line read reaches the bus.
      line_new = cycle >= 1 && entry.bus_valid[b]
               && (!history[cycle - 1].bus_valid[b] || history[cycle - 1].bus_ready[b]);
      // A line may wait in the skid register, so the lines read two or more cycles ago and not yet on the bus
      // must number 0 or 1.
      if (cycle >= 2)
        skid_lines[b] += int'(history[cycle - 2].line_user[b] == 2'(PORT_WALK)) - int'(line_new);
      if (skid_lines[b] < 0 || skid_lines[b] > 1)
        bus_mismatches++;
    end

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

  function automatic bit credit_stalled();
    return core_req_valid === 1'b1 && core_req_ready !== 1'b1 && !reset_term && cause_before == CAUSE_CREDITS;
  endfunction

  function automatic int walk_user(int bank);
    if (!walk_active[bank])
      return drain_held[bank] ? USER_HELD : USER_IDLE;
    if (walk_stores[bank])
      return USER_STORES;
    if (walk_bus[bank])
      return USER_BUS;
    if (walk_op[bank] == stq_pkg::CMD_DRAIN)
      return USER_DRAIN;
    if (walk_op[bank] == stq_pkg::CMD_SWEEP)
      return USER_SWEEP;
    return USER_CLEAR;
  endfunction

  function automatic int port_user(bit load_slot, bit walk_access, bit enable);
    if (load_slot)
      return PORT_LOAD;
    if (walk_access)
      return PORT_WALK;
    if (enable)
      return PORT_STORE;
    return PORT_FREE;
  endfunction

  function automatic void count_banks();
    for (int b = 0; b < BANKS; b++) begin
      if (walk_active[b] && int'(walk_op[b]) < OPS)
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
    for (int b = 0; b < BANKS; b++)
      credit_short_before[b] = stq_tb.dut.u_req_port.credit_ready[b] !== 1'b1;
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

  // LINE SUPPLY OF ONE INTERVAL
  // A line is new on a bank's drain bus when the bus was empty or taken in the cycle before.
  function automatic bit new_line(int at, int bank);
    return history[at].bus_valid[bank] && (!history[at - 1].bus_valid[bank] || history[at - 1].bus_ready[bank]);
  endfunction

  function automatic int interval_user(int at, int bank, int number);
    int user;
    user = int'(history[at].walk_user[bank]);
    if ((user == USER_DRAIN || user == USER_BUS) && history[at].walk_intv[bank] != 3'(number))
      return USER_OTHER;
    return user;
  endfunction

  function automatic int pace_part(int at, int bank, int number);
    if (history[at].line_user[bank] == 2'(PORT_WALK))
      return PACE_READ;
    if (history[at - 1].line_user[bank] == 2'(PORT_WALK))
      return PACE_FLIGHT;
    if (!history[at].drain_walk[bank] || history[at].walk_intv[bank] != 3'(number))
      return PACE_OTHER;
    if (history[at].walk_user[bank] == 3'(USER_BUS))
      return PACE_BUS;
    if (history[at].walk_user[bank] == 3'(USER_STORES))
      return PACE_STORES;
    if ((history[at].line_wait[bank] && history[at].line_user[bank] == 2'(PORT_LOAD))
        || (history[at].index_wait[bank] && history[at].index_user[bank] == 2'(PORT_LOAD)))
      return PACE_LOAD;
    return PACE_SET;
  endfunction

  function automatic string relative(int at, int start);
    return at < 0 ? "none" : $sformatf("%0d", at - start);
  endfunction

  function automatic string user_list(string prefix, longint counts [USERS], int upto);
    string text;
    text = "";
    for (int u = 0; u <= upto; u++)
      text = {text, $sformatf(" %s_%s=%0d", prefix, user_names[u], counts[u])};
    return text;
  endfunction

  function automatic string pace_list(longint counts [PACES]);
    string text;
    text = "";
    for (int p = 0; p < PACES; p++)
      text = {text, $sformatf(" pace_%s=%0d", pace_names[p], counts[p])};
    return text;
  endfunction

  function automatic string port_list(string prefix, longint counts [PORT_USERS]);
    string text;
    text = "";
    for (int u = 0; u < PORT_USERS; u++)
      text = {text, $sformatf(" %s_%s=%0d", prefix, port_names[u], counts[u])};
    return text;
  endfunction

  // Lines and walk starts are looked for from the close, when the DRAIN goes out. The walk and port counts
  // cover the drain figure's own cycles, from the drain start to the last write, and the lead counts those of
  // them before the bank's first line. Of the lead cycles in which the walk is not yet on this drain, two more
  // counts give those with a DRAIN in the bank that waits for its interval's stores and those with a DRAIN that
  // may start. The pace covers the line reads from the first to the last, two cycles ahead of their lines.
  function automatic void report_supply(stq_tb_interval interval, int start, int last, int bank_writes);
    int lines_total;
    lines_total = 0;
    for (int b = 0; b < BANKS; b++) begin
      longint users [USERS];
      longint lead [USERS];
      longint pace [PACES];
      int lead_stores;
      int lead_walk;
      longint index_users [PORT_USERS];
      longint line_users [PORT_USERS];
      int lines;
      int walk_start;
      int first_line;
      int last_line;
      int credits;
      foreach (users[u]) begin
        users[u] = 0;
        lead[u] = 0;
      end
      foreach (pace[p])
        pace[p] = 0;
      foreach (index_users[u]) begin
        index_users[u] = 0;
        line_users[u] = 0;
      end
      lines = 0;
      lead_stores = 0;
      lead_walk = 0;
      walk_start = -1;
      first_line = -1;
      last_line = -1;
      credits = 0;
      for (int at = interval.close_cycle; at <= last; at++) begin
        if (walk_start < 0 && history[at].drain_walk[b] && history[at].walk_intv[b] == 3'(interval.number))
          walk_start = at;
        if (new_line(at, b) && history[at].bus_intv[b] == 3'(interval.number)) begin
          lines++;
          if (first_line < 0)
            first_line = at;
          last_line = at;
        end
        if (at >= start) begin
          users[interval_user(at, b, interval.number)]++;
          index_users[history[at].index_user[b]]++;
          line_users[history[at].line_user[b]]++;
          credits += int'(history[at].credit_stall[b]);
        end
      end
      if (first_line >= 0) begin
        for (int at = start; at < first_line; at++) begin
          lead[interval_user(at, b, interval.number)]++;
          if (!history[at].drain_walk[b] || history[at].walk_intv[b] != 3'(interval.number)) begin
            lead_stores += int'(history[at].drain_held[b]);
            lead_walk += int'(history[at].drain_ready[b]);
          end
        end
        for (int at = first_line - 2; at < last_line - 2; at++)
          pace[pace_part(at, b, interval.number)]++;
      end
      lines_total += lines;
      $display("THROUGHPUT bank_interval id=%0d bank=%0d lines=%0d begin=%s first=%s last=%s%s%s%s%s%s%s credits=%0d",
               interval.id, b, lines, relative(walk_start, start), relative(first_line, start),
               relative(last_line, start), user_list("walk", users, USER_OTHER), user_list("lead", lead, USER_OTHER),
               $sformatf(" lead_wait_stores=%0d lead_wait_walk=%0d", lead_stores, lead_walk), pace_list(pace),
               port_list("index", index_users), port_list("line", line_users), credits);
    end
    if (lines_total != bank_writes) begin
      supply_errors++;
      $display("THROUGHPUT check bank_lines id=%0d lines=%0d writes=%0d FAIL", interval.id, lines_total, bank_writes);
    end
  endfunction

  // The request window is the one of the walk lines, from the first request offered to the last.
  function automatic void report_window(int bank);
    longint users [USERS];
    longint index_users [PORT_USERS];
    longint line_users [PORT_USERS];
    int credits;
    foreach (users[u])
      users[u] = 0;
    foreach (index_users[u]) begin
      index_users[u] = 0;
      line_users[u] = 0;
    end
    credits = 0;
    for (int at = first_offer; at <= last_offer && at >= 1; at++) begin
      users[history[at].walk_user[bank]]++;
      index_users[history[at].index_user[bank]]++;
      line_users[history[at].line_user[bank]]++;
      credits += int'(history[at].credit_stall[bank]);
    end
    $display("THROUGHPUT bank_window bank=%0d window=%0d%s%s%s credits=%0d", bank, last_offer - first_offer + 1,
             user_list("walk", users, USER_IDLE), port_list("index", index_users), port_list("line", line_users),
             credits);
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
      int parks;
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
      parks = 0;
      last_bank = first - 1;
      for (int at = first; at <= last; at++)
        if (history[at].write) begin
          if (history[at].write_intv != 3'(interval.number)) begin
            failed = 1;
            $display("THROUGHPUT check write_owner id=%0d cycle=%0d FAIL", interval.id, at);
          end
          writes++;
          parks += int'(history[at].write_park);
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
      report_supply(interval, start, last, writes - parks);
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
    for (int b = 0; b < BANKS; b++)
      report_window(b);
    check("supply_lines", $sformatf("intervals_wrong=%0d", supply_errors), supply_errors == 0);
    check("supply_probe", $sformatf("port_mismatches=%0d bus_mismatches=%0d", probe_mismatches, bus_mismatches),
          probe_mismatches == 0 && bus_mismatches == 0);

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
