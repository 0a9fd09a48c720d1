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
