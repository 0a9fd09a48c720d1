module stq_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  // BEHAVIOUR
  int  aw_ready_percent;                // chance of AWREADY in a cycle
  int  w_ready_percent;
  int  response_delay_min;              // cycles from a complete write to its response
  int  response_delay_max;
  int  error_percent;
  int  errors_to_inject;                // next writes answered SLVERR, before the random ones
  int  error_write;                     // the one write, by its count in writes, answered SLVERR
  bit  hold_w;                          // WREADY held low
  bit  hold_responses;                  // responses held back
  int  responses_released;              // responses let through while held

  byte unsigned memory [bit [31:0]];

  // PENDING WRITES
  bit [31:0]  addresses[$];
  bit [127:0] beats[$];
  bit [15:0]  strobes[$];
  int         response_due[$];
  bit [1:0]   response_code[$];
  int         cycle;
  int         writes;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    response_delay_min = 0;
    response_delay_max = 3;
    error_percent = 0;
    errors_to_inject = 0;
    error_write = -1;
    hold_w = 0;
    hold_responses = 0;
    responses_released = 0;
    cycle = 0;
    writes = 0;
  end

  task automatic configure(int aw_pct, int w_pct, int delay_min, int delay_max, int err_pct);
    aw_ready_percent = aw_pct;
    w_ready_percent = w_pct;
    response_delay_min = delay_min;
    response_delay_max = delay_max;
    error_percent = err_pct;
  endtask

  function automatic int pending_responses();
    return response_due.size();
  endfunction

  function automatic bit chance(int percent);
    return ($urandom() % 100) < percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addresses.delete();
      beats.delete();
      strobes.delete();
      response_due.delete();
      response_code.delete();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      bresp <= 0;
    end
    else begin
      cycle++;

      // address and data
      if (awvalid === 1'b1 && awready)
        addresses.push_back(awaddr);
      if (wvalid === 1'b1 && wready) begin
        beats.push_back(wdata);
        strobes.push_back(wstrb);
      end

      // complete writes in order
      while (addresses.size() > 0 && beats.size() > 0) begin
        bit [31:0] addr;
        bit [127:0] data;
        bit [15:0] strb;
        bit [1:0] code;
        addr = addresses.pop_front();
        data = beats.pop_front();
        strb = strobes.pop_front();
        for (int b = 0; b < 16; b++)
          if (strb[b])
            memory[{addr[31:4], 4'(b)}] = data[8 * b +: 8];
        code = 2'b00;
        if (errors_to_inject > 0) begin
          errors_to_inject--;
          code = 2'b10;
        end
        else if (writes == error_write)
          code = 2'b10;
        else if (chance(error_percent))
          code = ($urandom() % 2) ? 2'b10 : 2'b11;
        response_due.push_back(cycle + response_delay_min
                               + ($urandom() % (response_delay_max - response_delay_min + 1)));
        response_code.push_back(code);
        writes++;
      end

      // responses in order
      begin
        bit free;
        free = !bvalid;
        if (bvalid && bready === 1'b1) begin
          void'(response_due.pop_front());
          void'(response_code.pop_front());
          if (hold_responses && responses_released > 0)
            responses_released--;
          free = 1;
        end
        if (free) begin
          if ((!hold_responses || responses_released > 0) && response_due.size() > 0 && response_due[0] <= cycle) begin
            bvalid <= 1;
            bid <= 0;
            bresp <= response_code[0];
          end
          else
            bvalid <= 0;
        end
      end

      awready <= chance(aw_ready_percent);
      wready <= !hold_w && chance(w_ready_percent);
    end
  end

endmodule
