// Store bypass that holds stores on their way to the banks and merges them into load answers.
module stq_bypass
  import stq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PORT REGISTER
  input  logic                   port_valid,
  input  logic                   port_store,
  input  logic                   port_close,
  input  logic [27:0]            port_line,
  input  logic [WORD_W-1:0]      port_word,
  input  logic [31:0]            port_data,
  input  logic [3:0]             port_strb,
  input  logic [INTV_W-1:0]      port_intv,
  input  logic                   accept_store,        // a store is accepted at this edge
  output logic                   entries_ok,          // entry rule for the next ready
  output logic                   store_pressure,      // the banks serve stores first
  output logic [ID_W-1:0]        port_entry,
  output logic                   port_park,              // store parked at acceptance, not sent to its bank

  // BANK REPORTS
  input  logic [BANKS-1:0]       bank_vis_valid,
  input  logic [BANKS-1:0][ID_W-1:0] bank_vis_id,
  input  logic [BANKS-1:0]       bank_vis_parked,
  input  logic [BANKS-1:0]       bank_rsp_valid,
  input  logic [BANKS-1:0][31:0] bank_rsp_data,
  input  logic [BANKS-1:0][3:0]  bank_rsp_hit,

  // TRACKER
  input  logic                   sweep_valid,
  input  logic [INTVS-1:0]       sweep_mask,
  input  logic                   retire_valid,
  input  logic [INTV_W-1:0]      retire_intv,
  output logic [INTVS-1:0]       intv_settled,
  output logic [INTVS-1:0]       intv_parked,            // a parked store of the interval is left to write
  output logic                   swept_busy,

  // PARKED STORES TO THE WRITE MASTER
  input  logic                   park_req,
  input  logic [INTV_W-1:0]      park_intv,
  input  logic                   park_take,
  output logic                   park_found,
  output logic                   park_none,
  output logic [27:0]            park_line,
  output logic [WORD_W-1:0]      park_word,
  output logic [31:0]            park_data,
  output logic [3:0]             park_strb,

  // LOAD RESPONSE
  output logic                   core_rsp_valid,
  output logic [31:0]            core_rsp_data,
  output logic [3:0]             core_rsp_hit,
  output logic                   core_close_req,

  // STATUS
  output logic [3:0]             parked_count,
  output logic                   ev_parked
);

  localparam int LOAD_STAGES = 7;                      // load valid held from edge n+1 to n+7
  localparam int MERGE_STAGES = LOAD_STAGES - 1;       // merge result held from edge n+2 to n+7

  // ENTRY STATE
  logic [ENTRIES-1:0]            live;
  logic [ENTRIES-1:0]            parked;
  logic [ENTRIES-1:0]            swept;
  logic [ENTRIES-1:0]            drained;

  logic [ID_W-1:0]               park_index;           // entry shown on the park outputs

  // ENTRY FIELDS
  logic [27:0]                   entry_line   [ENTRIES];
  logic [WORD_W-1:0]             entry_word   [ENTRIES];
  logic [31:0]                   entry_data   [ENTRIES];
  logic [3:0]                    entry_strb   [ENTRIES];
  logic [INTV_W-1:0]             entry_intv   [ENTRIES];

  // Only the upper triangle (i < k) of the age matrix is stored.
  logic [ENTRIES-1:0]            later_stored [ENTRIES];     // k taken after i
  logic [ENTRIES-1:0]            younger      [ENTRIES];     // younger[i][k]: k is younger than i

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (i < k) begin
          younger[i][k] = later_stored[i][k];
        end else if (i > k) begin
          younger[i][k] = ~later_stored[k][i];
        end else begin
          younger[i][k] = 1'b0;
        end
      end
    end
  end

  // REQUEST COMPARE
  logic [ENTRIES-1:0]            line_match;
  logic [ENTRIES-1:0]            word_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      line_match[i] = live[i] & (entry_line[i] == port_line);
      word_match[i] = line_match[i] & ~swept[i] & (entry_word[i] == port_word);
    end
  end

  // LOAD MATCH
  // A load's matches are registered at n+1 and merged youngest first by n+2. Entry fields and ages
  // change only when an entry is taken, and no entry is taken at the edge that registers a load,
  // so the merge reads them as they were at the compare.
  logic [ENTRIES-1:0]            load_match;
  logic [ENTRIES-1:0]            lane_match   [4];
  logic [ENTRIES-1:0]            lane_select  [4];
  logic [31:0]                   merge_data;
  logic [3:0]                    merge_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_match <= '0;
    end else begin
      load_match <= word_match & {ENTRIES{port_valid & ~port_store}};
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        lane_match[l][i] = load_match[i] & entry_strb[i][l];
      end
    end
  end

  // YOUNGEST FIRST
  always_comb begin
    merge_data = '0;
    for (int l = 0; l < 4; l++) begin
      merge_hit[l] = |lane_match[l];
      for (int i = 0; i < ENTRIES; i++) begin
        lane_select[l][i] = lane_match[l][i] & ~|(lane_match[l] & younger[i]);
        merge_data[8*l +: 8] = merge_data[8*l +: 8] | ({8{lane_select[l][i]}} & entry_data[i][8*l +: 8]);
      end
    end
  end

  // BANK REPORTS
  // The reports come from the banks' output registers and free their entries at the next edge, one
  // cycle sooner than through a register of their own, because a store holds its entry for its
  // whole round trip.
  logic [BANKS-1:0]              vis_valid;
  logic [BANKS-1:0][ID_W-1:0]    vis_id;
  logic [BANKS-1:0]              vis_parked;

  assign vis_valid = bank_vis_valid;
  assign vis_id = bank_vis_id;
  assign vis_parked = bank_vis_parked;

  logic [ENTRIES-1:0]            vis_hit;
  logic [ENTRIES-1:0]            vis_park_hit;
  logic [ENTRIES-1:0]            park_event;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      vis_hit[i] = 1'b0;
      vis_park_hit[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (vis_valid[b] && vis_id[b] == i[ID_W-1:0]) begin
          vis_hit[i] = 1'b1;
          vis_park_hit[i] = vis_park_hit[i] | vis_parked[b];
        end
      end
    end
  end

  assign park_event = vis_park_hit & live & ~swept;

  // STORE ACCEPTANCE
  logic                          store_take;
  logic [ENTRIES-1:0]            free_onehot;

  assign store_take = port_valid & port_store;

  always_comb begin
    free_onehot = '0;
    port_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
        port_entry = i[ID_W-1:0];
      end
    end
  end

  // A store follows a parked store of its line into the bypass, so that no younger version of the
  // line reaches its bank ahead of the parked bytes.
  assign port_park = store_take & |(line_match & ~swept & (parked | park_event));

  // ENTRY UPDATE
  logic [ENTRIES-1:0]            take;
  logic                          take_swept;

  assign take = free_onehot & {ENTRIES{store_take}};

  // A store taken in the cycle of the sweep belongs to a swept interval too.
  assign take_swept = sweep_valid & sweep_mask[port_intv];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      parked <= '0;
      swept <= '0;
      drained <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (take[i]) begin
          live[i] <= ~(port_park & take_swept);
          parked[i] <= port_park;
          swept[i] <= take_swept;
          drained[i] <= 1'b0;
        end else if (live[i]) begin
          if (park_take && park_index == i[ID_W-1:0]) begin
            drained[i] <= 1'b1;
          end
          if (vis_hit[i] && !park_event[i]) begin
            live[i] <= 1'b0;
          end else if (vis_hit[i] && sweep_valid && sweep_mask[entry_intv[i]]) begin
            live[i] <= 1'b0;
          end else if (park_event[i]) begin
            parked[i] <= 1'b1;
          end
          if (sweep_valid && sweep_mask[entry_intv[i]]) begin
            if (parked[i]) begin
              live[i] <= 1'b0;
            end else begin
              swept[i] <= 1'b1;
            end
          end
          if (retire_valid && parked[i] && entry_intv[i] == retire_intv) begin
            live[i] <= 1'b0;
          end
        end
      end
    end
  end

  // AGE MATRIX
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        later_stored[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int k = i + 1; k < ENTRIES; k++) begin
          if (take[k]) begin
            later_stored[i][k] <= 1'b1;
          end else if (take[i]) begin
            later_stored[i][k] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  // Each entry is written once, when it is taken, so its fields sit behind their own clock gate.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [27:0] line;
    logic [1:0]  word;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [2:0]  intv;

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (take[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= port_line;
      word <= port_word;
      data <= port_data;
      strb <= port_strb;
      intv <= port_intv;
    end

    assign entry_line[i] = line;
    assign entry_word[i] = word;
    assign entry_data[i] = data;
    assign entry_strb[i] = strb;
    assign entry_intv[i] = intv;
  end

  // SETTLED INTERVALS
  logic [ENTRIES-1:0]            in_flight;

  assign in_flight = live & ~parked & ~swept;

  logic [INTVS-1:0]              intv_busy;
  logic [INTVS-1:0]              intv_park_left;

  always_comb begin
    for (int k = 0; k < INTVS; k++) begin
      intv_busy[k] = store_take & (port_intv == k[INTV_W-1:0]);
      intv_park_left[k] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        intv_busy[k] = intv_busy[k] | (in_flight[i] & (entry_intv[i] == k[INTV_W-1:0]));
        intv_park_left[k] = intv_park_left[k] | (live[i] & parked[i] & ~drained[i] & (entry_intv[i] == k[INTV_W-1:0]));
      end
    end
  end

  // Once an interval is settled no store of it parks any more, so the flag of a settled interval is
  // exact and lets the write master end an interval without parked stores at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intv_settled <= '1;
      intv_parked <= '0;
      swept_busy <= 1'b0;
    end else begin
      swept_busy <= |(live & swept);
      intv_settled <= ~intv_busy;
      intv_parked <= intv_park_left;
    end
  end

  // ENTRY COUNTS
  logic [4:0]                    free_total;
  logic [4:0]                    parked_total;
  logic [2:0]                    park_new;
  logic                          reserve_open;
  logic [4:0]                    entries_needed;

  always_comb begin
    free_total = '0;
    parked_total = '0;
    park_new = {2'd0, port_park};
    for (int i = 0; i < ENTRIES; i++) begin
      free_total = free_total + {4'd0, ~live[i]};
      parked_total = parked_total + {4'd0, live[i] & parked[i]};
      park_new = park_new + {2'd0, park_event[i]};
    end
  end

  // STATUS takes the count straight from the entries, so it changes at the edge that frees them.
  assign parked_count = (parked_total > 5'd15) ? 4'd15 : parked_total[3:0];

  // Four entries stay for the requests that the core pair may send after it sees core_close_req. Once
  // STORE_PRESSURE entries are live, the banks let their queued stores ahead of drains and clears, which
  // shortens the round trip of the stores in flight before the entries run out.
  assign entries_needed = 5'd1 + (reserve_open ? 5'd0 : CLOSE_RESERVE[4:0]) + {4'd0, store_take} + {4'd0, accept_store};
  assign entries_ok = free_total >= entries_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_open <= 1'b0;
      core_close_req <= 1'b0;
      store_pressure <= 1'b0;
    end else begin
      core_close_req <= parked_total > 5'd4;
      store_pressure <= free_total <= 5'(ENTRIES - STORE_PRESSURE);
      if (core_close_req) begin
        reserve_open <= 1'b1;
      end else if (port_valid && port_close) begin
        reserve_open <= 1'b0;
      end
    end
  end

  // PARK EVENTS
  // Up to five stores can be parked in one cycle, and the counter takes one a cycle.
  logic [4:0]                    park_backlog;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_backlog <= '0;
    end else begin
      park_backlog <= park_backlog + {2'd0, park_new} - {4'd0, ev_parked};
    end
  end

  assign ev_parked = park_backlog != 5'd0;

  // PARKED STORES IN ARRIVAL ORDER
  // The oldest parked store of the interval is chosen in one cycle and read out in the next. The choice
  // is dropped in the cycle that takes a store, so the next one is chosen after that store is marked
  // written.
  logic [ENTRIES-1:0]            park_candidate;
  logic [ENTRIES-1:0]            park_older;
  logic [ENTRIES-1:0]            park_oldest;
  logic [ENTRIES-1:0]            park_chosen;
  logic                          park_chose;
  logic [ID_W-1:0]               park_pick;
  logic [27:0]                   pick_line;
  logic [WORD_W-1:0]             pick_word;
  logic [31:0]                   pick_data;
  logic [3:0]                    pick_strb;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      park_candidate[i] = live[i] & parked[i] & ~drained[i] & (entry_intv[i] == park_intv);
    end
    park_older = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        park_older[i] = park_older[i] | (park_candidate[k] & younger[k][i]);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      park_oldest[i] = park_candidate[i] & ~park_older[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_chose <= 1'b0;
      park_chosen <= '0;
    end else if (!park_req || park_take) begin
      park_chose <= 1'b0;
    end else begin
      park_chose <= 1'b1;
      park_chosen <= park_oldest;
    end
  end

  always_comb begin
    park_pick = '0;
    pick_line = '0;
    pick_word = '0;
    pick_data = '0;
    pick_strb = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      park_pick = park_pick | ({ID_W{park_chosen[i]}} & i[ID_W-1:0]);
      pick_line = pick_line | ({28{park_chosen[i]}} & entry_line[i]);
      pick_word = pick_word | ({WORD_W{park_chosen[i]}} & entry_word[i]);
      pick_data = pick_data | ({32{park_chosen[i]}} & entry_data[i]);
      pick_strb = pick_strb | ({4{park_chosen[i]}} & entry_strb[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      park_found <= 1'b0;
      park_none <= 1'b0;
      park_index <= '0;
      park_line <= '0;
      park_word <= '0;
      park_data <= '0;
      park_strb <= '0;
    end else if (!park_req || park_take || !park_chose) begin
      park_found <= 1'b0;
      park_none <= 1'b0;
    end else begin
      park_found <= |park_chosen;
      park_none <= ~|park_chosen;
      park_index <= park_pick;
      park_line <= pick_line;
      park_word <= pick_word;
      park_data <= pick_data;
      park_strb <= pick_strb;
    end
  end

  // LOAD PIPELINE
  logic [LOAD_STAGES-1:0]        load_valid;
  logic [31:0]                   load_data    [MERGE_STAGES];
  logic [3:0]                    load_hit     [MERGE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
      for (int s = 0; s < MERGE_STAGES; s++) begin
        load_data[s] <= '0;
        load_hit[s] <= '0;
      end
    end else begin
      load_valid <= {load_valid[LOAD_STAGES-2:0], port_valid & ~port_store};
      load_data[0] <= merge_data;
      load_hit[0] <= merge_hit;
      for (int s = 1; s < MERGE_STAGES; s++) begin
        load_data[s] <= load_data[s-1];
        load_hit[s] <= load_hit[s-1];
      end
    end
  end

  // MERGE OVER THE BANK ANSWER
  logic [31:0]                   bank_data;
  logic [3:0]                    bank_hit;

  always_comb begin
    bank_data = '0;
    bank_hit = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | ({32{bank_rsp_valid[b]}} & bank_rsp_data[b]);
      bank_hit = bank_hit | ({4{bank_rsp_valid[b]}} & bank_rsp_hit[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rsp_valid <= 1'b0;
      core_rsp_data <= '0;
      core_rsp_hit <= '0;
    end else begin
      core_rsp_valid <= load_valid[LOAD_STAGES-1];
      for (int l = 0; l < 4; l++) begin
        core_rsp_data[8*l +: 8] <= load_hit[MERGE_STAGES-1][l] ? load_data[MERGE_STAGES-1][8*l +: 8] : bank_data[8*l +: 8];
      end
      core_rsp_hit <= load_hit[MERGE_STAGES-1] | bank_hit;
    end
  end

endmodule
