// Start value of bank 1's drain queue count, bound into the testbench so that it stays as it is.
module stq_start_count;

  int value;

  // The value is written 1 ns in, after rst_n has fallen, as a power-up value would stand.
  initial begin
    if ($value$plusargs("drain_count_start=%d", value)) begin
      #1;
      stq_tb.dut.u_bank1.u_in.drain_count = 3'(value);
    end
  end

endmodule

bind stq_tb stq_start_count u_start_count ();
