`timescale 1ns/1ps
module stq_rate_checker
  import stq_rate_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_req_valid,
  input  logic core_req_ready,
  input  logic core_req_close,
  output logic chk_verdict_valid,
  output logic chk_verdict_pass
);

  stq_rate_random random;
  logic [1:0]     delay;                // cycles from the close to its verdict, drawn ahead of the close
  logic           scheduled;
  int             due[$];               // edges that sample a verdict
  int             edges;

  initial
    random = new(1);

  // Called before rst_n falls, so that the reset draws the first delay of the seed
  function automatic void prepare(int seed);
    random = new(64'(seed) * 7919 + 17);
  endfunction

  // A verdict with no delay is sampled at the edge that takes the close, so it is driven while the close is
  // offered with core_req_ready high, which comes from a register.
  assign chk_verdict_valid = scheduled || (delay == 0 && core_req_valid && core_req_ready && core_req_close);
  assign chk_verdict_pass = 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scheduled <= 0;
      delay <= 2'(random.below(3));
      due.delete();
      edges = 0;
    end
    else begin
      edges++;
      if (core_req_valid && core_req_ready && core_req_close) begin
        if (delay != 0)
          due.push_back(edges + int'(delay));
        delay <= 2'(random.below(3));
      end
      if (due.size() > 0 && due[0] == edges + 1) begin
        void'(due.pop_front());
        scheduled <= 1;
      end
      else
        scheduled <= 0;
    end

endmodule
