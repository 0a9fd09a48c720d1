// Bank port registers, the store queue and the command queue.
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
  input  logic                cmd_store_pressure,

  // LOAD
  output logic                load_valid,
  output logic [SET_W-1:0]    load_set,
  output logic [TAG_W-1:0]    load_tag,
  output logic [WORD_W-1:0]   load_word,
  output logic [INTV_W-1:0]   oldest,

  // STORE QUEUE HEAD
  output logic                head_store,
  output logic [ID_W-1:0]     head_id,
  output logic [SET_W-1:0]    head_set,
  output logic [TAG_W-1:0]    head_tag,
  output logic [WORD_W-1:0]   head_word,
  output logic [31:0]         head_data,
  output logic [3:0]          head_strb,
  output logic [INTV_W-1:0]   head_intv,
  input  logic                head_pop,
  output logic                crd_return,
  output logic                head_ready,       // the head store may start
  output logic                stores_first,     // many stores wait and the head one may start
  output logic                stores_full,      // the queue is close to taking the last credit
  output logic                store_pressure,   // the top is short of entries for stores in flight
  output logic [INTVS-1:0]    retired,          // intervals whose entries wait for their clear
  input  logic                clear_done,
  input  logic [INTV_W-1:0]   clear_done_intv,
  input  logic                store_done,
  input  logic [INTV_W-1:0]   store_done_intv,
  input  logic [3:0]          held_valid,       // stores in the pending-store table
  input  logic [3:0][INTV_W-1:0] held_intv,
  output logic [INTVS-1:0]    stores_left,      // intervals with stores in the bank not yet written

  // COMMAND QUEUE HEAD
  output logic                command_valid,
  output logic [1:0]          command_op,
  output logic [INTV_W-1:0]   command_intv,
  input  logic                command_pop,
  output logic                clear_valid,
  output logic [INTV_W-1:0]   clear_intv,
  output logic                clear_urgent,
  input  logic                clear_pop,

  // CANCEL OF A DRAIN ALREADY STARTED
  output logic                cancel_valid,
  output logic [INTV_W-1:0]   cancel_intv
);

  localparam int QUEUE_W = $clog2(BANK_QUEUE);
  localparam int ENTRY_W = ID_W + SET_W + TAG_W + WORD_W + 32 + 4 + INTV_W;
  localparam int COMMAND_W = $clog2(CMD_QUEUE);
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
      store_pressure <= 1'b0;
    end else begin
      port_req_valid <= req_valid;
      port_cmd_valid <= cmd_valid;
      port_oldest <= cmd_oldest;
      store_pressure <= cmd_store_pressure;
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

  // STORE QUEUE
  logic                write_store;
  logic [QUEUE_W-1:0]  write_pointer;
  logic [QUEUE_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]  count;
  logic [ENTRY_W-1:0]  store_entry;
  logic [ENTRY_W-1:0]  slots [BANK_QUEUE];

  assign write_store = port_req_valid & port_req_store;
  assign store_entry = {port_id, port_set, port_tag, port_word, port_data, port_strb, port_intv};

  for (genvar i = 0; i < BANK_QUEUE; i++) begin : g_slot
    logic               take;
    logic               slot_clock;
    logic [ENTRY_W-1:0] slot;

    assign take = write_store & (write_pointer == QUEUE_W'(i));

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (take),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot <= store_entry;
    end

    assign slots[i] = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      crd_return <= 1'b0;
    end else begin
      if (write_store) begin
        write_pointer <= (write_pointer == QUEUE_W'(BANK_QUEUE - 1)) ? '0 : write_pointer + QUEUE_W'(1);
      end
      if (head_pop) begin
        read_pointer <= (read_pointer == QUEUE_W'(BANK_QUEUE - 1)) ? '0 : read_pointer + QUEUE_W'(1);
      end
      count <= count + COUNT_W'(write_store) - COUNT_W'(head_pop);
      crd_return <= head_pop;
    end
  end

  assign head_store = count != '0;
  assign {head_id, head_set, head_tag, head_word, head_data, head_strb, head_intv} = slots[read_pointer];

  // RETIRED INTERVALS
  // The top frees an interval's number as soon as it sends the interval's CLEAR. Its entries are dead
  // from the CLEAR's arrival to the end of the clear, and a store or drain of the number's next
  // interval waits for that end, so the clear never meets an entry of the new interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      for (int k = 0; k < INTVS; k++) begin
        if (port_cmd_valid && port_cmd_op == CMD_CLEAR && port_cmd_intv == INTV_W'(k)) begin
          retired[k] <= 1'b1;
        end else if (clear_done && clear_done_intv == INTV_W'(k)) begin
          retired[k] <= 1'b0;
        end
      end
    end
  end

  assign head_ready = head_store & ~retired[head_intv];
  // While the head store waits for a clear the stores cannot use the ports, so the drain keeps them and
  // finishes, and the clear behind it can start. Under store pressure from the top one waiting store is
  // enough. The flag is registered to keep the queue's read pointer off the port decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stores_first <= 1'b0;
      stores_full <= 1'b0;
    end else begin
      stores_first <= ((count >= COUNT_W'(BANK_QUEUE / 2)) | (store_pressure & (count != '0))) & ~retired[head_intv];
      stores_full <= (count >= COUNT_W'(BANK_QUEUE - 3)) & ~retired[head_intv];
    end
  end

  // COMMAND QUEUES
  // Commands wait apart from the stores, so a drain that waits for the write master holds no store up.
  // Drains have a queue of their own and go first, because the write master takes lines in interval
  // order and a clear has no such wait behind it. The tracker keeps no more drains and commands on
  // their way to a bank than these queues hold.
  logic                   write_drain;
  logic                   write_other;
  logic [1:0]             drain_write_pointer;
  logic [1:0]             drain_read_pointer;
  logic [2:0]             drain_count;
  logic [INTV_W-1:0]      drain_intvs [4];
  logic                   drain_valid;
  logic                   pop_drain;
  logic [COMMAND_W-1:0]   other_write_pointer;
  logic [COMMAND_W-1:0]   other_read_pointer;
  logic [COMMAND_W:0]     other_count;
  logic [1:0]             other_ops [CMD_QUEUE];
  logic [INTV_W-1:0]      other_intvs [CMD_QUEUE];
  logic                   pop_other;

  // STORES OF EACH INTERVAL
  // The top sends a drain at its interval's close, behind the interval's last store but before that
  // store is written. A drain therefore starts only when every store of its interval that reached the
  // bank has made its last write. Stores leave in the order they came, so the count never waits on a
  // younger interval.
  logic [INTVS-1:0][4:0]  pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int k = 0; k < INTVS; k++) begin
        pending[k] <= pending[k] + 5'(write_store & (port_intv == INTV_W'(k)))
                                 - 5'(store_done & (store_done_intv == INTV_W'(k)));
      end
    end
  end

  for (genvar k = 0; k < INTVS; k++) begin : g_left
    assign stores_left[k] = pending[k] != 5'd0;
  end

  // A drain that finds its queue empty can start from the port register.
  logic                   drain_through;
  logic [INTV_W-1:0]      drain_head;
  logic                   drain_ready;

  assign drain_through = (drain_count == '0) & port_cmd_valid & (port_cmd_op == CMD_DRAIN);
  assign drain_head = (drain_count == '0) ? port_cmd_intv : drain_intvs[drain_read_pointer];
  // A drain may also start once every store of its interval that reached the bank has decided and waits
  // in the pending-store table, because its set map then holds all of the interval's sets. The walk keeps
  // off the sets of those stores until they leave the table. The map takes an allocation a cycle after
  // the decision, so the condition must hold in the cycle before as well, for the same drain.
  logic [2:0]             held_count;
  logic                   all_decided;
  logic                   decided;
  logic [INTV_W-1:0]      decided_intv;

  always_comb begin
    held_count = '0;
    for (int e = 0; e < 4; e++) begin
      held_count = held_count + 3'(held_valid[e] & (held_intv[e] == drain_head));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
      decided_intv <= '0;
    end else begin
      decided <= all_decided;
      decided_intv <= drain_head;
    end
  end

  assign all_decided = pending[drain_head] == 5'(held_count);
  assign drain_ready = ((pending[drain_head] == 5'd0) | (all_decided & decided & (decided_intv == drain_head)))
                     & ~retired[drain_head];
  assign write_drain = port_cmd_valid & (port_cmd_op == CMD_DRAIN) & ~(drain_through & drain_valid & command_pop);
  assign write_other = port_cmd_valid & (port_cmd_op != CMD_DRAIN) & (port_cmd_op != CMD_CANCEL);

  // CANCEL
  // A CANCEL names the last drain sent. While that drain still waits in the queue it is the last entry,
  // and it leaves there. Otherwise the walk or the drain output drops it in the next cycle.
  logic                   port_cancel;
  logic [1:0]             drain_last;
  logic                   drop_last;

  assign port_cancel = port_cmd_valid & (port_cmd_op == CMD_CANCEL);
  assign drain_last = drain_write_pointer - 2'd1;
  assign drop_last = port_cancel & (drain_intvs[drain_last] == port_cmd_intv)
                   & (drain_count > {2'd0, pop_drain});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid <= 1'b0;
      cancel_intv <= '0;
    end else begin
      cancel_valid <= port_cancel & ~drop_last;
      cancel_intv <= port_cmd_intv;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (write_drain && drain_write_pointer == 2'(i)) begin
        drain_intvs[i] <= port_cmd_intv;
      end
    end
    for (int i = 0; i < CMD_QUEUE; i++) begin
      if (write_other && other_write_pointer == COMMAND_W'(i)) begin
        other_ops[i] <= port_cmd_op;
        other_intvs[i] <= port_cmd_intv;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_write_pointer <= '0;
      drain_read_pointer <= '0;
      drain_count <= '0;
      other_write_pointer <= '0;
      other_read_pointer <= '0;
      other_count <= '0;
    end else begin
      drain_write_pointer <= drain_write_pointer + 2'(write_drain) - 2'(drop_last);
      drain_read_pointer <= drain_read_pointer + 2'(pop_drain);
      drain_count <= drain_count + 3'(write_drain) - 3'(pop_drain) - 3'(drop_last);
      other_write_pointer <= other_write_pointer + COMMAND_W'(write_other);
      other_read_pointer <= other_read_pointer + COMMAND_W'(pop_other);
      other_count <= other_count + (COMMAND_W+1)'(write_other) - (COMMAND_W+1)'(pop_other);
    end
  end

  // A drain that waits for its stores lets a sweep go first. Clears run beside the walk, and the clear is
  // urgent while the store at the head or the next drain belongs to the number's next interval.
  logic                   other_sweep;

  assign other_sweep = (other_count != '0) & (other_ops[other_read_pointer] == CMD_SWEEP);
  assign drain_valid = ((drain_count != '0) | drain_through) & drain_ready;
  assign pop_drain = command_pop & drain_valid & (drain_count != '0);
  assign pop_other = (command_pop & ~drain_valid) | clear_pop;
  assign command_valid = drain_valid | other_sweep;
  assign command_op = drain_valid ? CMD_DRAIN : CMD_SWEEP;
  assign command_intv = drain_valid ? drain_head : other_intvs[other_read_pointer];
  assign clear_valid = (other_count != '0) & (other_ops[other_read_pointer] == CMD_CLEAR);
  assign clear_intv = other_intvs[other_read_pointer];

  // Registered to keep the queue's read pointer off the index port decisions. A clear that turns urgent a
  // cycle late loses that cycle only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_urgent <= 1'b0;
    end else begin
      clear_urgent <= (head_store & retired[head_intv]) | (((drain_count != '0) | drain_through) & retired[drain_head]);
    end
  end

endmodule
