// Failed verdict in mid-traffic for the sweep traces, bound into the testbench so that it stays as it is.
module stq_probe_director;

  int after;

  // The traces run sends its verdicts only once every request before them is taken, so a sweep would never meet
  // a load. Given +probe_fail_after=N, a fail goes to the checker model after the Nth request that follows each
  // close, while the trace still offers loads.
  initial begin
    if ($value$plusargs("probe_fail_after=%d", after)) begin
      forever begin
        @(posedge stq_tb.clk iff (stq_tb.core_req_valid && stq_tb.core_req_ready && stq_tb.core_req_close));
        repeat (after)
          @(posedge stq_tb.clk iff (stq_tb.core_req_valid && stq_tb.core_req_ready));
        $display("probe fail sent after %0d requests that follow a close", after);
        stq_tb.u_checker.send(1'b0);
      end
    end
  end

endmodule

bind stq_tb stq_probe_director u_probe_director ();
