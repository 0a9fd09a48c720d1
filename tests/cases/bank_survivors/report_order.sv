// Order of drain lines and done reports at the ports of every bank, bound into stq_bank.
module stq_bank_report_order
  import stq_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              cmd_valid,
  input logic [1:0]        cmd_op,
  input logic [INTV_W-1:0] cmd_intv,
  input logic              cmd_drn_ready,
  input logic              drn_valid,
  input logic [INTV_W-1:0] drn_intv,
  input logic              done_valid,
  input logic [1:0]        done_op,
  input logic [INTV_W-1:0] done_intv
);

  logic [INTVS-1:0] reported;         // DRAIN(k) has reported done
  logic             held;             // the line in drn_* was not taken at the last edge
  logic             loaded;
  logic             report;

  // Each edge reads the values that the edge before loaded. A line is loaded into drn_* wherever drn_valid
  // is high and the line before was taken or absent. The report of DRAIN(k) must come at a later edge than
  // every line of k, so no line of k may be loaded at the edge of the report or after it, until the bank's
  // port register samples the next DRAIN(k).
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reported = '0;
      held = 1'b0;
    end else begin
      loaded = drn_valid === 1'b1 && !held;
      report = done_valid === 1'b1 && done_op == CMD_DRAIN;
      if (loaded && reported[drn_intv])
        $error("a line of interval %0d entered drn_* after the done report of its DRAIN", drn_intv);
      else if (loaded && report && done_intv == drn_intv)
        $error("a line of interval %0d entered drn_* at the edge of the done report of its DRAIN", drn_intv);
      if (report)
        reported[done_intv] = 1'b1;
      if (cmd_valid === 1'b1 && cmd_op == CMD_DRAIN)
        reported[cmd_intv] = 1'b0;
      held = drn_valid === 1'b1 && cmd_drn_ready !== 1'b1;
    end
  end

endmodule

bind stq_bank stq_bank_report_order u_report_order (.*);
