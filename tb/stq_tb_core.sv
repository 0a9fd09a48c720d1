module stq_tb_core
  import stq_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        core_req_valid,
  input  logic        core_req_ready,
  output logic        core_req_store,
  output logic [31:0] core_req_addr,
  output logic [31:0] core_req_data,
  output logic [3:0]  core_req_strb,
  output logic        core_req_close,
  input  logic        core_close_req
);

  request_t queue[$];
  request_t current;
  request_t next;
  bit       presenting;
  bit       have_next;
  int       gap_left;

  // CLOSE RULE STATE
  bit seen;                             // core_close_req seen high in the open interval
  int after_seen;                       // requests accepted since then
  int allowance;                        // requests allowed after it, the last one closing
  int forced_closes;

  // OFFERED LOAD
  longint unsigned offered_cycles;
  longint unsigned accepted_requests;

  initial begin
    core_req_valid = 0;
    core_req_store = 0;
    core_req_addr = 0;
    core_req_data = 0;
    core_req_strb = 0;
    core_req_close = 0;
    presenting = 0;
    have_next = 0;
    gap_left = 0;
    seen = 0;
    after_seen = 0;
    allowance = 4;
    forced_closes = 0;
    offered_cycles = 0;
    accepted_requests = 0;
  end

  task automatic push(request_t request);
    queue.push_back(request);
  endtask

  function automatic int pending();
    return queue.size() + (presenting ? 1 : 0) + (have_next ? 1 : 0);
  endfunction

  function automatic void flush();
    queue.delete();
  endfunction

  task automatic wait_idle(int limit = 100000);
    int cycles;
    cycles = 0;
    while (pending() != 0) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) begin
        $display("BENCH FAIL core driver still has %0d requests after %0d cycles", pending(), limit);
        $finish;
      end
    end
  endtask

  task automatic present(request_t request);
    current = request;
    // an open interval that has seen core_close_req ends within its allowance
    if (seen && after_seen + 1 >= allowance && !request.close) begin
      current.close = 1;
      forced_closes++;
    end
    presenting = 1;
    core_req_valid <= 1;
    core_req_store <= current.store;
    core_req_addr <= current.addr;
    core_req_data <= current.data;
    core_req_strb <= current.strb;
    core_req_close <= current.close;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      presenting = 0;
      have_next = 0;
      gap_left = 0;
      seen = 0;
      after_seen = 0;
      allowance = 4;
      core_req_valid <= 0;
      core_req_close <= 0;
    end
    else begin
      bit accepted;
      accepted = presenting && core_req_ready === 1'b1;
      if (presenting)
        offered_cycles++;

      // close rule
      if (core_close_req === 1'b1 && !seen) begin
        seen = 1;
        after_seen = 0;
        allowance = 1 + ($urandom() % 4);
        if (presenting && !current.close && allowance < 2)
          allowance = 2;
      end
      if (accepted) begin
        accepted_requests++;
        if (seen)
          after_seen++;
        if (current.close) begin
          seen = 0;
          after_seen = 0;
        end
        presenting = 0;
        core_req_valid <= 0;
      end

      // next request
      if (!presenting) begin
        if (!have_next && queue.size() > 0) begin
          next = queue.pop_front();
          have_next = 1;
          gap_left = next.gap;
        end
        if (have_next) begin
          if (gap_left > 0)
            gap_left--;
          else begin
            have_next = 0;
            present(next);
          end
        end
      end
    end
  end

endmodule
