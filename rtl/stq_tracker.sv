// Interval tracker that applies verdicts and drains, retires and sweeps the checkpoint intervals.
module stq_tracker
  import stq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // VERDICT
  input  logic                   chk_verdict_valid,
  input  logic                   chk_verdict_pass,

  // REQUEST PORT
  input  logic                   port_ready,         // core_req_ready as registered
  input  logic                   port_close,         // closing request in the port register
  input  logic                   accept_close,       // closing request accepted at this edge
  output logic                   accept_ok,          // interval rule for the next ready
  output logic [INTV_W-1:0]      open_intv,

  // BYPASS
  input  logic [INTVS-1:0]       intv_settled,       // no store of the interval on its way to a bank
  input  logic                   swept_busy,
  output logic                   sweep_valid,
  output logic [INTVS-1:0]       sweep_mask,
  output logic                   retire_valid,
  output logic [INTV_W-1:0]      retire_intv,

  // BANK COMMANDS
  output logic                   cmd_valid,
  output logic [1:0]             cmd_op,
  output logic [INTV_W-1:0]      cmd_intv,
  output logic [INTV_W-1:0]      cmd_oldest,
  input  logic [BANKS-1:0]       bank_done_valid,
  input  logic [BANKS-1:0][1:0]  bank_done_op,
  input  logic [BANKS-1:0][INTV_W-1:0] bank_done_intv,
  input  logic [BANKS-1:0]       bank_init_done,

  // WRITE MASTER
  input  logic                   drain_en,
  output logic                   drain_banks_done,   // every bank has sent the interval being written
  output logic [INTV_W-1:0]      drain_intv,         // interval being written
  output logic                   drain_go,           // that interval has passed and may be written
  output logic                   drain_cancel,       // that interval was read ahead and has failed
  input  logic                   drain_issued,       // every write of the draining interval is issued
  input  logic                   swept_lines,        // a swept line is left in the write master or on a bus
  input  logic                   written_valid,      // last write response of an interval
  input  logic [INTV_W-1:0]      written_intv,

  // STATUS AND EVENTS
  output logic                   init_done,
  output logic                   no_open,
  output logic [3:0]             in_use,
  output logic                   sweep_active,
  output logic                   ev_passed,
  output logic                   ev_failed,
  output logic                   ev_verdict_error,
  output logic                   ev_verdict_discard
);

  // INTERVAL RING
  // Live intervals run in ring order from head: draining or retiring, verified, closed, then the open one.
  logic [INTV_W-1:0]      head;
  logic [3:0]             count_drain;
  logic [3:0]             count_verified;
  logic [3:0]             count_closed;
  logic                   open_valid;
  logic [3:0]             closed_total;
  logic [INTV_W-1:0]      tail;
  logic [INTV_W-1:0]      drain_pointer;
  logic [3:0]             free_count;

  assign closed_total = count_drain + count_verified + count_closed;
  assign tail = head + closed_total[INTV_W-1:0];
  assign drain_pointer = head + count_drain[INTV_W-1:0];
  assign free_count = 4'd7 - closed_total;
  assign open_intv = tail;

  // INPUT REGISTERS
  logic                   verdict_valid;
  logic                   verdict_pass;
  logic [BANKS-1:0]       done_valid;
  logic [BANKS-1:0][1:0]  done_op;
  logic [BANKS-1:0][INTV_W-1:0] done_intv;
  logic [BANKS-1:0]       init_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_pass <= 1'b0;
      done_valid <= '0;
      done_op <= '0;
      done_intv <= '0;
      init_seen <= '0;
    end else begin
      verdict_valid <= chk_verdict_valid;
      verdict_pass <= chk_verdict_pass;
      done_valid <= bank_done_valid;
      done_op <= bank_done_op;
      done_intv <= bank_done_intv;
      init_seen <= bank_init_done;
    end
  end

  assign init_done = &init_seen;

  // STATE REGISTERS
  logic                   early_valid;
  logic                   early_pass;
  logic                   discarding;
  logic                   ahead;              // the youngest drain sent waits for its verdict
  logic                   cancel_pending;
  logic [INTV_W-1:0]      cancel_intv;
  logic [1:0]             drains_open;        // drains sent whose writes are not all issued
  logic [BANKS-1:0][1:0]  drains_done;        // done reports not yet matched to the interval being written
  logic                   drain_reported;
  logic                   clear_sent;         // the head's CLEAR went out at the last edge
  logic [INTVS-1:0]       written;
  logic [INTV_W-1:0]      sweep_next;
  logic [3:0]             sweep_left;
  logic [BANKS-1:0][3:0]  sweep_pending;
  logic [1:0]             sweep_settle;

  // DONE REPORTS
  // Each bank reports its drains in order and its clears in order, so a report counts only when it
  // names the interval that the bank's next report of its kind must carry.
  logic [BANKS-1:0][INTV_W-1:0] drain_expected;
  logic [BANKS-1:0]       done_other;
  logic [BANKS-1:0]       done_drain;
  logic [BANKS-1:0]       done_sweep;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      done_other[b] = done_valid[b] & (done_op[b] != CMD_DRAIN);
      drain_expected[b] = drain_intv + INTV_W'(drains_done[b]) + INTV_W'(drain_reported);
      // A report of a drain cancelled after the bank sent it finds no open drain to count for.
      done_drain[b] = done_valid[b] & (done_op[b] == CMD_DRAIN) & (done_intv[b] == drain_expected[b])
                    & ({1'b0, drains_done[b]} + {2'd0, drain_reported} < {1'b0, drains_open});
      done_sweep[b] = done_valid[b] & (done_op[b] == CMD_SWEEP);
    end
  end

  // RETIRE
  // The head retires in the cycle after its CLEAR goes out, so that the CLEAR reaches every bank one edge
  // ahead of the new cmd_oldest. Each bank treats the interval's entries as dead from then on, and holds
  // the number's next interval back until its own clear has finished.
  logic                   retire_now;

  assign retire_now = clear_sent;

  // Parked stores leave at the edge that frees their interval, so STATUS shows both at once.
  assign retire_valid = retire_now;
  assign retire_intv = head;

  // CLOSE AND VERDICT
  logic [3:0]             closed_after_close;
  logic [3:0]             verified_after_close;
  logic                   open_after_close;
  logic                   early_valid_next;
  logic                   early_pass_next;
  logic [3:0]             closed_next;
  logic [3:0]             verified_next;
  logic                   fail_start;
  logic [INTV_W-1:0]      fail_first;
  logic                   verdict_apply;
  logic                   verdict_early;
  logic                   waiting;            // an interval waits for its verdict
  logic                   fail_ahead;
  logic                   ahead_next;

  always_comb begin
    closed_after_close = count_closed;
    verified_after_close = count_verified;
    open_after_close = open_valid;
    early_valid_next = early_valid;
    early_pass_next = early_pass;
    fail_start = 1'b0;
    fail_first = tail;
    ev_failed = 1'b0;

    // A held early verdict belongs to the interval that this close ends.
    if (port_close) begin
      open_after_close = (closed_total < 4'd7) | retire_now;
      early_valid_next = 1'b0;
      if (early_valid && early_pass) begin
        verified_after_close = count_verified + 4'd1;
      end else begin
        closed_after_close = count_closed + 4'd1;
      end
      if (early_valid && !early_pass) begin
        fail_start = 1'b1;
        ev_failed = 1'b1;
      end
    end

    closed_next = closed_after_close;
    verified_next = verified_after_close;
    ahead_next = ahead;
    fail_ahead = 1'b0;
    // The interval read ahead is the oldest one without a verdict, so the next verdict is its own.
    waiting = ahead | (closed_after_close != 4'd0);
    verdict_apply = verdict_valid & ~discarding & ~fail_start & waiting;
    verdict_early = verdict_valid & ~discarding & ~fail_start & ~waiting & ~early_valid_next;
    ev_verdict_discard = verdict_valid & (discarding | fail_start);
    ev_verdict_error = verdict_valid & ~discarding & ~fail_start & ~waiting & early_valid_next;

    if (verdict_apply) begin
      if (ahead) begin
        ahead_next = 1'b0;
        if (!verdict_pass) begin
          // It counts as closed until its sweep ends, as every swept interval does.
          closed_next = closed_after_close + 4'd1;
          fail_start = 1'b1;
          fail_ahead = 1'b1;
          fail_first = head + count_drain[INTV_W-1:0] - 3'd1;
          ev_failed = 1'b1;
        end
      end else if (verdict_pass) begin
        closed_next = closed_after_close - 4'd1;
        verified_next = verified_after_close + 4'd1;
      end else begin
        fail_start = 1'b1;
        fail_first = head + count_drain[INTV_W-1:0] + verified_after_close[INTV_W-1:0];
        ev_failed = 1'b1;
      end
    end

    if (verdict_early) begin
      early_valid_next = 1'b1;
      early_pass_next = verdict_pass;
    end
  end

  // SWEEP RANGE
  logic [3:0]             sweep_count;
  logic [INTVS-1:0]       sweep_range;

  assign sweep_count = closed_after_close + {3'd0, open_after_close} + {3'd0, fail_ahead};

  logic [INTVS-1:0][INTV_W-1:0] sweep_distance;

  always_comb begin
    for (int i = 0; i < INTVS; i++) begin
      sweep_distance[i] = i[INTV_W-1:0] - fail_first;
      sweep_range[i] = {1'b0, sweep_distance[i]} < sweep_count;
    end
  end

  // COMMAND CHOICE
  logic                   cmd_credit_ok;
  logic                   cmd_issue;
  logic                   issue_other;
  logic                   want_sweep;
  logic                   want_clear;
  logic [INTV_W-1:0]      clear_pointer;
  logic                   last_written;
  logic                   want_drain;
  logic                   drain_free;
  logic                   issue_sweep;
  logic                   issue_clear;
  logic                   issue_drain;
  logic                   want_ahead;
  logic                   issue_ahead;
  logic                   issue_cancel;
  logic                   sweep_finish;

  assign want_sweep = sweep_active & (sweep_left != 4'd0);
  // The clear may go out at the edge that takes the last write response, because a load taken from that
  // edge on may find the line in memory instead.
  assign clear_pointer = head;
  assign last_written = written[clear_pointer] | (written_valid & (written_intv == clear_pointer));
  assign want_clear = (count_drain != 4'd0) & last_written & ~clear_sent;
  // The next interval's drain goes to the banks while the write master still writes the one before, so
  // its first lines wait at the top when that one ends. A bank holds a line of the later interval until
  // the write master turns to it, and the commands behind that drain wait with it.
  assign drain_free = drains_open != 2'd2;
  // A drain goes out once its interval's close has been taken, because each bank holds it back until
  // the interval's stores that reached the bank are written. The registered counts come a cycle after
  // the close, so the closing store reaches its bank ahead of the drain.
  assign want_drain = (count_verified != 4'd0) & drain_free & drain_en;
  // The oldest closed interval is read ahead of its verdict once every older one has passed. A verdict
  // sampled in the same cycle goes first, and the drain follows in the next cycle by the rule above.
  assign want_ahead = ~ahead & (count_verified == 4'd0) & (count_closed != 4'd0) & drain_free & drain_en
                    & ~verdict_valid & ~fail_start & ~sweep_active;
  // CANCEL needs no queue slot and goes ahead of the sweeps, so each bank drops the drain first.
  assign issue_cancel = cancel_pending;
  assign issue_sweep = ~cancel_pending & cmd_credit_ok & want_sweep;
  assign issue_clear = ~cancel_pending & cmd_credit_ok & ~want_sweep & want_clear;
  assign issue_drain = ~cancel_pending & ~(cmd_credit_ok & (want_sweep | want_clear)) & want_drain;
  assign issue_ahead = ~cancel_pending & ~(cmd_credit_ok & (want_sweep | want_clear)) & ~want_drain & want_ahead;
  assign cmd_issue = issue_cancel | issue_sweep | issue_clear | issue_drain | issue_ahead;

  always_comb begin
    sweep_finish = sweep_active & (sweep_left == 4'd0) & ~swept_busy & ~swept_lines & (sweep_settle == 2'd0);
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_pending[b] != 4'd0) begin
        sweep_finish = 1'b0;
      end
    end
  end

  // COMMAND ROOM
  // Every sweep and clear ends in one done report from each bank, so those on their way to a bank are
  // counted from the reports and kept within its command queue. Drains have a queue of their own that
  // holds every drain that the drain count allows.
  logic [BANKS-1:0][3:0]  commands_open;
  logic [BANKS-1:0]       command_room;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      command_room[b] = commands_open[b] < 4'(CMD_QUEUE);
    end
  end

  assign cmd_credit_ok = &command_room;
  assign issue_other = issue_sweep | issue_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commands_open <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        commands_open[b] <= commands_open[b] + {3'd0, issue_other} - {3'd0, done_other[b]};
      end
    end
  end

  // ACCEPT RULE
  // A close may sit in the port register and another may be accepted at this edge, and each of them
  // needs a free interval to open before the next request can be granted.
  logic [1:0]             opens_needed;

  assign opens_needed = {1'b0, port_close} + {1'b0, accept_close};
  assign accept_ok = open_valid
                   & ~sweep_active
                   & ~fail_start
                   & ~(verdict_valid & ~verdict_pass)
                   & ~(chk_verdict_valid & ~chk_verdict_pass)
                   & ~(early_valid & ~early_pass & (port_close | accept_close))
                   & (free_count >= {2'd0, opens_needed});

  // INTERVAL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      count_drain <= '0;
      count_verified <= '0;
      count_closed <= '0;
      open_valid <= 1'b1;
      early_valid <= 1'b0;
      early_pass <= 1'b0;
      discarding <= 1'b0;
      written <= '0;
      ahead <= 1'b0;
      cancel_pending <= 1'b0;
      cancel_intv <= '0;
    end else begin
      ahead <= ahead_next | issue_ahead;
      if (fail_ahead) begin
        cancel_pending <= 1'b1;
        cancel_intv <= fail_first;
      end else if (issue_cancel) begin
        cancel_pending <= 1'b0;
      end

      early_valid <= early_valid_next;
      early_pass <= early_pass_next;

      if (fail_start) begin
        discarding <= 1'b1;
      end else if (port_ready) begin
        discarding <= 1'b0;
      end

      if (written_valid) begin
        written[written_intv] <= 1'b1;
      end

      count_verified <= verified_next - {3'd0, issue_drain};
      count_drain <= count_drain + {3'd0, issue_drain | issue_ahead} - {3'd0, retire_now} - {3'd0, fail_ahead};

      if (retire_now) begin
        head <= head + 3'd1;
        written[head] <= 1'b0;
      end

      // The swept intervals stay counted as closed until the sweep ends, then the failed one opens again.
      if (sweep_finish) begin
        count_closed <= '0;
        open_valid <= 1'b1;
      end else begin
        count_closed <= closed_next - {3'd0, issue_ahead};
        if (port_close) begin
          open_valid <= open_after_close;
        end else if (retire_now && !sweep_active) begin
          open_valid <= 1'b1;
        end
      end
    end
  end

  // DRAIN
  // Each bank reports its drains in command order, so its oldest unmatched report belongs to the
  // interval being written.
  logic [BANKS-1:0]       drain_seen;
  logic                   drain_report;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_seen[b] = drains_done[b] != 2'd0;
    end
  end

  // The parked stores follow the bank lines, so the bypass must have every report of the interval's stores.
  assign drain_report = (drains_open != 2'd0) & ~drain_reported & (&drain_seen) & intv_settled[drain_intv];
  assign drain_banks_done = drain_report;

  // The interval read ahead is always the youngest drain, so it is the one being written only while it
  // is the one drain open. Once sent, its drain is in progress, and a pass lets it finish whatever
  // drain_en does meanwhile.
  assign drain_go = (drains_open != 2'd0) & ~(ahead & (drains_open == 2'd1));

  // A failed interval read ahead leaves the drains. When an older drain stays open, the reports that
  // the failed one may have sent are taken off the counts. Otherwise the failed one was the interval
  // being written, and the write master forgets its reports too.
  logic                   older_stays;
  logic [1:0]             older_room;

  assign older_stays = (drains_open == 2'd2) & ~drain_issued;
  assign older_room = (drain_reported | drain_report) ? 2'd0 : 2'd1;
  assign drain_cancel = fail_ahead & ~older_stays;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drains_open <= '0;
      drains_done <= '0;
      drain_intv <= '0;
      drain_reported <= 1'b0;
    end else begin
      drains_open <= drains_open + {1'b0, issue_drain | issue_ahead} - {1'b0, drain_issued} - {1'b0, fail_ahead};
      for (int b = 0; b < BANKS; b++) begin
        if (drain_cancel) begin
          drains_done[b] <= '0;
        end else if (fail_ahead) begin
          drains_done[b] <= (drains_done[b] + {1'b0, done_drain[b]} - {1'b0, drain_report} > older_room)
                          ? older_room
                          : drains_done[b] + {1'b0, done_drain[b]} - {1'b0, drain_report};
        end else begin
          drains_done[b] <= drains_done[b] + {1'b0, done_drain[b]} - {1'b0, drain_report};
        end
      end
      if (drain_report) begin
        drain_reported <= 1'b1;
      end
      if (drain_issued || drain_cancel) begin
        drain_reported <= 1'b0;
      end
      if (drain_issued) begin
        drain_intv <= drain_intv + 3'd1;
      end
    end
  end

  // CLEAR AND RETIRE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_sent <= 1'b0;
      ev_passed <= 1'b0;
    end else begin
      clear_sent <= issue_clear;
      ev_passed <= retire_now;
    end
  end

  // SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_valid <= 1'b0;
      sweep_mask <= '0;
      sweep_next <= '0;
      sweep_left <= '0;
      sweep_settle <= '0;
      sweep_pending <= '0;
    end else begin
      sweep_valid <= fail_start;
      if (fail_start) begin
        sweep_active <= 1'b1;
        sweep_mask <= sweep_range;
        sweep_next <= fail_first;
        sweep_left <= sweep_count;
        sweep_settle <= 2'd3;
      end else begin
        if (sweep_finish) begin
          sweep_active <= 1'b0;
        end
        if (sweep_settle != 2'd0) begin
          sweep_settle <= sweep_settle - 2'd1;
        end
        if (issue_sweep) begin
          sweep_next <= sweep_next + 3'd1;
          sweep_left <= sweep_left - 4'd1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        sweep_pending[b] <= sweep_pending[b] + {3'd0, issue_sweep} - {3'd0, done_sweep[b]};
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_op <= CMD_DRAIN;
      cmd_intv <= '0;
    end else begin
      cmd_valid <= cmd_issue;
      if (issue_cancel) begin
        cmd_op <= CMD_CANCEL;
        cmd_intv <= cancel_intv;
      end else if (issue_sweep) begin
        cmd_op <= CMD_SWEEP;
        cmd_intv <= sweep_next;
      end else if (issue_clear) begin
        cmd_op <= CMD_CLEAR;
        cmd_intv <= clear_pointer;
      end else if (issue_drain || issue_ahead) begin
        cmd_op <= CMD_DRAIN;
        cmd_intv <= drain_pointer;
      end
    end
  end

  // STATUS
  assign cmd_oldest = head;
  assign no_open = ~open_valid | sweep_active;
  assign in_use = closed_total + {3'd0, open_valid};

endmodule
