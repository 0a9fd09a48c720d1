// Reset synchronizer with asynchronous assertion and two-flop release.
module stq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // TEST BYPASS
  // A kit mux selects the port reset in test_mode, so synthesis cannot rebuild it from gates that
  // could glitch the reset.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
