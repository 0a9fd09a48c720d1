// Per-interval set maps and the drain, sweep and clear walks over them.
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
  input  logic                    store_index_write,
  input  logic [SET_W-1:0]        store_index_set,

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
  input  logic [SET_W-1:0]        probe_set,
  input  logic                    probe_busy,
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
  localparam logic [2:0] WALK_READ = 3'd2;    // index read of that set
  localparam logic [2:0] WALK_HOLD = 3'd3;    // index data on its way
  localparam logic [2:0] WALK_DECIDE = 3'd4;  // ways of the interval
  localparam logic [2:0] WALK_CLEAR = 3'd5;   // valid bits written to 0
  localparam logic [2:0] WALK_LINES = 3'd6;   // one line read per way
  localparam logic [2:0] WALK_FINISH = 3'd7;

  logic                 draining;
  logic [2:0]           walk;
  logic [SETS-1:0]      walk_map;
  logic [SET_W-1:0]     walk_set;
  logic [WAYS-1:0]      walk_ways;
  logic [SETS-1:0]      map [INTVS];
  logic [SETS-1:0]      candidates;
  logic                 next_found;
  logic [SET_W-1:0]     next_set;
  logic [WAYS-1:0]      interval_ways;
  logic [WAY_W-1:0]     line_way;
  logic [WAYS-1:0]      line_way_bit;
  logic                 finish;
  logic                 flight;
  logic [WAY_W-1:0]     flight_way;
  logic [SET_W-1:0]     flight_set;
  logic [INTV_W-1:0]    flight_intv;
  logic [WAYS*TAG_W-1:0] walk_tags;
  logic [1:0]           walk_op;
  logic [INTV_W-1:0]    walk_intv;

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

  for (genvar k = 0; k < INTVS; k++) begin : g_map
    logic            add;
    logic            wipe;
    logic            map_clock;
    logic [SETS-1:0] sets;

    assign add = added & (added_intv == INTV_W'(k));
    assign wipe = finish & ~draining & (walk_intv == INTV_W'(k));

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

  // NEXT SET
  // The walk takes its own copy of the interval's map when it starts and clears each set as it reads it.
  // Stores beside a drain or clear belong to younger intervals, so they never change the walked
  // interval's map.
  localparam int GROUPS = SETS / 8;

  // Lowest set of a map, found in two levels of eight to keep the search shallow.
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

  assign candidates = walk_map;
  assign {next_found, next_set} = lowest(candidates);

  // The next set is registered for the steps that also decide on index data.
  logic             next_found_q;
  logic [SET_W-1:0] next_set_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_found_q <= 1'b0;
      next_set_q <= '0;
    end else begin
      next_found_q <= next_found;
      next_set_q <= next_set;
    end
  end

  // WAYS OF THE INTERVAL
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign interval_ways[w] = index_valid[w] & (index_intv[INTV_W*w +: INTV_W] == walk_intv);
  end

  // The first line of a set is read straight from the index data, in the slot that the walk's own index
  // read kept free of loads.
  logic [WAYS-1:0] pick_ways;
  logic [WAYS-1:0] remaining_ways;

  assign pick_ways = (walk == WALK_DECIDE) ? interval_ways : walk_ways;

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

  // INDEX AND LINE REQUESTS
  // The walk claims the ports from its registered state, so the store side yields without a path from
  // the walk's decisions. When a set needs nothing more and the store side was quiet, the next set's
  // index read goes out in the same cycle.
  logic set_done;
  logic chain_read;

  // A drain with sets left keeps the index port in DECIDE too, so that the next set's read goes out beside
  // the line read and a set takes two cycles. A drain gives both ports to the stores while many of them
  // wait, because the stores hold the bank's credits and a drain read ahead has time to spare.
  logic drain_yields;

  assign drain_yields = draining & stores_first;
  assign walk_claim = ((walk == WALK_READ) & ~drain_yields) | (walk == WALK_CLEAR)
                    | ((walk == WALK_DECIDE) & (~draining | (next_found_q & ~stores_first)))
                    | (((walk == WALK_DECIDE) | (walk == WALK_LINES)) & store_quiet);
  // A line that the write master has left in the output register for two cycles belongs to an interval
  // that it has not turned to yet, so the walk stops claiming the line port and the stores go on.
  logic drn_waited;
  logic drn_stuck;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_waited <= 1'b0;
      drn_stuck <= 1'b0;
    end else begin
      drn_waited <= drn_valid & ~cmd_drn_ready;
      drn_stuck <= drn_waited & drn_valid & ~cmd_drn_ready;
    end
  end

  assign line_claim = draining & ~flight & ~drn_stuck & (~stores_first | store_quiet)
                    & ((walk == WALK_DECIDE) | ((walk == WALK_LINES) & (walk_ways != '0)));
  assign set_done = ((walk == WALK_DECIDE) | ((walk == WALK_LINES) & drain_read)) & (remaining_ways == '0);
  assign chain_read = set_done & draining & next_found_q & index_free & (store_quiet | ((walk == WALK_DECIDE) & ~stores_first));
  assign command_read = ((walk == WALK_READ) & index_free & ~drain_yields) | chain_read;
  // A clear or sweep writes the set as soon as its index data arrives. A store that has read this set and
  // not yet decided would miss the clear, so the write waits for it.
  // A store may take the way of a retired entry, so a clear whose set was written by a store after the
  // clear read it reads the set again instead of writing from stale data.
  logic clear_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stale <= 1'b0;
    end else if (command_read) begin
      clear_stale <= 1'b0;
    end else if (store_index_write && store_index_set == walk_set) begin
      clear_stale <= 1'b1;
    end
  end

  assign command_clear = ((walk == WALK_CLEAR) | ((walk == WALK_DECIDE) & ~draining)) & index_free
                       & ~clear_stale & ~(probe_busy & (probe_set == walk_set));
  assign command_set = (((walk == WALK_DECIDE) & draining) | (walk == WALK_LINES)) ? next_set_q : walk_set;
  assign command_ways = (walk == WALK_DECIDE) ? interval_ways : walk_ways;
  assign drain_read = line_claim & (pick_ways != '0) & line_free & (~drn_valid | cmd_drn_ready);
  assign drain_row = {walk_set, line_way};
  // A drain ends once its last line is read, and its done report waits until that line is in the output
  // register, so the next command can start meanwhile. The write master sees the line there and does
  // not count the drain as finished before it has taken it.
  logic              drain_owed;
  logic              line_left;

  assign finish = (walk == WALK_FINISH) & ~drain_owed;
  assign line_left = draining & flight;
  assign sweeping = (walk != WALK_IDLE) & (walk_op == CMD_SWEEP);

  // CANCEL
  // A cancelled drain stops where it is. Its line in flight and its line in the output register are
  // dropped, but a line of the drain before it is still sent.
  logic                 abort_walk;
  logic                 kill_flight;
  logic                 kill_line;
  logic                 kill_owed;
  logic [INTV_W-1:0]    owed_intv;

  assign abort_walk = cancel_valid & draining & (walk != WALK_IDLE) & (walk_intv == cancel_intv);
  assign kill_flight = cancel_valid & flight & (flight_intv == cancel_intv);
  assign kill_line = cancel_valid & drn_valid & (drn_intv == cancel_intv);
  assign kill_owed = cancel_valid & drain_owed & (owed_intv == cancel_intv);

  // Commands wait in a queue of their own and run beside the stores. Drains and clears start as soon as
  // the walk is free, even in the cycle that ends the one before. A sweep waits until every store that
  // reached the bank has decided and written, and holds the store side while it runs, because those
  // stores may belong to the swept intervals.
  // A clear gives the walk to a waiting drain between two sets, then takes the walk back ahead of the
  // commands queued after it. A walk visits its sets in rising order, so the sets that a held clear has
  // left are those of its map above the last one it cleared.
  logic                 walk_free;
  logic                 drain_waiting;
  logic                 yield;
  logic                 resume;
  logic                 held;
  logic [INTV_W-1:0]    held_intv;
  logic [SET_W-1:0]     held_set;
  logic [SETS-1:0]      held_left;

  assign walk_free = (walk == WALK_IDLE) | finish;
  assign drain_waiting = command_valid & (command_op == CMD_DRAIN);
  assign yield = (walk_op == CMD_CLEAR) & ~held & drain_waiting & next_found_q
               & (((walk == WALK_DECIDE) & command_clear) | ((walk == WALK_CLEAR) & command_clear));
  assign resume = walk_free & held & ~drain_waiting & ~abort_walk;

  // A walk starts on its interval's map, or on the sets that a held clear has left.
  logic [SETS-1:0]      start_map;
  logic                 start_found;
  logic [SET_W-1:0]     start_set;

  always_comb begin
    for (int i = 0; i < SETS; i++) begin
      held_left[i] = SET_W'(i) > held_set;
    end
  end

  assign start_map = map[command_pop ? command_intv : held_intv] & (command_pop ? {SETS{1'b1}} : held_left);
  assign {start_found, start_set} = lowest(start_map);
  assign command_pop = (walk_free | yield) & command_valid & (drain_waiting | ~held) & ~abort_walk
                     & ((command_op != CMD_SWEEP) | store_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (yield) begin
      held <= 1'b1;
    end else if (resume) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (yield) begin
      held_intv <= walk_intv;
      held_set <= walk_set;
    end
  end

  assign wipe_valid = finish & ~draining;
  assign wipe_intv = walk_intv;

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
    end else begin
      case (walk)
        WALK_IDLE: begin
          if (command_pop) begin
            walk_op <= command_op;
            walk_intv <= command_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
          end else if (resume) begin
            walk_op <= CMD_CLEAR;
            walk_intv <= held_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
          end
        end
        WALK_READ: begin
          if (command_read) begin
            walk_map[walk_set] <= 1'b0;
            walk <= WALK_HOLD;
          end
        end
        WALK_HOLD: walk <= WALK_DECIDE;
        WALK_DECIDE: begin
          walk_ways <= remaining_ways;
          if (chain_read) begin
            walk_set <= next_set_q;
            walk_map[next_set_q] <= 1'b0;
            walk <= WALK_HOLD;
          end else if (yield) begin
            walk_op <= command_op;
            walk_intv <= command_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
          end else if (set_done | command_clear) begin
            walk_set <= next_set_q;
            walk <= next_found_q ? WALK_READ : WALK_FINISH;
          end else if (!draining && clear_stale) begin
            walk <= WALK_READ;
          end else begin
            walk <= draining ? WALK_LINES : WALK_CLEAR;
          end
        end
        WALK_CLEAR: begin
          if (yield) begin
            walk_op <= command_op;
            walk_intv <= command_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
          end else if (command_clear) begin
            walk_set <= next_set_q;
            walk <= next_found_q ? WALK_READ : WALK_FINISH;
          end else if (clear_stale) begin
            walk <= WALK_READ;
          end
        end
        WALK_LINES: begin
          if (drain_read) begin
            walk_ways <= remaining_ways;
          end
          if (chain_read) begin
            walk_set <= next_set_q;
            walk_map[next_set_q] <= 1'b0;
            walk <= WALK_HOLD;
          end else if (set_done) begin
            walk_set <= next_set_q;
            walk <= next_found_q ? WALK_READ : WALK_FINISH;
          end
        end
        default: begin
          if (command_pop) begin
            walk_op <= command_op;
            walk_intv <= command_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
          end else if (resume) begin
            walk_op <= CMD_CLEAR;
            walk_intv <= held_intv;
            walk_map <= start_map;
            walk_set <= start_set;
            walk <= start_found ? WALK_READ : WALK_FINISH;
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
    .enable  ((walk == WALK_DECIDE) & draining),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    walk_tags <= index_tag;
  end

  // DRAIN OUTPUT
  // The line goes from the macro outputs straight into the output register.
  logic drain_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= 1'b0;
      flight_way <= '0;
      flight_set <= '0;
      flight_intv <= '0;
      drn_valid <= 1'b0;
    end else begin
      flight <= drain_read & ~abort_walk;
      flight_way <= line_way;
      flight_set <= walk_set;
      flight_intv <= walk_intv;
      if (flight && !kill_flight) begin
        drn_valid <= 1'b1;
      end else if (cmd_drn_ready || kill_line) begin
        drn_valid <= 1'b0;
      end
    end
  end

  stq_clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (flight),
    .scan_en (scan_en),
    .gclk    (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drn_data <= line_rdata[127:0];
    drn_mask <= line_rdata[143:128];
    drn_set <= flight_set;
    drn_tag <= walk_tags[TAG_W*flight_way +: TAG_W];
    drn_intv <= flight_intv;
  end

  // COMMAND DONE
  // A drain whose last line is still in flight reports in the next cycle, when the line is in the output
  // register.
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
      end else begin
        drain_owed <= 1'b0;
      end
      done_valid <= (finish & ~line_left & ~abort_walk) | (drain_owed & ~kill_owed);
      if (finish) begin
        done_op <= walk_op;
        done_intv <= walk_intv;
      end
    end
  end

endmodule
