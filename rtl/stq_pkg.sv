// Shared sizes and bus layouts of the store queue.
package stq_pkg;

  // SIZE
  localparam int WAYS = 4;              // ways per set, 2 to 4
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int TAG_W = 20;
  localparam int WORD_W = 2;
  localparam int BANKS = 4;
  localparam int BANK_W = 2;

  // INTERVALS
  localparam int INTVS = 8;
  localparam int INTV_W = 3;

  // BYPASS
  localparam int INFLIGHT = 16;
  localparam int PARKED = 8;
  localparam int ENTRIES = INFLIGHT + PARKED;
  localparam int ID_W = 5;
  localparam int CLOSE_RESERVE = 4;     // requests allowed after core_close_req
  localparam int STORE_PRESSURE = 10;   // live entries from which the banks serve stores first

  // CORE PORT
  localparam int LOAD_RUN = 16;         // loads to one bank in a row before ready drops for a cycle
  localparam int LOAD_RUN_W = 4;

  // BANK COMMANDS
  localparam logic [1:0] CMD_DRAIN = 2'd0;
  localparam logic [1:0] CMD_SWEEP = 2'd1;
  localparam logic [1:0] CMD_CLEAR = 2'd2;
  localparam logic [1:0] CMD_CANCEL = 2'd3;

  // BANK QUEUES
  localparam int BANK_QUEUE = 10;       // store slots, one credit each
  localparam int CMD_QUEUE = 4;         // command slots

  // BUS WIDTHS
  localparam int REQ_BUS_W = 85;        // req_* and cmd_* packed, see stq_bank port order
  localparam int RSP_BUS_W = 226;       // rsp_*, vis_*, drn_*, done_*, crd_*, init_done packed

endpackage
