// Test mode held high on stq_top, bound into the testbench so that it stays as it is.
module stq_test_mode;

  // With scan_en low this is the scan capture mode: the design runs on its functional paths, and every
  // reset synchronizer and reset stage passes rst_n straight through.
  initial begin
    if ($test$plusargs("test_mode")) begin
      force stq_tb.dut.test_mode = 1'b1;
    end
  end

endmodule

bind stq_tb stq_test_mode u_test_mode ();
