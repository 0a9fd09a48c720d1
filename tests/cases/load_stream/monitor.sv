// Drain of an interval under a stream of loads to its bank, at the ports of stq_top, bound into the testbench.
module stq_case_load_stream;
  import stq_tb_pkg::*;

  int          bound;                   // cycles from the pass by which every line must be written
  bit          enabled;
  bit          closed;
  bit          passed;
  bit          judged;
  int          edges;
  int          bank;
  int          lines;
  int          written;
  int          pass_edge;
  int          last_write_edge;
  int          last_offer_edge;         // last edge at which a load was offered
  bit          lines_left [bit [27:0]];

  // Stream figures from the pass to the bound
  int          loads_taken;
  int          loads_answered;          // every load up to the bound
  int          ready_low;               // cycles with a load offered and not taken
  int          idle;                    // cycles with no request offered
  int          latency_min;
  int          latency_max;
  int          accept_edge[$];

  initial begin
    enabled = $value$plusargs("load_stream_bound=%d", bound);
    closed = 0;
    passed = 0;
    judged = 0;
    edges = 0;
    bank = -1;
    lines = 0;
    written = 0;
    pass_edge = 0;
    last_write_edge = 0;
    last_offer_edge = 0;
    loads_taken = 0;
    loads_answered = 0;
    ready_low = 0;
    idle = 0;
    latency_min = 1000000;
    latency_max = -1;
  end

  // REQUESTS, WRITES AND ANSWERS
  // Each edge reads what the cycle before it drove, as the testbench does.
  always @(posedge stq_tb.clk) begin
    if (enabled && stq_tb.rst_n === 1'b1 && stq_tb.armed && !stq_tb.scramble) begin
      edges++;
      if (stq_tb.core_req_valid === 1'b1 && stq_tb.core_req_store === 1'b0)
        last_offer_edge = edges;
      if (stq_tb.core_req_valid === 1'b1 && stq_tb.core_req_ready === 1'b1) begin
        if (!closed && stq_tb.core_req_store) begin
          if (bank < 0)
            bank = bank_of(stq_tb.core_req_addr);
          if (bank_of(stq_tb.core_req_addr) != bank)
            $error("load stream: store to %h is not in bank %0d", stq_tb.core_req_addr, bank);
          if (!lines_left.exists(stq_tb.core_req_addr[31:4]))
            lines++;
          lines_left[stq_tb.core_req_addr[31:4]] = 1;
        end
        if (!stq_tb.core_req_store)
          accept_edge.push_back(edges);
        if (passed && !judged && !stq_tb.core_req_store)
          loads_taken++;
        if (stq_tb.core_req_close)
          closed = 1;
      end
      else if (passed && !judged && stq_tb.core_req_valid === 1'b1)
        ready_low++;
      else if (passed && !judged)
        idle++;

      if (stq_tb.chk_verdict_valid === 1'b1 && stq_tb.chk_verdict_pass === 1'b1 && closed && !passed) begin
        passed = 1;
        pass_edge = edges;
      end

      if (stq_tb.m_axi_awvalid === 1'b1 && stq_tb.m_axi_awready === 1'b1
          && lines_left.exists(stq_tb.m_axi_awaddr[31:4])) begin
        lines_left.delete(stq_tb.m_axi_awaddr[31:4]);
        written++;
        last_write_edge = edges;
      end

      if (stq_tb.core_rsp_valid === 1'b1 && accept_edge.size() > 0) begin
        int latency;
        latency = edges - accept_edge.pop_front() - 1;
        if (!judged)
          loads_answered++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != 8)
          $error("load stream: a load answered after %0d cycles", latency);
      end

      if (passed && !judged && edges == pass_edge + bound)
        judge();
    end
  end

  // VERDICT
  // Every line must be written within the bound while the stream goes on, so a load must still be offered at the
  // bound's edge or in one of the two cycles before it, which allows for a bresp step of the trace.
  task automatic judge();
    judged = 1;
    if (written == lines)
      $display("load stream bank %0d: %0d of %0d lines written, the last %0d cycles after the pass", bank, written,
               lines, last_write_edge - pass_edge);
    else
      $display("load stream bank %0d: %0d of %0d lines written %0d cycles after the pass", bank, written, lines,
               bound);
    $display("load stream bank %0d: %0d loads taken in those %0d cycles, %0d cycles with ready low, %0d without a request; %0d loads answered in %0d..%0d cycles",
             bank, loads_taken, bound, ready_low, idle, loads_answered, latency_min, latency_max);
    if (lines == 0)
      $error("load stream: no store was taken before the close");
    else if (written != lines)
      $error("load stream: %0d of the %0d lines of bank %0d not written %0d cycles after the pass", lines - written,
             lines, bank, bound);
    if (edges - last_offer_edge > 2)
      $error("load stream: the loads ended before the bound");
  endtask

  final
    if (enabled && !judged)
      $error("load stream: the run ended %0s", passed ? "before the bound" : "with no pass");

endmodule

bind stq_tb stq_case_load_stream u_load_stream ();
