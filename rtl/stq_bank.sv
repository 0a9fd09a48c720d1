// Bank partition: four-way versioned index and line storage for one quarter of the sets.
module stq_bank
  import stq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // REQUEST (packed onto the request bus in this order, req_valid in the top bit)
  input  logic                 req_valid,
  input  logic                 req_store,
  input  logic [ID_W-1:0]      req_id,
  input  logic [SET_W-1:0]     req_set,
  input  logic [TAG_W-1:0]     req_tag,
  input  logic [WORD_W-1:0]    req_word,
  input  logic [31:0]          req_data,
  input  logic [3:0]           req_strb,
  input  logic [INTV_W-1:0]    req_intv,

  // COMMAND
  input  logic                 cmd_valid,
  input  logic [1:0]           cmd_op,
  input  logic [INTV_W-1:0]    cmd_intv,
  input  logic [INTV_W-1:0]    cmd_oldest,
  input  logic                 cmd_store_pressure,
  input  logic                 cmd_drn_ready,

  // LOAD RESPONSE (packed onto the response bus in this order, rsp_valid in the top bit)
  output logic                 rsp_valid,
  output logic [31:0]          rsp_data,
  output logic [3:0]           rsp_hit,

  // STORE VISIBLE
  output logic                 vis_valid,
  output logic [ID_W-1:0]      vis_id,
  output logic                 vis_parked,

  // DRAIN
  output logic                 drn_valid,
  output logic [INTV_W-1:0]    drn_intv,
  output logic [SET_W-1:0]     drn_set,
  output logic [TAG_W-1:0]     drn_tag,
  output logic [127:0]         drn_data,
  output logic [15:0]          drn_mask,

  // COMMAND DONE, CREDITS, INIT
  output logic                 done_valid,
  output logic [1:0]           done_op,
  output logic [INTV_W-1:0]    done_intv,
  output logic                 crd_return,
  output logic                 init_done,

  // FEEDTHROUGHS FOR THE FAR BANK
  input  logic [REQ_BUS_W-1:0] ft_req_i,
  output logic [REQ_BUS_W-1:0] ft_req_o,
  input  logic [RSP_BUS_W-1:0] ft_rsp_i,
  output logic [RSP_BUS_W-1:0] ft_rsp_o
);

  // RESET
  logic reset_n;

  stq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // PORT AND QUEUE
  logic                   load_valid;
  logic [SET_W-1:0]       load_set;
  logic [TAG_W-1:0]       load_tag;
  logic [WORD_W-1:0]      load_word;
  logic [INTV_W-1:0]      oldest;
  logic                   head_store;
  logic                   head_ready;
  logic                   stores_first;
  logic                   store_pressure;
  logic                   stores_full;
  logic                   store_index_write;
  logic [SET_W-1:0]       store_index_set;
  logic [INTVS-1:0]       retired;
  logic [ID_W-1:0]        head_id;
  logic [SET_W-1:0]       head_set;
  logic [TAG_W-1:0]       head_tag;
  logic [WORD_W-1:0]      head_word;
  logic [31:0]            head_data;
  logic [3:0]             head_strb;
  logic [INTV_W-1:0]      head_intv;
  logic                   store_issue;
  logic                   command_valid;
  logic [1:0]             command_op;
  logic [INTV_W-1:0]      command_intv;
  logic                   command_pop;
  logic                   clear_valid;
  logic [INTV_W-1:0]      clear_intv;
  logic                   clear_urgent;
  logic                   clear_pop;
  logic                   cancel_valid;
  logic [INTV_W-1:0]      cancel_intv;
  logic                   store_done;
  logic [INTV_W-1:0]      store_done_intv;
  logic [3:0]             held_valid;
  logic [3:0][INTV_W-1:0] held_intv;
  logic [3:0][SET_W-1:0]  held_set;
  logic [INTVS-1:0]       stores_left;

  stq_bank_in u_in (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_store    (req_store),
    .req_id       (req_id),
    .req_set      (req_set),
    .req_tag      (req_tag),
    .req_word     (req_word),
    .req_data     (req_data),
    .req_strb     (req_strb),
    .req_intv     (req_intv),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_intv     (cmd_intv),
    .cmd_oldest   (cmd_oldest),
    .cmd_store_pressure (cmd_store_pressure),
    .load_valid   (load_valid),
    .load_set     (load_set),
    .load_tag     (load_tag),
    .load_word    (load_word),
    .oldest       (oldest),
    .head_store   (head_store),
    .head_ready   (head_ready),
    .stores_first (stores_first),
    .store_pressure (store_pressure),
    .stores_full  (stores_full),
    .retired      (retired),
    .clear_done   (done_valid & (done_op == CMD_CLEAR)),
    .clear_done_intv (done_intv),
    .head_id      (head_id),
    .head_set     (head_set),
    .head_tag     (head_tag),
    .head_word    (head_word),
    .head_data    (head_data),
    .head_strb    (head_strb),
    .head_intv    (head_intv),
    .head_pop     (store_issue),
    .crd_return   (crd_return),
    .store_done   (store_done),
    .store_done_intv (store_done_intv),
    .held_valid   (held_valid),
    .held_intv    (held_intv),
    .stores_left  (stores_left),
    .command_valid (command_valid),
    .command_op   (command_op),
    .command_intv (command_intv),
    .command_pop  (command_pop),
    .clear_valid  (clear_valid),
    .clear_intv   (clear_intv),
    .clear_urgent (clear_urgent),
    .clear_pop    (clear_pop),
    .cancel_valid (cancel_valid),
    .cancel_intv  (cancel_intv)
  );

  // INDEX
  logic                   load_read;
  logic                   load_found;
  logic [7:0]             load_row;
  logic [WORD_W-1:0]      load_line_word;
  logic                   store_idle;
  logic                   line_head;
  logic                   line_full;
  logic                   line_seed;
  logic [7:0]             line_row;
  logic [7:0]             line_seed_row;
  logic [WORD_W-1:0]      line_word;
  logic [31:0]            line_data;
  logic [3:0]             line_strb;
  logic                   line_leaves;
  logic                   next_seed;
  logic [7:0]             next_seed_row;
  logic                   line_done;
  logic                   alloc_valid;
  logic [SET_W-1:0]       alloc_set;
  logic [INTV_W-1:0]      alloc_intv;
  logic                   wipe_valid;
  logic [INTV_W-1:0]      wipe_intv;
  logic                   sweeping;
  logic                   index_free;
  logic                   walk_claim;
  logic                   store_quiet;
  logic                   line_claim;
  logic [1:0]             probe_busy;
  logic [1:0][SET_W-1:0]  probe_busy_set;
  logic                   command_read;
  logic                   command_clear;
  logic [SET_W-1:0]       command_set;
  logic [WAYS-1:0]        command_ways;
  logic [WAYS-1:0]        index_valid;
  logic [WAYS*INTV_W-1:0] index_intv;
  logic [WAYS*TAG_W-1:0]  index_tag;

  stq_bank_index u_index (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .load_valid     (load_valid),
    .load_set       (load_set),
    .load_tag       (load_tag),
    .load_word      (load_word),
    .oldest         (oldest),
    .load_read      (load_read),
    .load_found     (load_found),
    .load_row       (load_row),
    .load_line_word (load_line_word),
    .store_valid    (head_ready),
    .retired        (retired),
    .store_id       (head_id),
    .store_set      (head_set),
    .store_tag      (head_tag),
    .store_word     (head_word),
    .store_data     (head_data),
    .store_strb     (head_strb),
    .store_intv     (head_intv),
    .store_issue    (store_issue),
    .store_idle     (store_idle),
    .store_done     (store_done),
    .store_done_intv (store_done_intv),
    .store_index_write (store_index_write),
    .store_index_set (store_index_set),
    .held_valid     (held_valid),
    .held_intv      (held_intv),
    .held_set       (held_set),
    .head_line      (line_head),
    .head_full      (line_full),
    .head_seed      (line_seed),
    .head_row       (line_row),
    .head_seed_row  (line_seed_row),
    .head_word      (line_word),
    .head_data      (line_data),
    .head_strb      (line_strb),
    .head_leaves    (line_leaves),
    .next_seed      (next_seed),
    .next_seed_row  (next_seed_row),
    .line_done      (line_done),
    .vis_valid      (vis_valid),
    .vis_id         (vis_id),
    .vis_parked     (vis_parked),
    .alloc_valid    (alloc_valid),
    .alloc_set      (alloc_set),
    .alloc_intv     (alloc_intv),
    .wipe_valid     (wipe_valid),
    .wipe_intv      (wipe_intv),
    .sweeping       (sweeping),
    .index_free     (index_free),
    .walk_claim     (walk_claim),
    .store_quiet    (store_quiet),
    .probe_busy_set (probe_busy_set),
    .probe_busy     (probe_busy),
    .command_read   (command_read),
    .command_clear  (command_clear),
    .command_set    (command_set),
    .command_ways   (command_ways),
    .index_valid    (index_valid),
    .index_intv     (index_intv),
    .index_tag      (index_tag)
  );

  // LINES
  logic                   drain_read;
  logic [7:0]             drain_row;
  logic [143:0]           line_rdata;

  stq_bank_line u_line (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .load_read      (load_read),
    .load_found     (load_found),
    .load_row       (load_row),
    .load_line_word (load_line_word),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_hit        (rsp_hit),
    .head_line      (line_head),
    .head_full      (line_full),
    .head_seed      (line_seed),
    .head_row       (line_row),
    .head_seed_row  (line_seed_row),
    .head_word      (line_word),
    .head_data      (line_data),
    .head_strb      (line_strb),
    .head_leaves    (line_leaves),
    .next_seed      (next_seed),
    .next_seed_row  (next_seed_row),
    .line_done      (line_done),
    .line_claim     (line_claim),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .line_rdata     (line_rdata)
  );

  // DRAIN, SWEEP AND CLEAR
  // A sweep starts once every store that reached the bank before it has decided and written.
  logic stores_done;

  assign stores_done = store_idle & ~head_store;

  stq_bank_drain u_drain (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_intv   (command_intv),
    .store_idle     (stores_done),
    .command_pop    (command_pop),
    .sweeping       (sweeping),
    .cancel_valid   (cancel_valid),
    .cancel_intv    (cancel_intv),
    .stores_first   (stores_first),
    .store_pressure (store_pressure),
    .stores_full    (stores_full),
    .clear_valid    (clear_valid),
    .clear_intv     (clear_intv),
    .clear_urgent   (clear_urgent),
    .stores_left    (stores_left),
    .clear_pop      (clear_pop),
    .store_index_write (store_index_write),
    .store_index_set (store_index_set),
    .held_valid     (held_valid),
    .held_intv      (held_intv),
    .held_set       (held_set),
    .alloc_valid    (alloc_valid),
    .alloc_set      (alloc_set),
    .alloc_intv     (alloc_intv),
    .wipe_valid     (wipe_valid),
    .wipe_intv      (wipe_intv),
    .index_free     (index_free),
    .store_quiet    (store_quiet),
    .walk_claim     (walk_claim),
    .probe_set      (probe_busy_set),
    .probe_busy     (probe_busy),
    .command_read   (command_read),
    .command_clear  (command_clear),
    .command_set    (command_set),
    .command_ways   (command_ways),
    .index_valid    (index_valid),
    .index_intv     (index_intv),
    .index_tag      (index_tag),
    .line_free      (~load_read),
    .line_claim     (line_claim),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .line_rdata     (line_rdata),
    .cmd_drn_ready  (cmd_drn_ready),
    .drn_valid      (drn_valid),
    .drn_intv       (drn_intv),
    .drn_set        (drn_set),
    .drn_tag        (drn_tag),
    .drn_data       (drn_data),
    .drn_mask       (drn_mask),
    .done_valid     (done_valid),
    .done_op        (done_op),
    .done_intv      (done_intv)
  );

  // FEEDTHROUGHS
  stq_bank_ft u_ft (
    .ft_req_i (ft_req_i),
    .ft_req_o (ft_req_o),
    .ft_rsp_i (ft_rsp_i),
    .ft_rsp_o (ft_rsp_o)
  );

endmodule
