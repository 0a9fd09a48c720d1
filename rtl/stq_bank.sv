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

endmodule
