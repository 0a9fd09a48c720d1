// Set index of the bank: version lookup for loads, way allocation and the pending-store table for stores.
module stq_bank_index
  import stq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      init_done,

  // LOAD
  input  logic                      load_valid,
  input  logic [SET_W-1:0]          load_set,
  input  logic [TAG_W-1:0]          load_tag,
  input  logic [WORD_W-1:0]         load_word,
  input  logic [INTV_W-1:0]         oldest,
  output logic                      load_read,        // load owns the line port at the next edge
  output logic                      load_found,
  output logic [7:0]                load_row,
  output logic [WORD_W-1:0]         load_line_word,

  // STORE AT THE QUEUE HEAD
  input  logic                      store_valid,
  input  logic [ID_W-1:0]           store_id,
  input  logic [SET_W-1:0]          store_set,
  input  logic [TAG_W-1:0]          store_tag,
  input  logic [WORD_W-1:0]         store_word,
  input  logic [31:0]               store_data,
  input  logic [3:0]                store_strb,
  input  logic [INTV_W-1:0]         store_intv,
  input  logic [INTVS-1:0]          retired,          // entries of these intervals are dead
  output logic                      store_issue,
  output logic                      store_idle,
  output logic                      store_done,       // the oldest pending store leaves with its last write
  output logic [INTV_W-1:0]         store_done_intv,
  output logic                      store_index_write,
  output logic [SET_W-1:0]          store_index_set,
  output logic [3:0]                held_valid,       // stores in the pending-store table
  output logic [3:0][INTV_W-1:0]    held_intv,
  output logic [3:0][SET_W-1:0]     held_set,

  // LINE WORK OF THE OLDEST PENDING STORE
  output logic                      head_line,
  output logic                      head_full,
  output logic                      head_seed,
  output logic [7:0]                head_row,
  output logic [7:0]                head_seed_row,
  output logic [WORD_W-1:0]         head_word,
  output logic [31:0]               head_data,
  output logic [3:0]                head_strb,
  output logic                      head_leaves,
  output logic                      next_seed,
  output logic [7:0]                next_seed_row,
  input  logic                      line_done,

  // STORE VISIBLE
  output logic                      vis_valid,
  output logic [ID_W-1:0]           vis_id,
  output logic                      vis_parked,

  // SET MAP UPDATE
  output logic                      alloc_valid,
  output logic [SET_W-1:0]          alloc_set,
  output logic [INTV_W-1:0]         alloc_intv,

  // COMMAND ACCESS
  input  logic                      wipe_valid,       // a clear or sweep finishes
  input  logic [INTV_W-1:0]         wipe_intv,
  input  logic                      sweeping,
  output logic                      index_free,
  input  logic                      walk_claim,
  output logic                      store_quiet,
  output logic [1:0][SET_W-1:0]     probe_busy_set,
  output logic [1:0]                probe_busy,       // a store has read this set and not yet decided
  input  logic                      command_read,
  input  logic                      command_clear,
  input  logic [SET_W-1:0]          command_set,
  input  logic [WAYS-1:0]           command_ways,
  output logic [WAYS-1:0]           index_valid,
  output logic [WAYS*INTV_W-1:0]    index_intv,
  output logic [WAYS*TAG_W-1:0]     index_tag
);

  localparam int SLOTS = 4;             // 32-bit way slots in one index row
  localparam int SLOT_PAD = 32 - 1 - INTV_W - TAG_W;
  localparam int WAY_W = 2;
  localparam int PENDING = 4;           // stores between index read and retirement
  localparam int POINTER_W = $clog2(PENDING);

  // INIT CLEAR
  logic [SET_W-1:0] init_set;
  logic             init_write;

  assign init_write = ~init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (init_write & ~load_valid) begin
      init_set <= init_set + 1'b1;
      init_done <= &init_set;
    end
  end

  // INDEX PORT
  logic                   index_en;
  logic                   index_we;
  logic [SET_W-1:0]       index_addr;
  logic [SLOTS*32-1:0]    index_wdata;
  logic [SLOTS*32-1:0]    index_wmask;
  logic [SLOTS*32-1:0]    index_rdata;
  logic                   head_index_write;
  logic [WAY_W-1:0]       head_way;
  logic [INTV_W-1:0]      head_intv;
  logic [TAG_W-1:0]       head_tag;
  logic [SET_W-1:0]       head_set;
  logic                   store_read;

  // Loads first, then a command walk that claimed the port, then the store side.
  assign index_free = ~load_valid & init_done;

  always_comb begin
    index_addr = store_set;
    if (load_valid) begin
      index_addr = load_set;
    end else if (init_write) begin
      index_addr = init_set;
    end else if (walk_claim) begin
      index_addr = command_set;
    end else if (head_index_write) begin
      index_addr = head_set;
    end
  end

  assign index_en = load_valid | init_write | command_read | command_clear | head_index_write | store_read;
  assign index_we = ~load_valid & (init_write | command_clear | head_index_write);

  // Write data and mask matter only on a write, so they skip the port priority above.
  logic [SLOTS-1:0] slot_mask;
  logic             clearing;

  assign clearing = init_write | command_clear;
  assign slot_mask = init_write ? '1 : (command_clear ? SLOTS'(command_ways) : SLOTS'(1) << head_way);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign index_wmask[32*s +: 32] = {32{slot_mask[s]}};
    assign index_wdata[32*s +: 32] = clearing ? 32'd0 : {SLOT_PAD'(0), 1'b1, head_intv, head_tag};
  end

  stq_sram_64x64 u_index_low (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (index_en),
    .we      (index_we),
    .addr    (index_addr),
    .wdata   (index_wdata[63:0]),
    .wmask   (index_wmask[63:0]),
    .rdata   (index_rdata[63:0])
  );

  stq_sram_64x64 u_index_high (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (index_en),
    .we      (index_we),
    .addr    (index_addr),
    .wdata   (index_wdata[127:64]),
    .wmask   (index_wmask[127:64]),
    .rdata   (index_rdata[127:64])
  );

  // INDEX DATA REGISTER
  // Loaded straight from the macro outputs, in the cycle after a read only.
  logic index_read_last;
  logic index_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_read_last <= 1'b0;
    end else begin
      index_read_last <= index_en & ~index_we;
    end
  end

  stq_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (index_read_last),
    .scan_en (scan_en),
    .gclk    (index_clock)
  );

  for (genvar w = 0; w < WAYS; w++) begin : g_index_data
    always_ff @(posedge index_clock) begin
      index_valid[w] <= index_rdata[32*w + TAG_W + INTV_W];
      index_intv[INTV_W*w +: INTV_W] <= index_rdata[32*w + TAG_W +: INTV_W];
      index_tag[TAG_W*w +: TAG_W] <= index_rdata[32*w +: TAG_W];
    end
  end

  // LOAD STAGES
  logic                load3_valid;
  logic [SET_W-1:0]    load3_set;
  logic [TAG_W-1:0]    load3_tag;
  logic [WORD_W-1:0]   load3_word;
  logic                load4_valid;
  logic [SET_W-1:0]    load4_set;
  logic [TAG_W-1:0]    load4_tag;
  logic [INTV_W-1:0]   load3_oldest;
  logic [INTV_W-1:0]   load4_oldest;
  logic [INTVS-1:0]    load3_retired;
  logic [INTVS-1:0]    load4_retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load3_valid <= 1'b0;
      load4_valid <= 1'b0;
    end else begin
      load3_valid <= load_valid;
      load4_valid <= load3_valid;
    end
  end

  always_ff @(posedge clk) begin
    load3_set <= load_set;
    load3_tag <= load_tag;
    load3_word <= load_word;
    load4_set <= load3_set;
    load4_tag <= load3_tag;
    load_line_word <= load3_word;
    load3_oldest <= oldest;
    load4_oldest <= load3_oldest;
    load3_retired <= retired;
    load4_retired <= load3_retired;
  end

  // YOUNGEST OF FOUR WAYS
  // Pairs first, then the two winners, to keep the age compares off a priority chain. A tie goes to
  // the lower way.
  function automatic logic [WAY_W:0] youngest(input logic [3:0] found, input logic [4*INTV_W-1:0] ages);
    logic              low_way;
    logic              high_way;
    logic [INTV_W-1:0] low_age;
    logic [INTV_W-1:0] high_age;
    low_way = found[1] & (~found[0] | (ages[INTV_W +: INTV_W] > ages[0 +: INTV_W]));
    high_way = found[3] & (~found[2] | (ages[3*INTV_W +: INTV_W] > ages[2*INTV_W +: INTV_W]));
    low_age = low_way ? ages[INTV_W +: INTV_W] : ages[0 +: INTV_W];
    high_age = high_way ? ages[3*INTV_W +: INTV_W] : ages[2*INTV_W +: INTV_W];
    if ((found[3:2] != 2'b00) && ((found[1:0] == 2'b00) || (high_age > low_age))) begin
      return {1'b1, 1'b1, high_way};
    end
    return {found[1:0] != 2'b00, 1'b0, low_way};
  endfunction

  // YOUNGEST VERSION FOR LOADS
  // Ages count from the oldest interval of the index read, and the dead intervals are those of that
  // read too. A load taken before an interval's last write response must still find its entries,
  // and the interval's CLEAR can reach the bank between the load's index read and its compare.
  logic [WAY_W-1:0]    load_way;
  logic [3:0]          load_match;
  logic [4*INTV_W-1:0] load_ages;

  always_comb begin
    load_match = '0;
    load_ages = '0;
    for (int w = 0; w < WAYS; w++) begin
      load_match[w] = index_valid[w] & ~load4_retired[index_intv[INTV_W*w +: INTV_W]]
                    & (index_tag[TAG_W*w +: TAG_W] == load4_tag);
      load_ages[INTV_W*w +: INTV_W] = index_intv[INTV_W*w +: INTV_W] - load4_oldest;
    end
  end

  assign {load_found, load_way} = youngest(load_match, load_ages);

  assign load_read = load4_valid;
  assign load_row = {load4_set, load_way};

  // STORE PROBE
  // A store reads its set, waits a cycle for the index data register and decides in the next. A store
  // can read in every cycle, so one store waits for its data while the one ahead of it decides.
  logic                probe_read;
  logic                probe_decide;
  logic [ID_W-1:0]     read_id;
  logic [SET_W-1:0]    read_set;
  logic [TAG_W-1:0]    read_tag;
  logic [WORD_W-1:0]   read_word;
  logic [31:0]         read_data;
  logic [3:0]          read_strb;
  logic [INTV_W-1:0]   read_intv;
  logic                read_clock;
  logic [ID_W-1:0]     probe_id;
  logic [SET_W-1:0]    probe_set;
  logic [TAG_W-1:0]    probe_tag;
  logic [WORD_W-1:0]   probe_word;
  logic [31:0]         probe_data;
  logic [3:0]          probe_strb;
  logic [INTV_W-1:0]   probe_intv;
  logic                probe_clock;
  logic [POINTER_W:0]  table_count;
  logic                table_room;

  assign table_room = table_count + (POINTER_W+1)'(probe_read) + (POINTER_W+1)'(probe_decide) < (POINTER_W+1)'(PENDING);
  assign store_read = store_valid & ~sweeping & ~walk_claim & table_room & index_free & ~head_index_write;
  assign store_issue = store_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_read <= 1'b0;
      probe_decide <= 1'b0;
    end else begin
      probe_read <= store_read;
      probe_decide <= probe_read;
    end
  end

  stq_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (store_read),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_id <= store_id;
    read_set <= store_set;
    read_tag <= store_tag;
    read_word <= store_word;
    read_data <= store_data;
    read_strb <= store_strb;
    read_intv <= store_intv;
  end

  stq_clock_gate u_probe_gate (
    .clk     (clk),
    .enable  (probe_read),
    .scan_en (scan_en),
    .gclk    (probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_id <= read_id;
    probe_set <= read_set;
    probe_tag <= read_tag;
    probe_word <= read_word;
    probe_data <= read_data;
    probe_strb <= read_strb;
    probe_intv <= read_intv;
  end

  // PENDING-STORE TABLE
  logic                entry_valid [PENDING];
  logic                entry_line [PENDING];
  logic                entry_index [PENDING];
  logic                entry_alloc [PENDING];
  logic                entry_parked [PENDING];
  logic                entry_seed [PENDING];
  logic [WAY_W-1:0]    entry_seed_way [PENDING];
  logic [WAY_W-1:0]    entry_way [PENDING];
  logic [ID_W-1:0]     entry_id [PENDING];
  logic [SET_W-1:0]    entry_set [PENDING];
  logic [TAG_W-1:0]    entry_tag [PENDING];
  logic [WORD_W-1:0]   entry_word [PENDING];
  logic [31:0]         entry_data [PENDING];
  logic [3:0]          entry_strb [PENDING];
  logic [INTV_W-1:0]   entry_intv [PENDING];
  logic [POINTER_W-1:0] push_pointer;
  logic [POINTER_W-1:0] pop_pointer;

  // WAY VIEW OF THE PROBED SET
  // Allocations still in the table override the stale ways that the probe read. They are taken and
  // registered in the cycle after the read, because an entry pushed later belongs to a younger store
  // and one that leaves later may have written its index after the read. The store deciding in that
  // cycle is pushed too late for the lookup, so its outcome is passed on to the next decision.
  logic [WAYS-1:0]        table_valid;
  logic [WAYS-1:0]        table_line;
  logic [INTV_W-1:0]      table_intv [WAYS];
  logic [WAYS-1:0]        pending_valid;
  logic [WAYS-1:0]        pending_line;
  logic [INTV_W-1:0]      pending_intv [WAYS];
  logic [WAYS-1:0]        view_valid;
  logic [WAYS-1:0]        view_line;
  logic [INTV_W-1:0]      view_intv [WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      table_valid[w] = 1'b0;
      table_line[w] = 1'b0;
      table_intv[w] = '0;
      for (int e = 0; e < PENDING; e++) begin
        if (entry_valid[e] && entry_alloc[e] && entry_set[e] == read_set && entry_way[e] == WAY_W'(w)) begin
          table_valid[w] = 1'b1;
          table_line[w] = entry_tag[e] == read_tag;
          table_intv[w] = entry_intv[e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_valid <= table_valid;
    pending_line <= table_line;
    pending_intv <= table_intv;
  end

  // OUTCOME OF THE STORE AHEAD
  logic                   follow_set;
  logic                   follow_line;
  logic                   follow_alloc;
  logic                   follow_park;
  logic [WAY_W-1:0]       follow_way;
  logic [INTV_W-1:0]      follow_intv;
  logic                   decide_alloc;
  logic                   decide_park;
  logic [WAY_W-1:0]       decide_free_way;
  logic [WAYS-1:0]        follow_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_set <= 1'b0;
    end else begin
      follow_set <= probe_read & probe_decide & (read_set == probe_set);
    end
  end

  always_ff @(posedge clk) begin
    follow_line <= read_tag == probe_tag;
    follow_alloc <= decide_alloc;
    follow_park <= decide_park;
    follow_way <= decide_free_way;
    follow_intv <= probe_intv;
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      follow_valid[w] = follow_set & follow_alloc & (follow_way == WAY_W'(w));
      view_valid[w] = follow_valid[w] | pending_valid[w] | index_valid[w];
      view_line[w] = follow_valid[w] ? follow_line
                   : pending_valid[w] ? pending_line[w] : index_tag[TAG_W*w +: TAG_W] == probe_tag;
      view_intv[w] = follow_valid[w] ? follow_intv
                   : pending_valid[w] ? pending_intv[w] : index_intv[INTV_W*w +: INTV_W];
    end
  end

  // STORE DECISION
  logic                   decide_hit;
  logic [WAY_W-1:0]       decide_hit_way;
  logic                   decide_free;
  logic                   decide_seed;
  logic [WAY_W-1:0]       decide_seed_way;
  logic [3:0]             seed_match;
  logic [4*INTV_W-1:0]    seed_ages;
  logic                   push;

  always_comb begin
    decide_hit = 1'b0;
    decide_hit_way = '0;
    decide_free = 1'b0;
    decide_free_way = '0;
    seed_match = '0;
    seed_ages = '0;
    // The way of a retired entry is free. The clear of that entry re-reads the set if a store writes
    // the set's index after the clear's read, so it never removes the new entry.
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!view_valid[w] || (!follow_valid[w] && !pending_valid[w] && retired[view_intv[w]])) begin
        decide_free = 1'b1;
        decide_free_way = WAY_W'(w);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      seed_ages[INTV_W*w +: INTV_W] = view_intv[w] - oldest;
      // A dead entry is no version, but keeps its way until its clear.
      if (view_valid[w] && view_line[w]) begin
        if (view_intv[w] == probe_intv) begin
          decide_hit = 1'b1;
          decide_hit_way = WAY_W'(w);
        end else if (!retired[view_intv[w]]) begin
          seed_match[w] = 1'b1;
        end
      end
    end
  end

  assign {decide_seed, decide_seed_way} = youngest(seed_match, seed_ages);

  // PARK MARKERS
  // A set in which a store parked takes no new line until the marked interval is cleared or swept,
  // so a store already on its way to the bank cannot overtake a parked one.
  logic [SETS-1:0]   marker_valid;
  logic [INTV_W-1:0] marker_intv [SETS];
  logic              decide_marked;
  logic              mark;
  logic [SET_W-1:0]  mark_set;
  logic [INTV_W-1:0] mark_intv;

  assign decide_marked = (marker_valid[probe_set] & ~retired[marker_intv[probe_set]]) | (follow_set & follow_park);
  assign decide_alloc = ~decide_hit & decide_free & ~decide_marked;
  assign decide_park = ~decide_hit & ~decide_alloc;

  // The park is registered before it sets the marker, to keep the decision off the marker enables. The
  // next decision takes the park from the store ahead, and the one after that sees the marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= 1'b0;
    end else begin
      mark <= push & decide_park;
    end
  end

  always_ff @(posedge clk) begin
    mark_set <= probe_set;
    mark_intv <= probe_intv;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (mark && mark_set == SET_W'(s)) begin
          marker_valid[s] <= 1'b1;
        end else if (wipe_valid && marker_intv[s] == wipe_intv) begin
          marker_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (mark && mark_set == SET_W'(s)) begin
        marker_intv[s] <= mark_intv;
      end
    end
  end

  assign push = probe_decide;
  assign alloc_valid = push & decide_alloc;
  assign alloc_set = probe_set;
  assign alloc_intv = probe_intv;

  // TABLE ENTRIES
  logic [POINTER_W-1:0] head_pointer;
  logic                 pop;

  for (genvar e = 0; e < PENDING; e++) begin : g_entry
    logic take;
    logic entry_clock;

    assign take = push & (push_pointer == POINTER_W'(e));

    stq_clock_gate u_gate (
      .clk     (clk),
      .enable  (take),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic                alloc;
    logic                parked;
    logic                seed;
    logic [WAY_W-1:0]    seed_way;
    logic [WAY_W-1:0]    way;
    logic [ID_W-1:0]     id;
    logic [SET_W-1:0]    set;
    logic [TAG_W-1:0]    tag;
    logic [WORD_W-1:0]   word;
    logic [31:0]         data;
    logic [3:0]          strb;
    logic [INTV_W-1:0]   intv;

    always_ff @(posedge entry_clock) begin
      alloc <= decide_alloc;
      parked <= decide_park;
      seed <= decide_seed;
      seed_way <= decide_seed_way;
      way <= decide_hit ? decide_hit_way : decide_free_way;
      id <= probe_id;
      set <= probe_set;
      tag <= probe_tag;
      word <= probe_word;
      data <= probe_data;
      strb <= probe_strb;
      intv <= probe_intv;
    end

    assign entry_alloc[e] = alloc;
    assign entry_parked[e] = parked;
    assign entry_seed[e] = seed;
    assign entry_seed_way[e] = seed_way;
    assign entry_way[e] = way;
    assign entry_id[e] = id;
    assign entry_set[e] = set;
    assign entry_tag[e] = tag;
    assign entry_word[e] = word;
    assign entry_data[e] = data;
    assign entry_strb[e] = strb;
    assign entry_intv[e] = intv;

    logic occupied;
    logic line_work;
    logic index_work;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied <= 1'b0;
        line_work <= 1'b0;
        index_work <= 1'b0;
      end else if (take) begin
        occupied <= 1'b1;
        line_work <= ~decide_park;
        index_work <= decide_alloc;
      end else if (head_pointer == POINTER_W'(e)) begin
        if (pop) begin
          occupied <= 1'b0;
        end
        if (line_done) begin
          line_work <= 1'b0;
        end
        if (head_index_write) begin
          index_work <= 1'b0;
        end
      end
    end

    assign entry_valid[e] = occupied;
    assign entry_line[e] = line_work;
    assign entry_index[e] = index_work;
  end

  assign head_pointer = pop_pointer;

  for (genvar e = 0; e < PENDING; e++) begin : g_held
    assign held_valid[e] = entry_valid[e];
    assign held_intv[e] = entry_intv[e];
    assign held_set[e] = entry_set[e];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
      table_count <= '0;
    end else begin
      push_pointer <= push_pointer + POINTER_W'(push);
      pop_pointer <= pop_pointer + POINTER_W'(pop);
      table_count <= table_count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);
    end
  end

  // HEAD OF THE TABLE
  // The index entry is written with the row or after it, so that no load finds a valid way before its
  // data.
  logic head_valid;

  assign head_valid = entry_valid[head_pointer];
  assign head_line = head_valid & entry_line[head_pointer];
  assign head_full = entry_alloc[head_pointer];
  assign head_seed = entry_seed[head_pointer];
  assign head_way = entry_way[head_pointer];
  assign head_set = entry_set[head_pointer];
  assign head_tag = entry_tag[head_pointer];
  assign head_intv = entry_intv[head_pointer];
  assign head_row = {head_set, head_way};
  assign head_seed_row = {head_set, entry_seed_way[head_pointer]};
  assign head_word = entry_word[head_pointer];
  assign head_data = entry_data[head_pointer];
  assign head_strb = entry_strb[head_pointer];
  assign head_index_write = head_valid & (~entry_line[head_pointer] | line_done) & entry_index[head_pointer]
                          & index_free & ~walk_claim;
  // A store leaves with its last write, so the next one can start in the following cycle.
  assign pop = head_valid & (~entry_line[head_pointer] | line_done) & (~entry_index[head_pointer] | head_index_write);
  assign head_leaves = pop;

  // The store after the head, for a read of its older version ahead of time.
  logic [POINTER_W-1:0] next_pointer;

  assign next_pointer = head_pointer + POINTER_W'(1);
  assign next_seed = entry_valid[next_pointer] & entry_line[next_pointer] & entry_alloc[next_pointer]
                   & entry_seed[next_pointer];
  assign next_seed_row = {entry_set[next_pointer], entry_seed_way[next_pointer]};

  assign store_idle = (table_count == '0) & ~probe_read & ~probe_decide;
  assign store_done = pop;
  assign store_done_intv = head_intv;
  assign store_index_write = head_index_write;
  assign store_index_set = head_set;
  assign probe_busy = {probe_read, probe_decide};
  assign probe_busy_set = {read_set, probe_set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_quiet <= 1'b0;
    end else begin
      store_quiet <= store_idle & ~store_valid;
    end
  end

  // VISIBLE REPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_valid <= 1'b0;
      vis_id <= '0;
      vis_parked <= 1'b0;
    end else begin
      vis_valid <= pop;
      if (pop) begin
        vis_id <= entry_id[head_pointer];
        vis_parked <= entry_parked[head_pointer];
      end
    end
  end

endmodule
