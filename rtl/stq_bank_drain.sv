// Per-interval set maps, the drain and sweep walk over them, and the clear of retired intervals.
module stq_bank_drain
  import stq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // COMMAND AT THE QUEUE HEAD
  input  logic                    command_valid,
  input  logic [1:0]              command_op,
  input  logic [INTV_W-1:0]       command_intv,
  input  logic                    store_idle,
  output logic                    command_pop,
  output logic                    sweeping,
  input  logic                    cancel_valid,
  input  logic [INTV_W-1:0]       cancel_intv,
  input  logic                    stores_first,
  input  logic                    stores_full,
  input  logic                    store_pressure,   // the top is short of entries for stores in flight
  input  logic                    clear_valid,
  input  logic [INTV_W-1:0]       clear_intv,
  input  logic                    clear_urgent,     // a store or drain waits for the clear
  input  logic [INTVS-1:0]        stores_left,      // intervals with stores in the bank not yet written
  output logic                    clear_pop,
  input  logic                    store_index_write,
  input  logic [SET_W-1:0]        store_index_set,
  input  logic [3:0]              held_valid,       // stores in the pending-store table
  input  logic [3:0][INTV_W-1:0]  held_intv,
  input  logic [3:0][SET_W-1:0]   held_set,

  // SET MAP UPDATE
  input  logic                    alloc_valid,
  input  logic [SET_W-1:0]        alloc_set,
  input  logic [INTV_W-1:0]       alloc_intv,

  // INDEX ACCESS
  output logic                    wipe_valid,
  output logic [INTV_W-1:0]       wipe_intv,
  input  logic                    index_free,
  input  logic                    store_quiet,      // no store work in the previous cycle
  output logic                    walk_claim,
  input  logic [1:0][SET_W-1:0]   probe_set,
  input  logic [1:0]              probe_busy,       // a store has read this set and not yet decided
  output logic                    command_read,
  output logic                    command_clear,
  output logic [SET_W-1:0]        command_set,
  output logic [WAYS-1:0]         command_ways,
  input  logic [WAYS-1:0]         index_valid,
  input  logic [WAYS*INTV_W-1:0]  index_intv,
  input  logic [WAYS*TAG_W-1:0]   index_tag,

  // LINE ACCESS
  input  logic                    line_free,
  output logic                    line_claim,
  output logic                    drain_read,
  output logic [7:0]              drain_row,
  input  logic [143:0]            line_rdata,

  // DRAIN OUTPUT
  input  logic                    cmd_drn_ready,
  output logic                    drn_valid,
  output logic [INTV_W-1:0]       drn_intv,
  output logic [SET_W-1:0]        drn_set,
  output logic [TAG_W-1:0]        drn_tag,
  output logic [127:0]            drn_data,
  output logic [15:0]             drn_mask,

  // COMMAND DONE
  output logic                    done_valid,
  output logic [1:0]              done_op,
  output logic [INTV_W-1:0]       done_intv
);

  localparam int WAY_W = 2;

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_DRAIN = 3'd1;   // index reads and line reads in a pipeline
  localparam logic [2:0] WALK_READ = 3'd2;    // index read of that set
  localparam logic [2:0] WALK_HOLD = 3'd3;    // index data on its way
  localparam logic [2:0] WALK_DECIDE = 3'd4;  // ways of the interval
  localparam logic [2:0] WALK_CLEAR = 3'd5;   // valid bits written to 0
  localparam logic [2:0] WALK_FINISH = 3'd7;

  localparam logic [2:0] CLEAR_IDLE = 3'd0;
  localparam logic [2:0] CLEAR_NEXT = 3'd1;   // lowest set left in the map
  localparam logic [2:0] CLEAR_READ = 3'd2;
  localparam logic [2:0] CLEAR_HOLD = 3'd3;
  localparam logic [2:0] CLEAR_DECIDE = 3'd4;
  localparam logic [2:0] CLEAR_WRITE = 3'd5;
  localparam logic [2:0] CLEAR_FINISH = 3'd6;

  logic                 draining;
  logic [2:0]           walk;
  logic [1:0]           walk_op;
  logic [INTV_W-1:0]    walk_intv;
  logic [SETS-1:0]      walk_map;
  logic [SET_W-1:0]     walk_set;
  logic [WAYS-1:0]      walk_ways;
  logic [WAYS*TAG_W-1:0] walk_tags;
  logic [SETS-1:0]      map [INTVS];
  logic                 finish;
  logic                 abort_walk;
  logic [2:0]           clear_step;
  logic [INTV_W-1:0]    clear_number;
  logic [SET_W-1:0]     clear_set;
  logic [WAYS-1:0]      clear_ways;
  logic                 clear_done_set;
  logic                 clear_hurry;

  assign draining = walk_op == CMD_DRAIN;

  // SET MAPS
  // The allocation is registered first to keep the store decision path off the clock gate enables.
  logic                 added;
  logic [SET_W-1:0]     added_set;
  logic [INTV_W-1:0]    added_intv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added <= 1'b0;
      added_set <= '0;
      added_intv <= '0;
    end else begin
      added <= alloc_valid;
      added_set <= alloc_set;
      added_intv <= alloc_intv;
    end
  end

  // A sweep or a clear empties its interval's map when it reports.
  for (genvar k = 0; k < INTVS; k++) begin : g_map
    logic            add;
    logic            wipe;
    logic            map_clock;
    logic [SETS-1:0] sets;

    assign add = added & (added_intv == INTV_W'(k));
    assign wipe = wipe_valid & (wipe_intv == INTV_W'(k));

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (add | wipe),
      .scan_en (scan_en),
      .gclk    (map_clock)
    );

    always_ff @(posedge map_clock or negedge rst_n) begin
      if (!rst_n) begin
        sets <= '0;
      end else if (wipe) begin
        sets <= '0;
      end else begin
        sets[added_set] <= 1'b1;
      end
    end

    assign map[k] = sets;
  end

  // LOWEST SET
  // Found in two levels of eight to keep the search shallow.
  localparam int GROUPS = SETS / 8;

  function automatic logic [SET_W:0] lowest(input logic [SETS-1:0] sets);
    logic [GROUPS-1:0] group_found;
    logic [2:0]        group_low [GROUPS];
    logic [SET_W:0]    result;
    for (int g = 0; g < GROUPS; g++) begin
      group_found[g] = sets[8*g +: 8] != 8'd0;
      group_low[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (sets[8*g + i]) begin
          group_low[g] = 3'(i);
        end
      end
    end
    result = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_found[g]) begin
        result = {1'b1, 3'(g), group_low[g]};
      end
    end
    return result;
  endfunction

  // The walk takes its own copy of the interval's map when it starts and takes out each set as it reads
  // it. Stores beside a drain or sweep belong to younger intervals, so they never change that map.
  logic             next_found;
  logic [SET_W-1:0] next_set;
  logic             next_found_q;
  logic [SET_W-1:0] next_set_q;

  assign {next_found, next_set} = lowest(walk_map);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_found_q <= 1'b0;
      next_set_q <= '0;
    end else begin
      next_found_q <= next_found;
      next_set_q <= next_set;
    end
  end

  logic [WAYS-1:0] interval_ways;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign interval_ways[w] = index_valid[w] & (index_intv[INTV_W*w +: INTV_W] == walk_intv);
  end

  // DRAIN PIPELINE
  // A drain reads the index of a set every cycle and the lines of one set after the other. The ways and
  // tags of a set are kept when its index data arrives, if the set before has read its last line by
  // then. Otherwise the data is dropped and the set goes back into the map to be read again.
  logic             ahead_read;               // index read of ahead_set went out at the last edge
  logic [SET_W-1:0] ahead_set;
  logic             ahead_data;               // index data of data_set is in the index register
  logic [SET_W-1:0] data_set;
  logic [WAY_W-1:0] line_way;
  logic [WAYS-1:0]  line_way_bit;
  logic [WAYS-1:0]  remaining_ways;
  logic             set_empty;
  logic             take_set;
  logic             drop_set;
  logic [2:0]       lines_ahead;
  logic             drain_claim;
  logic             drain_issue;
  logic             drain_last;
  logic             drn_waited;
  logic             drn_stuck;
  logic             skid_valid;
  logic             flight;
  logic [1:0]       out_fill;

  logic            direct;
  logic [WAYS-1:0] pick_ways;

  // A set whose index data arrives while no set is left reads its first line straight from that data.
  assign direct = ahead_data & (walk_ways == '0);
  assign pick_ways = direct ? interval_ways : walk_ways;

  always_comb begin
    line_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (pick_ways[w]) begin
        line_way = WAY_W'(w);
      end
    end
  end

  assign line_way_bit = WAYS'(1) << line_way;
  assign remaining_ways = pick_ways & ~(drain_read ? line_way_bit : '0);
  assign set_empty = (walk_ways & ~(drain_read ? line_way_bit : '0)) == '0;
  assign take_set = ahead_data & set_empty;
  assign drop_set = ahead_data & ~set_empty;
  assign lines_ahead = 3'(walk_ways[0]) + 3'(walk_ways[1]) + 3'(walk_ways[2]) + 3'(walk_ways[3])
                     + 3'(ahead_read) + 3'(ahead_data);

  // The walk claims the index port from its registered state, so the store side yields without a path
  // from the walk's decisions. Only the line claim reaches the store side's index write, through the row
  // write that the index write may join. A drain gives both ports to the stores while many of them wait, because
  // the stores hold the bank's credits and a drain read ahead has time to spare. While the line of a held
  // way has no room, a set read ahead would only be put back, so the index port goes to the others.
  // A drain that started before the last stores of its interval were written reads no set that one of
  // them still has to write.
  logic drain_yields;
  logic line_blocked;
  logic set_held;

  always_comb begin
    set_held = 1'b0;
    for (int e = 0; e < 4; e++) begin
      set_held = set_held | (held_valid[e] & (held_intv[e] == walk_intv) & (held_set[e] == next_set));
    end
  end

  // A drain that has given way for YIELD_LIMIT cycles in a row takes the ports until it reads a line, so
  // a long run of stores to one bank holds the oldest interval back by a bounded time only. It still gives
  // way while the queue is close to full, to keep the core port off its credit stall, but for FULL_LIMIT
  // cycles at most: loads to the bank in nearly every cycle leave the stores so few SRAM cycles that the
  // queue can stay full for as long as they come. Under store pressure it gives way to any store in the
  // bank, queued or between its index read and its last write.
  localparam int YIELD_LIMIT = 8;
  localparam int YIELD_W = $clog2(YIELD_LIMIT + 1);
  localparam int FULL_LIMIT = 128;
  localparam int FULL_W = $clog2(FULL_LIMIT + 1);

  logic [YIELD_W-1:0] yield_count;
  logic               yield_spent;
  logic [FULL_W-1:0]  full_count;
  logic               full_spent;

  assign yield_spent = yield_count == YIELD_W'(YIELD_LIMIT);
  assign full_spent = full_count == FULL_W'(FULL_LIMIT);
  assign drain_yields = (stores_first | store_pressure) & ~store_quiet & (~yield_spent | (stores_full & ~full_spent));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yield_count <= '0;
      full_count <= '0;
    end else if (drain_read || walk != WALK_DRAIN) begin
      yield_count <= '0;
      full_count <= '0;
    end else begin
      if (drain_yields && !yield_spent) begin
        yield_count <= yield_count + YIELD_W'(1);
      end
      if (drain_yields && !full_spent) begin
        full_count <= full_count + FULL_W'(1);
      end
    end
  end

  assign line_blocked = (walk_ways != '0) & drn_stuck;
  assign drain_claim = (walk == WALK_DRAIN) & next_found & (lines_ahead <= 3'd3) & ~drain_yields & ~line_blocked
                     & ~set_held & ~(clear_hurry & (clear_step != CLEAR_IDLE));
  assign drain_issue = drain_claim & index_free;
  assign drain_last = (walk == WALK_DRAIN) & ~next_found & ~ahead_read & ~ahead_data & set_empty;


  // A line that the write master has left in the output register for two cycles belongs to an interval
  // that it has not turned to yet, so the walk stops claiming the line port and the stores go on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_waited <= 1'b0;
      drn_stuck <= 1'b0;
    end else begin
      drn_waited <= drn_valid & ~cmd_drn_ready;
      drn_stuck <= drn_waited & drn_valid & ~cmd_drn_ready;
    end
  end

  // A line is read only when the output register or the skid register behind it will have room for it.
  assign out_fill = 2'(drn_valid) + 2'(skid_valid) + 2'(flight) - 2'(drn_valid & cmd_drn_ready);
  assign line_claim = draining & (walk == WALK_DRAIN) & (pick_ways != '0) & ~drn_stuck & ~drain_yields;
  assign drain_read = line_claim & line_free & (out_fill <= 2'd1);
  assign drain_row = {direct ? data_set : walk_set, line_way};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_read <= 1'b0;
      ahead_set <= '0;
      ahead_data <= 1'b0;
      data_set <= '0;
    end else begin
      ahead_read <= drain_issue & ~abort_walk;
      ahead_set <= next_set;
      ahead_data <= ahead_read & ~abort_walk & (walk == WALK_DRAIN);
      data_set <= ahead_set;
    end
  end

  // SWEEP
  // A sweep writes the valid bits of its ways as soon as its index data arrives. A store that has read
  // this set and not yet decided would miss the write, so the write waits for it, and a set that a
  // store wrote after the sweep read it is read again.
  logic sweep_read;
  logic sweep_write;
  logic sweep_stale;

  assign sweep_read = (walk == WALK_READ) & index_free;
  assign sweep_write = ((walk == WALK_CLEAR) | (walk == WALK_DECIDE)) & index_free
                     & ~sweep_stale & ~(probe_busy[0] & (probe_set[0] == walk_set))
                     & ~(probe_busy[1] & (probe_set[1] == walk_set));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_stale <= 1'b0;
    end else if (sweep_read) begin
      sweep_stale <= 1'b0;
    end else if (store_index_write && store_index_set == walk_set) begin
      sweep_stale <= 1'b1;
    end
  end

  // COMMANDS
  // Drains and sweeps wait in queues of their own and run beside the stores. A drain starts as soon as
  // the walk is free, even in the cycle that ends the one before. A sweep waits until every store that
  // reached the bank has decided and written, and holds the store side while it runs, because those
  // stores may belong to the swept intervals.
  logic             walk_free;

  assign walk_free = (walk == WALK_IDLE) | finish;
  assign command_pop = walk_free & command_valid & ~abort_walk & ((command_op != CMD_SWEEP) | store_idle);
  assign sweeping = (walk != WALK_IDLE) & (walk_op == CMD_SWEEP);

  // MAP SEARCH
  // One search serves the start of the walk and the clear. The walk has it in the cycle in which a command
  // starts, and the clear then waits before it moves to its next set. A command that cannot start never
  // holds the search, because a sweep may wait for stores that wait for the clear. The clear visits its
  // sets in rising order, so the sets up to the one it has written are masked instead of taken out of the
  // map.
  logic             search_walk;
  logic [INTV_W-1:0] search_intv;
  logic [SETS-1:0]  search_map;
  logic             search_found;
  logic [SET_W-1:0] search_set;
  logic             clear_started;
  logic [SETS-1:0]  clear_left;

  for (genvar i = 0; i < SETS; i++) begin : g_clear_left
    assign clear_left[i] = ~clear_started | (SET_W'(i) > clear_set);
  end

  assign search_walk = command_pop;
  assign search_intv = search_walk ? command_intv : clear_number;
  assign search_map = map[search_intv] & (search_walk ? {SETS{1'b1}} : clear_left);
  assign {search_found, search_set} = lowest(search_map);

  // CANCEL
  // A cancelled drain stops where it is. Its line in flight and its lines in the output and skid
  // registers are dropped, but a line of the drain before it is still sent.
  logic              kill_flight;
  logic              kill_line;
  logic              kill_skid;
  logic              kill_owed;
  logic              drain_owed;
  logic [INTV_W-1:0] owed_intv;
  logic [INTV_W-1:0] flight_intv;
  logic [INTV_W-1:0] skid_intv;

  assign abort_walk = cancel_valid & draining & (walk != WALK_IDLE) & (walk_intv == cancel_intv);
  assign kill_flight = cancel_valid & flight & (flight_intv == cancel_intv);
  assign kill_line = cancel_valid & drn_valid & (drn_intv == cancel_intv);
  assign kill_skid = cancel_valid & skid_valid & (skid_intv == cancel_intv);
  assign kill_owed = cancel_valid & drain_owed & (owed_intv == cancel_intv);

  // WALK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      walk_op <= '0;
      walk_intv <= '0;
      walk_map <= '0;
      walk_set <= '0;
      walk_ways <= '0;
    end else if (abort_walk) begin
      walk <= WALK_IDLE;
      walk_ways <= '0;
    end else begin
      case (walk)
        WALK_DRAIN: begin
          if (drain_read) begin
            walk_ways <= remaining_ways;
          end
          if (take_set) begin
            walk_set <= data_set;
            walk_ways <= direct ? remaining_ways : interval_ways;
          end
          if (drain_issue) begin
            walk_map[next_set] <= 1'b0;
          end
          if (drop_set) begin
            walk_map[data_set] <= 1'b1;
          end
          if (drain_last) begin
            walk <= WALK_FINISH;
          end
        end
        WALK_READ: begin
          if (sweep_read) begin
            walk_map[walk_set] <= 1'b0;
            walk <= WALK_HOLD;
          end
        end
        WALK_HOLD: walk <= WALK_DECIDE;
        WALK_DECIDE: begin
          walk_ways <= interval_ways;
          if (sweep_write) begin
            walk_set <= next_set_q;
            walk <= next_found_q ? WALK_READ : WALK_FINISH;
          end else if (sweep_stale) begin
            walk <= WALK_READ;
          end else begin
            walk <= WALK_CLEAR;
          end
        end
        WALK_CLEAR: begin
          if (sweep_write) begin
            walk_set <= next_set_q;
            walk <= next_found_q ? WALK_READ : WALK_FINISH;
          end else if (sweep_stale) begin
            walk <= WALK_READ;
          end
        end
        default: begin
          if (command_pop) begin
            walk_op <= command_op;
            walk_intv <= command_intv;
            walk_map <= search_map;
            walk_set <= search_set;
            walk_ways <= '0;
            if (!search_found) begin
              walk <= WALK_FINISH;
            end else if (command_op == CMD_DRAIN) begin
              walk <= WALK_DRAIN;
            end else begin
              walk <= WALK_READ;
            end
          end else if (finish) begin
            walk <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // TAGS OF THE SET
  logic tag_clock;

  stq_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (take_set),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    walk_tags <= index_tag;
  end

  // CLEAR OF A RETIRED INTERVAL
  // The clear runs beside the walk, in index cycles that the walk has not claimed, over the sets of the
  // retired interval's map. Retired entries are already dead, so the clear gives way to the stores while
  // many of them wait. It hurries, and the drain gives way to it, once stores of the number's next interval
  // have reached the bank, so that it ends before they reach the head of the queue.
  logic             walk_claim_own;
  logic             clear_claim;
  logic             clear_read;
  logic             clear_write;
  logic             clear_report;
  logic [WAYS-1:0]  clear_found_ways;
  logic             clear_stale;

  assign walk_claim_own = drain_claim | (walk == WALK_READ) | (walk == WALK_DECIDE) | (walk == WALK_CLEAR);
  assign clear_hurry = clear_urgent | stores_left[clear_number];
  assign clear_claim = ~walk_claim_own & (clear_hurry | ~stores_first)
                     & ((clear_step == CLEAR_READ) | (clear_step == CLEAR_DECIDE) | (clear_step == CLEAR_WRITE));

  for (genvar w = 0; w < WAYS; w++) begin : g_clear_way
    assign clear_found_ways[w] = index_valid[w] & (index_intv[INTV_W*w +: INTV_W] == clear_number);
  end

  assign clear_read = clear_claim & index_free & (clear_step == CLEAR_READ);
  assign clear_write = clear_claim & index_free & ~clear_stale
                     & ~(probe_busy[0] & (probe_set[0] == clear_set)) & ~(probe_busy[1] & (probe_set[1] == clear_set))
                     & (((clear_step == CLEAR_DECIDE) & (clear_found_ways != '0)) | (clear_step == CLEAR_WRITE));
  assign clear_done_set = clear_write | ((clear_step == CLEAR_DECIDE) & ~clear_stale & (clear_found_ways == '0));
  assign clear_pop = (clear_step == CLEAR_IDLE) & clear_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stale <= 1'b0;
    end else if (clear_read) begin
      clear_stale <= 1'b0;
    end else if (store_index_write && store_index_set == clear_set) begin
      clear_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_step <= CLEAR_IDLE;
      clear_number <= '0;
      clear_set <= '0;
      clear_ways <= '0;
      clear_started <= 1'b0;
    end else begin
      case (clear_step)
        CLEAR_IDLE: begin
          if (clear_pop) begin
            clear_number <= clear_intv;
            clear_started <= 1'b0;
            clear_step <= CLEAR_NEXT;
          end
        end
        CLEAR_NEXT: begin
          if (!search_walk) begin
            clear_set <= search_set;
            clear_started <= 1'b1;
            clear_step <= search_found ? CLEAR_READ : CLEAR_FINISH;
          end
        end
        CLEAR_READ: begin
          if (clear_read) begin
            clear_step <= CLEAR_HOLD;
          end
        end
        CLEAR_HOLD: clear_step <= CLEAR_DECIDE;
        CLEAR_DECIDE: begin
          clear_ways <= clear_found_ways;
          if (clear_done_set) begin
            clear_step <= CLEAR_NEXT;
          end else if (clear_stale) begin
            clear_step <= CLEAR_READ;
          end else begin
            clear_step <= CLEAR_WRITE;
          end
        end
        CLEAR_WRITE: begin
          if (clear_done_set) begin
            clear_step <= CLEAR_NEXT;
          end else if (clear_stale) begin
            clear_step <= CLEAR_READ;
          end
        end
        default: begin
          if (clear_report) begin
            clear_step <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  // INDEX PORT
  assign walk_claim = walk_claim_own | clear_claim;
  assign command_read = drain_issue | sweep_read | clear_read;
  assign command_clear = sweep_write | clear_write;
  assign command_set = drain_claim ? next_set : walk_claim_own ? walk_set : clear_set;
  assign command_ways = walk_claim_own ? ((walk == WALK_DECIDE) ? interval_ways : walk_ways)
                      : (clear_step == CLEAR_DECIDE) ? clear_found_ways : clear_ways;

  // DRAIN OUTPUT
  // The line goes from the macro outputs straight into the output register, or into the skid register
  // behind it while the output register still waits for the write master.
  logic              drain_clock;
  logic [SET_W-1:0]  flight_set;
  logic [TAG_W-1:0]  flight_tag;
  logic              land;
  logic              skid_kept;
  logic              head_free;
  logic              head_from_skid;
  logic              head_load;
  logic              skid_load;
  logic [SET_W-1:0]  skid_set;
  logic [TAG_W-1:0]  skid_tag;
  logic [127:0]      skid_data;
  logic [15:0]       skid_mask;

  assign land = flight & ~kill_flight;
  assign skid_kept = skid_valid & ~kill_skid;
  assign head_free = ~drn_valid | cmd_drn_ready | kill_line;
  assign head_from_skid = head_free & skid_kept;
  assign head_load = head_from_skid | (head_free & land);
  assign skid_load = land & ~(head_free & ~skid_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= 1'b0;
      flight_intv <= '0;
      drn_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      flight <= drain_read & ~abort_walk;
      flight_intv <= walk_intv;
      if (head_load) begin
        drn_valid <= 1'b1;
      end else if (cmd_drn_ready || kill_line) begin
        drn_valid <= 1'b0;
      end
      skid_valid <= skid_load | (skid_kept & ~head_from_skid);
    end
  end

  always_ff @(posedge clk) begin
    flight_set <= direct ? data_set : walk_set;
    flight_tag <= direct ? index_tag[TAG_W*line_way +: TAG_W] : walk_tags[TAG_W*line_way +: TAG_W];
  end

  stq_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (flight | skid_valid),
    .scan_en (scan_en),
    .gclk    (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (head_from_skid) begin
      drn_data <= skid_data;
      drn_mask <= skid_mask;
      drn_set <= skid_set;
      drn_tag <= skid_tag;
      drn_intv <= skid_intv;
    end else if (head_load) begin
      drn_data <= line_rdata[127:0];
      drn_mask <= line_rdata[143:128];
      drn_set <= flight_set;
      drn_tag <= flight_tag;
      drn_intv <= flight_intv;
    end
    if (skid_load) begin
      skid_data <= line_rdata[127:0];
      skid_mask <= line_rdata[143:128];
      skid_set <= flight_set;
      skid_tag <= flight_tag;
      skid_intv <= flight_intv;
    end
  end

  // COMMAND DONE
  // A drain ends once its last line is read, and its done report waits until every line of it is in the
  // output register, so the next command can start meanwhile. The write master sees the line there and
  // does not count the drain as finished before it has taken it. Lines of the next drain behind it never
  // hold the report, because the write master takes them only after it. The clear reports, and removes its
  // park markers, in a cycle in which the walk does neither.
  logic line_left;
  logic owed_left;

  assign line_left = draining & ((flight & (flight_intv == walk_intv)) | (skid_valid & (skid_intv == walk_intv)));
  assign owed_left = (flight & (flight_intv == owed_intv)) | (skid_valid & (skid_intv == owed_intv));
  assign finish = (walk == WALK_FINISH) & ~drain_owed;
  assign clear_report = (clear_step == CLEAR_FINISH) & ~finish & ~drain_owed;
  assign wipe_valid = (finish & ~draining) | clear_report;
  assign wipe_intv = (finish & ~draining) ? walk_intv : clear_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_owed <= 1'b0;
      owed_intv <= '0;
      done_valid <= 1'b0;
      done_op <= '0;
      done_intv <= '0;
    end else begin
      if (finish & line_left & ~abort_walk) begin
        drain_owed <= 1'b1;
        owed_intv <= walk_intv;
      end else if (kill_owed | ~owed_left) begin
        drain_owed <= 1'b0;
      end
      done_valid <= (finish & ~line_left & ~abort_walk) | (drain_owed & ~owed_left & ~kill_owed) | clear_report;
      if (finish) begin
        done_op <= walk_op;
        done_intv <= walk_intv;
      end else if (clear_report) begin
        done_op <= CMD_CLEAR;
        done_intv <= clear_number;
      end
    end
  end

endmodule
