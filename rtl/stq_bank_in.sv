// Bank port registers and the in-order queue of stores and commands.
module stq_bank_in
  import stq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PORT
  input  logic                req_valid,
  input  logic                req_store,
  input  logic [ID_W-1:0]     req_id,
  input  logic [SET_W-1:0]    req_set,
  input  logic [TAG_W-1:0]    req_tag,
  input  logic [WORD_W-1:0]   req_word,
  input  logic [31:0]         req_data,
  input  logic [3:0]          req_strb,
  input  logic [INTV_W-1:0]   req_intv,
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic [INTV_W-1:0]   cmd_intv,
  input  logic [INTV_W-1:0]   cmd_oldest,

  // LOAD
  output logic                load_valid,
  output logic [SET_W-1:0]    load_set,
  output logic [TAG_W-1:0]    load_tag,
  output logic [WORD_W-1:0]   load_word,
  output logic [INTV_W-1:0]   oldest,

  // QUEUE HEAD
  output logic                head_store,
  output logic                head_command,
  output logic [ID_W-1:0]     head_id,
  output logic [SET_W-1:0]    head_set,
  output logic [TAG_W-1:0]    head_tag,
  output logic [WORD_W-1:0]   head_word,
  output logic [31:0]         head_data,
  output logic [3:0]          head_strb,
  output logic [INTV_W-1:0]   head_intv,
  output logic [1:0]          head_op,
  input  logic                head_pop,
  output logic                crd_return
);

  localparam int QUEUE_W = $clog2(BANK_QUEUE);
  localparam int ENTRY_W = 1 + ID_W + SET_W + TAG_W + WORD_W + 32 + 4 + INTV_W;
  localparam int COUNT_W = QUEUE_W + 1;

  // PORT REGISTERS
  logic                port_req_valid;
  logic                port_req_store;
  logic [ID_W-1:0]     port_id;
  logic [SET_W-1:0]    port_set;
  logic [TAG_W-1:0]    port_tag;
  logic [WORD_W-1:0]   port_word;
  logic [31:0]         port_data;
  logic [3:0]          port_strb;
  logic [INTV_W-1:0]   port_intv;
  logic                port_cmd_valid;
  logic [1:0]          port_cmd_op;
  logic [INTV_W-1:0]   port_cmd_intv;
  logic [INTV_W-1:0]   port_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_req_valid <= 1'b0;
      port_cmd_valid <= 1'b0;
      port_oldest <= '0;
    end else begin
      port_req_valid <= req_valid;
      port_cmd_valid <= cmd_valid;
      port_oldest <= cmd_oldest;
    end
  end

  always_ff @(posedge clk) begin
    port_req_store <= req_store;
    port_id <= req_id;
    port_set <= req_set;
    port_tag <= req_tag;
    port_word <= req_word;
    port_data <= req_data;
    port_strb <= req_strb;
    port_intv <= req_intv;
    port_cmd_op <= cmd_op;
    port_cmd_intv <= cmd_intv;
  end

  assign load_valid = port_req_valid & ~port_req_store;
  assign load_set = port_set;
  assign load_tag = port_tag;
  assign load_word = port_word;
  assign oldest = port_oldest;

  // QUEUE WRITE
  // A store and a command that arrive together are queued store first.
  logic                write_store;
  logic                write_command;
  logic [QUEUE_W-1:0]  write_pointer;
  logic [QUEUE_W-1:0]  command_pointer;
  logic [QUEUE_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]  count;
  logic [ENTRY_W-1:0]  store_entry;
  logic [ENTRY_W-1:0]  command_entry;

  assign write_store = port_req_valid & port_req_store;
  assign write_command = port_cmd_valid;
  assign command_pointer = write_pointer + QUEUE_W'(write_store);
  assign store_entry = {1'b0, port_id, port_set, port_tag, port_word, port_data, port_strb, port_intv};
  assign command_entry = {1'b1, ID_W'(0), SET_W'(0), TAG_W'(0), port_cmd_op, 32'd0, 4'd0, port_cmd_intv};

  // QUEUE SLOTS
  logic [ENTRY_W-1:0] slots [BANK_QUEUE];

  for (genvar i = 0; i < BANK_QUEUE; i++) begin : g_slot
    logic take_store;
    logic take_command;
    logic slot_clock;

    assign take_store = write_store & (write_pointer == QUEUE_W'(i));
    assign take_command = write_command & (command_pointer == QUEUE_W'(i));

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_store | take_command),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    logic [ENTRY_W-1:0] slot;

    always_ff @(posedge slot_clock) begin
      slot <= take_store ? store_entry : command_entry;
    end

    assign slots[i] = slot;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      crd_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + QUEUE_W'(write_store) + QUEUE_W'(write_command);
      read_pointer <= read_pointer + QUEUE_W'(head_pop);
      count <= count + COUNT_W'(write_store) + COUNT_W'(write_command) - COUNT_W'(head_pop);
      crd_return <= head_pop;
    end
  end

  // QUEUE HEAD
  logic [ENTRY_W-1:0] head;
  logic               head_valid;

  assign head = slots[read_pointer];
  assign head_valid = count != '0;
  assign head_store = head_valid & ~head[ENTRY_W-1];
  assign head_command = head_valid & head[ENTRY_W-1];
  assign {head_id, head_set, head_tag, head_word, head_data, head_strb, head_intv} = head[ENTRY_W-2:0];
  assign head_op = head_word;

endmodule
