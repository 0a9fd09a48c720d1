// Pipelined stage of the synchronized core reset for one region of the top.
module stq_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // TEST BYPASS
  // A kit mux passes the incoming reset in test_mode, as in the reset synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
