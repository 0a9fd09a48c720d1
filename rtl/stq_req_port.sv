// Core request port that hashes each request and sends it to its bank.
module stq_req_port
  import stq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // CORE REQUEST
  input  logic                         core_req_valid,
  output logic                         core_req_ready,
  input  logic                         core_req_store,
  input  logic [31:0]                  core_req_addr,
  input  logic [31:0]                  core_req_data,
  input  logic [3:0]                   core_req_strb,
  input  logic                         core_req_close,

  // READY TERMS
  output logic                         accept_store,       // a store is accepted at this edge
  output logic                         accept_close,       // a close is accepted at this edge
  input  logic                         init_done,
  input  logic                         accept_ok,
  input  logic                         entries_ok,

  // PORT REGISTER
  output logic                         port_valid,
  output logic                         port_store,
  output logic                         port_close,
  output logic [27:0]                  port_line,
  output logic [WORD_W-1:0]            port_word,
  output logic [31:0]                  port_data,
  output logic [3:0]                   port_strb,

  // DISPATCH
  input  logic [INTV_W-1:0]            open_intv,
  input  logic [ID_W-1:0]              port_entry,
  input  logic                         port_park,
  output logic [BANKS-1:0]             req_valid,
  output logic [BANKS-1:0]             req_store,
  output logic [BANKS-1:0][ID_W-1:0]   req_id,
  output logic [BANKS-1:0][SET_W-1:0]  req_set,
  output logic [BANKS-1:0][TAG_W-1:0]  req_tag,
  output logic [BANKS-1:0][WORD_W-1:0] req_word,
  output logic [BANKS-1:0][31:0]       req_data,
  output logic [BANKS-1:0][3:0]        req_strb,
  output logic [BANKS-1:0][INTV_W-1:0] req_intv,

  // BANK CREDITS
  input  logic [BANKS-1:0]             bank_crd_return,

  // EVENTS
  output logic                         ev_store,
  output logic                         ev_load
);

  // PORT REGISTER
  logic [31:2] port_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_store <= 1'b0;
      port_close <= 1'b0;
      port_addr <= '0;
      port_data <= '0;
      port_strb <= '0;
    end else begin
      port_valid <= core_req_valid & core_req_ready;
      port_store <= core_req_store;
      port_close <= core_req_close & core_req_valid & core_req_ready;
      port_addr <= core_req_addr[31:2];
      port_data <= core_req_data;
      port_strb <= core_req_strb;
    end
  end

  assign port_line = port_addr[31:4];
  assign port_word = port_addr[3:2];
  assign ev_store = port_valid & port_store;
  assign ev_load = port_valid & ~port_store;

  // HASH
  logic [TAG_W-1:0]  tag;
  logic [7:0]        fold;
  logic [7:0]        index;
  logic [SET_W-1:0]  set;
  logic [BANK_W-1:0] bank;

  assign tag = port_addr[31:12];
  assign fold = tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};
  assign index = port_addr[11:4] ^ fold;
  assign set = index[7:2];
  assign bank = index[1:0];

  // DISPATCH REGISTERS
  // One register set carries the fields to all four banks, and only the valid bit is per bank.
  logic [BANKS-1:0]   bank_select;
  logic [BANKS-1:0]   store_pending;
  logic               dispatch_store;
  logic [ID_W-1:0]    dispatch_id;
  logic [SET_W-1:0]   dispatch_set;
  logic [TAG_W-1:0]   dispatch_tag;
  logic [WORD_W-1:0]  dispatch_word;
  logic [31:0]        dispatch_data;
  logic [3:0]         dispatch_strb;
  logic [INTV_W-1:0]  dispatch_intv;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = port_valid & (bank == b[BANK_W-1:0]);
      store_pending[b] = bank_select[b] & port_store;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= '0;
      dispatch_store <= 1'b0;
      dispatch_id <= '0;
      dispatch_set <= '0;
      dispatch_tag <= '0;
      dispatch_word <= '0;
      dispatch_data <= '0;
      dispatch_strb <= '0;
      dispatch_intv <= '0;
    end else begin
      req_valid <= bank_select & ~{BANKS{port_store & port_park}};
      dispatch_store <= port_store;
      dispatch_id <= port_entry;
      dispatch_set <= set;
      dispatch_tag <= tag;
      dispatch_word <= port_word;
      dispatch_data <= port_data;
      dispatch_strb <= port_strb;
      dispatch_intv <= open_intv;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_store[b] = dispatch_store;
      req_id[b] = dispatch_id;
      req_set[b] = dispatch_set;
      req_tag[b] = dispatch_tag;
      req_word[b] = dispatch_word;
      req_data[b] = dispatch_data;
      req_strb[b] = dispatch_strb;
      req_intv[b] = dispatch_intv;
    end
  end

  // ACCEPTED NOW
  // The ready register looks at the request taken at this edge, which keeps the rules exact without
  // making ready depend on the request that it answers.
  assign accept_store = core_req_valid & core_req_ready & core_req_store;
  assign accept_close = core_req_valid & core_req_ready & core_req_close;

  // CREDITS
  // A grant must leave a credit in every bank after the store in the port register and the store taken now.
  logic [BANKS-1:0][3:0] credit;
  logic [BANKS-1:0]      credit_return;
  logic [BANKS-1:0]      credit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= 4'(BANK_QUEUE);
      end
    end else begin
      credit_return <= bank_crd_return;
      for (int b = 0; b < BANKS; b++) begin
        credit[b] <= credit[b] - {3'd0, store_pending[b] & ~port_park} + {3'd0, credit_return[b]};
      end
    end
  end

  // The bank of the request taken now is its hash's low bits, so only that bank keeps a credit for it.
  logic [BANK_W-1:0] accept_bank;

  assign accept_bank = core_req_addr[5:4] ^ core_req_addr[13:12] ^ core_req_addr[21:20] ^ core_req_addr[29:28];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_ready[b] = credit[b] >= 4'd1 + {3'd0, store_pending[b]} + {3'd0, accept_store & (accept_bank == b[BANK_W-1:0])};
    end
  end

  // LOAD RUNS
  // A load owns its bank's SRAM slots, so loads to one bank in every cycle would keep that bank's
  // stores, drain, sweep and clear off its ports for good. After LOAD_RUN of them in a row, ready is
  // low for one cycle, which leaves the bank one free slot on each port.
  logic                    accept_load;
  logic                    run_same;
  logic                    run_end;
  logic [BANK_W-1:0]       run_bank;
  logic [LOAD_RUN_W-1:0]   run_count;

  assign accept_load = core_req_valid & core_req_ready & ~core_req_store;
  assign run_same = (run_count != '0) & (accept_bank == run_bank);
  assign run_end = accept_load & run_same & (run_count == LOAD_RUN_W'(LOAD_RUN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_bank <= '0;
      run_count <= '0;
    end else if (accept_load) begin
      run_bank <= accept_bank;
      run_count <= run_same ? run_count + LOAD_RUN_W'(1) : LOAD_RUN_W'(1);
    end else begin
      run_count <= '0;
    end
  end

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_req_ready <= 1'b0;
    end else begin
      core_req_ready <= init_done & accept_ok & entries_ok & (&credit_ready) & ~run_end;
    end
  end

endmodule
