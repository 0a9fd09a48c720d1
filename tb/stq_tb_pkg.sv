package stq_tb_pkg;

  // CORE REQUESTS
  typedef struct {
    bit        store;
    bit [31:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    bit        close;
    int        gap;                     // idle cycles before it is offered
  } request_t;

  typedef struct {
    int        seq;                     // acceptance order
    int        interval;                // model interval id
    bit [27:0] line;
    bit [1:0]  word;
    bit [3:0]  strb;
    bit [31:0] data;
    bit        parked;
    bit        undecided;               // parked or in a bank line, seen only at the drain
    int        generation;              // PARKED_STORES clears before it was taken
  } store_t;

  typedef struct {
    int        interval;
    bit [27:0] line;
    bit        undecided;
  } entry_t;

  typedef struct {
    int        cycle;
    int        low;                     // STATUS.in_use at this edge lies in low to high
    int        high;
    bit [31:0] qos_old;                 // QOS at this edge is one of the two
    bit [31:0] qos_new;
    bit        first;                   // first edge after rst_n rises
  } usage_t;

  typedef struct {
    int        accept_cycle;
    bit [27:0] line;
    bit [1:0]  word;
    bit [3:0]  must_hit;
    bit [3:0]  may_hit;
    bit [31:0] value;
    bit        undefined;               // taken as a failure applied, so its answer is free
  } load_t;

  // CSR MAP
  localparam bit [7:0] CSR_ID                 = 8'h00;
  localparam bit [7:0] CSR_CTRL               = 8'h04;
  localparam bit [7:0] CSR_STATUS             = 8'h08;
  localparam bit [7:0] CSR_COUNT_CLEAR        = 8'h0C;
  localparam bit [7:0] CSR_STORES             = 8'h10;
  localparam bit [7:0] CSR_LOADS              = 8'h14;
  localparam bit [7:0] CSR_PASSED             = 8'h18;
  localparam bit [7:0] CSR_FAILED             = 8'h1C;
  localparam bit [7:0] CSR_LINES              = 8'h20;
  localparam bit [7:0] CSR_PARKED_STORES      = 8'h24;
  localparam bit [7:0] CSR_VERDICT_ERRORS     = 8'h28;
  localparam bit [7:0] CSR_VERDICTS_DISCARDED = 8'h2C;
  localparam bit [7:0] CSR_AXI_ERRORS         = 8'h30;
  localparam bit [7:0] CSR_AXI_ERROR_ADDR     = 8'h34;
  localparam bit [7:0] CSR_QOS                = 8'h48;

  localparam int COUNTERS = 10;
  localparam bit [31:0] ID_VALUE = 32'h5354_5101;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0031;
  localparam bit [31:0] CTRL_FIELDS = 32'h0000_07F1;
  localparam bit [31:0] QOS_RESET = 32'h0000_0F00;
  localparam bit [31:0] QOS_FIELDS = 32'h0000_0FFF;
  localparam bit [31:0] STATUS_URGENT = 32'h0000_8000;

  // COUNTER INDICES
  localparam int C_STORES = 0;
  localparam int C_LOADS = 1;
  localparam int C_PASSED = 2;
  localparam int C_FAILED = 3;
  localparam int C_LINES = 4;
  localparam int C_PARKED = 5;
  localparam int C_VERDICT_ERRORS = 6;
  localparam int C_DISCARDED = 7;
  localparam int C_AXI_ERRORS = 8;
  localparam int C_AXI_ERROR_ADDR = 9;

  // AHB RESPONSES SEEN BY THE MASTER
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  // HASH
  function automatic bit [7:0] fold(bit [19:0] tag);
    return tag[7:0] ^ tag[15:8] ^ {4'b0000, tag[19:16]};
  endfunction

  function automatic int bank_of(bit [31:0] addr);
    bit [7:0] index;
    index = addr[11:4] ^ fold(addr[31:12]);
    return int'(index[1:0]);
  endfunction

  function automatic int set_of(bit [31:0] addr);
    bit [7:0] index;
    index = addr[11:4] ^ fold(addr[31:12]);
    return int'(index[7:2]);
  endfunction

  function automatic bit [31:0] make_addr(int bank, int set, bit [19:0] tag, int word);
    bit [7:0] index;
    bit [5:0] set_bits;
    bit [1:0] bank_bits;
    bit [1:0] word_bits;
    set_bits = set[5:0];
    bank_bits = bank[1:0];
    word_bits = word[1:0];
    index = {set_bits, bank_bits} ^ fold(tag);
    return {tag, index, word_bits, 2'b00};
  endfunction

  function automatic request_t store_request(bit [31:0] addr, bit [31:0] data, bit [3:0] strb, bit close = 0,
                                             int gap = 0);
    request_t request;
    request.store = 1;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.close = close;
    request.gap = gap;
    return request;
  endfunction

  function automatic request_t load_request(bit [31:0] addr, bit close = 0, int gap = 0);
    request_t request;
    request.store = 0;
    request.addr = addr;
    request.data = $urandom();
    request.strb = 4'($urandom());
    request.close = close;
    request.gap = gap;
    return request;
  endfunction

endpackage
