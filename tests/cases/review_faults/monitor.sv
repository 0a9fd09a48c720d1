// Drain states of a bank that the review cases must reach, printed as they are met.
module stq_review_monitor
  import stq_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              drain_owed,
  input logic [INTV_W-1:0] owed_intv,
  input logic              flight,
  input logic [INTV_W-1:0] flight_intv,
  input logic              skid_valid,
  input logic [INTV_W-1:0] skid_intv,
  input logic              drn_valid,
  input logic [INTV_W-1:0] drn_intv,
  input logic              cmd_drn_ready,
  input logic              cancel_valid,
  input logic [INTV_W-1:0] cancel_intv,
  input logic              done_valid,
  input logic [1:0]        done_op,
  input logic [INTV_W-1:0] done_intv,
  input logic [2:0]        walk,
  input logic [1:0]        walk_op,
  input logic [INTV_W-1:0] walk_intv
);

  bit  verbose;
  bit  owed_other_seen;
  bit  owed_walk_seen;
  bit  full_seen;
  int  cycle;
  int  cancel_cycle;
  logic [INTV_W-1:0] cancelled;

  initial begin
    owed_other_seen = 0;
    owed_walk_seen = 0;
    full_seen = 0;
    cycle = 0;
    cancel_cycle = -1;
    verbose = $test$plusargs("review_log");
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin

      // STATE LOG
      // With +review_log, every cycle in which the bank holds a drain line or owes a report.
      if (verbose && (drain_owed === 1'b1 || flight === 1'b1 || skid_valid === 1'b1 || drn_valid === 1'b1))
        $display("review log %m: cycle %0d owed %0b/%0d flight %0b/%0d skid %0b/%0d output %0b/%0d ready %0b done %0b/%0d/%0d",
                 cycle, drain_owed, owed_intv, flight, flight_intv, skid_valid, skid_intv, drn_valid, drn_intv,
                 cmd_drn_ready, done_valid, done_op, done_intv);

      // OWED REPORT BEHIND A LATER LINE
      if (drain_owed === 1'b1 && !owed_walk_seen && walk != 3'd0 && walk_op == CMD_DRAIN && walk_intv != owed_intv) begin
        owed_walk_seen = 1;
        $display("review %m: cycle %0d, DRAIN(%0d) report owed while the walk runs DRAIN(%0d)", cycle, owed_intv,
                 walk_intv);
      end
      if (drain_owed === 1'b1 && !owed_other_seen && skid_valid === 1'b1 && skid_intv != owed_intv) begin
        owed_other_seen = 1;
        $display("review %m: cycle %0d, DRAIN(%0d) report owed with a line of interval %0d in the skid register",
                 cycle, owed_intv, skid_intv);
      end
      if (drain_owed === 1'b1 && !owed_other_seen && flight === 1'b1 && flight_intv != owed_intv) begin
        owed_other_seen = 1;
        $display("review %m: cycle %0d, DRAIN(%0d) report owed with a line of interval %0d in flight", cycle,
                 owed_intv, flight_intv);
      end
      if (drain_owed === 1'b1 && !full_seen && drn_valid === 1'b1 && cmd_drn_ready !== 1'b1 && drn_intv != owed_intv
          && skid_valid === 1'b1 && skid_intv != owed_intv) begin
        full_seen = 1;
        $display("review %m: cycle %0d, DRAIN(%0d) report owed with output and skid registers holding interval %0d",
                 cycle, owed_intv, skid_intv);
      end

      // CANCEL OF AN OWED REPORT
      // Printed only where the cancelled drain still has its report or a line in the bank.
      if (cancel_valid === 1'b1 && ((drain_owed === 1'b1 && owed_intv == cancel_intv)
                                    || (walk == 3'd7 && walk_op == CMD_DRAIN && walk_intv == cancel_intv)
                                    || (flight === 1'b1 && flight_intv == cancel_intv)
                                    || (skid_valid === 1'b1 && skid_intv == cancel_intv)
                                    || (drn_valid === 1'b1 && drn_intv == cancel_intv)))
        $display("review %m: cycle %0d, CANCEL(%0d): report owed %0b, walk %s, its lines: flight %0b skid %0b output %0b",
                 cycle, cancel_intv, drain_owed === 1'b1 && owed_intv == cancel_intv,
                 (walk == 3'd0 || walk_op != CMD_DRAIN || walk_intv != cancel_intv) ? "elsewhere"
                 : (walk == 3'd7) ? "at its end" : "running",
                 flight === 1'b1 && flight_intv == cancel_intv, skid_valid === 1'b1 && skid_intv == cancel_intv,
                 drn_valid === 1'b1 && drn_intv == cancel_intv);
      if (cancel_valid === 1'b1) begin
        cancel_cycle = cycle;
        cancelled = cancel_intv;
      end
      if (done_valid === 1'b1 && done_op == CMD_DRAIN && cancel_cycle >= 0 && done_intv == cancelled
          && cycle > cancel_cycle && cycle - cancel_cycle < 16)
        $display("review %m: cycle %0d, DRAIN(%0d) reported done %0d cycles after its CANCEL", cycle, done_intv,
                 cycle - cancel_cycle);
    end
  end

endmodule

bind stq_bank_drain stq_review_monitor u_review_monitor (.*);

// Index reads of a drain walk that holds a way whose line has no room, and the other work of its bank meanwhile.
module stq_review_room_monitor
  import stq_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              blocked,          // the walk holds a way and its output line has waited two cycles
  input logic [INTV_W-1:0] walk_intv,
  input logic              walk_read,        // index read issued by the walk
  input logic              clear_access,     // index read or write of the clear engine
  input logic              store_taken,      // of another interval than the walk's
  input logic              store_done
);

  localparam int LONG = 16;

  bit verbose;
  int cycle;
  int length;
  int reads;
  int taken;
  int written;
  int clears;
  int start;

  initial begin
    cycle = 0;
    length = 0;
    verbose = $test$plusargs("review_log");
  end

  always @(posedge clk) begin
    cycle++;
    if (verbose && rst_n === 1'b1 && (blocked === 1'b1 || clear_access === 1'b1 || walk_read === 1'b1))
      $display("review log %m: cycle %0d blocked %0b walk read %0b clear %0b store taken %0b written %0b", cycle,
               blocked, walk_read, clear_access, store_taken, store_done);
    if (rst_n === 1'b1 && blocked === 1'b1) begin
      if (length == 0) begin
        start = cycle;
        reads = 0;
        taken = 0;
        written = 0;
        clears = 0;
      end
      length++;
      reads += int'(walk_read === 1'b1);
      clears += int'(clear_access === 1'b1);
      taken += int'(store_taken === 1'b1);
      written += int'(store_done === 1'b1);
    end else begin
      if (length >= LONG)
        $display("review %m: cycle %0d, DRAIN(%0d) walk blocked for %0d cycles with its line waiting: %0d index reads by the walk, %0d stores taken and %0d written, %0d clear accesses",
                 start, walk_intv, length, reads, taken, written, clears);
      length = 0;
    end
  end

endmodule

// The E3c RTL has neither the walk's room rule nor the overflow entries, so its build leaves out these two
// monitors (REVIEW_E3C). Walk state 1 is WALK_DRAIN.
`ifndef REVIEW_E3C
bind stq_bank stq_review_room_monitor u_review_room (
  .clk          (clk),
  .rst_n        (reset_n),
  .blocked      (u_drain.walk == 3'd1 && u_drain.draining && u_drain.walk_ways != '0 && u_drain.drn_stuck),
  .walk_intv    (u_drain.walk_intv),
  .walk_read    (u_drain.drain_issue),
  .clear_access (u_drain.clear_read | u_drain.clear_write),
  .store_taken  (req_valid & req_store & (req_intv != u_drain.walk_intv)),
  .store_done   (store_done & (store_done_intv != u_drain.walk_intv))
);
`endif

// Overflow entries of the write master that hold lines of a later interval while a line of the interval being
// written waits on a bank's bus.
module stq_review_overflow_monitor
  import stq_pkg::*;
#(
  parameter int OVERFLOW = 2
)
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [INTV_W-1:0]            drain_intv,
  input logic                         drain_go,
  input logic [OVERFLOW-1:0]          over_full,
  input logic [INTV_W-1:0]            over_intv  [OVERFLOW],
  input logic [BANK_W-1:0]            over_bank  [OVERFLOW],
  input logic [BANKS-1:0]             slot_full,
  input logic [INTV_W-1:0]            slot_intv  [BANKS],
  input logic [SET_W-1:0]             slot_set   [BANKS],
  input logic [TAG_W-1:0]             slot_tag   [BANKS],
  input logic [BANKS-1:0]             bank_drn_valid,
  input logic [BANKS-1:0][INTV_W-1:0] bank_drn_intv,
  input logic [BANKS-1:0][SET_W-1:0]  bank_drn_set,
  input logic [BANKS-1:0][TAG_W-1:0]  bank_drn_tag,
  input logic [BANKS-1:0]             drn_ready,
  input logic                         issue_line,
  input logic [BANK_W-1:0]            pick
);

  bit                verbose;
  int                cycle;
  int                crowded;          // cycles with every entry later and a line of drain_intv held out
  bit                tracking;
  int                held_bank;
  logic [INTV_W-1:0] held_intv;
  logic [SET_W-1:0]  held_set;
  logic [TAG_W-1:0]  held_tag;
  logic [INTV_W-1:0] later_intv;
  bit                written;
  logic [INTV_W-1:0] current;
  bit                current_valid;
  int                later;            // entries that hold a line of a later interval
  logic [BANKS-1:0]  later_banks;
  int                waiting;          // bank whose line of drain_intv is held out, or -1
  int                holding;          // another bank with a line of drain_intv in its slot or on its bus, or -1
  string             place;

  initial begin
    cycle = 0;
    crowded = 0;
    tracking = 0;
    written = 0;
    current_valid = 0;
    verbose = $test$plusargs("review_log");
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin

      // STATE LOG
      if (verbose && (slot_full != '0 || over_full != '0 || bank_drn_valid != '0))
        $display("review log %m: cycle %0d writing %0d/%0b slots %b %0d %0d %0d %0d overflow %b %0d:%0d %0d:%0d bus %b %0d %0d %0d %0d ready %b issue %0b/%0d",
                 cycle, drain_intv, drain_go, slot_full, slot_intv[0], slot_intv[1], slot_intv[2], slot_intv[3],
                 over_full, over_bank[0], over_intv[0], over_bank[1], over_intv[1], bank_drn_valid,
                 bank_drn_intv[0], bank_drn_intv[1], bank_drn_intv[2], bank_drn_intv[3], drn_ready, issue_line,
                 pick);

      // INTERVAL SUMMARY
      if (current_valid && (drain_go !== 1'b1 || drain_intv != current)) begin
        $display("review %m: cycle %0d, interval %0d written with %0d cycles in which every overflow entry held a later line while one of its lines waited on a bank's bus",
                 cycle, current, crowded);
        current_valid = 0;
      end
      if (!current_valid && drain_go === 1'b1) begin
        current = drain_intv;
        current_valid = 1;
        crowded = 0;
      end

      if (drain_go === 1'b1) begin
        later = 0;
        later_banks = '0;
        for (int e = 0; e < OVERFLOW; e++)
          if (over_full[e] === 1'b1 && over_intv[e] != drain_intv) begin
            later++;
            later_banks[over_bank[e]] = 1'b1;
            later_intv = over_intv[e];
          end
        waiting = -1;
        holding = -1;
        for (int b = BANKS - 1; b >= 0; b--)
          if (later_banks[b] !== 1'b1) begin
            if (bank_drn_valid[b] === 1'b1 && drn_ready[b] !== 1'b1 && bank_drn_intv[b] == drain_intv)
              waiting = b;
            if ((slot_full[b] === 1'b1 && slot_intv[b] == drain_intv)
                || (bank_drn_valid[b] === 1'b1 && bank_drn_intv[b] == drain_intv))
              holding = b;
          end
        if (later == OVERFLOW && waiting >= 0)
          crowded++;

        // LATER LINE AHEAD OF AN OLDER ONE
        // The first line of drain_intv that another bank holds in its slot, or else on its bus, is followed
        // until it is written.
        if (!tracking && !written && later > 0 && holding >= 0) begin
          tracking = 1;
          held_bank = holding;
          held_intv = drain_intv;
          if (slot_full[holding] === 1'b1 && slot_intv[holding] == drain_intv) begin
            held_set = slot_set[holding];
            held_tag = slot_tag[holding];
            place = "in its slot";
          end else begin
            held_set = bank_drn_set[holding];
            held_tag = bank_drn_tag[holding];
            place = "on its bus";
          end
          $display("review %m: cycle %0d, %0d of %0d overflow entries hold lines of interval %0d while bank %0d has a line of interval %0d %s",
                   cycle, later, OVERFLOW, later_intv, holding, held_intv, place);
        end
        if (tracking && issue_line === 1'b1 && int'(pick) == held_bank && slot_intv[pick] == held_intv
            && slot_set[pick] == held_set && slot_tag[pick] == held_tag) begin
          tracking = 0;
          written = 1;
          $display("review %m: cycle %0d, that line of interval %0d is written", cycle, held_intv);
        end
      end
    end
  end

endmodule

`ifndef REVIEW_E3C
bind stq_axi_wr stq_review_overflow_monitor #(.OVERFLOW(OVERFLOW)) u_review_overflow (.*);
`endif
