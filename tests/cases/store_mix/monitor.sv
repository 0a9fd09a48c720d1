// Request rate, drain and load latency of a store mix trace at the ports of stq_top, bound into the testbench.
module stq_case_store_mix;
  import stq_tb_pkg::*;

  localparam int WARMUP = 2;            // intervals before the measured ones, as in generate.py
  localparam int MEASURED = 24;
  localparam int RATE_GOAL_PERMILLE = 999;
  localparam real DRAIN_GOAL = 2.0;

  int          pct;
  bit          enabled;
  bit          judged;
  int          edges;
  int          closes;
  int          offered;                 // cycles of the measured intervals with a request offered
  int          taken;
  int          loads;
  int          latency_min;
  int          latency_max;
  int          accept_edge[$];
  bit          accept_counted[$];       // taken within the trace's intervals
  int          parked_max;              // STATUS.parked over the reads
  int          status_reads;

  initial begin
    enabled = $value$plusargs("store_mix=%d", pct);
    judged = 0;
    edges = 0;
    closes = 0;
    offered = 0;
    taken = 0;
    loads = 0;
    latency_min = 1000000;
    latency_max = -1;
    parked_max = 0;
    status_reads = 0;
  end

  // REQUESTS AND ANSWERS
  always @(posedge stq_tb.clk) begin
    if (enabled && stq_tb.rst_n === 1'b1 && stq_tb.armed && !stq_tb.scramble) begin
      edges++;
      if (closes >= WARMUP && closes < WARMUP + MEASURED && stq_tb.core_req_valid === 1'b1) begin
        offered++;
        if (stq_tb.core_req_ready === 1'b1)
          taken++;
      end
      if (stq_tb.core_req_valid === 1'b1 && stq_tb.core_req_ready === 1'b1) begin
        if (!stq_tb.core_req_store) begin
          accept_edge.push_back(edges);
          accept_counted.push_back(closes < WARMUP + MEASURED);
        end
        if (stq_tb.core_req_close)
          closes++;
      end

      if (stq_tb.core_rsp_valid === 1'b1 && accept_edge.size() > 0) begin
        int latency;
        latency = edges - accept_edge.pop_front() - 1;
        if (accept_counted.pop_front()) begin
          loads++;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end

      if (!judged && stq_tb.model.intervals.size() >= WARMUP + MEASURED
          && stq_tb.model.intervals[WARMUP + MEASURED - 1].written)
        judge();
    end
  end

  // STATUS READS
  // The model counts an interval's entries as possibly still in their sets from its last write response until it
  // learns that the interval is free, and a store that may find its set full stops the run. Reading STATUS
  // without pause while the trace runs lets the model learn it. The reads end with the last measured close,
  // ahead of the testbench's own reads at the end of the trace.
  initial begin
    if (enabled) begin
      bit [31:0] status;
      @(posedge stq_tb.clk iff (stq_tb.rst_n === 1'b1 && stq_tb.core_req_valid === 1'b1
                                && stq_tb.core_req_ready === 1'b1));
      while (closes < WARMUP + MEASURED) begin
        stq_tb.status_read(status);
        status_reads++;
        if (int'(status[12:9]) > parked_max)
          parked_max = int'(status[12:9]);
      end
    end
  end

  // VERDICT
  // The drain figure is that of the testbench's workload run, over the measured intervals: the cycles from the
  // start of each drain to its last write, over the lines written.
  task automatic judge();
    int drain_cycles;
    int drain_lines;
    real rate;
    real drain;
    string latency;
    judged = 1;
    drain_cycles = 0;
    drain_lines = 0;
    for (int id = WARMUP; id < WARMUP + MEASURED; id++) begin
      stq_tb_interval interval;
      interval = stq_tb.model.intervals[id];
      drain_cycles += interval.last_write_cycle - interval.drain_start_cycle + 1;
      drain_lines += interval.writes_issued;
    end
    rate = offered == 0 ? 0.0 : 100.0 * taken / offered;
    drain = drain_lines == 0 ? 0.0 : 1.0 * drain_cycles / drain_lines;
    latency = loads == 0 ? "none (no loads)" : $sformatf("%0d..%0d", latency_min, latency_max);
    $display("store mix %0d%%: request rate %0.2f%%, drain %0.2f cycles/line, load latency %0s", pct, rate, drain,
             latency);
    $display("store mix %0d%%: %0d of %0d requests taken over %0d intervals after %0d, %0d lines drained, %0d loads answered, %0d STATUS reads, parked at most %0d",
             pct, taken, offered, MEASURED, WARMUP, drain_lines, loads, status_reads, parked_max);
    if (offered == 0 || taken * 1000 < offered * RATE_GOAL_PERMILLE)
      $error("store mix %0d%%: request rate %0.2f%% below 99.9%%", pct, rate);
    if (drain_lines == 0 || drain > DRAIN_GOAL)
      $error("store mix %0d%%: drain %0.2f cycles per line above 2.0", pct, drain);
    if (pct < 100 && loads == 0)
      $error("store mix %0d%%: no load answered", pct);
    if (loads > 0 && (latency_min != 8 || latency_max != 8))
      $error("store mix %0d%%: load latency %0d..%0d, not 8", pct, latency_min, latency_max);
    if (parked_max > 0)
      $error("store mix %0d%%: STATUS shows %0d parked stores, which the trace must never cause", pct, parked_max);
  endtask

  final
    if (enabled && !judged)
      $error("store mix %0d%%: the run ended before the measured intervals were written", pct);

endmodule

bind stq_tb stq_case_store_mix u_store_mix ();
