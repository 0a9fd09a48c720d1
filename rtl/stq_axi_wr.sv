// AXI4 write master that writes each verified interval to memory.
module stq_axi_wr
  import stq_pkg::*;
#(
  parameter int OVERFLOW = 2                               // line entries shared by the banks
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_rst_n,         // core reset one stage ahead of rst_n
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
  output logic                         swept_lines,        // a swept line is left here or on a bank's bus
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
  input  logic [3:0]                   ctrl_awqos,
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
  // Each bank's bus goes straight into a slot of its own, which always holds that bank's oldest line here.
  // A line that arrives while its bank's slot stays full waits in a shared overflow entry and moves into
  // the slot when the slot empties, so every bank's lines keep their order.
  logic [BANKS-1:0]              taken;                // cmd_drn_ready of the last cycle
  logic [BANKS-1:0]              arrived;              // the bank's drn_valid at the last edge
  logic [INTV_W-1:0]             arrived_intv [BANKS];
  logic [BANKS-1:0]              waiting;              // a line of the interval being written is on the bus
  logic [BANKS-1:0]              slot_full;
  logic [BANKS-1:0]              slot_match;
  logic [BANKS-1:0]              slot_drop;
  logic [INTV_W-1:0]             slot_intv  [BANKS];
  logic [TAG_W-1:0]              slot_tag   [BANKS];
  logic [SET_W-1:0]              slot_set   [BANKS];
  logic [7:0]                    slot_index [BANKS];   // {set, bank}
  logic [127:0]                  slot_data  [BANKS];
  logic [15:0]                   slot_mask  [BANKS];

  logic [OVERFLOW-1:0]           over_full;
  logic [BANK_W-1:0]             over_bank  [OVERFLOW];
  logic [INTV_W-1:0]             over_intv  [OVERFLOW];
  logic [TAG_W-1:0]              over_tag   [OVERFLOW];
  logic [SET_W-1:0]              over_set   [OVERFLOW];
  logic [127:0]                  over_data  [OVERFLOW];
  logic [15:0]                   over_mask  [OVERFLOW];
  logic [OVERFLOW-1:0]           over_older [OVERFLOW]; // [i][j]: entry j arrived before entry i
  logic [OVERFLOW-1:0]           over_drop;
  logic [OVERFLOW-1:0]           over_reserved;        // kept for the line of over_source
  logic [BANK_W-1:0]             over_source [OVERFLOW];

  logic [BANKS-1:0]              push;
  logic [BANKS-1:0]              has_over;             // the bank has a line in the overflow
  logic [OVERFLOW-1:0]           over_kept   [BANKS];  // the bank's overflow lines that stay
  logic [OVERFLOW-1:0]           refill_pick [BANKS];  // the oldest of them
  logic [BANKS-1:0]              slot_load;
  logic [OVERFLOW-1:0]           over_load;

  assign push = drn_ready & bank_drn_valid;

  // Lines read ahead of a failed verdict may still arrive while the sweep runs. Every register drops them.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_drop[b] = slot_full[b] & sweep_active & sweep_mask[slot_intv[b]];
      slot_match[b] = slot_full[b] & (slot_intv[b] == drain_intv) & drain_go & ~slot_drop[b];
    end
    for (int e = 0; e < OVERFLOW; e++) begin
      over_drop[e] = over_full[e] & sweep_active & sweep_mask[over_intv[e]];
    end
  end

  // SLOT REFILL
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < OVERFLOW; e++) begin
        over_kept[b][e] = over_full[e] & ~over_drop[e] & (over_bank[e] == BANK_W'(b));
      end
      for (int e = 0; e < OVERFLOW; e++) begin
        refill_pick[b][e] = over_kept[b][e] & ((over_kept[b] & over_older[e]) == '0);
      end
      has_over[b] = over_kept[b] != '0;
    end
  end

  // A slot takes its bank's bus unless an overflow line of the bank is picked, so only the enable waits for
  // the AXI ready.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (slot_load[b]) begin
        slot_intv[b] <= bank_drn_intv[b];
        slot_tag[b] <= bank_drn_tag[b];
        slot_set[b] <= bank_drn_set[b];
        slot_data[b] <= bank_drn_data[b];
        slot_mask[b] <= bank_drn_mask[b];
        for (int e = 0; e < OVERFLOW; e++) begin
          if (refill_pick[b][e]) begin
            slot_intv[b] <= over_intv[e];
            slot_tag[b] <= over_tag[e];
            slot_set[b] <= over_set[e];
            slot_data[b] <= over_data[e];
            slot_mask[b] <= over_mask[e];
          end
        end
      end
    end
    for (int e = 0; e < OVERFLOW; e++) begin
      if (over_load[e]) begin
        over_bank[e] <= over_source[e];
        over_intv[e] <= bank_drn_intv[over_source[e]];
        over_tag[e] <= bank_drn_tag[over_source[e]];
        over_set[e] <= bank_drn_set[over_source[e]];
        over_data[e] <= bank_drn_data[over_source[e]];
        over_mask[e] <= bank_drn_mask[over_source[e]];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    assign slot_index[b] = {slot_set[b], BANK_W'(b)};
  end

  // READY
  // Ready is a register, so it is granted for the state after this edge. A bank whose slot will be empty
  // may send, and so may as many of the others as overflow entries will be free, each with an entry kept
  // for its line. The banks of the interval being written take the entries in turn. A bank whose slot
  // holds a line of a later interval comes last, because its next lines must wait for that interval too.
  //
  // The AXI ready decides issue_line late in the cycle, so the state after this edge is formed twice, as if
  // no line leaves its slot (index 0) and as if the chosen one does (index 1). issue_line then only
  // selects between the two at the registers.
  logic [BANKS-1:0]              pop            [2];
  logic [BANKS-1:0]              refill         [2];
  logic [BANKS-1:0]              to_slot        [2];
  logic [BANKS-1:0]              to_over        [2];
  logic [BANKS-1:0]              slot_fill      [2];
  logic [OVERFLOW-1:0]           over_leave     [2];   // moves into its bank's slot
  logic [OVERFLOW-1:0]           over_fill      [2];
  logic [OVERFLOW-1:0]           older_next     [2][OVERFLOW];
  logic [BANKS-1:0]              slot_full_next [2];
  logic [OVERFLOW-1:0]           over_full_next [2];
  logic [BANKS-1:0]              later;                // the slot keeps a line of another interval
  logic [BANKS-1:0]              grant          [2];
  logic [BANKS-1:0]              ready_next     [2];
  logic [OVERFLOW-1:0]           reserve        [2];
  logic [BANK_W-1:0]             reserve_source [2][OVERFLOW];
  int                            free_left;
  logic [BANK_W-1:0]             grant_first;          // first bank in the turn of the next grant
  logic [BANK_W-1:0]             grant_next     [2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      later[b] = slot_full[b] & (slot_intv[b] != drain_intv);
    end
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        refill[c][b] = (pop[c][b] | ~slot_full[b]) & has_over[b];
        to_slot[c][b] = push[b] & (~slot_full[b] | pop[c][b]) & ~has_over[b];
        to_over[c][b] = push[b] & ~to_slot[c][b];
        slot_fill[c][b] = to_slot[c][b] | (refill[c][b] & (refill_pick[b] != '0));
        slot_full_next[c][b] = to_slot[c][b] | refill[c][b] | (slot_full[b] & ~pop[c][b]);
      end
      over_leave[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (refill[c][b]) begin
          over_leave[c] = over_leave[c] | refill_pick[b];
        end
      end
      for (int e = 0; e < OVERFLOW; e++) begin
        over_fill[c][e] = over_reserved[e] & to_over[c][over_source[e]];
      end
      for (int e = 0; e < OVERFLOW; e++) begin
        over_full_next[c][e] = over_fill[c][e] | (over_full[e] & ~over_drop[e] & ~over_leave[c][e]);
        if (over_fill[c][e]) begin
          older_next[c][e] = over_full & ~over_leave[c] & ~over_drop;
        end else begin
          older_next[c][e] = over_older[e] & ~over_fill[c];
        end
      end

      // GRANTS
      grant[c] = '0;
      reserve[c] = '0;
      for (int e = 0; e < OVERFLOW; e++) begin
        reserve_source[c][e] = '0;
      end
      grant_next[c] = grant_first;
      for (int i = 0; i < BANKS; i++) begin
        logic [BANK_W-1:0] b;
        b = grant_first + BANK_W'(i);
        if (slot_full_next[c][b] && !later[b]) begin
          for (int e = 0; e < OVERFLOW; e++) begin
            if (!over_full_next[c][e] && !reserve[c][e] && !grant[c][b]) begin
              reserve[c][e] = 1'b1;
              reserve_source[c][e] = b;
              grant[c][b] = 1'b1;
              grant_next[c] = b + BANK_W'(1);
            end
          end
        end
      end
      // A bank of a later interval takes an entry only while another stays free for the interval being written.
      free_left = 0;
      for (int e = 0; e < OVERFLOW; e++) begin
        free_left = free_left + int'(!over_full_next[c][e] && !reserve[c][e]);
      end
      for (int b = 0; b < BANKS; b++) begin
        if (slot_full_next[c][b] && later[b] && free_left > 1) begin
          for (int e = 0; e < OVERFLOW; e++) begin
            if (!over_full_next[c][e] && !reserve[c][e] && !grant[c][b]) begin
              reserve[c][e] = 1'b1;
              reserve_source[c][e] = BANK_W'(b);
              grant[c][b] = 1'b1;
            end
          end
          free_left = free_left - 1;
        end
      end
      ready_next[c] = ~slot_full_next[c] | grant[c];
    end
  end

  assign slot_load = slot_fill[issue_line];
  assign over_load = over_fill[issue_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_ready <= '0;
      slot_full <= '0;
      over_full <= '0;
      over_reserved <= '0;
      grant_first <= '0;
      taken <= '0;
      arrived <= '0;
      for (int e = 0; e < OVERFLOW; e++) begin
        over_source[e] <= '0;
        over_older[e] <= '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        arrived_intv[b] <= '0;
      end
    end else begin
      slot_full <= slot_full_next[issue_line];
      over_full <= over_full_next[issue_line];
      drn_ready <= ready_next[issue_line];
      over_reserved <= reserve[issue_line];
      grant_first <= grant_next[issue_line];
      for (int e = 0; e < OVERFLOW; e++) begin
        over_source[e] <= reserve_source[issue_line][e];
        over_older[e] <= older_next[issue_line][e];
      end
      taken <= drn_ready;
      arrived <= bank_drn_valid;
      for (int b = 0; b < BANKS; b++) begin
        arrived_intv[b] <= bank_drn_intv[b];
      end
    end
  end

  // SWEPT LINES
  // The tracker ends a sweep, and reuses its numbers, only once no swept line is left here or on a bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swept_lines <= 1'b0;
    end else begin
      swept_lines <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (sweep_active && ((slot_full[b] && sweep_mask[slot_intv[b]])
                             || (bank_drn_valid[b] && sweep_mask[bank_drn_intv[b]]))) begin
          swept_lines <= 1'b1;
        end
      end
      for (int e = 0; e < OVERFLOW; e++) begin
        if (sweep_active && over_full[e] && sweep_mask[over_intv[e]]) begin
          swept_lines <= 1'b1;
        end
      end
    end
  end

  // LINE CHOICE
  // Lines of the interval being written go out one a cycle, the banks in turn.
  logic [BANK_W-1:0]  pick;
  logic [BANK_W-1:0]  pick_first;          // first bank in the turn of the next write
  logic               line_ready;

  always_comb begin
    pick = pick_first;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (slot_match[pick_first + BANK_W'(i)]) begin
        pick = pick_first + BANK_W'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_first <= '0;
    end else if (issue_line) begin
      pick_first <= pick + BANK_W'(1);
    end
  end

  assign line_ready = |slot_match;
  assign issue_line = out_free & outstanding_ok & line_ready;

  // Index 1 of the next state is selected only when a line issues, and that line is always the one at pick.
  assign pop[0] = slot_drop;
  assign pop[1] = slot_drop | (BANKS'(1) << pick);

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
  assign issue = out_free & outstanding_ok & (line_ready | (park_req & park_found));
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
  logic [31:0]        beat_addr;
  logic [127:0]       beat_data;
  logic [15:0]        beat_strb;

  assign head_tag = slot_tag[pick];
  assign head_fold = head_tag[7:0] ^ head_tag[15:8] ^ {4'b0000, head_tag[19:16]};
  assign line_addr = {head_tag, slot_index[pick] ^ head_fold, 4'b0000};

  // The park word is placed by a shift rather than an indexed part-select. The sign-off command's mutant
  // run writes such a select back with a negative base, which its simulator then reads as zero.
  assign park_beat = {96'd0, park_data} << (32 * park_word);
  assign park_lanes = {12'd0, park_strb} << (4 * park_word);

  // A line and a parked store never issue in the same cycle, so line_ready chooses the beat ahead of the
  // AXI ready, and issue only enables the registers.
  assign beat_addr = line_ready ? line_addr : {park_line, 4'b0000};
  assign beat_data = line_ready ? slot_data[pick] : park_beat;
  assign beat_strb = line_ready ? slot_mask[pick] : park_lanes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_awaddr <= '0;
      m_axi_awcache <= '0;
      m_axi_awprot <= '0;
      m_axi_awqos <= '0;
      m_axi_wdata <= '0;
      m_axi_wstrb <= '0;
    end else begin
      if (issue) begin
        m_axi_awvalid <= 1'b1;
        m_axi_wvalid <= 1'b1;
        m_axi_awcache <= ctrl_awcache;
        m_axi_awprot <= ctrl_awprot;
        m_axi_awqos <= ctrl_awqos;
        m_axi_awaddr <= beat_addr;
        m_axi_wdata <= beat_data;
        m_axi_wstrb <= beat_strb;
      end else begin
        if (m_axi_awready) begin
          m_axi_awvalid <= 1'b0;
        end
        if (m_axi_wready) begin
          m_axi_wvalid <= 1'b0;
        end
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
  // BREADY takes the reset ahead of this unit's stage, so that it is high from the third edge after rst_n
  // rises, as the AXI4 link expects once the clk domain is out of reset. No response can be due then.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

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
      response_valid <= 1'b0;
      response_code <= '0;
      write_count <= '0;
      response_count <= '0;
      outstanding <= '0;
      ev_line <= 1'b0;
      ev_axi_error <= 1'b0;
      axi_error_addr <= '0;
    end else begin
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
