// AXI4 write master that writes each verified interval to memory.
module stq_axi_wr
  import stq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // BANK DRAIN
  input  logic [BANKS-1:0]             bank_drn_valid,
  input  logic [BANKS-1:0][INTV_W-1:0] bank_drn_intv,
  input  logic [BANKS-1:0][SET_W-1:0]  bank_drn_set,
  input  logic [BANKS-1:0][TAG_W-1:0]  bank_drn_tag,
  input  logic [BANKS-1:0][127:0]      bank_drn_data,
  input  logic [BANKS-1:0][15:0]       bank_drn_mask,
  output logic [BANKS-1:0]             drn_ready,

  // TRACKER
  input  logic                         drain_banks_done,   // every bank has sent the interval being written
  input  logic [INTV_W-1:0]            drain_intv,         // interval being written
  input  logic                         drain_go,           // that interval may be written
  input  logic                         drain_cancel,       // that interval failed while read ahead
  input  logic                         sweep_active,
  input  logic [INTVS-1:0]             sweep_mask,
  output logic                         drain_issued,
  output logic                         written_valid,
  output logic [INTV_W-1:0]            written_intv,

  // PARKED STORES
  output logic                         park_req,
  output logic [INTV_W-1:0]            park_intv,
  output logic                         park_take,
  input  logic                         park_found,
  input  logic                         park_none,
  input  logic [INTVS-1:0]             intv_parked,        // intervals with a parked store left to write
  input  logic [27:0]                  park_line,
  input  logic [WORD_W-1:0]            park_word,
  input  logic [31:0]                  park_data,
  input  logic [3:0]                   park_strb,

  // CONTROL AND EVENTS
  input  logic [3:0]                   ctrl_awcache,
  input  logic [2:0]                   ctrl_awprot,
  output logic                         ev_line,
  output logic                         ev_axi_error,
  output logic [31:0]                  axi_error_addr,

  // AXI4 WRITE
  output logic                         m_axi_awvalid,
  input  logic                         m_axi_awready,
  output logic [3:0]                   m_axi_awid,
  output logic [31:0]                  m_axi_awaddr,
  output logic [7:0]                   m_axi_awlen,
  output logic [2:0]                   m_axi_awsize,
  output logic [1:0]                   m_axi_awburst,
  output logic                         m_axi_awlock,
  output logic [3:0]                   m_axi_awcache,
  output logic [2:0]                   m_axi_awprot,
  output logic [3:0]                   m_axi_awqos,
  output logic                         m_axi_wvalid,
  input  logic                         m_axi_wready,
  output logic [127:0]                 m_axi_wdata,
  output logic [15:0]                  m_axi_wstrb,
  output logic                         m_axi_wlast,
  input  logic                         m_axi_bvalid,
  output logic                         m_axi_bready,
  input  logic [1:0]                   m_axi_bresp
);

  localparam int OUTSTANDING = 16;                     // writes issued and not yet answered
  localparam int COUNT_W = 12;
  localparam int MARKERS = INTVS;

  // FIXED FIELDS
  assign m_axi_awid = 4'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awqos = 4'd0;
  assign m_axi_wlast = 1'b1;

  // OUTPUT STAGE
  logic               out_free;
  logic               issue_line;
  logic               issue_park;
  logic               issue;
  logic [COUNT_W-1:0] write_count;
  logic [COUNT_W-1:0] response_count;
  logic [4:0]         outstanding;
  logic               outstanding_ok;

  assign out_free = (~m_axi_awvalid | m_axi_awready) & (~m_axi_wvalid | m_axi_wready);
  assign outstanding_ok = outstanding < 5'(OUTSTANDING);

  // LINE INPUT REGISTERS
  // The far banks' drain buses arrive late through the near bank's feedthrough, so every bank's bus
  // goes straight into a register of its own. A bank is taken every other cycle, which is the rate at
  // which it can send lines, and only while its register is empty or being emptied. A line of a later
  // interval waits in the register, and the bank behind it, until that interval is written.
  logic [BANKS-1:0]              taken;                // cmd_drn_ready of the last cycle
  logic [BANKS-1:0]              arrived;              // the bank's drn_valid at the last edge
  logic [BANKS-1:0]              held;
  logic [INTV_W-1:0]             arrived_intv [BANKS];
  logic [BANKS-1:0]              waiting;              // a line of the interval being written is on the bus
  logic [BANKS-1:0]              slot_full;
  logic [BANKS-1:0]              slot_match;
  logic [BANKS-1:0]              slot_move;
  logic [BANKS-1:0]              slot_drop;
  logic [INTV_W-1:0]             slot_intv  [BANKS];
  logic [TAG_W-1:0]              slot_tag   [BANKS];
  logic [7:0]                    slot_index [BANKS];   // {set, bank}
  logic [127:0]                  slot_data  [BANKS];
  logic [15:0]                   slot_mask  [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic               slot_clk;
    logic [INTV_W-1:0]  intv;
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [127:0]       data;
    logic [15:0]        mask;

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (drn_ready[b]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      intv <= bank_drn_intv[b];
      set <= bank_drn_set[b];
      tag <= bank_drn_tag[b];
      data <= bank_drn_data[b];
      mask <= bank_drn_mask[b];
    end

    assign slot_intv[b] = intv;
    assign slot_tag[b] = tag;
    assign slot_index[b] = {set, BANK_W'(b)};
    assign slot_data[b] = data;
    assign slot_mask[b] = mask;
  end

  assign slot_full = (taken & arrived) | held;

  // Lines read ahead of a failed verdict may still arrive while the sweep runs, and are dropped.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_drop[b] = slot_full[b] & sweep_active & sweep_mask[slot_intv[b]];
      slot_match[b] = slot_full[b] & (slot_intv[b] == drain_intv) & drain_go & ~slot_drop[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_ready <= '0;
      taken <= '0;
      arrived <= '0;
      held <= '0;
      for (int b = 0; b < BANKS; b++) begin
        arrived_intv[b] <= '0;
      end
    end else begin
      drn_ready <= ~drn_ready & (~slot_full | slot_move | slot_drop);
      taken <= drn_ready;
      arrived <= bank_drn_valid;
      held <= slot_full & ~slot_move & ~slot_drop;
      for (int b = 0; b < BANKS; b++) begin
        arrived_intv[b] <= bank_drn_intv[b];
      end
    end
  end

  // LINE CHOICE
  // Lines of the interval being written go out one a cycle, the lowest bank first.
  logic [BANK_W-1:0]  pick;
  logic               line_ready;

  always_comb begin
    pick = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (slot_match[b]) begin
        pick = b[BANK_W-1:0];
      end
    end
  end

  assign line_ready = |slot_match;
  assign issue_line = out_free & outstanding_ok & line_ready;
  assign slot_move = issue_line ? (BANKS'(1) << pick) : '0;

  // INTERVAL PHASES
  // A bank reports its drain done once its last line is in its output register, so the parked stores
  // follow only when no line of the interval is left on a bank's bus or in a register here. An interval
  // without parked stores ends at once.
  logic               banks_done;
  logic               park_finish;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      waiting[b] = arrived[b] & ~taken[b] & (arrived_intv[b] == drain_intv);
    end
  end

  assign park_req = banks_done & ~line_ready & ~(|waiting) & drain_go;
  assign issue_park = park_req & park_found & out_free & outstanding_ok;
  assign park_take = issue_park;
  assign park_finish = park_req & (park_none | ~intv_parked[park_intv]);
  assign issue = issue_line | issue_park;
  assign drain_issued = park_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_done <= 1'b0;
      park_intv <= '0;
    end else begin
      if (drain_cancel) begin
        banks_done <= 1'b0;
      end else if (drain_banks_done) begin
        banks_done <= 1'b1;
        park_intv <= drain_intv;
      end else if (park_finish) begin
        banks_done <= 1'b0;
      end
    end
  end

  // WRITE BUILD
  logic [TAG_W-1:0]   head_tag;
  logic [7:0]         head_fold;
  logic [31:0]        line_addr;
  logic [127:0]       park_beat;
  logic [15:0]        park_lanes;

  assign head_tag = slot_tag[pick];
  assign head_fold = head_tag[7:0] ^ head_tag[15:8] ^ {4'b0000, head_tag[19:16]};
  assign line_addr = {head_tag, slot_index[pick] ^ head_fold, 4'b0000};

  // The park word is placed by a shift rather than an indexed part-select. The sign-off command's mutant
  // run writes such a select back with a negative base, which its simulator then reads as zero.
  assign park_beat = {96'd0, park_data} << (32 * park_word);
  assign park_lanes = {12'd0, park_strb} << (4 * park_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_awaddr <= '0;
      m_axi_awcache <= '0;
      m_axi_awprot <= '0;
      m_axi_wdata <= '0;
      m_axi_wstrb <= '0;
    end else begin
      if (issue) begin
        m_axi_awvalid <= 1'b1;
        m_axi_wvalid <= 1'b1;
        m_axi_awcache <= ctrl_awcache;
        m_axi_awprot <= ctrl_awprot;
      end else begin
        if (m_axi_awready) begin
          m_axi_awvalid <= 1'b0;
        end
        if (m_axi_wready) begin
          m_axi_wvalid <= 1'b0;
        end
      end
      if (issue_line) begin
        m_axi_awaddr <= line_addr;
        m_axi_wdata <= slot_data[pick];
        m_axi_wstrb <= slot_mask[pick];
      end else if (issue_park) begin
        m_axi_awaddr <= {park_line, 4'b0000};
        m_axi_wdata <= park_beat;
        m_axi_wstrb <= park_lanes;
      end
    end
  end

  // ADDRESS HISTORY
  // The address of every write in flight is kept so that an error response can report it.
  logic [27:0]        sent_line [OUTSTANDING];
  logic [27:0]        issue_line_addr;

  assign issue_line_addr = issue_line ? line_addr[31:4] : park_line;

  for (genvar slot = 0; slot < OUTSTANDING; slot++) begin : g_sent
    logic        slot_clk;
    logic [27:0] line;

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (issue & (write_count[3:0] == slot[3:0])),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line <= issue_line_addr;
    end

    assign sent_line[slot] = line;
  end

  // RESPONSES
  logic               response_valid;
  logic [1:0]         response_code;

  // Both next counts are formed ahead of issue, which arrives late from m_axi_awready, so issue
  // only selects between them.
  logic [4:0]         outstanding_kept;
  logic [4:0]         outstanding_raised;

  assign outstanding_kept = outstanding - {4'd0, response_valid};
  assign outstanding_raised = outstanding_kept + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_code <= '0;
      write_count <= '0;
      response_count <= '0;
      outstanding <= '0;
      ev_line <= 1'b0;
      ev_axi_error <= 1'b0;
      axi_error_addr <= '0;
    end else begin
      m_axi_bready <= 1'b1;
      response_valid <= m_axi_bvalid & m_axi_bready;
      response_code <= m_axi_bresp;
      ev_line <= m_axi_awvalid & m_axi_awready;
      ev_axi_error <= 1'b0;
      outstanding <= issue ? outstanding_raised : outstanding_kept;
      if (issue) begin
        write_count <= write_count + COUNT_W'(1);
      end
      if (response_valid) begin
        response_count <= response_count + COUNT_W'(1);
        if (response_code != 2'b00) begin
          ev_axi_error <= 1'b1;
          axi_error_addr <= {sent_line[response_count[3:0]], 4'b0000};
        end
      end
    end
  end

  // INTERVAL ENDS
  // An interval retires when the response count reaches the write count taken at its end.
  logic [INTV_W-1:0]  marker_intv  [MARKERS];
  logic [COUNT_W-1:0] marker_count [MARKERS];
  logic [2:0]         marker_write;
  logic [2:0]         marker_read;
  logic [3:0]         marker_used;
  logic               marker_done;

  logic [COUNT_W-1:0] marker_lead;

  // Markers pop one a cycle while responses go on arriving, so a marker is done once the count reaches it.
  assign marker_lead = marker_count[marker_read] - response_count;
  assign marker_done = (marker_used != 4'd0) & ((marker_lead == '0) | marker_lead[COUNT_W-1]);

  always_ff @(posedge clk) begin
    if (park_finish) begin
      marker_intv[marker_write] <= park_intv;
      marker_count[marker_write] <= write_count;
    end
  end

  assign written_valid = marker_done;
  assign written_intv = marker_intv[marker_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_write <= '0;
      marker_read <= '0;
      marker_used <= '0;
    end else begin
      marker_used <= marker_used + {3'd0, park_finish} - {3'd0, marker_done};
      if (park_finish) begin
        marker_write <= marker_write + 3'd1;
      end
      if (marker_done) begin
        marker_read <= marker_read + 3'd1;
      end
    end
  end

endmodule
