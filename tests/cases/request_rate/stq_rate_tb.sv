`timescale 1ns/1ps
module stq_rate_tb;
  import stq_rate_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  initial begin
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 50 MHz with an offset, so that the two clocks drift against each other
  initial begin
    hclk = 0;
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // DUT
  logic         core_req_valid;
  logic         core_req_ready;
  logic         core_req_store;
  logic [31:0]  core_req_addr;
  logic [31:0]  core_req_data;
  logic [3:0]   core_req_strb;
  logic         core_req_close;
  logic         core_rsp_valid;
  logic [31:0]  core_rsp_data;
  logic [3:0]   core_rsp_hit;
  logic         core_close_req;
  logic         chk_verdict_valid;
  logic         chk_verdict_pass;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [4:0]   scan_out;

  // The slave is alone on the bus, so its own HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

  stq_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (5'b00000),
    .scan_out          (scan_out),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_store    (core_req_store),
    .core_req_addr     (core_req_addr),
    .core_req_data     (core_req_data),
    .core_req_strb     (core_req_strb),
    .core_req_close    (core_req_close),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_data     (core_rsp_data),
    .core_rsp_hit      (core_rsp_hit),
    .core_close_req    (core_close_req),
    .chk_verdict_valid (chk_verdict_valid),
    .chk_verdict_pass  (chk_verdict_pass),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awlock      (m_axi_awlock),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awqos       (m_axi_awqos),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hmastlock     (ahb_hmastlock),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp)
  );

  // PARTNERS
  stq_rate_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_req_ready (core_req_ready),
    .core_req_valid (core_req_valid),
    .core_req_store (core_req_store),
    .core_req_addr  (core_req_addr),
    .core_req_data  (core_req_data),
    .core_req_strb  (core_req_strb),
    .core_req_close (core_req_close)
  );

  stq_rate_checker u_checker (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_close    (core_req_close),
    .chk_verdict_valid (chk_verdict_valid),
    .chk_verdict_pass  (chk_verdict_pass)
  );

  stq_rate_axi_slave u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp)
  );

  stq_rate_ahb_reader u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // SCOREBOARD STATE
  typedef struct packed {
    int          taken;                 // edge that took the load
    logic [31:0] addr;
    logic [3:0]  stored;                // bytes with an earlier store
    logic [31:0] value;                 // youngest stored bytes
    logic [31:0] intervals;             // interval of each of those stores, one byte each
    logic [3:0]  acknowledged;          // that interval's last write response came at or before the take
    logic [3:0]  in_memory;             // memory held the stored byte at the take
  } load_t;

  int          cycle;                   // edges since time 0
  bit          active;                  // the seed's traffic is being checked
  load_t       loads[$];
  int          write_interval[$];       // interval of each write waiting for its response
  logic [31:0] pending_addr[$];
  logic [127:0] pending_data[$];
  logic [15:0] pending_strb[$];

  // A slot holds the bytes that one interval stored to one line. The slots of a line are linked from its
  // youngest interval down, and so are all slots of a bank set, which is how an address finds its slots.
  int           place_newest[LINES];    // youngest slot of each bank set
  int           slot_count;
  logic [27:0]  slot_line[SLOTS];
  int           slot_interval[SLOTS];
  int           slot_place_older[SLOTS];
  int           slot_line_older[SLOTS];
  bit           slot_newest[SLOTS];     // no younger interval stored to the line
  logic [15:0]  slot_mask[SLOTS];       // bytes stored
  logic [127:0] slot_data[SLOTS];       // their youngest values
  bit           slot_written[SLOTS];

  int pass_edge[INTERVALS];
  int lines[INTERVALS];
  int writes[INTERVALS];
  int responses[INTERVALS];
  int last_write_edge[INTERVALS];
  int last_response_edge[INTERVALS];

  int closes;
  int verdicts;
  int draining;                         // oldest interval not yet written
  int offered;
  int taken;
  int requests_taken;
  int loads_answered;
  int latency_min;
  int latency_max;
  int bytes_hit;
  int bytes_from_memory;
  int older_writes;                     // writes that carry bytes of older intervals
  int idle_cycles;                      // cycles without a request between the first and the last
  int close_request_cycles;             // the core model never follows core_close_req
  int progress_edge;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial
    cycle = 0;

  // $finish ends the run only when the calling process waits, so the flag keeps BENCH PASS from following
  bit failed;

  function automatic void fail(string message);
    failed = 1;
    $error("%s", message);
    $finish;
  endfunction

  function automatic void clear_scoreboard();
    for (int p = 0; p < LINES; p++)
      place_newest[p] = -1;
    slot_count = 0;
    loads.delete();
    write_interval.delete();
    pending_addr.delete();
    pending_data.delete();
    pending_strb.delete();
    for (int k = 0; k < INTERVALS; k++) begin
      pass_edge[k] = -1;
      lines[k] = 0;
      writes[k] = 0;
      responses[k] = 0;
      last_write_edge[k] = -1;
      last_response_edge[k] = -1;
    end
    closes = 0;
    verdicts = 0;
    draining = 0;
    offered = 0;
    taken = 0;
    requests_taken = 0;
    loads_answered = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    bytes_hit = 0;
    bytes_from_memory = 0;
    older_writes = 0;
    idle_cycles = 0;
    close_request_cycles = 0;
  endfunction

  // SLOTS
  function automatic int youngest_slot(logic [27:0] line);
    for (int t = place_newest[place(line)]; t >= 0; t = slot_place_older[t])
      if (slot_line[t] == line)
        return t;
    return -1;
  endfunction

  function automatic int store_slot(logic [27:0] line, int interval);
    int t;
    int p;
    t = youngest_slot(line);
    if (t >= 0 && slot_interval[t] == interval)
      return t;
    if (slot_count == SLOTS)
      fail($sformatf("bench: more than %0d lines stored in the seed", SLOTS));
    p = place(line);
    slot_line[slot_count] = line;
    slot_interval[slot_count] = interval;
    slot_place_older[slot_count] = place_newest[p];
    slot_line_older[slot_count] = t;
    slot_newest[slot_count] = 1;
    slot_mask[slot_count] = 0;
    slot_data[slot_count] = 0;
    slot_written[slot_count] = 0;
    if (t >= 0)
      slot_newest[t] = 0;
    place_newest[p] = slot_count;
    lines[interval]++;
    slot_count++;
    return slot_count - 1;
  endfunction

  // WRITE CHECK
  // Intervals write in order, so a write belongs to the oldest interval with lines still to write. Its mask
  // holds the bytes that this interval stored to the line, and it may take over all bytes of one or more
  // older intervals of the line, youngest first, from an older version that was still live. Each byte must
  // carry its youngest value up to this interval.
  function automatic void check_write(logic [31:0] addr, logic [127:0] data, logic [15:0] strb);
    logic [27:0]  line;
    logic [15:0]  covered;
    logic [127:0] expected;
    bit           matched;
    int           k;
    int           t;
    line = addr[31:4];
    if (addr[3:0] != 0)
      fail($sformatf("cycle %0d: AXI4 write address %h is not line-aligned", cycle, addr));
    t = youngest_slot(line);
    if (t < 0)
      fail($sformatf("cycle %0d: AXI4 write to %h, a line that no store of this seed touched", cycle, addr));
    if (draining >= INTERVALS)
      fail($sformatf("cycle %0d: AXI4 write to %h after every interval was written", cycle, addr));
    k = draining;
    while (t >= 0 && slot_interval[t] > k)
      t = slot_line_older[t];
    if (t < 0 || slot_interval[t] != k)
      fail($sformatf("cycle %0d: AXI4 write to %h while interval %0d has %0d of %0d lines written, and that interval stored nothing to the line",
                     cycle, addr, k, writes[k], lines[k]));
    if (pass_edge[k] < 0 || pass_edge[k] >= cycle)
      fail($sformatf("cycle %0d: AXI4 write to %h of interval %0d, which has not passed", cycle, addr, k));
    if (slot_written[t])
      fail($sformatf("cycle %0d: AXI4 write to %h, a second write of that line in interval %0d", cycle, addr, k));

    covered = 0;
    expected = 0;
    matched = 0;
    for (int o = t; o >= 0 && !matched && (covered & ~strb) == 0; o = slot_line_older[o]) begin
      for (int b = 0; b < 16; b++)
        if (slot_mask[o][b] && !covered[b])
          expected[8 * b +: 8] = slot_data[o][8 * b +: 8];
      covered |= slot_mask[o];
      matched = covered == strb;
    end
    if (!matched)
      fail($sformatf("cycle %0d: AXI4 write to %h has WSTRB %h, interval %0d stored bytes %h, and no older interval of the line makes up the rest",
                     cycle, addr, strb, k, slot_mask[t]));
    for (int b = 0; b < 16; b++)
      if (strb[b] && data[8 * b +: 8] != expected[8 * b +: 8])
        fail($sformatf("cycle %0d: AXI4 write to %h of interval %0d has byte %0d = %h, the youngest store up to that interval gave %h",
                       cycle, addr, k, b, data[8 * b +: 8], expected[8 * b +: 8]));
    if (strb != slot_mask[t])
      older_writes++;
    slot_written[t] = 1;
    writes[k]++;
    last_write_edge[k] = cycle;
    write_interval.push_back(k);
    if (writes[k] == lines[k] && k < closes)
      draining++;
  endfunction

  // LOAD ANSWER CHECK
  function automatic void check_answer(load_t load);
    int latency;
    latency = cycle - load.taken - 1;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    loads_answered++;

    // a late or early answer is a latency miss, and its bytes are not those of the load
    if (latency != LATENCY)
      return;
    for (int i = 0; i < 4; i++) begin
      logic [7:0]  found;
      logic [7:0]  expected;
      int          interval;
      found = core_rsp_data[8 * i +: 8];
      expected = load.value[8 * i +: 8];
      interval = int'(load.intervals[8 * i +: 8]);
      if (core_rsp_hit[i]) begin
        if (!load.stored[i])
          fail($sformatf("cycle %0d: load of %h taken at cycle %0d hits byte %0d, which no earlier store wrote",
                         cycle, load.addr, load.taken, i));
        if (found != expected)
          fail($sformatf("cycle %0d: load of %h taken at cycle %0d returns byte %0d = %h, the youngest store gave %h",
                         cycle, load.addr, load.taken, i, found, expected));
        bytes_hit++;
      end
      else begin
        if (found != 0)
          fail($sformatf("cycle %0d: load of %h taken at cycle %0d returns byte %0d = %h without its hit bit",
                         cycle, load.addr, load.taken, i, found));
        if (load.stored[i] && !load.acknowledged[i])
          fail($sformatf("cycle %0d: load of %h taken at cycle %0d misses byte %0d, stored by interval %0d, whose last write response had not come",
                         cycle, load.addr, load.taken, i, interval));
        if (load.stored[i] && !load.in_memory[i])
          fail($sformatf("cycle %0d: load of %h taken at cycle %0d misses byte %0d, and memory did not hold its value %h at the take",
                         cycle, load.addr, load.taken, i, expected));
        if (load.stored[i])
          bytes_from_memory++;
      end
    end
  endfunction

  // PORT MONITOR
  // Responses come first and requests before verdicts, because a load taken at the edge of a write response
  // may miss that interval's bytes, and a close is handled before a verdict sampled at its edge.
  always @(posedge clk)
    if (active && rst_n) begin

      // write responses
      if (m_axi_bvalid && m_axi_bready) begin
        int k;
        if (write_interval.size() == 0)
          fail($sformatf("cycle %0d: write response taken with no write outstanding", cycle));
        k = write_interval.pop_front();
        responses[k]++;
        if (responses[k] == lines[k] && writes[k] == lines[k] && k < closes)
          last_response_edge[k] = cycle;
        progress_edge = cycle;
      end

      // writes
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01
            || m_axi_awlock != 0 || m_axi_awcache != 4'b0011 || m_axi_awprot != 0 || m_axi_awqos != 0)
          fail($sformatf("cycle %0d: AW of %h has ID %0d, LEN %0d, SIZE %0d, BURST %0d, LOCK %0d, CACHE %h, PROT %0d, QOS %0d",
                         cycle, m_axi_awaddr, m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                         m_axi_awcache, m_axi_awprot, m_axi_awqos));
        pending_addr.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (!m_axi_wlast)
          fail($sformatf("cycle %0d: W beat without WLAST", cycle));
        pending_data.push_back(m_axi_wdata);
        pending_strb.push_back(m_axi_wstrb);
      end
      while (pending_addr.size() > 0 && pending_data.size() > 0) begin
        check_write(pending_addr.pop_front(), pending_data.pop_front(), pending_strb.pop_front());
        progress_edge = cycle;
      end

      // requests
      if (core_close_req)
        close_request_cycles++;
      if (requests_taken > 0 && requests_taken < u_core.requests.size() && !core_req_valid)
        idle_cycles++;
      if (closes >= WARMUP && closes < INTERVALS && core_req_valid) begin
        offered++;
        if (core_req_ready)
          taken++;
      end
      if (core_req_valid && core_req_ready) begin
        logic [27:0] line;
        int          word;
        line = core_req_addr[31:4];
        word = int'(core_req_addr[3:2]);
        requests_taken++;
        progress_edge = cycle;
        if (closes >= INTERVALS)
          fail($sformatf("cycle %0d: request taken after the last close of the seed", cycle));
        if (core_req_store) begin
          int t;
          t = store_slot(line, closes);
          for (int i = 0; i < 4; i++)
            if (core_req_strb[i]) begin
              slot_data[t][32 * word + 8 * i +: 8] = core_req_data[8 * i +: 8];
              slot_mask[t][4 * word + i] = 1;
            end
        end
        else begin
          load_t load;
          load.taken = cycle;
          load.addr = core_req_addr;
          load.stored = 0;
          load.value = 0;
          load.intervals = 0;
          load.acknowledged = 0;
          load.in_memory = 0;
          for (int t = youngest_slot(line); t >= 0 && load.stored != 4'b1111; t = slot_line_older[t])
            for (int i = 0; i < 4; i++)
              if (!load.stored[i] && slot_mask[t][4 * word + i]) begin
                load.stored[i] = 1;
                load.value[8 * i +: 8] = slot_data[t][32 * word + 8 * i +: 8];
                load.intervals[8 * i +: 8] = 8'(slot_interval[t]);
                load.acknowledged[i] = last_response_edge[slot_interval[t]] >= 0;
                if (load.acknowledged[i])
                  load.in_memory[i] = u_axi.holds({core_req_addr[31:2], 2'(i)}, load.value[8 * i +: 8]);
              end
          loads.push_back(load);
        end
        if (core_req_close)
          closes++;
      end

      // verdicts
      if (chk_verdict_valid) begin
        if (!chk_verdict_pass)
          fail($sformatf("bench: failed verdict at cycle %0d", cycle));
        if (verdicts >= closes)
          fail($sformatf("bench: verdict at cycle %0d with no closed interval waiting", cycle));
        pass_edge[verdicts] = cycle;
        verdicts++;
      end

      // load answers
      if (core_rsp_valid) begin
        if (loads.size() == 0)
          fail($sformatf("cycle %0d: load answer with no load outstanding", cycle));
        check_answer(loads.pop_front());
      end
    end

  // PLUSARGS
  int mix;
  int per_line;                         // stores to each line of an interval
  int seeds;
  int first_seed;
  int ready_pct;
  bit same_lines;
  string workload;

  // RESULTS
  string misses[$];
  real   rate_min;
  real   rate_max;
  real   drain_worst;
  int    seeds_missed;

  // SEED
  task automatic reset_both();
    fork
      begin
        realtime start;
        @(negedge clk);
        start = $realtime;
        rst_n = 0;
        repeat (12)
          @(posedge clk);
        while ($realtime - start < 90.0)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge hclk);
        hresetn = 0;
        repeat (4)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
    join
  endtask

  task automatic run_seed(int seed);
    logic [31:0] ctrl;
    int          edges;
    int          budget;
    int          drain_cycles;
    int          drain_lines;
    int          parked;
    real         rate;
    real         drain;
    string       latency;
    string       name;
    bit          missed;

    name = $sformatf("request rate, %0d%% stores%s, seed %0d", mix, workload, seed);

    // reset
    u_ahb.poll = 0;
    wait (!u_ahb.busy);
    active = 0;
    u_core.prepare(seed, mix, per_line, same_lines);
    u_checker.prepare(seed);
    u_axi.prepare(seed, ready_pct);
    u_ahb.prepare(seed);
    clear_scoreboard();
    reset_both();

    edges = 0;
    while (core_req_ready !== 1'b1) begin
      @(posedge clk);
      edges++;
      if (edges > 80)
        fail($sformatf("%s: core_req_ready still low 80 cycles after rst_n rose", name));
    end
    u_ahb.read(8'h04, ctrl);
    if (ctrl != 32'h0000_0031)
      fail($sformatf("%s: CTRL reads %h after rst_n, not its reset value 0x00000031", name, ctrl));

    // traffic
    @(posedge clk);
    active = 1;
    progress_edge = cycle;
    budget = cycle + 4 * u_core.requests.size() + 20000;
    u_ahb.poll = 1;
    u_core.start();
    while (!(u_core.finished && draining == INTERVALS && responses[INTERVALS - 1] == lines[INTERVALS - 1]
             && loads.size() == 0)) begin
      @(posedge clk);
      if (cycle - progress_edge > 5000)
        fail($sformatf("%s: watchdog, nothing moved for 5000 cycles at cycle %0d: %0d of %0d requests taken, %0d intervals closed, %0d passed, %0d written, %0d loads unanswered, core_close_req high in %0d cycles",
                       name, cycle, requests_taken, u_core.requests.size(), closes, verdicts, draining, loads.size(),
                       close_request_cycles));
      if (cycle > budget)
        fail($sformatf("%s: watchdog, seed not finished at cycle %0d: %0d of %0d requests taken, %0d intervals written",
                       name, cycle, requests_taken, u_core.requests.size(), draining));
    end
    u_ahb.poll = 0;
    u_ahb.read_status();
    repeat (2)
      @(posedge clk);
    active = 0;

    if (idle_cycles != 0)
      fail($sformatf("%s: bench offered no request in %0d cycles", name, idle_cycles));

    // memory
    for (int t = 0; t < slot_count; t++)
      if (slot_newest[t]) begin
        logic [15:0] covered;
        covered = 0;
        for (int o = t; o >= 0; o = slot_line_older[o]) begin
          for (int b = 0; b < 16; b++)
            if (slot_mask[o][b] && !covered[b] && !u_axi.holds({slot_line[t], 4'(b)}, slot_data[o][8 * b +: 8]))
              fail($sformatf("%s: memory byte %h holds %s at the end, the last store gave %h", name,
                             {slot_line[t], 4'(b)}, u_axi.byte_text({slot_line[t], 4'(b)}), slot_data[o][8 * b +: 8]));
          covered |= slot_mask[o];
        end
      end

    // figures
    drain_cycles = 0;
    drain_lines = 0;
    for (int k = WARMUP; k < INTERVALS; k++) begin
      int start;
      start = pass_edge[k] > last_write_edge[k - 1] ? pass_edge[k] : last_write_edge[k - 1];
      drain_cycles += last_write_edge[k] - start + 1;
      drain_lines += writes[k];
    end
    rate = offered == 0 ? 0.0 : 100.0 * taken / offered;
    drain = drain_lines == 0 ? 0.0 : 1.0 * drain_cycles / drain_lines;
    latency = loads_answered == 0 ? "none" : $sformatf("%0d..%0d", latency_min, latency_max);
    parked = u_ahb.parked_max;
    $display("%s: %0.3f%% (%0d of %0d offered cycles), drain %0.2f cycles/line, load latency %s, parked %0d", name,
             rate, taken, offered, drain, latency, parked);
    $display("  %0d requests, %0d lines written (%0d with bytes of older intervals), %0d loads answered with %0d bytes hit and %0d from memory, %0d STATUS reads",
             requests_taken, drain_lines + writes[0] + writes[1], older_writes, loads_answered, bytes_hit,
             bytes_from_memory, u_ahb.status_reads);

    missed = 0;
    if (offered == 0 || taken * 1000 < offered * RATE_GOAL_PERMILLE) begin
      misses.push_back($sformatf("%s: rate %0.3f%% under 99.9%%", name, rate));
      missed = 1;
    end
    if (drain_lines == 0 || drain > DRAIN_GOAL) begin
      misses.push_back($sformatf("%s: drain %0.2f cycles/line over 2.0", name, drain));
      missed = 1;
    end
    if (mix < 100 && loads_answered == 0) begin
      misses.push_back($sformatf("%s: no load answered", name));
      missed = 1;
    end
    if (loads_answered > 0 && (latency_min != LATENCY || latency_max != LATENCY)) begin
      misses.push_back($sformatf("%s: load latency %s, not 8", name, latency));
      missed = 1;
    end
    if (parked != 0) begin
      misses.push_back($sformatf("%s: STATUS shows %0d parked stores", name, parked));
      missed = 1;
    end
    if (close_request_cycles != 0) begin
      misses.push_back($sformatf("%s: core_close_req high in %0d cycles, which the core model does not follow",
                                 name, close_request_cycles));
      missed = 1;
    end
    seeds_missed += missed;
    if (rate < rate_min)
      rate_min = rate;
    if (rate > rate_max)
      rate_max = rate;
    if (drain > drain_worst)
      drain_worst = drain;
  endtask

  // WATCHDOG
  // A seed takes little more than a cycle a request at the full rate, and each one has its own watchdog as well
  initial begin
    int requests;
    #1;
    requests = INTERVALS * (per_line * LINES + interval_loads(per_line * LINES, mix));
    #(1.0 * seeds * (requests > 30000 ? 2 * requests : 60000) * period_ns);
    fail($sformatf("request rate: watchdog, run still going after %0d cycles", cycle));
  end

  // RUN
  initial begin
    rst_n = 0;
    hresetn = 0;
    active = 0;
    failed = 0;
    mix = 0;
    seeds = 9;
    first_seed = 1;
    ready_pct = 100;
    void'($value$plusargs("mix=%d", mix));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("first_seed=%d", first_seed));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    same_lines = $test$plusargs("same_lines");
    if (mix != 40 && mix != 60 && mix != 80 && mix != 100)
      fail($sformatf("request rate: +mix=%0d, not one of 40, 60, 80 and 100", mix));

    // a mix stores mix / 20 - 1 times to each line unless per_line says otherwise
    per_line = mix / 20 - 1;
    if ($value$plusargs("per_line=%d", per_line) && (per_line < 1 || per_line > 4))
      fail($sformatf("request rate: +per_line=%0d, not one of 1 to 4", per_line));
    workload = per_line != mix / 20 - 1 ? $sformatf(", %0d per line", per_line) : "";
    if (same_lines)
      workload = {workload, ", same lines"};

    if (seeds < 1 || ready_pct < 1 || ready_pct > 100)
      fail($sformatf("request rate: +seeds=%0d and +ready_pct=%0d are out of range", seeds, ready_pct));
    rate_min = 100.0;
    rate_max = 0.0;
    drain_worst = 0.0;
    seeds_missed = 0;

    for (int seed = first_seed; seed < first_seed + seeds && !failed; seed++)
      run_seed(seed);

    $display("request rate, %0d%% stores%s, seeds %0d to %0d: %0.3f%% to %0.3f%%, worst drain %0.2f cycles/line, %0d of %0d seeds miss",
             mix, workload, first_seed, first_seed + seeds - 1, rate_min, rate_max, drain_worst, seeds_missed, seeds);
    foreach (misses[i])
      $error("%s", misses[i]);
    if (misses.size() == 0 && !failed && !u_ahb.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
