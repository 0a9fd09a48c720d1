module stq_tb_checker (
  input  logic clk,
  input  logic rst_n,
  input  logic core_req_valid,
  input  logic core_req_ready,
  input  logic core_req_close,
  output logic chk_verdict_valid,
  output logic chk_verdict_pass
);

  // AUTOMATIC VERDICTS
  bit automatic_mode;
  int fail_percent;
  int delay_min;
  int delay_max;
  int pending;                          // closed intervals still owed a verdict
  bit after_fail;                       // closes taken before core_req_ready falls belong to the sweep
  bit waiting;
  int wait_left;

  // DIRECTED VERDICTS
  bit directed[$];

  int sent_pass;
  int sent_fail;

  initial begin
    chk_verdict_valid = 0;
    chk_verdict_pass = 0;
    automatic_mode = 0;
    fail_percent = 0;
    delay_min = 1;
    delay_max = 12;
    pending = 0;
    after_fail = 0;
    waiting = 0;
    wait_left = 0;
    sent_pass = 0;
    sent_fail = 0;
  end

  task automatic send(bit pass);
    directed.push_back(pass);
    while (directed.size() != 0)
      @(posedge clk);
  endtask

  task automatic configure(bit on, int fail_pct, int min_delay, int max_delay);
    automatic_mode = on;
    fail_percent = fail_pct;
    delay_min = min_delay;
    delay_max = max_delay;
  endtask

  function automatic void forget();
    pending = 0;
    waiting = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_verdict_valid <= 0;
      chk_verdict_pass <= 0;
      pending = 0;
      after_fail = 0;
      waiting = 0;
      directed.delete();
    end
    else begin
      bit closing;
      bit failing;
      closing = core_req_valid === 1'b1 && core_req_ready === 1'b1 && core_req_close === 1'b1;
      failing = chk_verdict_valid === 1'b1 && chk_verdict_pass === 1'b0;

      // a failed verdict sweeps every interval that still waits, and any closed before the port stalls
      if (core_req_ready === 1'b0)
        after_fail = 0;
      if (failing && automatic_mode) begin
        pending = 0;
        after_fail = 1;
      end
      else if (closing && !after_fail)
        pending++;

      chk_verdict_valid <= 0;
      if (directed.size() > 0) begin
        chk_verdict_valid <= 1;
        chk_verdict_pass <= directed[0];
        if (directed[0])
          sent_pass++;
        else
          sent_fail++;
        void'(directed.pop_front());
      end
      else if (automatic_mode && pending > 0) begin
        if (!waiting) begin
          waiting = 1;
          wait_left = delay_min + ($urandom() % (delay_max - delay_min + 1));
        end
        if (wait_left > 0)
          wait_left--;
        else begin
          bit pass;
          pass = ($urandom() % 100) >= fail_percent;
          waiting = 0;
          pending--;
          chk_verdict_valid <= 1;
          chk_verdict_pass <= pass;
          if (pass)
            sent_pass++;
          else
            sent_fail++;
        end
      end
    end
  end

endmodule
