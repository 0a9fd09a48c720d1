// Shifts a random pattern through every scan chain of a routed netlist and checks its arrival.
`timescale 1ns/1ps
module scan_shift_tb;

`include "chains.svh"

  localparam real PERIOD = 40.0;       // 25 MHz shift clock
  localparam int  COMPARED = 64;       // bits checked at each scan output

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs stay open: with scan_en high no flip-flop loads its data pin, and the
  // clock gates pass the clock through their test enable.
`ifdef SCAN_TOP
  stq_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (clk),
    .hresetn   (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  stq_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest;
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      if (LENGTH[chain] < 1) begin
        $error("chain %0d has no flip-flop", chain);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(1'($urandom));
      scan_in[chain] = sent[chain][0];
    end

    // The bit driven before edge k leaves the last of L flip-flops after edge k + L - 1.
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][first] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $display("chain %0d: bit %0d reads %b at cycle %0d, sent %b", chain, first, scan_out[chain], cycle,
                       sent[chain][first]);
            end
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong", chain, LENGTH[chain], mismatches[chain],
               compared[chain]);
      if (mismatches[chain] != 0 || compared[chain] != COMPARED) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan shift: FAIL (%0d chains)", failed_chains);
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
