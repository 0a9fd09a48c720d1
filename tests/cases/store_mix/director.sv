// Checker and memory of the load stream and store mix cases, bound into the testbench so that it stays as it is.
module stq_case_steady_director;

  int ready_pct;

  // The traces run holds the write responses and sends a verdict only once every request before it is taken, so
  // a long stream would pause at each close. Given +steady_partners, from the first request taken the checker
  // passes each interval two cycles after its close, and the AXI4 slave is always ready and answers each write
  // in the next cycle. The released count goes far below zero, so that a bresp step of the trace waits for no
  // response and only holds the replay until the requests before it are taken. +steady_ready_pct=N gives
  // AWREADY and WREADY in N% of cycles instead, for a slow memory.
  initial begin
    ready_pct = 100;
    void'($value$plusargs("steady_ready_pct=%d", ready_pct));
    if ($test$plusargs("steady_partners")) begin
      @(posedge stq_tb.clk iff (stq_tb.rst_n === 1'b1 && stq_tb.core_req_valid === 1'b1
                                && stq_tb.core_req_ready === 1'b1));
      stq_tb.u_checker.configure(1, 0, 1, 1);
      stq_tb.u_axi.configure(ready_pct, ready_pct, 0, 0, 0);
      stq_tb.u_axi.hold_responses = 0;
      stq_tb.u_axi.responses_released = -(1 << 30);
      $display("steady partners: pass two cycles after each close, AWREADY and WREADY in %0d%% of cycles", ready_pct);
    end
  end

endmodule

bind stq_tb stq_case_steady_director u_steady_director ();
