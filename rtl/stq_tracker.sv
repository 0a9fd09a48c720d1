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
  input  logic                   drain_issued,       // every write of the draining interval is issued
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
  logic [1:0]             drains_open;        // drains sent whose writes are not all issued
  logic [BANKS-1:0][1:0]  drains_done;        // done reports not yet matched to the interval being written
  logic                   drain_reported;
  logic [3:0]             clears_open;        // clears sent whose interval has not retired
  logic [BANKS-1:0][3:0]  clears_done;        // clear reports not yet matched to a retirement
  logic [INTVS-1:0]       written;
  logic [INTV_W-1:0]      sweep_next;
  logic [3:0]             sweep_left;
  logic [BANKS-1:0][3:0]  sweep_pending;
  logic [1:0]             sweep_settle;

  // DONE REPORTS
  // Each bank reports its drains in order and its clears in order, so a report counts only when it
  // names the interval that the bank's next report of its kind must carry.
  logic [BANKS-1:0][INTV_W-1:0] drain_expected;
  logic [BANKS-1:0][INTV_W-1:0] clear_expected;
  logic [BANKS-1:0]       done_other;
  logic [BANKS-1:0]       done_drain;
  logic [BANKS-1:0]       done_clear;
  logic [BANKS-1:0]       done_sweep;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      done_other[b] = done_valid[b] & (done_op[b] != CMD_DRAIN);
      drain_expected[b] = drain_intv + INTV_W'(drains_done[b]) + INTV_W'(drain_reported);
      clear_expected[b] = head + clears_done[b][INTV_W-1:0];
      done_drain[b] = done_valid[b] & (done_op[b] == CMD_DRAIN) & (done_intv[b] == drain_expected[b]);
      done_clear[b] = done_valid[b] & (done_op[b] == CMD_CLEAR) & (done_intv[b] == clear_expected[b]);
      done_sweep[b] = done_valid[b] & (done_op[b] == CMD_SWEEP);
    end
  end

  // RETIRE
  // Each bank reports its clears in command order, so the head retires once every bank has reported
  // one more clear.
  logic                   retire_now;
  logic [BANKS-1:0]       clear_seen;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_seen[b] = clears_done[b] != 4'd0;
    end
  end

  assign retire_now = (clears_open != 4'd0) & (&clear_seen);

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
    verdict_apply = verdict_valid & ~discarding & ~fail_start & (closed_after_close != 4'd0);
    verdict_early = verdict_valid & ~discarding & ~fail_start & (closed_after_close == 4'd0) & ~early_valid_next;
    ev_verdict_discard = verdict_valid & (discarding | fail_start);
    ev_verdict_error = verdict_valid & ~discarding & ~fail_start & (closed_after_close == 4'd0) & early_valid_next;

    if (verdict_apply) begin
      if (verdict_pass) begin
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

  assign sweep_count = closed_after_close + {3'd0, open_after_close};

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
  logic                   sweep_finish;

  assign want_sweep = sweep_active & (sweep_left != 4'd0);
  // The clear may go out at the edge that takes the last write response, because a load taken from that
  // edge on may find the line in memory instead. Clears of later intervals follow without waiting for the
  // reports, because each bank works its commands in order.
  assign clear_pointer = head + clears_open[INTV_W-1:0];
  assign last_written = written[clear_pointer] | (written_valid & (written_intv == clear_pointer));
  assign want_clear = (count_drain > clears_open) & last_written;
  // The next interval's drain goes to the banks while the write master still writes the one before, so
  // its first lines wait at the top when that one ends. A bank holds a line of the later interval until
  // the write master turns to it, and the commands behind that drain wait with it.
  assign drain_free = drains_open != 2'd2;
  // The registered count is used, so that a closing store taken at the edge that verifies its interval
  // is already in the settled flags when the drain is decided.
  assign want_drain = (count_verified != 4'd0) & drain_free & drain_en & intv_settled[drain_pointer];
  assign issue_sweep = cmd_credit_ok & want_sweep;
  assign issue_clear = cmd_credit_ok & ~want_sweep & want_clear;
  assign issue_drain = ~(cmd_credit_ok & (want_sweep | want_clear)) & want_drain;
  assign cmd_issue = issue_sweep | issue_clear | issue_drain;

  always_comb begin
    sweep_finish = sweep_active & (sweep_left == 4'd0) & ~swept_busy & (sweep_settle == 2'd0);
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
    end else begin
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
      count_drain <= count_drain + {3'd0, issue_drain} - {3'd0, retire_now};

      if (retire_now) begin
        head <= head + 3'd1;
        written[head] <= 1'b0;
      end

      // The swept intervals stay counted as closed until the sweep ends, then the failed one opens again.
      if (sweep_finish) begin
        count_closed <= '0;
        open_valid <= 1'b1;
      end else begin
        count_closed <= closed_next;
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

  assign drain_report = (drains_open != 2'd0) & ~drain_reported & (&drain_seen);
  assign drain_banks_done = drain_report;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drains_open <= '0;
      drains_done <= '0;
      drain_intv <= '0;
      drain_reported <= 1'b0;
    end else begin
      drains_open <= drains_open + {1'b0, issue_drain} - {1'b0, drain_issued};
      for (int b = 0; b < BANKS; b++) begin
        drains_done[b] <= drains_done[b] + {1'b0, done_drain[b]} - {1'b0, drain_report};
      end
      if (drain_report) begin
        drain_reported <= 1'b1;
      end
      if (drain_issued) begin
        drain_reported <= 1'b0;
        drain_intv <= drain_intv + 3'd1;
      end
    end
  end

  // CLEAR AND RETIRE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clears_open <= '0;
      clears_done <= '0;
      ev_passed <= 1'b0;
    end else begin
      ev_passed <= retire_now;
      clears_open <= clears_open + {3'd0, issue_clear} - {3'd0, retire_now};
      for (int b = 0; b < BANKS; b++) begin
        clears_done[b] <= clears_done[b] + {3'd0, done_clear[b]} - {3'd0, retire_now};
      end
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
      if (issue_sweep) begin
        cmd_op <= CMD_SWEEP;
        cmd_intv <= sweep_next;
      end else if (issue_clear) begin
        cmd_op <= CMD_CLEAR;
        cmd_intv <= clear_pointer;
      end else if (issue_drain) begin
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
