// Core port waits after the first verdict, bound into the testbench so that it stays as it is.
module stq_case_stall_free;

  int requests;
  int taken;
  int cycles;

  // Given +stall_free_requests=N, the N requests that follow the first verdict after reset must each be taken
  // in the first cycle in which the core pair offers it.
  initial begin
    if ($value$plusargs("stall_free_requests=%d", requests)) begin
      @(posedge stq_tb.clk iff (stq_tb.rst_n === 1'b1 && !stq_tb.scramble && stq_tb.chk_verdict_valid === 1'b1));
      taken = 0;
      cycles = 0;
      while (taken < requests) begin
        @(posedge stq_tb.clk);
        cycles++;
        if (stq_tb.core_req_valid === 1'b1 && stq_tb.core_req_ready === 1'b1)
          taken++;
        else if (stq_tb.core_req_valid === 1'b1)
          $error("stall free: request %0d after the verdict waits, %0d cycles after the verdict", taken + 1, cycles);
      end
      $display("stall free: %0d requests after the verdict taken in %0d cycles", requests, cycles);
    end
  end

endmodule

bind stq_tb stq_case_stall_free u_stall_free ();
