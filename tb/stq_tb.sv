module stq_tb;
  import stq_tb_pkg::*;

  localparam int WAYS = stq_pkg::WAYS;
  localparam int SETS = stq_pkg::SETS;
  localparam int CLOSE_LAG = 64;        // cycles that core_close_req may take to follow the parked count
  localparam int STATUS_POLLS = 400;

  // CLOCKS
  real clk_period;
  real hclk_period;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // The periods are set in the same process that runs the clocks, so no start state can race them.
  initial begin
    clk_period = 7.518;
    hclk_period = 20.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    hclk = 0;
    rst_n = 1;
    hresetn = 1;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      forever #(hclk_period / 2.0) hclk = ~hclk;
    join
  end

  // PORTS OF THE DESIGN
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

  // BENCH MODELS
  logic         model_req_valid;
  logic         model_req_store;
  logic [31:0]  model_req_addr;
  logic [31:0]  model_req_data;
  logic [3:0]   model_req_strb;
  logic         model_req_close;
  logic         model_verdict_valid;
  logic         model_verdict_pass;
  logic         model_awready;
  logic         model_wready;
  logic         model_bvalid;
  logic [3:0]   model_bid;
  logic [1:0]   model_bresp;
  logic         model_hsel;
  logic [31:0]  model_haddr;
  logic [1:0]   model_htrans;
  logic         model_hwrite;
  logic [2:0]   model_hsize;
  logic [2:0]   model_hburst;
  logic [3:0]   model_hprot;
  logic         model_hmastlock;
  logic [31:0]  model_hwdata;
  bit           aw_held;                // AWREADY held low by a write QoS run

  // Random inputs stand in for the models before the first reset, to give a random start state.
  bit           scramble;
  logic [255:0] noise;

  initial begin
    scramble = 0;
    noise = 0;
    aw_held = 0;
  end

  assign core_req_valid = scramble ? noise[0] : model_req_valid;
  assign core_req_store = scramble ? noise[1] : model_req_store;
  assign core_req_addr = scramble ? noise[63:32] : model_req_addr;
  assign core_req_data = scramble ? noise[95:64] : model_req_data;
  assign core_req_strb = scramble ? noise[5:2] : model_req_strb;
  assign core_req_close = scramble ? noise[6] : model_req_close;
  assign chk_verdict_valid = scramble ? noise[7] : model_verdict_valid;
  assign chk_verdict_pass = scramble ? noise[8] : model_verdict_pass;
  assign m_axi_awready = scramble ? noise[9] : model_awready && !aw_held;
  assign m_axi_wready = scramble ? noise[10] : model_wready;
  assign m_axi_bvalid = scramble ? noise[11] : model_bvalid;
  assign m_axi_bid = scramble ? noise[15:12] : model_bid;
  assign m_axi_bresp = scramble ? noise[17:16] : model_bresp;
  assign ahb_hsel = scramble ? noise[18] : model_hsel;
  assign ahb_haddr = scramble ? {24'h0, noise[103:96]} : model_haddr;
  assign ahb_htrans = scramble ? noise[20:19] : model_htrans;
  assign ahb_hwrite = scramble ? noise[21] : model_hwrite;
  assign ahb_hsize = scramble ? noise[24:22] : model_hsize;
  assign ahb_hburst = scramble ? noise[27:25] : model_hburst;
  assign ahb_hprot = scramble ? noise[31:28] : model_hprot;
  assign ahb_hmastlock = scramble ? noise[104] : model_hmastlock;
  assign ahb_hwdata = scramble ? noise[136:105] : model_hwdata;
  assign ahb_hready = ahb_hreadyout;

  stq_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (5'b0),
    .scan_out         (scan_out),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_store   (core_req_store),
    .core_req_addr    (core_req_addr),
    .core_req_data    (core_req_data),
    .core_req_strb    (core_req_strb),
    .core_req_close   (core_req_close),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_data    (core_rsp_data),
    .core_rsp_hit     (core_rsp_hit),
    .core_close_req   (core_close_req),
    .chk_verdict_valid(chk_verdict_valid),
    .chk_verdict_pass (chk_verdict_pass),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awqos      (m_axi_awqos),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp)
  );

  stq_tb_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_req_valid (model_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_store (model_req_store),
    .core_req_addr  (model_req_addr),
    .core_req_data  (model_req_data),
    .core_req_strb  (model_req_strb),
    .core_req_close (model_req_close),
    .core_close_req (core_close_req)
  );

  stq_tb_checker u_checker (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_req_valid    (core_req_valid),
    .core_req_ready    (core_req_ready),
    .core_req_close    (core_req_close),
    .chk_verdict_valid (model_verdict_valid),
    .chk_verdict_pass  (model_verdict_pass)
  );

  stq_tb_axi_slave u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid && !aw_held),
    .awready (model_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (model_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .bvalid  (model_bvalid),
    .bready  (m_axi_bready),
    .bid     (model_bid),
    .bresp   (model_bresp)
  );

  stq_tb_ahb_master u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (model_hsel),
    .ahb_haddr     (model_haddr),
    .ahb_htrans    (model_htrans),
    .ahb_hwrite    (model_hwrite),
    .ahb_hsize     (model_hsize),
    .ahb_hburst    (model_hburst),
    .ahb_hprot     (model_hprot),
    .ahb_hmastlock (model_hmastlock),
    .ahb_hwdata    (model_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // FAILURE
  function automatic void bench_fail(string message);
    $display("ERROR: %s", message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // MONITOR STATE
  stq_tb_model model;
  int          cycle;
  bit          armed;                   // the design has been reset, so its outputs are judged
  int          reset_cycles;
  int          released_for;            // edges since rst_n rose
  bit [31:0]   aw_addr_q[$];
  bit [3:0]    aw_cache_q[$];
  bit [2:0]    aw_prot_q[$];
  bit [31:0]   aw_ctrl_before_q[$];
  bit [31:0]   aw_ctrl_after_q[$];
  bit [31:0]   aw_ctrl_before;             // CTRL values that the pending address was issued between
  bit [31:0]   aw_ctrl_after;
  bit [127:0]  w_data_q[$];
  bit [15:0]   w_strb_q[$];
  int          aw_count;
  int          w_count;
  bit          image_due;
  bit          prev_awvalid;
  bit          prev_awready;
  bit [31:0]   prev_awaddr;
  bit [3:0]    prev_awqos;
  bit [3:0]    prev_awcache;
  bit [2:0]    prev_awprot;
  bit          prev_wvalid;
  bit          prev_wready;
  bit [127:0]  prev_wdata;
  int          close_high_for;
  int          close_low_for;

  // AWQOS CHECKS
  int          qos_writes;
  int          qos_single;              // writes with one AWQOS value allowed
  int          qos_urgent_only;         // writes that the queue's urgency surely marks urgent
  int          qos_normal_only;

  // LATENCY FIGURES
  int          latency_min[4];
  int          latency_max[4];
  int          latency_loads[4];
  int          latency_all_min;
  int          latency_all_max;

  // GENERATOR BOOKKEEPING
  int          generated_keys[$];       // set keys of generated stores not yet accepted
  bit          generator_strict;        // every store counts as a new line in its set
  bit          generated_close[$];
  int          stores_accepted;
  int          loads_accepted;
  int          closes_accepted;

  initial begin
    model = new(WAYS);
    cycle = 0;
    armed = 0;
    reset_cycles = 0;
    released_for = 0;
    aw_count = 0;
    w_count = 0;
    image_due = 0;
    prev_awvalid = 0;
    prev_awready = 0;
    prev_awaddr = 0;
    prev_awqos = 0;
    prev_awcache = 0;
    prev_awprot = 0;
    qos_writes = 0;
    qos_single = 0;
    qos_urgent_only = 0;
    qos_normal_only = 0;
    prev_wvalid = 0;
    prev_wready = 0;
    prev_wdata = 0;
    close_high_for = 0;
    close_low_for = 0;
    stores_accepted = 0;
    loads_accepted = 0;
    closes_accepted = 0;
    generator_strict = 0;
    clear_latency();
  end

  function automatic void clear_latency();
    for (int b = 0; b < 4; b++) begin
      latency_min[b] = 1000000;
      latency_max[b] = -1;
      latency_loads[b] = 0;
    end
    latency_all_min = 1000000;
    latency_all_max = -1;
  endfunction

  function automatic void clear_axi_tracking();
    aw_addr_q.delete();
    aw_cache_q.delete();
    aw_prot_q.delete();
    aw_ctrl_before_q.delete();
    aw_ctrl_after_q.delete();
    w_data_q.delete();
    w_strb_q.delete();
    aw_count = 0;
    w_count = 0;
    prev_awvalid = 0;
    prev_wvalid = 0;
  endfunction

  function automatic bit unknown_control();
    return $isunknown({core_req_ready, core_rsp_valid, core_close_req, m_axi_awvalid, m_axi_wvalid, m_axi_bready});
  endfunction

  // MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (armed && reset_cycles > 1) begin
        if (core_req_ready !== 1'b0 || core_rsp_valid !== 1'b0 || core_close_req !== 1'b0)
          bench_fail($sformatf("core_req_ready %b, core_rsp_valid %b, core_close_req %b while rst_n is low",
                               core_req_ready, core_rsp_valid, core_close_req));
        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_awqos !== 4'h0)
          bench_fail($sformatf("AWVALID %b, WVALID %b, BREADY %b, AWQOS %h while rst_n (ARESETn) is low", m_axi_awvalid,
                               m_axi_wvalid, m_axi_bready, m_axi_awqos));
      end
      model.reset();
      released_for = 0;
      clear_axi_tracking();
      generated_keys.delete();
      generated_close.delete();
      image_due = 0;
      close_high_for = 0;
      close_low_for = 0;
    end
    else if (armed) begin
      reset_cycles = 0;
      cycle++;
      released_for++;
      model.sample_usage(cycle, released_for == 1);
      if (unknown_control())
        bench_fail($sformatf("cycle %0d: unknown value on a control output (ready %b rsp %b close_req %b awvalid %b wvalid %b bready %b)",
                             cycle, core_req_ready, core_rsp_valid, core_close_req, m_axi_awvalid, m_axi_wvalid,
                             m_axi_bready));

      // requests and verdicts
      model.ready_sample(core_req_ready, cycle);
      if (core_req_valid && core_req_ready) begin
        request_t request;
        request.store = core_req_store;
        request.addr = core_req_addr;
        request.data = core_req_data;
        request.strb = core_req_strb;
        request.close = core_req_close;
        request.gap = 0;
        model.accept(request, cycle);
        if (model.debug)
          $display("cycle %0d: %s %h data %h strb %b close %b in interval %0d", cycle, request.store ? "store" : "load",
                   request.addr, request.data, request.strb, request.close, model.open_id);
        if (generated_keys.size() > 0) begin
          void'(generated_keys.pop_front());
          void'(generated_close.pop_front());
        end
        if (request.store)
          stores_accepted++;
        else
          loads_accepted++;
        if (request.close)
          closes_accepted++;
      end
      if (chk_verdict_valid) begin
        if (model.debug)
          $display("cycle %0d: verdict %s", cycle, chk_verdict_pass ? "pass" : "fail");
        model.verdict(chk_verdict_pass, cycle);
      end

      // write channels
      // the synchronized reset lets go within three edges
      if (released_for > 3 && m_axi_bready !== 1'b1)
        bench_fail($sformatf("cycle %0d: BREADY low out of reset", cycle));
      if (prev_awvalid && !prev_awready && (!m_axi_awvalid || m_axi_awaddr != prev_awaddr || m_axi_awqos !== prev_awqos
                                            || m_axi_awcache !== prev_awcache || m_axi_awprot !== prev_awprot))
        bench_fail($sformatf("cycle %0d: AW request %h withdrawn or changed before AWREADY (AWQOS %h to %h, AWCACHE %h to %h, AWPROT %h to %h)",
                             cycle, prev_awaddr, prev_awqos, m_axi_awqos, prev_awcache, m_axi_awcache, prev_awprot,
                             m_axi_awprot));
      if (prev_wvalid && !prev_wready && (!m_axi_wvalid || m_axi_wdata != prev_wdata))
        bench_fail($sformatf("cycle %0d: W beat withdrawn or changed before WREADY", cycle));

      // AWQOS is judged where the address is first presented, and the check above holds it there
      if (m_axi_awvalid && (!prev_awvalid || prev_awready)) begin
        bit [15:0] urgent_values;
        bit [15:0] normal_values;
        bit [15:0] allowed;
        aw_ctrl_before = model.ctrl;
        aw_ctrl_after = model.ctrl_next;
        model.awqos_allowed(cycle, urgent_values, normal_values);
        allowed = urgent_values | normal_values;
        if ($isunknown(m_axi_awqos) || !allowed[m_axi_awqos])
          bench_fail($sformatf("cycle %0d: AW %h presented with AWQOS %h, the model allows %0s%s", cycle, m_axi_awaddr,
                               m_axi_awqos, values_text(allowed), usage_story()));
        qos_writes++;
        if ($countones(allowed) == 1)
          qos_single++;
        if (normal_values == 0)
          qos_urgent_only++;
        if (urgent_values == 0)
          qos_normal_only++;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awlen != 0 || m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01 || m_axi_awid != 0
            || m_axi_awlock != 0)
          bench_fail($sformatf("cycle %0d: AW %h with AWLEN %0d AWSIZE %0d AWBURST %0d AWID %0d AWLOCK %0d",
                               cycle, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid,
                               m_axi_awlock));
        aw_addr_q.push_back(m_axi_awaddr);
        aw_cache_q.push_back(m_axi_awcache);
        aw_prot_q.push_back(m_axi_awprot);
        aw_ctrl_before_q.push_back(aw_ctrl_before);
        aw_ctrl_after_q.push_back(aw_ctrl_after);
        aw_count++;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wlast !== 1'b1)
          bench_fail($sformatf("cycle %0d: W beat without WLAST", cycle));
        w_data_q.push_back(m_axi_wdata);
        w_strb_q.push_back(m_axi_wstrb);
        w_count++;
        if (w_count > aw_count + 1)
          bench_fail($sformatf("cycle %0d: W is more than one write ahead of AW", cycle));
      end
      prev_awvalid = m_axi_awvalid;
      prev_awready = m_axi_awready;
      prev_awaddr = m_axi_awaddr;
      prev_awqos = m_axi_awqos;
      prev_awcache = m_axi_awcache;
      prev_awprot = m_axi_awprot;
      prev_wvalid = m_axi_wvalid;
      prev_wready = m_axi_wready;
      prev_wdata = m_axi_wdata;
      if (image_due) begin
        image_due = 0;
        compare_image();
      end
      while (aw_addr_q.size() > 0 && w_data_q.size() > 0) begin
        bit done;
        if (model.debug)
          $display("cycle %0d: AXI4 write %h strobes %h data %h", cycle, aw_addr_q[0], w_strb_q[0], w_data_q[0]);
        done = model.axi_write(aw_addr_q.pop_front(), w_data_q.pop_front(), w_strb_q.pop_front(),
                               aw_cache_q.pop_front(), aw_prot_q.pop_front(), aw_ctrl_before_q.pop_front(),
                               aw_ctrl_after_q.pop_front(), cycle);
        if (done)
          image_due = 1;
      end
      if (m_axi_bvalid && m_axi_bready)
        model.axi_response(m_axi_bresp, cycle);

      // load answers
      if (core_rsp_valid) begin
        int bank;
        int latency;
        bank = model.loads.size() > 0 ? bank_of({model.loads[0].line, 4'h0}) : 0;
        latency = model.response(core_rsp_data, core_rsp_hit, cycle);
        if (latency >= 0) begin
          latency_loads[bank]++;
          if (latency < latency_min[bank])
            latency_min[bank] = latency;
          if (latency > latency_max[bank])
            latency_max[bank] = latency;
          if (latency < latency_all_min)
            latency_all_min = latency;
          if (latency > latency_all_max)
            latency_all_max = latency;
        end
      end
      model.check_overdue(cycle);

      // close request follows the parked count
      begin
        int sure;
        int most;
        model.parked_in_use(cycle, sure, most);
        close_high_for = sure > 4 ? close_high_for + 1 : 0;
        close_low_for = most <= 4 ? close_low_for + 1 : 0;
        if (close_high_for > CLOSE_LAG && core_close_req !== 1'b1)
          bench_fail($sformatf("cycle %0d: core_close_req low while %0d parked stores are in use", cycle, sure));
        if (close_low_for > CLOSE_LAG && core_close_req !== 1'b0)
          bench_fail($sformatf("cycle %0d: core_close_req high while at most %0d parked stores are in use", cycle, most));
      end

      if (model.error != "")
        bench_fail(model.error);
      if (u_ahb.protocol_error != "")
        bench_fail(u_ahb.protocol_error);
    end
  end

  function automatic string values_text(bit [15:0] values);
    string text;
    text = "";
    for (int v = 0; v < 16; v++)
      if (values[v])
        text = {text, text == "" ? "" : " or ", $sformatf("%h", v)};
    return text == "" ? "none" : text;
  endfunction

  // In_use range and QOS over the last edges, for failure messages.
  function automatic string usage_story();
    string text;
    text = "";
    for (int i = model.usage.size() > 4 ? model.usage.size() - 4 : 0; i < model.usage.size(); i++) begin
      usage_t record;
      record = model.usage[i];
      text = {text, $sformatf("\n  cycle %0d: in_use %0d to %0d, QOS %h%0s%0s", record.cycle, record.low, record.high,
                              record.qos_old, record.qos_new != record.qos_old ? $sformatf(" or %h", record.qos_new) : "",
                              record.first ? ", first edge after rst_n" : "")};
    end
    return text;
  endfunction

  // MEMORY IMAGE
  function automatic void compare_image();
    foreach (model.memory[addr])
      if (!u_axi.memory.exists(addr) || u_axi.memory[addr] != model.memory[addr])
        bench_fail($sformatf("cycle %0d: memory byte %h is %h, the model holds %h", cycle, addr,
                             u_axi.memory.exists(addr) ? u_axi.memory[addr] : 8'h00, model.memory[addr]));
    foreach (u_axi.memory[addr])
      if (!model.memory.exists(addr))
        bench_fail($sformatf("cycle %0d: memory byte %h was written, the model holds no value there", cycle, addr));
  endfunction

  // WATCHDOG
  longint watchdog_ns;

  initial begin
    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    bench_fail($sformatf("watchdog: run still going at %0d ns", watchdog_ns));
  end

  // CYCLE HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_ready(int limit = 82);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("core_req_ready not high %0d cycles after rst_n", limit));
    end while (core_req_ready !== 1'b1);
  endtask

  // RESETS
  // Both resets from time zero, released at an hclk and a clk edge.
  task automatic start();
    rst_n = 0;
    hresetn = 0;
    armed = 1;
    cycles(16);
    @(negedge hclk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready();
  endtask

  task automatic pulse_core_reset(int length);
    rst_n = 0;
    cycles(length);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_bus_reset(int length);
    hresetn = 0;
    hcycles(length);
    @(negedge hclk);
    hresetn = 1;
  endtask

  // REGISTER ACCESS
  task automatic ahb(bit write, bit [31:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output int resp,
                     input bit [2:0] size = 3'd2, input bit [1:0] trans = 2'b10);
    int waits;
    u_ahb.transfer(write, addr, size, wdata, trans, rdata, resp, waits);
    if (resp == AHB_TIMEOUT)
      bench_fail($sformatf("AHB transfer to %h did not finish in %0d cycles", addr, u_ahb.WAIT_LIMIT));
  endtask

  task automatic csr_read(bit [7:0] offset, output bit [31:0] data);
    int resp;
    int waits;
    int first;
    string message;
    first = cycle;
    u_ahb.transfer(0, {24'h0, offset}, 3'd2, 0, 2'b10, data, resp, waits);
    if (resp != AHB_OKAY || waits > u_ahb.SERVED_WAIT_LIMIT)
      bench_fail($sformatf("read of CSR %h answered %0d after %0d wait cycles", offset, resp, waits));
    message = offset == CSR_STATUS ? model.status_error(data, first, cycle) : "";
    if (message != "")
      bench_fail(message);
  endtask

  task automatic csr_write(bit [7:0] offset, bit [31:0] data);
    bit [31:0] unused;
    int resp;
    int waits;
    if (offset == CSR_CTRL)
      model.ctrl_next = data & CTRL_FIELDS;
    if (offset == CSR_QOS)
      model.qos_next = data & QOS_FIELDS;
    u_ahb.transfer(1, {24'h0, offset}, 3'd2, data, 2'b10, unused, resp, waits);
    if (resp != AHB_OKAY || waits > u_ahb.SERVED_WAIT_LIMIT)
      bench_fail($sformatf("write of CSR %h answered %0d after %0d wait cycles", offset, resp, waits));
    if (offset == CSR_CTRL)
      model.ctrl = data & CTRL_FIELDS;
    if (offset == CSR_QOS)
      model.qos = data & QOS_FIELDS;
    if (offset == CSR_COUNT_CLEAR)
      model.clear_counters(data);
  endtask

  task automatic csr_expect(bit [7:0] offset, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    csr_read(offset, data);
    if ((data & mask) != (value & mask))
      bench_fail($sformatf("%s: CSR %h reads %h, expected %h under mask %h", what, offset, data, value, mask));
  endtask

  task automatic set_drain(bit enable);
    csr_write(CSR_CTRL, (model.ctrl & ~32'h1) | 32'(enable));
  endtask

  task automatic check_counters(string what);
    bit [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      csr_read(8'(CSR_STORES + 4 * i), data);
      if (i == C_PARKED ? data < 32'(model.counters[i]) || data > 32'(model.counters[i] + model.parked_undecided) :
                          data != 32'(model.counters[i]))
        bench_fail($sformatf("%s: counter at %h reads %0d (%h), the model counts %0d (%h)", what, CSR_STORES + 4 * i,
                             data, data, model.counters[i], 32'(model.counters[i])));
    end
  endtask

  // QUIET POINTS
  // Every request sent, every closed interval retired, and the design reports one interval in use.
  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    bit [31:0] status;
    u_core.wait_idle(limit);
    waited = 0;
    while (!model.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%s: intervals not retired after %0d cycles (%0d closed without verdict)%s", what, limit,
                             model.unverdicted_closed(), model.unwritten_story()));
    end
    for (int poll = 0; ; poll++) begin
      csr_read(CSR_STATUS, status);
      if (status[8:5] == 1 && !status[13])
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("%s: STATUS %h still shows %0d intervals in use", what, status, status[8:5]));
    end
    // parked stores leave when their interval frees, and core_close_req follows one register later
    if (status[12:9] != 0)
      bench_fail($sformatf("%s: STATUS %h shows %0d parked stores with every interval free", what, status,
                           status[12:9]));
    if (status[14])
      csr_read(CSR_STATUS, status);
    model.mark_all_freed();
    u_checker.forget();
    if (status[0] != 1 || status[3:1] != 3'(model.open_interval().number) || status[4] || status[12:9] != 0
        || status[14])
      bench_fail($sformatf("%s: STATUS %h when quiet, expected init done, open interval %0d, no parked store",
                           what, status, model.open_interval().number));
  endtask

  // REQUEST HELPERS
  task automatic store(bit [31:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, bit close = 0, int gap = 0);
    u_core.push(store_request(addr, data, strb, close, gap));
  endtask

  task automatic load(bit [31:0] addr, bit close = 0, int gap = 0);
    u_core.push(load_request(addr, close, gap));
  endtask

  // RANDOM TRAFFIC
  bit [31:0] recent_lines[$];

  function automatic bit generated_close_queued();
    foreach (generated_close[i])
      if (generated_close[i])
        return 1;
    return 0;
  endfunction

  function automatic int queued_in_set(int key);
    int count;
    count = 0;
    foreach (generated_keys[i])
      if (generated_keys[i] == key)
        count++;
    return count;
  endfunction

  // A store target that can never make the design's parking decision depend on retirement timing.
  function automatic bit store_target_ok(bit [31:0] addr);
    int key;
    int sure;
    int maybe;
    key = bank_of(addr) * 64 + set_of(addr);
    model.line_parked(addr[31:4], cycle, sure, maybe);
    if (sure + maybe > 0)
      return 0;
    if (!generator_strict && model.open_has_line(addr) && !generated_close_queued())
      return 1;
    if (model.set_marked(addr, cycle))
      return 0;
    return model.set_load(addr, cycle) + queued_in_set(key) < WAYS;
  endfunction

  function automatic bit [31:0] random_addr(int bank);
    int target_bank;
    target_bank = bank < 0 ? int'($urandom() % 4) : bank;
    return make_addr(target_bank, $urandom() % SETS, 20'h0_1000 + 20'($urandom() % 64), $urandom() % 4);
  endfunction

  function automatic bit [3:0] random_strobes();
    bit [3:0] strb;
    strb = 4'($urandom());
    if (($urandom() % 3) == 0 || strb == 0)
      strb = 4'hF;
    return strb;
  endfunction

  // Offers requests back to back; bank < 0 spreads them, store_pct of them are stores.
  task automatic random_traffic(int requests, int store_pct, int length_min, int length_max, int bank = -1,
                                bit end_with_close = 1, int avoid_key = -1);
    int left;
    left = length_min + ($urandom() % (length_max - length_min + 1));
    for (int n = 0; n < requests; n++) begin
      request_t request;
      bit [31:0] addr;
      bit is_store;
      bit close;
      while (u_core.pending() >= 2 || rst_n !== 1'b1)
        @(posedge clk);
      left--;
      close = left <= 0 || (end_with_close && n == requests - 1);
      if (left <= 0)
        left = length_min + ($urandom() % (length_max - length_min + 1));
      is_store = ($urandom() % 100) < store_pct;
      addr = 0;
      if (is_store) begin
        bit found;
        found = 0;
        for (int attempt = 0; attempt < 24 && !found; attempt++) begin
          if (recent_lines.size() > 0 && ($urandom() % 100) < 45)
            addr = {recent_lines[$urandom() % recent_lines.size()][31:4], 2'($urandom()), 2'b00};
          else
            addr = random_addr(bank);
          found = store_target_ok(addr) && (bank_of(addr) * 64 + set_of(addr)) != avoid_key;
        end
        if (!found)
          is_store = 0;
      end
      generated_keys.push_back(is_store ? bank_of(addr) * 64 + set_of(addr) : -1);
      generated_close.push_back(close);
      if (is_store) begin
        request = store_request(addr, $urandom(), random_strobes(), close);
        recent_lines.push_back(addr);
        if (recent_lines.size() > 48)
          void'(recent_lines.pop_front());
      end
      else begin
        if (recent_lines.size() > 0 && ($urandom() % 100) < 70)
          addr = {recent_lines[$urandom() % recent_lines.size()][31:4], 2'($urandom()), 2'b00};
        else
          addr = random_addr(bank);
        request = load_request(addr, close);
      end
      u_core.push(request);
    end
  endtask

  // SCRAMBLED START
  // Drives random inputs with both resets inactive, then asserts both at their minimum lengths.
  task automatic random_start();
    scramble = 1;
    armed = 0;
    u_ahb.judging = 0;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      for (int w = 0; w < 8; w++)
        noise[32 * w +: 32] = $urandom();
      if (($urandom() % 4) == 0)
        hresetn = 1'($urandom());
    end
    hresetn = 1;
    #(($urandom() % 7000) / 1000.0);
    u_ahb.judging = 1;
    rst_n = 0;
    hresetn = 0;
    scramble = 0;
    armed = 1;
    fork
      begin
        #80.0;
        hresetn = 1;
      end
      begin
        #90.3;
        rst_n = 1;
      end
    join
  endtask

  // RESULT
  task automatic summarize(string what);
    wait_quiet(what);
    check_counters(what);
    if (model.error != "")
      bench_fail(model.error);
    $display("%s: %0d stores, %0d loads, %0d intervals closed, %0d AXI4 writes, %0d cycles", what,
             stores_accepted, loads_accepted, closes_accepted, u_axi.writes, cycle);
  endtask

  task automatic finish_run(string what);
    summarize(what);
    $display("BENCH PASS");
    $finish;
  endtask

  // SEQUENCE HELPERS


  task automatic wait_closed(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (model.unverdicted_closed() < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("%0d closed intervals awaited for %0d cycles, %0d closed", count, limit,
                             model.unverdicted_closed()));
    end
  endtask

  task automatic wait_stalled(int quiet_cycles, int limit = 5000);
    int idle;
    int waited;
    int seen;
    idle = 0;
    waited = 0;
    seen = stores_accepted + loads_accepted;
    while (idle < quiet_cycles) begin
      @(posedge clk);
      waited++;
      if (stores_accepted + loads_accepted != seen) begin
        seen = stores_accepted + loads_accepted;
        idle = 0;
      end
      else
        idle++;
      if (waited > limit)
        bench_fail("the core port never stalled");
    end
  endtask

  task automatic expect_status(bit [31:0] value, bit [31:0] mask, string what);
    csr_expect(CSR_STATUS, value, mask, what);
  endtask

  function automatic bit [31:0] status_value(int open_number, bit none_open, int in_use, int parked, bit close_req);
    return {17'h0, close_req, 1'b0, 4'(parked), 4'(in_use), none_open, 3'(open_number), 1'b1};
  endfunction

  // WORKLOAD
  task automatic test_workload();
    longint unsigned offered;
    longint unsigned accepted;
    real rate;
    start();
    u_checker.configure(1, 0, 1, 10);
    u_axi.configure(100, 100, 0, 4, 0);
    offered = u_core.offered_cycles;
    accepted = u_core.accepted_requests;
    model.drain_cycles = 0;
    model.drain_lines = 0;
    random_traffic(2400, 45, 16, 40);
    u_core.wait_idle();
    rate = 100.0 * (u_core.accepted_requests - accepted) / (u_core.offered_cycles - offered);
    wait_quiet("workload");
    $display("FIGURE request_rate_pct %0.1f", rate);
    if (model.drain_lines == 0)
      bench_fail("workload drained no line");
    $display("FIGURE drain_cycles_per_line %0.2f", 1.0 * model.drain_cycles / model.drain_lines);
  endtask

  // LATENCY
  task automatic test_latency();
    int lat_min[8];
    int lat_max[8];
    int lat_count[8];
    start();
    u_checker.configure(1, 0, 1, 6);
    for (int bank = 0; bank < 4; bank++) begin
      bit [31:0] lines[$];

      // probed bank idle apart from the loads
      for (int i = 0; i < 6; i++) begin
        lines.push_back(make_addr(bank, 8 * i + bank, 20'h0_5000 + 20'(i), i % 4));
        store(lines[i], $urandom(), random_strobes());
      end
      u_core.wait_idle();
      cycles(40);
      clear_latency();
      for (int i = 0; i < 16; i++)
        load(i < 12 ? lines[i % 6] : random_addr(bank), 0, i % 3);
      load(lines[0], 1);
      u_core.wait_idle();
      cycles(12);
      lat_min[bank] = latency_min[bank];
      lat_max[bank] = latency_max[bank];
      lat_count[bank] = latency_loads[bank];
      wait_quiet("latency idle");

      // stores and a drain in the probed bank; the drained interval waits for its verdict
      u_checker.configure(0, 0, 1, 6);
      for (int i = 0; i < 20; i++)
        store(make_addr(bank, i, 20'h0_5100 + 20'(i), i % 4), $urandom(), 4'hF, i == 19);
      u_core.wait_idle();
      cycles(20);
      u_checker.forget();
      u_checker.configure(1, 0, 1, 6);
      clear_latency();
      for (int i = 0; i < 48; i++) begin
        bit [31:0] addr;
        addr = make_addr(bank, (i * 5) % SETS, 20'h0_5200 + 20'(i % 3), i % 4);
        if (i % 2 == 0)
          store(addr, $urandom(), random_strobes(), i % 12 == 10);
        else
          load(i % 4 == 1 ? make_addr(bank, (i / 2) % 20, 20'h0_5100 + 20'((i / 2) % 20), 0) : addr, i == 47);
      end
      cycles(3);
      u_checker.send(1);
      u_core.wait_idle();
      cycles(12);
      lat_min[bank + 4] = latency_min[bank];
      lat_max[bank + 4] = latency_max[bank];
      lat_count[bank + 4] = latency_loads[bank];
      wait_quiet("latency busy");
    end
    begin
      int all_min;
      int all_max;
      all_min = 1000000;
      all_max = -1;
      for (int bank = 0; bank < 4; bank++) begin
        if (lat_count[bank] == 0 || lat_count[bank + 4] == 0)
          bench_fail($sformatf("bank %0d answered no load", bank));
        $display("bank %0d: %0d loads idle at %0d to %0d cycles, %0d loads under store and drain traffic at %0d to %0d cycles",
                 bank, lat_count[bank], lat_min[bank], lat_max[bank], lat_count[bank + 4], lat_min[bank + 4],
                 lat_max[bank + 4]);
        for (int phase = 0; phase < 2; phase++) begin
          if (lat_min[bank + 4 * phase] < all_min)
            all_min = lat_min[bank + 4 * phase];
          if (lat_max[bank + 4 * phase] > all_max)
            all_max = lat_max[bank + 4 * phase];
        end
      end
      $display("FIGURE load_latency_max_cycles %0d", all_max);
      $display("FIGURE load_latency_min_cycles %0d", all_min);
    end
  endtask

  // ORDERING CASES
  // Back-to-back stores to one line and one set, across a close, over an older version.
  task automatic case_stale_index();
    bit [31:0] line_a;
    bit [31:0] line_b;
    line_a = make_addr(1, 5, 20'h0_2001, 0);
    line_b = make_addr(1, 5, 20'h0_2002, 0);
    u_checker.configure(0, 0, 1, 1);
    for (int w = 0; w < 4; w++)
      store(line_a + 32'(4 * w), 32'hA0A0_0000 + 32'(w), 4'hF, w == 3);
    store(line_a, 32'h1111_1111, 4'b0011);
    store(line_a + 4, 32'h2222_2222, 4'b1100);
    store(line_a, 32'h3333_3333, 4'b1100, 1);
    store(line_a + 8, 32'h4444_4444, 4'b0001);
    store(line_b, 32'h5555_5555, 4'hF);
    store(line_b + 12, 32'h6666_6666, 4'b1000);
    for (int w = 0; w < 4; w++)
      load(line_a + 32'(4 * w));
    load(line_b);
    load(line_b + 12);
    for (int w = 0; w < 4; w++)
      load(line_a + 32'(4 * w), 0, 3);
    load(line_b + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.send(1);
    u_checker.send(1);
    wait_quiet("stale index read");
    for (int w = 0; w < 4; w++)
      load(line_a + 32'(4 * w));
    load(line_b, 1);
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("stale index read");
  endtask

  // A seeding store, then a store to another word of its line, at each spacing.
  task automatic case_seed_spacing();
    u_checker.configure(1, 0, 30, 40);
    for (int gap = 0; gap < 8; gap++) begin
      bit [31:0] line;
      line = make_addr(gap % 4, 6 + gap, 20'h0_2010 + 20'(gap), 0);
      store(line + 8, 32'h8335_5928 + 32'(gap), 4'hF, 1);
      store(line + 12, $urandom(), 4'hF);
      for (int i = 0; i < gap; i++)
        load(make_addr((gap + 1) % 4, i, 20'h0_2020, 0));
      store(line + 8, 32'h827E_EA7B, 4'b0010);
      load(line + 8);
      load(line + 12, 1);
    end
    wait_quiet("seed spacing");
  endtask

  // A partial store into a way that held a full line.
  task automatic case_reused_way();
    bit [31:0] fresh;
    u_checker.configure(1, 0, 1, 4);
    for (int t = 0; t < WAYS; t++)
      for (int w = 0; w < 4; w++)
        store(make_addr(2, 9, 20'h0_2100 + 20'(t), w), $urandom(), 4'hF, t == WAYS - 1 && w == 3);
    wait_quiet("reused way fill");
    fresh = make_addr(2, 9, 20'h0_2180, 0);
    store(fresh, 32'hC3C3_C3C3, 4'b0001);
    for (int w = 0; w < 4; w++)
      load(fresh + 32'(4 * w));
    for (int w = 0; w < 4; w++)
      load(fresh + 32'(4 * w), w == 3, 6);
    wait_quiet("reused way");
  endtask

  // Loads of lines whose writes wait for their responses.
  task automatic case_held_response();
    bit [31:0] lines[$];
    int waited;
    u_checker.configure(1, 0, 1, 4);
    u_axi.hold_responses = 1;
    for (int i = 0; i < 6; i++) begin
      lines.push_back(make_addr(i % 4, 20 + i, 20'h0_2200 + 20'(i), 0));
      for (int w = 0; w < 4; w++)
        store(lines[i] + 32'(4 * w), $urandom(), 4'hF, i == 5 && w == 3);
    end
    u_core.wait_idle();
    waited = 0;
    while (u_axi.writes < 6) begin
      @(posedge clk);
      if (++waited > 3000)
        bench_fail("held responses: the six lines were not written");
    end
    for (int round = 0; round < 2; round++) begin
      foreach (lines[i])
        for (int w = 0; w < 4; w++)
          load(lines[i] + 32'(4 * w));
      u_core.wait_idle();
      cycles(80);
    end
    u_axi.hold_responses = 0;
    wait_quiet("held responses");
    foreach (lines[i])
      load(lines[i] + 4, i == 5);
    wait_quiet("held responses");
  endtask

  // Loads across the retirement of an older version of their line.
  task automatic case_retire_window();
    bit [31:0] line;
    line = make_addr(3, 17, 20'h0_2300, 1);
    u_checker.configure(0, 0, 1, 1);
    store(line, 32'h0101_0101, 4'hF, 1);
    store(line, 32'h0202_0202, 4'hF, 1);
    u_core.wait_idle();
    u_axi.configure(100, 100, 10, 20, 0);
    for (int i = 0; i < 160; i++)
      load(line);
    cycles(20);
    u_checker.send(1);
    u_core.wait_idle();
    u_checker.send(1);
    u_axi.configure(100, 100, 0, 3, 0);
    u_checker.forget();
    u_checker.configure(1, 0, 1, 4);
    load(line, 1);
    wait_quiet("retire window");
  endtask

  // A pass held early, then the close on a store that the drain must include.
  task automatic case_early_drain();
    bit [31:0] line;
    u_checker.configure(0, 0, 1, 1);
    for (int variant = 0; variant < 3; variant++) begin
      line = make_addr(0, 30 + variant, 20'h0_2400 + 20'(variant), 2);
      if (variant == 0)
        store(line, 32'h1234_5678, 4'hF);
      u_core.wait_idle();
      cycles(4);
      u_checker.send(1);
      cycles(3);
      for (int i = 0; i < 8; i++)
        store(make_addr(0, 40 + i, 20'h0_2480 + 20'(variant), i % 4), $urandom(), 4'hF);
      if (variant == 2)
        store(line, 32'hDEAD_0000, 4'b0011);
      store(line, 32'h00BE_EF00 + 32'(variant), variant == 0 ? 4'b0110 : 4'b1100, 1);
      load(line);
      wait_quiet("early pass and close on a store");
    end
    u_checker.configure(1, 0, 1, 4);
  endtask

  // An interval made of its closing store alone, with its pass held early in one variant and sent in the
  // cycle of the close in the other. The drain must still wait for that store to be written.
  task automatic case_close_alone();
    bit [31:0] line;
    u_checker.configure(0, 0, 1, 1);
    for (int variant = 0; variant < 2; variant++) begin
      line = make_addr(1, 5 + variant, 20'h0_7700 + 20'(variant), variant);
      u_core.wait_idle();
      wait_quiet("before a closing store alone");
      if (variant == 0) begin
        u_checker.send(1);
        cycles(3);
        store(line, 32'hCAFE_0001, 4'hF, 1);
      end
      else begin
        fork
          store(line, 32'hCAFE_0002, 4'hF, 1);
          begin
            while (!(core_req_valid === 1'b1 && core_req_ready === 1'b1 && core_req_close === 1'b1))
              @(posedge clk);
            u_checker.send(1);
          end
        join
      end
      u_core.wait_idle();
      load(line);
      wait_quiet("closing store alone");
    end
    u_checker.configure(1, 0, 1, 4);
  endtask

  // Lines of one set stored in turn within one interval, over older versions, at several spacings. Each store
  // decides while the one before it is still between its index read and its line write.
  task automatic case_set_neighbours();
    int banks[7];
    int gaps[7];
    banks = '{1, 1, 1, 1, 0, 2, 3};
    gaps = '{0, 1, 2, 3, 0, 0, 1};
    foreach (banks[v]) begin
      bit [31:0] lines[3];
      for (int t = 0; t < 3; t++)
        lines[t] = make_addr(banks[v], 13 + v, 20'h0_2500 + 20'(t), 0);
      u_checker.configure(0, 0, 1, 1);

      // older versions of two lines
      store(lines[0], 32'h0F0F_0F0F + 32'(v), 4'hF);
      store(lines[0] + 8, 32'h2D2D_2D2D, 4'b0110);
      store(lines[1] + 4, 32'h1E1E_1E1E + 32'(v), 4'hF, 1);

      // new versions of lines 0 and 2 in turn
      store(lines[0] + 8, 32'hA0A0_0000 + 32'(v), 4'b1001, 0, gaps[v]);
      store(lines[2], 32'hB0B0_0001 + 32'(v), 4'hF, 0, gaps[v]);
      store(lines[0] + 12, 32'hA0A0_0002, 4'b0011, 0, gaps[v]);
      store(lines[2] + 4, 32'hB0B0_0003, 4'b1100, 0, gaps[v]);
      store(lines[0], 32'hA0A0_0004, 4'b0100, 0, gaps[v]);
      store(lines[2] + 12, 32'hB0B0_0005, 4'hF, 0, gaps[v]);
      store(lines[2], 32'hB0B0_0006, 4'b0010, 1, gaps[v]);

      // loads while the stores are in flight and once they are written
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 4; w++)
          load(lines[t] + 32'(4 * w));
      for (int t = 0; t < 3; t++)
        for (int w = 0; w < 4; w++)
          load(lines[t] + 32'(4 * w), t == 2 && w == 3, t == 0 && w == 0 ? 30 : 0);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      u_checker.send(1);
      u_checker.send(1);
      wait_quiet("lines of one set");
    end
    u_checker.configure(1, 0, 1, 4);
  endtask

  // Every way of several sets in one interval, drained under write backpressure while loads probe the lines.
  task automatic case_drain_ways();
    bit [31:0] lines[$];
    u_checker.configure(0, 0, 1, 1);
    u_axi.configure(30, 40, 0, 6, 0);
    for (int s = 0; s < 3; s++)
      for (int t = 0; t < WAYS; t++) begin
        lines.push_back(make_addr(1, 20 + 2 * s, 20'h0_2600 + 20'(t), 0));
        for (int w = 0; w < 4; w++)
          if (w == t || w == (s + t + 1) % 4)
            store(lines[$] + 32'(4 * w), $urandom(), random_strobes());
      end
    for (int t = 0; t < WAYS - 1; t++) begin
      lines.push_back(make_addr(2, 21, 20'h0_2600 + 20'(t), 0));
      store(lines[$] + 32'(4 * t), $urandom(), 4'hF);
    end
    load(lines[0], 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    for (int round = 0; round < 2; round++)
      foreach (lines[i])
        load(lines[i] + 32'(4 * ((i + round) % 4)), 0, i % 3);
    load(lines[1], 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_axi.configure(100, 100, 0, 3, 0);
    wait_quiet("every way of several sets");
    u_checker.configure(1, 0, 1, 4);
  endtask

  // Stores queued in one bank, each loaded while later and earlier ones are reported visible.
  task automatic case_visible_reports();
    int banks[4];
    banks = '{1, 0, 2, 3};
    u_checker.configure(1, 0, 1, 4);
    foreach (banks[v]) begin
      bit [31:0] lines[$];
      for (int i = 0; i < 14; i++) begin
        lines.push_back(make_addr(banks[v], 30 + i, 20'h0_2700 + 20'(v), i % 4));
        store(lines[i], $urandom(), random_strobes());
      end
      store(make_addr((banks[v] + 1) % 4, 30, 20'h0_2780, 1), $urandom(), 4'hF);
      foreach (lines[i])
        load(lines[i]);
      foreach (lines[i])
        load(lines[i], i == 13, i == 0 ? 20 : 0);
    end
    wait_quiet("visible reports");
  endtask

  task automatic test_ordering();
    start();
    case_stale_index();
    case_seed_spacing();
    case_reused_way();
    case_held_response();
    case_retire_window();
    case_early_drain();
    case_close_alone();
    case_set_neighbours();
    case_drain_ways();
    case_visible_reports();
    case_number_behind_clear();
  endtask

  // Bank 0 holds many lines of one interval, and seven one-line intervals in bank 1 follow it. Its number is
  // free again while its CLEAR still walks bank 0, and the new interval has no line there, so the drain of
  // the new interval in bank 0 must wait for that clear instead of sending the old entries.
  task automatic case_number_behind_clear();
    u_checker.configure(1, 0, 1, 2);
    u_axi.configure(100, 100, 0, 3, 0);
    for (int i = 0; i < 48; i++)
      store(make_addr(0, i, 20'h0_7000, i % 4), $urandom(), 4'hF, i == 47);
    for (int k = 0; k < 8; k++)
      store(make_addr(1, 3 + k, 20'h0_7100, k % 4), $urandom(), 4'hF, 1);
    wait_quiet("number reused behind its clear");
    u_checker.configure(1, 0, 1, 4);
  endtask

  // PARKING CASES
  // More new lines in one set than it has ways, and a second store to the parked line.
  task automatic case_set_overflow();
    bit [31:0] lines[$];
    u_checker.configure(0, 0, 1, 1);
    for (int t = 0; t <= WAYS; t++) begin
      lines.push_back(make_addr(0, 12, 20'h0_3000 + 20'(t), t % 4));
      store(lines[t], $urandom(), 4'hF);
    end
    store(lines[WAYS] + 4, 32'h7777_7777, 4'b0110);
    foreach (lines[i])
      load(lines[i]);
    load(lines[WAYS] + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("set overflow");
  endtask

  // More lines than the bank holds, closed on core_close_req.
  task automatic case_bank_overflow();
    u_checker.configure(0, 0, 1, 4);
    u_checker.forget();
    for (int set = 0; set < SETS; set++)
      for (int t = 0; t < WAYS; t++)
        store(make_addr(2, set, 20'h0_3100 + 20'(t), (set + t) % 4), $urandom(), random_strobes());
    for (int i = 0; i < 5; i++)
      store(make_addr(2, 3 * i, 20'h0_3180 + 20'(i), i % 4), $urandom(), 4'hF);
    for (int i = 0; i < 6; i++)
      load(make_addr(i % 2, i, 20'h0_3190, 0), i == 5);
    u_core.wait_idle();
    cycles(CLOSE_LAG);
    expect_status(status_value(0, 0, 0, 5, 1), 32'h0000_5E00, "bank overflow");
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("bank overflow", 40000);
  endtask

  // A store to a line whose parked store has not retired parks too, even with a way free. The park marker holds
  // other lines of the set back as well, and a store that comes as the marking interval retires may go either way.
  task automatic case_parked_line();
    bit [31:0] line;
    bit [31:0] other;
    bit [31:0] early;
    bit [31:0] late;
    bit [31:0] spare;
    int filler;
    int parking;
    int marking;
    bit [31:0] status;
    line = make_addr(1, 40, 20'h0_3300, 0);
    other = make_addr(1, 40, 20'h0_3301, 1);
    early = make_addr(1, 40, 20'h0_3302, 2);
    late = make_addr(1, 40, 20'h0_3303, 3);
    spare = make_addr(1, 40, 20'h0_3304, 0);

    // An interval that saw core_close_req may be closed after any of its next four requests, which would split
    // the filler. Close it with a load and start in one that opened with every interval free and the level low.
    if (u_core.seen) begin
      load(make_addr(1, 41, 20'h0_3300, 0), 1);
      wait_quiet("parked line start");
    end
    if (u_core.seen || core_close_req !== 1'b0)
      bench_fail("parked line: the open interval has already seen core_close_req");
    u_checker.configure(0, 0, 1, 1);
    filler = model.open_interval().id;
    for (int t = 0; t < WAYS; t++)
      store(make_addr(1, 40, 20'h0_3200 + 20'(t), 0), $urandom(), 4'hF, t == WAYS - 1);
    u_core.wait_idle();
    parking = model.open_interval().id;
    store(line, 32'h1111_1111, 4'hF);
    load(line);
    load(other, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    for (int poll = 0; ; poll++) begin
      csr_read(CSR_STATUS, status);
      if (status[8:5] == 2)
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("parked line: STATUS %h, the filling interval never retired (%0d of its %0d writes issued, %0d answered)",
                             status, model.intervals[filler].writes_issued, model.intervals[filler].writes_total(),
                             model.intervals[filler].writes_acked));
    end
    model.mark_freed(filler);
    store(line, 32'h2222_2222, 4'b0110);
    store(other, 32'h3333_3333, 4'hF);
    load(line);
    load(other);
    u_core.wait_idle();
    cycles(10);
    u_checker.send(1);
    while (model.intervals[parking].last_response_cycle < 0)
      @(posedge clk);
    cycles(30);
    store(line, 32'h4444_4444, 4'b1001);
    load(line);
    load(line, 1, 12);
    u_core.wait_idle();
    marking = model.open_interval().id - 1;
    cycles(2);
    u_checker.send(1);

    // marker of a retiring interval
    while (model.intervals[marking].last_response_cycle < 0)
      @(posedge clk);
    store(early, 32'h5555_5555, 4'hF);
    store(early + 4, 32'h6666_6666, 4'b0011);
    load(early);
    load(early + 4, 1);
    u_core.wait_idle();
    marking = model.open_interval().id - 1;
    cycles(2);
    u_checker.send(1);
    while (model.intervals[marking].last_response_cycle < 0)
      @(posedge clk);
    cycles(40);
    store(late, 32'h7777_7777, 4'hF);
    load(late, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("parked line");

    // marker gone with every interval free, so two words make one bank line
    store(spare, 32'h8888_8888, 4'hF);
    store(spare + 4, 32'h9999_9999, 4'hF);
    load(spare, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("parked line");
    load(line, 1);
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("parked line");
  endtask

  // core_close_req held high by parked stores, so every interval closes within the reserve.
  task automatic case_close_level();
    int key;
    int closes;
    int forced;
    u_checker.configure(0, 0, 1, 4);
    u_checker.forget();
    key = 3 * 64 + 7;
    for (int t = 0; t < WAYS + 5; t++)
      store(make_addr(3, 7, 20'h0_3400 + 20'(t), t % 4), $urandom(), 4'hF);
    u_core.wait_idle();
    closes = closes_accepted;
    forced = u_core.forced_closes;
    generator_strict = 1;
    fork
      random_traffic(90, 40, 60, 60, -1, 1, key);
      begin
        wait_stalled(60);
        expect_status(status_value(0, 1, 8, 5, 1), 32'h0000_5FF0, "close request level");
        u_checker.configure(1, 0, 1, 4);
      end
    join
    generator_strict = 0;
    u_core.wait_idle();
    if (u_core.forced_closes - forced < 8)
      bench_fail($sformatf("close request level: only %0d intervals closed on core_close_req",
                           u_core.forced_closes - forced));
    wait_quiet("close request level", 40000);
  endtask

  // Two intervals hold park markers in neighbouring sets of one bank. The older one retires, and a new line of its
  // set must then take a way while the younger marker and parked store stay. The new line gets two words, which
  // reach memory as one bank line only when it took a way, and STATUS must count the younger parked store alone.
  task automatic case_two_markers(int bank, int older_set, int younger_set);
    bit [31:0] first_park;
    bit [31:0] second_park;
    bit [31:0] fresh;
    bit [31:0] status;
    int older;
    u_checker.configure(0, 0, 1, 1);
    older = model.open_interval().id;
    for (int t = 0; t < WAYS; t++)
      store(make_addr(bank, older_set, 20'h0_3500 + 20'(t), t % 4), $urandom(), 4'hF);
    first_park = make_addr(bank, older_set, 20'h0_3580, 1);
    store(first_park, 32'hA1A1_A1A1, 4'hF, 1);
    for (int t = 0; t < WAYS; t++)
      store(make_addr(bank, younger_set, 20'h0_3600 + 20'(t), t % 4), $urandom(), 4'hF);
    second_park = make_addr(bank, younger_set, 20'h0_3680, 2);
    store(second_park, 32'hB2B2_B2B2, 4'hF);
    load(first_park);
    load(second_park, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    for (int poll = 0; ; poll++) begin
      csr_read(CSR_STATUS, status);
      if (status[8:5] == 2)
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("two markers: STATUS %h, the older parking interval never retired", status));
    end
    model.mark_freed(older);

    // new line in the set whose marker went with the older interval
    fresh = make_addr(bank, older_set, 20'h0_3700, 3);
    store(fresh, 32'hC3C3_C3C3, 4'hF);
    store(fresh - 12, 32'hD4D4_D4D4, 4'b0101);
    load(second_park);
    load(fresh);
    load(fresh - 12, 0, 12);
    u_core.wait_idle();
    cycles(20);
    expect_status(status_value(0, 0, 2, 1, 0), 32'h0000_1FE0,
                  $sformatf("two markers in bank %0d, sets %0d and %0d", bank, older_set, younger_set));
    load(second_park, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.send(1);
    wait_quiet("two markers");
    u_checker.configure(1, 0, 1, 4);
  endtask

  // A younger interval parks behind a parked store of its line, and the older one retires first.
  task automatic case_parked_behind();
    bit [31:0] line;
    bit [31:0] status;
    int older;
    u_checker.configure(0, 0, 1, 1);
    line = make_addr(3, 52, 20'h0_3880, 0);
    older = model.open_interval().id;
    for (int t = 0; t < WAYS; t++)
      store(make_addr(3, 52, 20'h0_3800 + 20'(t), t % 4), $urandom(), 4'hF);
    store(line, 32'h1111_1111, 4'hF);
    store(line + 4, 32'h2222_2222, 4'b0011, 1);
    store(line, 32'h3333_3333, 4'b0110);
    store(line + 8, 32'h4444_4444, 4'hF);
    load(line);
    load(line + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    for (int poll = 0; ; poll++) begin
      csr_read(CSR_STATUS, status);
      if (status[8:5] == 2)
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("parked behind: STATUS %h, the older parking interval never retired", status));
    end
    model.mark_freed(older);
    expect_status(status_value(0, 0, 2, 2, 0), 32'h0000_1FE0, "parked behind, older retired");
    for (int w = 0; w < 4; w++)
      load(line + 32'(4 * w));
    load(line, 1, 8);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.send(1);
    wait_quiet("parked behind");
    u_checker.configure(1, 0, 1, 4);
  endtask

  task automatic wait_in_use(int count, string what);
    bit [31:0] status;
    for (int poll = 0; ; poll++) begin
      csr_read(CSR_STATUS, status);
      if (status[8:5] == 4'(count))
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("%s: STATUS %h still shows %0d intervals in use, expected %0d", what, status, status[8:5],
                             count));
    end
  endtask

  // An interval that saw core_close_req may be closed after any of its next four requests, so start in a fresh one.
  task automatic fresh_interval(string what);
    if (u_core.seen) begin
      load(make_addr(3, 62, 20'h0_3A00, 0), 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      wait_quiet(what);
    end
    if (u_core.seen || core_close_req !== 1'b0)
      bench_fail($sformatf("%s: the open interval has already seen core_close_req", what));
  endtask

  // Parked stores leave the bypass when their interval retires, and when it is swept. A later version of each
  // line then takes a way, so its two words reach memory as one bank line and PARKED_STORES does not count it.
  task automatic case_parked_release();
    bit [31:0] kept;
    bit [31:0] dropped;
    u_checker.configure(0, 0, 1, 1);
    fresh_interval("parked release start");
    kept = make_addr(2, 50, 20'h0_3B80, 1);
    dropped = make_addr(2, 51, 20'h0_3B81, 2);

    // parked in a set filled by its own interval, then retired
    for (int t = 0; t < WAYS; t++)
      store(make_addr(2, 50, 20'h0_3B00 + 20'(t), t % 4), $urandom(), 4'hF);
    store(kept, 32'h1357_9BDF, 4'hF);
    store(kept, 32'h2468_ACE0, 4'b0110, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("parked stores retired");
    check_counters("parked stores retired");
    store(kept, 32'hC0DE_0001, 4'b0001);
    store(kept + 4, 32'hC0DE_0002, 4'b1000);
    load(kept);
    load(kept + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("line of a retired parked store");
    check_counters("line of a retired parked store");
    load(kept, 0, 4);
    load(kept + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("line of a retired parked store");

    // parked, then swept by its own failed verdict
    for (int t = 0; t < WAYS; t++)
      store(make_addr(2, 51, 20'h0_3B00 + 20'(t), t % 4), $urandom(), 4'hF);
    store(dropped, 32'h0BAD_0BAD, 4'hF);
    store(dropped + 4, 32'h0BAD_1BAD, 4'b1001, 1);
    u_core.wait_idle();
    cycles(40);
    u_checker.send(0);
    cycles(3);
    wait_ready(4000);
    cycles(2);
    expect_status(status_value(0, 0, 1, 0, 0), 32'h0000_5FE0, "parked stores of a failed interval");
    load(dropped);
    load(dropped + 4);
    store(dropped, 32'h600D_0001, 4'b0010);
    store(dropped + 4, 32'h600D_0002, 4'b0100);
    load(dropped);
    load(dropped + 4, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("line of a swept parked store");
    check_counters("line of a swept parked store");
    u_checker.configure(1, 0, 1, 4);
  endtask

  // A store parks in a full set while a second store of its line is on its way, and the older interval that
  // filled the set then retires. A new line of the set must still park behind the marker until the parking
  // interval retires, and then takes a way. The new lines get two words each, which reach memory as one bank
  // line only when they took a way.
  task automatic case_marker_set(int bank, int set);
    bit [31:0] parked_line;
    bit [31:0] later;
    bit [31:0] fresh;
    int filler;
    string what;
    what = $sformatf("park marker of bank %0d set %0d", bank, set);
    parked_line = make_addr(bank, set, 20'h0_3C10, 0);
    later = make_addr(bank, set, 20'h0_3C11, 1);
    fresh = make_addr(bank, set, 20'h0_3C12, 2);
    u_checker.configure(0, 0, 1, 1);

    // filler written with its responses held, so the parking store still finds every way taken
    filler = model.open_interval().id;
    for (int t = 0; t < WAYS; t++)
      store(make_addr(bank, set, 20'h0_3C00 + 20'(t), t % 4), $urandom(), 4'hF, t == WAYS - 1);
    u_core.wait_idle();
    u_axi.hold_responses = 1;
    u_axi.responses_released = 0;
    cycles(2);
    u_checker.send(1);
    wait_written(filler, 2000, what);
    store(parked_line, 32'h5A5A_0000 + 32'(set), 4'hF);
    store(parked_line, 32'hA5A5_0000 + 32'(set), 4'b0110);
    u_core.wait_idle();
    cycles(4);
    u_axi.hold_responses = 0;
    wait_in_use(1, what);
    model.mark_freed(filler);

    // the filler's ways are free, and the marker holds the new line back
    store(later, $urandom(), 4'hF);
    store(later + 4, $urandom(), 4'hF);
    load(parked_line);
    load(later, 1);
    u_core.wait_idle();
    cycles(20);
    expect_status(status_value(0, 0, 2, 4, 0), 32'h0000_5FE0, {what, ", new line behind the marker"});
    u_checker.send(1);
    wait_quiet(what);

    // marker gone with its interval
    store(fresh, $urandom(), 4'hF);
    store(fresh + 4, $urandom(), 4'hF);
    load(fresh, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet(what);
  endtask

  // Stores parked behind one full set take the bypass entries one after another and hold them, so that each
  // entry keeps a parked store until its interval drains.
  task automatic case_parked_entries();
    fresh_interval("parked entries");
    u_checker.configure(0, 0, 1, 1);
    for (int t = 0; t < WAYS; t++)
      store(make_addr(2, 45, 20'h0_4800 + 20'(t), t % 4), $urandom(), 4'hF, t == WAYS - 1);
    for (int i = 0; i < 24; i++)
      store(make_addr(2, 45, 20'h0_4880 + 20'(i), i % 4), $urandom(), random_strobes());
    wait_stalled(40);
    while (model.unverdicted_closed() > 0 || u_core.pending() != 0) begin
      if (model.unverdicted_closed() > 0)
        u_checker.send(1);
      cycles(4);
    end
    load(make_addr(2, 45, 20'h0_4880, 0), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("parked entries", 40000);
  endtask

  task automatic test_parking();
    int marker_sets[4];
    start();
    case_set_overflow();
    case_bank_overflow();
    case_close_level();
    case_parked_line();
    case_parked_release();
    fresh_interval("park markers");
    marker_sets = '{0, 63, 21, 42};
    for (int bank = 0; bank < 4; bank++)
      foreach (marker_sets[i])
        case_marker_set(bank, marker_sets[i]);
    check_counters("park markers");
    for (int pair = 0; pair < SETS / 2; pair++) begin
      case_two_markers(pair % 4, 2 * pair, 2 * pair + 1);
      case_two_markers(pair % 4, 2 * pair + 1, 2 * pair);
    end
    case_parked_behind();
    case_parked_entries();

    // Every set of the far east bank, each pair of sets that differ in bit 4 in the order low, high, low. A
    // marker written to the other set of its pair then carries an interval number that is no longer in use.
    fresh_interval("park markers of bank 3");
    for (int set = 0; set < SETS; set++)
      if (set[4] == 1'b0) begin
        case_marker_set(3, set);
        case_marker_set(3, set + 16);
        case_marker_set(3, set);
      end
  endtask

  // VERDICT CASES
  // Failed verdict while an older interval drains under backpressure.
  task automatic case_fail_while_draining();
    bit [31:0] lines[$];
    u_checker.configure(0, 0, 1, 1);
    u_axi.configure(25, 25, 5, 30, 0);
    for (int i = 0; i < 40; i++) begin
      lines.push_back(make_addr(i % 4, (7 * i) % SETS, 20'h0_4000 + 20'(i % 5), i % 4));
      store(lines[i], $urandom(), 4'hF, i == 39);
    end
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    for (int i = 0; i < 16; i++)
      store(i < 8 ? lines[3 * i] : make_addr(i % 4, 50 + i % 8, 20'h0_4080, i % 4), $urandom(), random_strobes(),
            i == 15);
    for (int i = 0; i < 6; i++)
      store(i < 3 ? lines[i + 1] : make_addr(i % 4, 58, 20'h0_40C0 + 20'(i), 1), $urandom(), 4'hF);
    wait_closed(1);
    u_checker.send(0);
    wait_ready(4000);
    foreach (lines[i])
      load(lines[i]);
    for (int i = 0; i < 8; i++)
      store(lines[3 * i], $urandom(), 4'b0101, i == 7);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_axi.configure(100, 100, 0, 3, 0);
    wait_quiet("fail while draining", 40000);
  endtask

  // All eight intervals in use, and verdicts raised while the close waits.
  task automatic case_stalled_close(bit pass);
    bit [31:0] stalled;
    int closes;
    u_checker.configure(0, 0, 1, 1);
    u_axi.configure(0, 0, 0, 3, 0);
    closes = closes_accepted;
    for (int i = 0; i < 8; i++) begin
      store(make_addr(i % 4, 10 + i, 20'h0_4100 + 20'(pass), 0), $urandom(), 4'hF);
      store(make_addr((i + 1) % 4, 20 + i, 20'h0_4100 + 20'(pass), 3), $urandom(), 4'hF, 1);
    end
    stalled = make_addr(2, 33, 20'h0_4180 + 20'(pass), 2);
    store(stalled, 32'h5A5A_0000 + 32'(pass), 4'hF, 1);
    while (closes_accepted - closes < 8)
      @(posedge clk);
    wait_stalled(40);
    expect_status(status_value(0, 1, 8, 0, 0), 32'h0000_1FF0, "eight intervals in use");
    for (int i = 0; i < 8; i++)
      u_checker.send(1);
    cycles(6);
    u_checker.send(pass);
    if (pass) begin
      cycles(3);
      u_checker.send(1);
    end
    cycles(6);
    if (u_core.pending() != 1 || core_req_ready !== 1'b0)
      bench_fail("stalled close: the close-carrying request was accepted before any interval retired");
    u_axi.configure(100, 100, 0, 3, 0);
    u_core.wait_idle(20000);
    wait_ready(4000);
    load(stalled, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("stalled close", 40000);
  endtask

  // A leftover pass just after a failure is discarded and counted.
  task automatic case_leftover_verdict();
    bit [31:0] lines[$];
    u_checker.configure(0, 0, 1, 1);
    for (int i = 0; i < 6; i++)
      lines.push_back(make_addr(i % 4, 44 + i, 20'h0_4200, i % 4));
    foreach (lines[i])
      store(lines[i], $urandom(), 4'hF, i == 5);
    foreach (lines[i])
      store(lines[i], $urandom(), 4'b1010, i == 5);
    for (int i = 0; i < 4; i++)
      store(lines[i], $urandom(), 4'b0001);
    wait_closed(2);
    u_checker.send(0);
    u_checker.send(1);
    wait_ready(4000);
    foreach (lines[i])
      load(lines[i]);
    foreach (lines[i])
      store(lines[i], $urandom(), 4'b0110, i == 5);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("leftover verdict");
  endtask

  // Parked stores spread over a dozen bypass entries drain once each. Then parked stores of a failed interval
  // leave at once, while those of an older passed interval stay until it retires.
  task automatic case_parked_sweep();
    bit [31:0] lines[$];
    bit [31:0] kept[2];
    bit [31:0] swept[2];
    u_checker.configure(0, 0, 1, 1);
    u_checker.forget();
    for (int t = 0; t < WAYS; t++)
      store(make_addr(1, 60, 20'h0_4300 + 20'(t), t % 4), $urandom(), 4'hF, t == WAYS - 1);
    for (int i = 0; i < 14; i++) begin
      lines.push_back(make_addr(1, 60, 20'h0_4380 + 20'(i), i % 4));
      store(lines[i], $urandom(), random_strobes(), i == 6);
    end
    load(lines[13], 1);
    u_core.wait_idle();
    cycles(4);
    while (model.unverdicted_closed() > 0) begin
      u_checker.send(1);
      cycles(2);
    end
    u_checker.forget();
    u_checker.configure(1, 0, 1, 4);
    foreach (lines[i])
      load(lines[i], i == 13);
    wait_quiet("parked stores drained once");
    u_checker.configure(0, 0, 1, 1);
    u_checker.forget();

    // An interval that saw core_close_req may be closed after any of its next four requests, so start in a fresh one.
    if (u_core.seen) begin
      load(make_addr(1, 61, 20'h0_4400, 0), 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      wait_quiet("parked stores swept start");
    end
    for (int t = 0; t < WAYS; t++)
      store(make_addr(1, 61, 20'h0_4400 + 20'(t), t % 4), $urandom(), 4'hF, t == WAYS - 1);
    for (int i = 0; i < 2; i++) begin
      kept[i] = make_addr(1, 61, 20'h0_4480 + 20'(i), i + 1);
      store(kept[i], $urandom(), 4'hF, i == 1);
    end
    for (int i = 0; i < 2; i++) begin
      swept[i] = make_addr(1, 61, 20'h0_44C0 + 20'(i), i + 2);
      store(swept[i], $urandom(), 4'hF, i == 1);
    end
    u_core.wait_idle();
    cycles(40);
    u_checker.send(1);
    u_checker.send(1);
    u_checker.send(0);
    wait_ready(4000);
    cycles(2);
    for (int i = 0; i < 2; i++) begin
      load(kept[i]);
      load(swept[i]);
    end
    load(swept[0], 1, 10);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.forget();
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("parked stores swept", 40000);
  endtask

  // A store to a line that an older, unverified interval holds takes a version of its own. The older line
  // sits in each way in turn. A failed younger interval leaves none of its bytes in memory, and a passed one
  // drains its own lines.
  task automatic case_version_per_interval(int bank, bit younger_pass);
    bit [31:0] lines[WAYS];
    u_checker.configure(0, 0, 1, 1);
    for (int w = 0; w < WAYS; w++) begin
      for (int t = 0; t < w; t++)
        store(make_addr(bank, 24 + w, 20'h0_4600 + 20'(2 * t + younger_pass), t % 4), $urandom(), 4'hF);
      lines[w] = make_addr(bank, 24 + w, 20'h0_4680 + 20'(younger_pass), w % 4);
      store(lines[w], $urandom(), 4'hF, w == WAYS - 1);
    end
    foreach (lines[w])
      store(lines[w], $urandom(), 4'b0110, w == WAYS - 1);
    u_core.wait_idle();
    cycles(20);
    foreach (lines[w])
      load(lines[w]);
    u_core.wait_idle();

    // The full set's store parks with the older interval's verdict still held, because stores go on beside a
    // drain read ahead. Waiting for it also keeps the fail clear of a park that PARKED_STORES may leave out.
    for (int poll = 0; ; poll++) begin
      bit [31:0] status;
      csr_read(CSR_STATUS, status);
      if (status[12:9] == 1)
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("version per interval: STATUS %h shows no parked store", status));
    end
    u_checker.send(1);
    u_checker.send(younger_pass);
    wait_ready(4000);
    foreach (lines[w])
      load(lines[w], w == WAYS - 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("version per interval", 40000);
  endtask

  // A store parks in a full set of its own interval, and a fail held early applies at its close, which the store
  // carries. The bank reports the park after the sweep has begun, so PARKED_STORES leaves it out.
  task automatic case_swept_park_report();
    fresh_interval("park reported after its sweep");
    u_checker.configure(0, 0, 1, 1);
    u_checker.forget();
    for (int t = 0; t < WAYS; t++)
      store(make_addr(2, 33, 20'h0_D800 + 20'(t), t % 4), $urandom(), 4'hF);
    u_core.wait_idle();
    cycles(20);
    u_checker.send(0);
    store(make_addr(2, 33, 20'h0_D880, 1), $urandom(), 4'hF, 1);
    u_core.wait_idle();
    wait_ready(4000);
    cycles(2);
    check_counters("park reported after its sweep");
    load(make_addr(2, 33, 20'h0_D880, 1), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("park reported after its sweep");
  endtask

  // One round of the park markers of bank 1. Its interval fills and marks four sets and writes a new line of two
  // words into each set that the round before marked, which must take a way. The interval passes and retires, and
  // the next one fails, so that its sweep finishes behind the first one's CLEAR and no clear is still on its way
  // when the next round stores.
  task automatic marker_round(int round, bit [5:0] marked[4], bit [5:0] checked[$]);
    int marking;
    bit [19:0] tag;
    tag = 20'h0_D000 + 20'(16 * round);
    marking = model.open_interval().id;
    foreach (marked[i]) begin
      for (int t = 0; t < WAYS; t++)
        store(make_addr(1, marked[i], tag + 20'(t), t % 4), $urandom(), 4'hF);
      store(make_addr(1, marked[i], tag + 20'(8), i % 4), $urandom(), random_strobes());
    end
    foreach (checked[i]) begin
      store(make_addr(1, checked[i], tag + 20'(12), 0), $urandom(), 4'hF);
      store(make_addr(1, checked[i], tag + 20'(12), 1), $urandom(), 4'hF);
    end
    load(make_addr(1, marked[0], tag + 20'(8), 0), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_in_use(1, $sformatf("park marker round %0d", round));
    model.mark_freed(marking);
    load(make_addr(1, marked[0], tag, 0), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(0);
    wait_ready(4000);
    cycles(2);
  endtask

  // Every set of bank 1 is marked by an interval while the other set of its pair (set bit 0 flipped) still carries
  // the marker number of another interval, so a marker that only its neighbour's interval could remove stays and
  // makes the next round's new line park. Pairs go four at a time, even sets first, then odd, then even again.
  task automatic case_marker_neighbours();
    bit [5:0] previous[$];
    int round;
    fresh_interval("park markers of bank 1");
    u_checker.configure(0, 0, 1, 1);
    u_checker.forget();
    round = 0;
    for (int block = 0; block < SETS / 8; block++)
      for (int step = 0; step < 3; step++) begin
        bit [5:0] marked[4];
        foreach (marked[i])
          marked[i] = 6'(8 * block + 2 * i + (step == 1));
        marker_round(round++, marked, previous);
        previous.delete();
        foreach (marked[i])
          previous.push_back(marked[i]);
      end
    foreach (previous[i]) begin
      store(make_addr(1, previous[i], 20'h0_DFF0, 2), $urandom(), 4'hF);
      store(make_addr(1, previous[i], 20'h0_DFF0, 3), $urandom(), 4'hF);
    end
    load(make_addr(1, previous[0], 20'h0_DFF0, 2), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("park markers of bank 1");
    check_counters("park markers of bank 1");
  endtask

  task automatic test_verdicts();
    start();
    case_fail_while_draining();
    case_stalled_close(1);
    case_stalled_close(0);
    case_leftover_verdict();
    case_parked_sweep();
    for (int bank = 0; bank < 4; bank++) begin
      case_version_per_interval(bank, 0);
      case_version_per_interval(bank, 1);
    end
    case_swept_park_report();
    case_marker_neighbours();
    u_checker.configure(1, 0, 1, 4);
  endtask

  // CORE RESET CASES
  // rst_n a few cycles after a store is taken, while it is on its way into its bank or being decided there.
  task automatic case_reset_after_store(int bank = 1);
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] lines[3];
      int taken;
      for (int t = 0; t < 3; t++)
        lines[t] = make_addr(bank, 10 + offset, 20'h0_6200 + 20'(t), offset % 4);
      taken = stores_accepted;
      store(lines[0], $urandom(), 4'hF);
      store(lines[1], $urandom(), 4'hF);
      while (stores_accepted == taken)
        @(posedge clk);
      cycles(offset);
      pulse_core_reset(12);
      wait_ready();
      store(lines[2], 32'h600D_0000 + 32'(offset), 4'hF);
      foreach (lines[t])
        load(lines[t]);
      load(lines[0], 1, 10);
      wait_quiet("rst_n after a store");
    end
  endtask

  // A long interval in every bank, then two short ones in bank 0 alone. The short intervals settle while the
  // last bank still waits for the slow write channel with the long one, so their drains wait in that bank.
  task automatic drain_burst(bit [19:0] tag);
    for (int i = 0; i < 32; i++)
      store(make_addr(i % 4, 7 * (i / 4), tag, i % 4), $urandom(), random_strobes(), i == 31);
    for (int k = 1; k < 3; k++)
      for (int i = 0; i < 4; i++)
        store(make_addr(0, 56 + 2 * i + k, tag + 20'(k), i), $urandom(), random_strobes(), i == 3);
  endtask

  // rst_n swept over a window of drain and clear traffic, each point followed by intervals drained in full.
  task automatic case_reset_in_drains();
    u_checker.configure(1, 0, 1, 2);
    u_axi.configure(15, 15, 2, 8, 0);
    for (int point = 0; point < 10; point++) begin
      int taken;
      taken = stores_accepted;
      drain_burst(20'h0_6300);
      while (stores_accepted - taken < 36)
        @(posedge clk);
      cycles(8 + 16 * point);
      #(($urandom() % 7000) / 1000.0);
      pulse_core_reset(12);
      wait_ready();
      drain_burst(20'h0_6380);
      wait_quiet("rst_n in drains");
    end
    u_axi.configure(70, 70, 0, 10, 0);
    u_checker.configure(1, 0, 1, 8);
  endtask

  // Two intervals of bank 0 alone. With the write channel stopped the first one's lines hold its walk, so the
  // second one's drain waits in the bank's drain queue.
  task automatic queued_drain(bit [19:0] tag);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 6; i++)
        store(make_addr(0, 8 * i + k, tag + 20'(k), i % 4), $urandom(), 4'hF, i == 5);
  endtask

  // rst_n while a drain waits in a bank's drain queue, then the same traffic again. Every queue must come out
  // of the reset empty, or the drains after it start the wrong intervals.
  task automatic case_reset_queued_drain();
    u_checker.configure(1, 0, 1, 2);
    for (int round = 0; round < 3; round++) begin
      u_axi.configure(0, 0, 0, 3, 0);
      queued_drain(20'h0_6400 + 20'(4 * round));
      cycles(120);
      pulse_core_reset(12);
      wait_ready();
      queued_drain(20'h0_6480 + 20'(4 * round));
      cycles(60);
      u_axi.configure(70, 70, 0, 10, 0);
      wait_quiet("rst_n with a drain queued");
    end
    u_checker.configure(1, 0, 1, 8);
  endtask

  task automatic test_core_reset();
    bit [31:0] lines[$];
    bit [31:0] data;
    int resp;
    int waits;
    start();
    u_checker.configure(1, 0, 1, 8);
    u_axi.configure(70, 70, 0, 10, 0);

    // rst_n alone in mid-traffic, first request in the first ready cycle, then every line written before
    fork
      random_traffic(260, 55, 6, 16);
      begin
        cycles(220);
        foreach (model.history[line])
          lines.push_back({line, 4'h0});
        #(($urandom() % 7000) / 1000.0);
        pulse_core_reset(12);
      end
    join
    foreach (lines[i])
      load(lines[i] + 32'(4 * (i % 4)));
    random_traffic(60, 50, 8, 12);
    wait_quiet("rst_n in traffic");

    // AW accepted with W held, then rst_n alone
    u_axi.hold_w = 1;
    for (int i = 0; i < 4; i++)
      store(make_addr(i, 60, 20'h0_6000, i), $urandom(), 4'hF, i == 3);
    while (aw_addr_q.size() == 0)
      @(posedge clk);
    cycles(3);
    pulse_core_reset(12);
    u_axi.hold_w = 0;
    wait_ready();
    for (int i = 0; i < 8; i++)
      store(make_addr(i % 4, 60, 20'h0_6000, i % 4), $urandom(), random_strobes(), i == 7);
    wait_quiet("AW held at rst_n");

    // transfers while the core domain is held in reset
    rst_n = 0;
    cycles(10);
    ahb(0, CSR_ID, 0, data, resp);
    u_ahb.transfer(0, CSR_STATUS, 3'd2, 0, 2'b10, data, resp, waits);
    if (resp != AHB_ERROR || waits > 1)
      bench_fail($sformatf("CSR read during rst_n answered %0d after %0d wait cycles, expected ERROR without waiting",
                           resp, waits));
    cycles(30);
    @(negedge clk);
    rst_n = 1;
    wait_ready();

    // rst_n in each cycle of a register transfer
    for (int offset = 0; offset < 30; offset++) begin
      csr_write(CSR_CTRL, 32'h0000_0541);
      fork
        begin
          ahb(offset % 2, offset % 2 ? CSR_CTRL : CSR_STATUS, 32'h0000_0541, data, resp);
          if (resp != AHB_OKAY && resp != AHB_ERROR)
            bench_fail($sformatf("transfer cut by rst_n at offset %0d answered %0d", offset, resp));
        end
        begin
          cycles(offset);
          #0.5;
          pulse_core_reset(12);
        end
      join
      wait_ready();
      csr_expect(CSR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after rst_n");
      csr_expect(CSR_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after rst_n");
    end
    for (int i = 0; i < 12; i++)
      store(make_addr(i % 4, i, 20'h0_6100, i % 4), $urandom(), 4'hF, i == 11);
    wait_quiet("rst_n in transfers");
    case_reset_after_store();
    case_reset_in_drains();
    case_reset_queued_drain();
    case_reset_after_store(3);
  endtask

  // BUS RESET CASES
  task automatic test_bus_reset();
    bit [31:0] data;
    int resp;
    int waits;

    // both resets at their minimum lengths from a random state, then first accesses
    fork
      random_start();
      begin
        @(negedge rst_n);
        @(posedge hresetn);
        ahb(0, CSR_ID, 0, data, resp);
        if (!(resp == AHB_ERROR || (resp == AHB_OKAY && data == ID_VALUE)))
          bench_fail($sformatf("first access after hresetn answered %0d with %h", resp, data));
      end
    join
    u_axi.memory.delete();
    u_axi.writes = 0;
    load(make_addr(1, 1, 20'h0_7000, 0));
    wait_ready();
    csr_expect(CSR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after both resets");
    csr_expect(CSR_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after both resets");
    check_counters("after both resets");
    u_checker.configure(1, 0, 1, 8);
    random_traffic(120, 50, 8, 16);
    wait_quiet("after both resets");

    // hresetn alone in mid-traffic and in each cycle of a transfer
    csr_write(CSR_CTRL, 32'h0000_0351);
    fork
      random_traffic(900, 45, 8, 20);
      begin
        cycles(60);
        fork
          ahb(0, CSR_STORES, 0, data, resp);
          begin
            hcycles(2);
            #1.0;
            pulse_bus_reset(4);
          end
        join
        ahb(0, CSR_CTRL, 0, data, resp);
        if (resp != AHB_OKAY || (data & CTRL_FIELDS) != 32'h0000_0351)
          bench_fail($sformatf("first access after hresetn answered %0d with CTRL %h", resp, data));
        for (int offset = 0; offset < 14; offset++) begin
          bit [31:0] previous;
          bit [31:0] value;
          bit write;
          previous = model.ctrl;
          write = offset % 2;
          value = previous ^ 32'h1;
          if (write)
            model.ctrl_next = value;
          fork
            begin
              ahb(write, write ? CSR_CTRL : CSR_STATUS, value, data, resp);
              if (resp == AHB_TIMEOUT)
                bench_fail($sformatf("transfer cut by hresetn at offset %0d timed out", offset));
            end
            begin
              hcycles(offset);
              #3.0;
              pulse_bus_reset(4);
            end
          join
          u_ahb.transfer(0, CSR_ID, 3'd2, 0, 2'b10, data, resp, waits);
          if (resp != AHB_OKAY || data != ID_VALUE)
            bench_fail($sformatf("first access after hresetn at offset %0d answered %0d with %h", offset, resp, data));
          csr_read(CSR_CTRL, data);
          if (data != previous && !(write && data == value))
            bench_fail($sformatf("CTRL %h after hresetn cut a transfer at offset %0d, expected %h%s", data, offset,
                                 previous, write ? $sformatf(" or %h", value) : ""));
          model.ctrl = data;
          model.ctrl_next = data;
        end
      end
    join
    csr_write(CSR_CTRL, CTRL_RESET);
  endtask

  // REGISTERS
  task automatic expect_error(bit write, bit [31:0] addr, bit [2:0] size, string what, bit [1:0] trans = 2'b10);
    bit [31:0] data;
    int resp;
    ahb(write, addr, 32'hFFFF_FFFF, data, resp, size, trans);
    if (resp != AHB_ERROR)
      bench_fail($sformatf("%s at %h size %0d answered %0d, expected ERROR", what, addr, size, resp));
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int resp;
    int waits;
    bit [31:0] values[$];
    int lines_before;
    start();

    // reset values
    csr_expect(CSR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    csr_expect(CSR_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL reset");
    expect_status(status_value(0, 0, 1, 0, 0), 32'hFFFF_FFFF, "STATUS after reset");
    csr_expect(CSR_COUNT_CLEAR, 0, 32'hFFFF_FFFF, "read of COUNT_CLEAR");
    check_counters("counters after reset");
    ahb(0, 32'hABCD_EF00, 0, data, resp);
    if (resp != AHB_OKAY || data != ID_VALUE)
      bench_fail($sformatf("ID through upper address bits: %0d %h", resp, data));

    // CTRL fields
    values = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_05A1, 32'h0000_02D0, CTRL_RESET};
    foreach (values[i]) begin
      csr_write(CSR_CTRL, values[i]);
      csr_expect(CSR_CTRL, values[i] & CTRL_FIELDS, 32'hFFFF_FFFF, "CTRL write");
    end

    // error responses
    expect_error(0, CSR_ID, 3'd0, "byte read");
    expect_error(0, CSR_ID, 3'd1, "halfword read");
    expect_error(1, CSR_CTRL, 3'd0, "byte write");
    expect_error(0, 32'h0000_0001, 3'd2, "unaligned read");
    expect_error(0, 32'h0000_0006, 3'd2, "unaligned read");
    expect_error(1, 32'h0000_0005, 3'd2, "unaligned write");
    for (int offset = 8'h38; offset <= 8'hFC; offset += 4)
      if (offset < 8'h48 || offset > 8'hF0)
        expect_error(offset % 8 == 0, 32'(offset), 3'd2, "unmapped address");
    expect_error(1, CSR_ID, 3'd2, "write to ID");
    expect_error(1, CSR_STATUS, 3'd2, "write to STATUS");
    for (int i = 0; i < COUNTERS; i++)
      expect_error(1, 32'(CSR_STORES + 4 * i), 3'd2, "write to a counter");
    csr_expect(CSR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
    csr_expect(CSR_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after refused writes");
    u_ahb.transfer(0, CSR_ID, 3'd2, 0, 2'b00, data, resp, waits);
    if (resp != AHB_OKAY || waits != 0)
      bench_fail($sformatf("IDLE transfer answered %0d after %0d waits", resp, waits));
    u_ahb.transfer(1, CSR_CTRL, 3'd2, 0, 2'b01, data, resp, waits);
    if (resp != AHB_OKAY || waits != 0)
      bench_fail($sformatf("BUSY transfer answered %0d after %0d waits", resp, waits));
    csr_expect(CSR_CTRL, CTRL_RESET, CTRL_FIELDS, "CTRL after IDLE and BUSY");

    // every counter moves
    u_checker.configure(0, 0, 1, 1);
    for (int t = 0; t <= WAYS; t++)
      store(make_addr(1, 22, 20'h0_8000 + 20'(t), 0), $urandom(), 4'hF, t == WAYS);
    for (int i = 0; i < 6; i++)
      load(make_addr(1, 22, 20'h0_8000 + 20'(i), 0), i == 5);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    u_checker.send(1);
    cycles(4);
    u_checker.send(1);
    u_checker.send(1);
    wait_quiet("parked and passed");
    for (int i = 0; i < 4; i++)
      store(make_addr(i, 23, 20'h0_8100, i), $urandom(), 4'hF, i == 3);
    for (int i = 0; i < 4; i++)
      store(make_addr(i, 24, 20'h0_8100, i), $urandom(), 4'hF, i == 3);
    wait_closed(1);
    u_checker.send(0);
    u_checker.send(1);
    wait_ready(4000);
    load(make_addr(0, 23, 20'h0_8100, 0), 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);

    // AXI4 error address, cache and protection from CTRL
    wait_quiet("verdicts around a failure");
    csr_write(CSR_COUNT_CLEAR, 32'h0000_0300);
    check_counters("after clearing the AXI4 error counters");
    csr_write(CSR_CTRL, 32'h0000_06A1);
    u_axi.errors_to_inject = 2;
    for (int i = 0; i < 6; i++)
      store(make_addr(i % 4, 25 + i, 20'h0_8200, i % 4), $urandom(), 4'hF, i == 5);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("AXI4 errors");
    check_counters("every counter");

    // drain_en holds a verified interval
    set_drain(0);
    lines_before = u_axi.writes;
    for (int i = 0; i < 4; i++)
      store(make_addr(i, 26, 20'h0_8300, i), $urandom(), 4'hF, i == 3);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    expect_status(status_value(0, 0, 2, 0, 0), 32'h0000_7FF1, "STATUS with a verified interval held");
    cycles(300);
    if (u_axi.writes != lines_before)
      bench_fail("an AXI4 write was issued while CTRL.drain_en was 0");
    set_drain(1);
    csr_write(CSR_CTRL, CTRL_RESET);
    wait_quiet("drain_en");

    // clear each counter alone
    for (int i = 0; i < COUNTERS; i++) begin
      csr_write(CSR_COUNT_CLEAR, 32'(1) << i);
      check_counters($sformatf("after clearing counter %0d", i));
    end
    u_checker.configure(1, 0, 1, 4);
  endtask

  // AXI4 BACKPRESSURE AND ERRORS
  task automatic test_axi();
    start();
    u_checker.configure(1, 0, 1, 8);
    u_axi.configure(35, 45, 0, 40, 0);
    random_traffic(700, 50, 10, 30);
    wait_quiet("backpressure");
    csr_write(CSR_COUNT_CLEAR, 32'h0000_0300);
    u_axi.configure(60, 60, 0, 20, 8);
    u_axi.errors_to_inject = 1;
    fork
      random_traffic(600, 50, 10, 30);
      begin
        cycles(200);
        u_axi.hold_w = 1;
        cycles(250);
        u_axi.hold_w = 0;
        cycles(100);
        u_axi.hold_responses = 1;
        cycles(250);
        u_axi.hold_responses = 0;
      end
    join
    wait_quiet("errors and stalls", 40000);
    if (model.counters[C_AXI_ERRORS] == 0)
      bench_fail("no AXI4 error response was given");
    case_error_slots();
  endtask

  // One error response on each of 16 successive write numbers, so that every entry of the address history
  // is read once. Each interval writes 16 lines, and the error falls on a different one each time.
  task automatic case_error_slots();
    u_checker.configure(1, 0, 1, 4);
    u_axi.configure(80, 80, 0, 6, 0);
    for (int slot = 0; slot < 16; slot++) begin
      csr_write(CSR_COUNT_CLEAR, 32'h0000_0300);
      u_axi.error_write = u_axi.writes + ((slot - u_axi.writes) & 15);
      for (int i = 0; i < 16; i++)
        store(make_addr(i % 4, 4 * slot + i / 4, 20'h0_4700 + 20'(slot), i % 4), $urandom(), 4'hF, i == 15);
      wait_quiet("error address slots");
      check_counters($sformatf("error on write %0d", u_axi.error_write));
    end
    u_axi.error_write = -1;
  endtask

  // MODEL COUNTEREXAMPLES
  // Each step waits for the requests before it, so a verdict meets exactly the closes that the trace put ahead.
  task automatic replay(string name);
    int fd;
    string text;
    string op;
    string word;
    int step;
    int fields;
    bit [31:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int close;
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0)
      bench_fail($sformatf("cannot read tests/cases/%s", name));
    u_checker.configure(0, 0, 1, 1);
    u_axi.hold_responses = 1;
    u_axi.responses_released = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      fields = $sscanf(text, "%d %s", step, op);
      if (fields != 2)
        bench_fail($sformatf("%s: unreadable line: %s", name, text));
      case (op)
        "store": begin
          fields = $sscanf(text, "%d %s addr=%h data=%h strb=%b close=%d", step, op, addr, data, strb, close);
          if (fields != 6)
            bench_fail($sformatf("%s: unreadable store: %s", name, text));
          store(addr, data, strb, close != 0);
        end
        "load": begin
          fields = $sscanf(text, "%d %s addr=%h close=%d", step, op, addr, close);
          if (fields != 4)
            bench_fail($sformatf("%s: unreadable load: %s", name, text));
          load(addr, close != 0);
        end
        "verdict": begin
          fields = $sscanf(text, "%d %s %s", step, op, word);
          if (fields != 3 || (word != "pass" && word != "fail"))
            bench_fail($sformatf("%s: unreadable verdict: %s", name, text));
          u_core.wait_idle(4000);
          cycles(2);
          u_checker.send(word == "pass");
        end
        "bresp": begin
          int waited;
          u_core.wait_idle(4000);
          waited = 0;
          while (u_axi.pending_responses() <= u_axi.responses_released && waited < 200) begin
            @(posedge clk);
            waited++;
          end
          u_axi.responses_released++;
        end
        default:
          bench_fail($sformatf("%s: unknown step %s", name, op));
      endcase
    end
    $fclose(fd);

    // close what the trace left open and pass it
    load(0, 1);
    u_core.wait_idle(4000);
    cycles(4);
    u_axi.hold_responses = 0;
    while (model.unverdicted_closed() > 0) begin
      u_checker.send(1);
      cycles(2);
    end
    wait_quiet(name);
  endtask

  task automatic test_traces();
    string names[$];
    string only;
    names = '{"model_drain_before_visible.txt", "model_load_oldest.txt", "model_park_later.txt",
              "model_pending_view.txt", "model_retire_order.txt", "model_stale_verdict.txt",
              "model_visible_order.txt", "model_swept_line_written.txt", "model_drain_fence.txt",
              "model_stale_drain_report.txt", "model_clear_yield.txt", "model_store_waits_clear.txt",
              "model_drain_waits_clear.txt", "model_dead_parked.txt", "model_dead_no_version.txt",
              "model_dead_seed.txt", "model_load_retired.txt", "model_clear_reread.txt",
              "model_yield_held.txt"};
    if ($value$plusargs("trace=%s", only))
      names = '{only};
    start();
    foreach (names[i])
      replay(names[i]);
  endtask

  // RANDOM WITH FAILURES
  task automatic test_random();
    start();
    u_checker.configure(1, 15, 0, 12);
    u_axi.configure(70, 70, 0, 16, 0);
    random_traffic(1600, 50, 4, 24);
    u_checker.configure(1, 0, 0, 12);
    load(make_addr(0, 0, 20'h0_9000, 0), 1);
    wait_quiet("random with failures", 40000);
  endtask

  // READ-AHEAD CASES
  // Requests of the interval generator, with the bookkeeping that store_target_ok reads.
  task automatic offer(request_t request);
    while (u_core.pending() >= 2 || rst_n !== 1'b1)
      @(posedge clk);
    generated_keys.push_back(request.store ? bank_of(request.addr) * 64 + set_of(request.addr) : -1);
    generated_close.push_back(request.close);
    if (request.store) begin
      recent_lines.push_back(request.addr);
      if (recent_lines.size() > 48)
        void'(recent_lines.pop_front());
    end
    u_core.push(request);
  endtask

  function automatic bit [31:0] recent_or_new(int bank);
    if (recent_lines.size() > 0 && ($urandom() % 100) < 40) begin
      bit [31:0] addr;
      addr = recent_lines[$urandom() % recent_lines.size()];
      if (bank < 0 || bank_of(addr) == bank)
        return {addr[31:4], 2'($urandom()), 2'b00};
    end
    return random_addr(bank);
  endfunction

  // Short intervals of 1 to 6 lines: spread over the banks, every line in one bank, with no store, or closed by
  // a load. Some lines get a second word.
  task automatic short_intervals(int count);
    for (int n = 0; n < count; n++) begin
      int kind;
      int lines;
      int bank;
      bit by_load;
      int gap;
      kind = $urandom() % 8;
      lines = 1 + ($urandom() % 6);
      bank = $urandom() % 4;
      by_load = ($urandom() % 3) == 0;
      gap = ($urandom() % 4) == 0 ? $urandom() % 12 : 0;
      if (kind == 0) begin
        int loads;
        loads = 1 + ($urandom() % 3);
        for (int i = 0; i < loads; i++)
          offer(load_request(recent_or_new(-1), i == loads - 1, i == 0 ? gap : 0));
        continue;
      end
      for (int i = 0; i < lines; i++) begin
        bit [31:0] addr;
        bit found;
        int words;
        found = 0;
        addr = 0;
        for (int attempt = 0; attempt < 24 && !found; attempt++) begin
          addr = recent_or_new(kind <= 2 ? bank : -1);
          found = store_target_ok(addr);
        end
        words = 1 + ($urandom() % 2);
        for (int w = 0; w < words; w++) begin
          bit last;
          bit [31:0] word_addr;
          last = !by_load && i == lines - 1 && w == words - 1;
          word_addr = {addr[31:4], 2'(addr[3:2] + 2'(w)), 2'b00};
          if (found && (w == 0 || store_target_ok(word_addr)))
            offer(store_request(word_addr, $urandom(), random_strobes(), last, i == 0 && w == 0 ? gap : 0));
          else
            offer(load_request(word_addr, last, i == 0 && w == 0 ? gap : 0));
        end
        if (($urandom() % 4) == 0)
          offer(load_request(recent_or_new(-1)));
      end
      if (by_load)
        offer(load_request(recent_or_new(-1), 1));
    end
  endtask

  // The write channels stay idle for a number of cycles.
  task automatic expect_no_write(int count, string what);
    repeat (count) begin
      @(posedge clk);
      if (m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1)
        bench_fail($sformatf("cycle %0d: %s: AWVALID %b WVALID %b (address %h)", cycle, what, m_axi_awvalid,
                             m_axi_wvalid, m_axi_awaddr));
    end
  endtask

  task automatic wait_close_taken(int closes);
    int waited;
    waited = 0;
    while (closes_accepted == closes) begin
      @(posedge clk);
      if (++waited > 4000)
        bench_fail("the closing request was not taken");
    end
  endtask

  task automatic wait_written(int id, int limit, string what);
    int waited;
    waited = 0;
    while (!model.intervals[id].written) begin
      @(posedge clk);
      if (++waited > limit)
        bench_fail($sformatf("%s: interval %0d not written after %0d cycles%s", what, id, limit,
                             model.unwritten_story()));
    end
  endtask

  // Lines of one interval: two in bank 0, three in bank 1 with two words each, so that bank 1 is still writing
  // them when the drain arrives, one in bank 2 and none in bank 3.
  task automatic ahead_lines(bit [19:0] tag, int shift, output bit [31:0] lines[$]);
    int sets[6];
    int banks[6];
    sets = '{3, 9, 4, 10, 17, 5};
    banks = '{0, 0, 1, 1, 1, 2};
    lines.delete();
    foreach (sets[i])
      lines.push_back(make_addr(banks[i], (sets[i] + shift) % SETS, tag, i % 4));
  endtask

  task automatic store_lines(bit [31:0] lines[$], bit close);
    foreach (lines[i]) begin
      store(lines[i], $urandom(), random_strobes(), close && i == lines.size() - 1 && bank_of(lines[i]) != 1);
      if (bank_of(lines[i]) == 1)
        store({lines[i][31:4], 2'(lines[i][3:2] + 2'd1), 2'b00}, $urandom(), 4'hF, close && i == lines.size() - 1);
    end
  endtask

  // The verdict of an interval read ahead comes at each delay after its close, two fails in three. Its lines
  // are then loaded, stored again and passed, so that memory shows any failed byte.
  task automatic case_verdict_delays();
    bit [31:0] lines[$];
    u_checker.configure(0, 0, 1, 1);
    for (int delay = 0; delay <= 25; delay++) begin
      int closes;
      bit pass;
      pass = delay % 3 == 2;
      ahead_lines(20'h0_A000 + 20'(delay), 5 * delay, lines);
      closes = closes_accepted;
      store_lines(lines, 1);
      wait_close_taken(closes);
      cycles(delay);
      u_checker.send(pass);
      cycles(3);
      wait_ready(4000);
      foreach (lines[i])
        load(lines[i]);
      store_lines(lines, 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      if (delay % 4 == 3)
        wait_quiet("verdict delays");
    end
    wait_quiet("verdict delays");
  endtask

  // An older interval drains under write backpressure while the next one is read ahead and fails.
  task automatic case_fail_behind_drain();
    int delays[6];
    delays = '{0, 4, 9, 16, 30, 60};
    u_checker.configure(0, 0, 1, 1);
    foreach (delays[d]) begin
      bit [31:0] older[$];
      bit [31:0] lines[$];
      int closes;
      int first;
      u_axi.configure(25, 25, 2, 10, 0);
      first = model.open_interval().id;
      for (int i = 0; i < 12; i++) begin
        older.push_back(make_addr(i % 4, 20 + i, 20'h0_A100 + 20'(d), i % 4));
        store(older[i], $urandom(), random_strobes(), i == 11);
      end
      u_core.wait_idle();
      cycles(1);
      u_checker.send(1);
      ahead_lines(20'h0_A180 + 20'(d), 7 * d, lines);
      closes = closes_accepted;
      store_lines(lines, 1);
      wait_close_taken(closes);
      cycles(delays[d]);
      u_checker.send(0);
      cycles(3);
      wait_ready(4000);
      wait_written(first, 4000, "older interval under a failed read-ahead");
      u_axi.configure(100, 100, 0, 3, 0);
      foreach (lines[i])
        load(lines[i]);
      store_lines(lines, 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      wait_quiet("fail behind a drain");
    end
  endtask

  // CTRL.drain_en cleared after an interval's drain went out ahead of its verdict, so that its pass still writes
  // it, while an interval closed with drain_en at 0 waits for drain_en to be set.
  task automatic case_drain_enable();
    bit [31:0] lines[$];
    bit [31:0] held[$];
    int ahead;
    int waiting;
    u_checker.configure(0, 0, 1, 1);

    // alone, then an interval closed while drain_en is 0
    ahead = model.open_interval().id;
    ahead_lines(20'h0_A200, 0, lines);
    store_lines(lines, 1);
    u_core.wait_idle();
    cycles(30);
    set_drain(0);
    u_checker.send(1);
    wait_written(ahead, 2000, "drain read ahead, passed after CTRL.drain_en fell");
    waiting = model.open_interval().id;
    ahead_lines(20'h0_A240, 30, held);
    store_lines(held, 1);
    u_core.wait_idle();
    cycles(30);
    u_checker.send(1);
    foreach (held[i])
      load(held[i]);
    expect_no_write(300, "write of an interval closed while CTRL.drain_en is 0");
    set_drain(1);
    wait_written(waiting, 2000, "interval held by CTRL.drain_en");
    wait_quiet("drain_en and a read-ahead pass");

    // behind an older interval that is being written
    u_axi.configure(15, 15, 0, 4, 0);
    for (int i = 0; i < 16; i++)
      store(make_addr(i % 4, 30 + i, 20'h0_A280, i % 4), $urandom(), 4'hF, i == 15);
    u_core.wait_idle();
    cycles(1);
    u_checker.send(1);
    ahead = model.open_interval().id;
    ahead_lines(20'h0_A300, 20, lines);
    store_lines(lines, 1);
    u_core.wait_idle();
    cycles(2);
    set_drain(0);
    if (model.intervals[ahead - 1].written)
      bench_fail("drain_en behind a drain: the older interval was written before CTRL.drain_en fell");
    u_checker.send(1);
    waiting = model.open_interval().id;
    ahead_lines(20'h0_A340, 50, held);
    store_lines(held, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_written(ahead, 4000, "drain read ahead behind a drain, passed after CTRL.drain_en fell");
    expect_no_write(300, "write of an interval closed while CTRL.drain_en is 0");
    u_axi.configure(100, 100, 0, 3, 0);
    set_drain(1);
    wait_quiet("drain_en behind a drain");

    // a fail while drain_en is 0, then the lines again
    ahead_lines(20'h0_A380, 40, lines);
    store_lines(lines, 1);
    u_core.wait_idle();
    cycles(30);
    set_drain(0);
    u_checker.send(0);
    cycles(3);
    wait_ready(4000);
    expect_no_write(100, "write after a failed read-ahead while CTRL.drain_en is 0");
    set_drain(1);
    expect_no_write(100, "write of a failed read-ahead after CTRL.drain_en is set");
    store_lines(lines, 1);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_quiet("drain_en and a failed read-ahead");
  endtask

  // rst_n while an interval is read ahead with its verdict pending, at several points, alone and behind an
  // older interval that is being written. A full interval is then drained over the same lines.
  task automatic case_reset_ahead();
    int offsets[6];
    offsets = '{1, 5, 12, 25, 40, 80};
    foreach (offsets[p]) begin
      bit [31:0] lines[$];
      int closes;
      u_checker.configure(0, 0, 1, 1);
      if (p % 2 == 1) begin
        u_axi.configure(25, 25, 2, 10, 0);
        for (int i = 0; i < 10; i++)
          store(make_addr(i % 4, 40 + i, 20'h0_A400 + 20'(p), i % 4), $urandom(), 4'hF, i == 9);
        u_core.wait_idle();
        cycles(1);
        u_checker.send(1);
      end
      ahead_lines(20'h0_A480 + 20'(p), 11 * p, lines);
      closes = closes_accepted;
      store_lines(lines, 1);
      wait_close_taken(closes);
      cycles(offsets[p]);
      #(($urandom() % 7000) / 1000.0);
      pulse_core_reset(12);
      wait_ready();
      u_axi.configure(100, 100, 0, 3, 0);
      foreach (lines[i])
        load(lines[i]);
      store_lines(lines, 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      wait_quiet("rst_n in a read-ahead");
      foreach (lines[i])
        load(lines[i], i == lines.size() - 1);
      u_core.wait_idle();
      cycles(2);
      u_checker.send(1);
      wait_quiet("rst_n in a read-ahead");
    end
  endtask

  task automatic test_readahead();
    start();
    u_checker.configure(1, 33, 0, 25);
    u_axi.configure(100, 100, 0, 4, 0);
    short_intervals(120);
    u_axi.configure(30, 40, 0, 12, 0);
    short_intervals(80);
    u_axi.configure(80, 80, 0, 30, 0);
    fork
      short_intervals(60);
      begin
        cycles(100);
        u_axi.hold_responses = 1;
        cycles(150);
        u_axi.hold_responses = 0;
      end
    join
    u_checker.configure(1, 0, 0, 25);
    offer(load_request(make_addr(0, 0, 20'h0_9000, 0), 1));
    u_axi.configure(100, 100, 0, 4, 0);
    wait_quiet("short intervals", 40000);
    case_verdict_delays();
    case_fail_behind_drain();
    case_drain_enable();
    case_reset_ahead();
    u_checker.configure(1, 0, 1, 4);
    $display("readahead: %0d passes and %0d fails sent", u_checker.sent_pass, u_checker.sent_fail);
  endtask

  // WRITE QOS
  // Choices of the write QoS runs come from a generator of their own, to keep them the same whatever the models
  // and the runs before them have drawn.
  int unsigned qos_draws;

  function automatic int unsigned qos_random();
    qos_draws ^= qos_draws << 13;
    qos_draws ^= qos_draws >> 17;
    qos_draws ^= qos_draws << 5;
    return qos_draws;
  endfunction

  function automatic bit [31:0] qos_value(int normal, int urgent, int level);
    return {20'h0, 4'(level), 4'(urgent), 4'(normal)};
  endfunction

  task automatic set_qos(int normal, int urgent, int level);
    csr_write(CSR_QOS, qos_value(normal, urgent, level));
  endtask

  // A count as low as the model's fewest also tells it which retired intervals have left in_use.
  task automatic status_read(output bit [31:0] status);
    int first;
    first = cycle;
    csr_read(CSR_STATUS, status);
    model.learn_in_use(int'(status[8:5]), first, cycle);
  endtask

  task automatic expect_urgency(int in_use, bit urgent, string what);
    bit [31:0] status;
    status_read(status);
    if (status[8:5] != 4'(in_use) || status[15] != urgent)
      bench_fail($sformatf("%s: STATUS %h shows %0d intervals in use and urgent %b, expected %0d and %b", what, status,
                           status[8:5], status[15], in_use, urgent));
  endtask

  // AWREADY is held at the ports rather than in the AXI4 model, because an edit of the model's clocked block can
  // reorder the simulator's random draws. The model sees AWVALID masked alike, and the hold changes at a falling
  // edge, to keep both sides agreeing on each handshake.
  task automatic hold_address(bit hold);
    @(negedge clk);
    aw_held = hold;
  endtask

  task automatic wait_aw_presented(string what, int limit = 4000);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > limit)
        bench_fail($sformatf("%s: no write address presented in %0d cycles", what, limit));
    end while (m_axi_awvalid !== 1'b1);
  endtask

  task automatic expect_held_awqos(bit [3:0] value, string what);
    @(negedge clk);
    if (m_axi_awvalid !== 1'b1 || m_axi_awready !== 1'b0 || m_axi_awqos !== value)
      bench_fail($sformatf("cycle %0d: %s: AWVALID %b AWREADY %b AWQOS %h, expected a held address with AWQOS %h", cycle,
                           what, m_axi_awvalid, m_axi_awready, m_axi_awqos, value));
  endtask

  task automatic pass_closed();
    while (model.unverdicted_closed() > 0) begin
      u_checker.send(1);
      cycles(2);
    end
    u_checker.forget();
  endtask

  function automatic void clear_qos_counts();
    qos_writes = 0;
    qos_single = 0;
    qos_urgent_only = 0;
    qos_normal_only = 0;
  endfunction

  function automatic void qos_report(string what);
    $display("%s: %0d write addresses checked for AWQOS, %0d with one value allowed, %0d surely urgent, %0d surely normal",
             what, qos_writes, qos_single, qos_urgent_only, qos_normal_only);
  endfunction

  // Random traffic at each level, with distinct non-zero normal and urgent values and STATUS polled beside it.
  task automatic test_qos_values();
    int levels[11];
    levels = '{15, 0, 9, 1, 4, 2, 6, 8, 3, 5, 7};
    start();
    clear_qos_counts();
    qos_draws = 32'h6A09_E667;
    foreach (levels[i]) begin
      int normal;
      int urgent;
      int urgent_before;
      int normal_before;
      bit done;
      normal = 1 + (5 * i) % 15;
      urgent = 1 + (5 * i + 7) % 15;
      u_checker.configure(1, i % 3 == 2 ? 10 : 0, 1, 20 + 4 * (i % 4));
      u_axi.configure(25 + 15 * (i % 3), 60, 0, 12, 0);
      set_qos(normal, urgent, levels[i]);
      csr_expect(CSR_QOS, qos_value(normal, urgent, levels[i]), 32'hFFFF_FFFF, "QOS before traffic");
      urgent_before = qos_urgent_only;
      normal_before = qos_normal_only;
      done = 0;
      fork
        begin
          random_traffic(160, 50, 3, 10);
          u_core.wait_idle();
          done = 1;
        end
        while (!done) begin
          bit [31:0] status;
          status_read(status);
          cycles(10 + qos_random() % 30);
        end
      join
      u_checker.configure(1, 0, 1, 8);
      wait_quiet($sformatf("AWQOS at level %0d", levels[i]), 40000);
      $display("level %0d: %0d writes surely urgent, %0d surely normal", levels[i], qos_urgent_only - urgent_before,
               qos_normal_only - normal_before);
      if (levels[i] <= 1 && (qos_urgent_only == urgent_before || qos_normal_only != normal_before))
        bench_fail($sformatf("level %0d: %0d writes surely urgent and %0d surely normal", levels[i],
                             qos_urgent_only - urgent_before, qos_normal_only - normal_before));
    end
    qos_report("AWQOS values");
  endtask

  // Urgency crosses the level upward and downward, and QOS is rewritten, while AWVALID waits for AWREADY. A
  // bank's sweep waits behind a drain that the write channel holds, so in_use falls there by an older interval
  // that retires once its held responses go.
  task automatic case_held_crossing();
    int older;
    int urgent_before;
    int handshakes;
    bit [31:0] status;
    u_checker.configure(0, 0, 1, 1);
    u_axi.configure(100, 100, 0, 3, 0);
    set_qos(4'h2, 4'hD, 4);

    // an older interval written with its responses held
    older = model.open_interval().id;
    u_axi.hold_responses = 1;
    u_axi.responses_released = 0;
    for (int i = 0; i < 4; i++)
      store(make_addr(i, 50, 20'h0_E000, i), qos_random(), 4'hF, i == 3);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_written(older, 2000, "held crossing");

    // an interval of lines in every bank, its first address held
    hold_address(1);
    for (int i = 0; i < 24; i++)
      store(make_addr(i % 4, 2 * i, 20'h0_E010, i % 4), qos_random(), 4'hF, i == 23);
    u_core.wait_idle();
    cycles(2);
    u_checker.send(1);
    wait_aw_presented("held crossing");
    cycles(3);
    expect_held_awqos(4'h2, "three intervals in use, level 4");
    expect_urgency(3, 0, "three intervals in use, level 4");

    // upward while AWVALID waits, then QOS rewritten
    load(make_addr(1, 40, 20'h0_E040, 0), 1);
    u_core.wait_idle();
    cycles(4);
    expect_urgency(4, 1, "four intervals in use, level 4");
    expect_held_awqos(4'h2, "urgency rose while AWVALID waited");
    set_qos(4'h6, 4'h9, 4);
    expect_held_awqos(4'h2, "QOS rewritten while AWVALID waited");

    // released, the next addresses urgent with the new values, and one of them held again
    urgent_before = qos_urgent_only;
    handshakes = aw_count;
    hold_address(0);
    while (aw_count < handshakes + 3)
      @(posedge clk);
    hold_address(1);
    wait_aw_presented("held crossing, second hold");
    cycles(3);
    expect_held_awqos(4'h9, "urgent address held");
    if (qos_urgent_only == urgent_before)
      bench_fail("held crossing: no address was surely urgent after the release");

    // downward while AWVALID waits: the older interval retires
    u_axi.hold_responses = 0;
    for (int poll = 0; ; poll++) begin
      status_read(status);
      if (status[8:5] == 3)
        break;
      if (poll > STATUS_POLLS)
        bench_fail($sformatf("held crossing: STATUS %h, the older interval never left in_use", status));
    end
    expect_urgency(3, 0, "three intervals in use after a retirement, level 4");
    expect_held_awqos(4'h9, "urgency fell while AWVALID waited");
    set_qos(4'h6, 4'h9, 1);
    expect_urgency(3, 1, "three intervals in use, level 1");
    set_qos(4'h5, 4'hA, 8);
    expect_urgency(3, 0, "three intervals in use, level 8");
    expect_held_awqos(4'h9, "level rewritten while AWVALID waited");
    hold_address(0);
    pass_closed();
    wait_quiet("held crossing");
  endtask

  // An older interval drains slowly while closes raise in_use over the level, a level rewrite takes it back
  // under and over, a fail brings it down and closes raise it again. Every close moves in_use at a known edge, so
  // writes around each crossing have one value, and only the sweep leaves in_use open.
  task automatic urgency_round(int round);
    int level;
    int normal;
    int urgent;
    int urgent_before;
    int normal_before;
    int handshakes;
    int waited;
    level = 3 + round % 6;
    normal = 1 + round % 7;
    urgent = 8 + (3 * round) % 8;
    u_checker.configure(0, 0, 1, 1);
    u_axi.configure(20, 40, 0, 6, 0);
    set_qos(normal, urgent, level);
    urgent_before = qos_urgent_only;
    normal_before = qos_normal_only;
    for (int i = 0; i < 48; i++)
      store(make_addr(i % 4, (5 * i + round) % SETS, 20'h0_E100 + 20'(round), i % 4), qos_random(), 4'hF, i == 47);
    u_core.wait_idle();
    cycles(2);
    handshakes = aw_count;
    u_checker.send(1);
    while (aw_count < handshakes + 4)
      @(posedge clk);
    for (int k = 0; k < (level < 6 ? level : 6); k++)
      load(make_addr(k % 4, k, 20'h0_E180, 0), 1, qos_random() % 12);
    u_core.wait_idle();
    waited = 0;
    while (qos_urgent_only == urgent_before) begin
      @(posedge clk);
      if (++waited > 2000)
        bench_fail($sformatf("urgency round %0d at level %0d: no write surely urgent after the closes", round, level));
    end
    cycles(qos_random() % 20);
    set_qos(normal, urgent, 3 + (level < 6 ? level : 6));
    cycles(qos_random() % 20);
    set_qos(normal, urgent, level);
    u_checker.send(0);
    cycles(3);
    wait_ready(4000);
    for (int k = 0; k < (level < 7 ? level - 1 : 6); k++)
      load(make_addr(k % 4, k, 20'h0_E1C0, 0), 1, qos_random() % 12);
    u_core.wait_idle();
    cycles(2);
    pass_closed();
    u_axi.configure(100, 100, 0, 3, 0);
    wait_quiet($sformatf("urgency round %0d", round));
    if (qos_urgent_only == urgent_before || qos_normal_only == normal_before)
      bench_fail($sformatf("urgency round %0d at level %0d: %0d writes surely urgent and %0d surely normal", round, level,
                           qos_urgent_only - urgent_before, qos_normal_only - normal_before));
  endtask

  task automatic test_qos_urgency();
    start();
    clear_qos_counts();
    qos_draws = 32'hBB67_AE85;
    case_held_crossing();
    for (int round = 0; round < 12; round++)
      urgency_round(round);
    u_checker.configure(1, 0, 1, 4);
    qos_report("urgency");
  endtask

  // Reset value, fields, decode, and STATUS.urgent against every level at several counts in use.
  task automatic test_qos_registers();
    bit [31:0] values[$];
    bit [31:0] data;
    bit [31:0] status;
    int resp;
    int waits;
    start();
    clear_qos_counts();
    qos_draws = 32'h3C6E_F372;

    // reset values and read-back
    csr_expect(CSR_QOS, QOS_RESET, 32'hFFFF_FFFF, "QOS reset");
    expect_status(status_value(0, 0, 1, 0, 0), 32'hFFFF_FFFF, "STATUS after reset");
    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0123, 32'hFFFF_F000,
               32'h0000_0FED, QOS_RESET};
    foreach (values[i]) begin
      csr_write(CSR_QOS, values[i]);
      csr_expect(CSR_QOS, values[i] & QOS_FIELDS, 32'hFFFF_FFFF, "QOS write");
      csr_expect(CSR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL beside a QOS write");
    end

    // CTRL and COUNT_CLEAR leave QOS as it is, and QOS leaves CTRL
    csr_write(CSR_QOS, 32'h0000_0A5C);
    csr_write(CSR_CTRL, 32'hFFFF_FFFF);
    csr_expect(CSR_QOS, 32'h0000_0A5C, 32'hFFFF_FFFF, "QOS after a CTRL write");
    csr_write(CSR_COUNT_CLEAR, 32'hFFFF_FFFF);
    csr_expect(CSR_QOS, 32'h0000_0A5C, 32'hFFFF_FFFF, "QOS after COUNT_CLEAR");
    csr_write(CSR_QOS, 32'hFFFF_FFFF);
    csr_expect(CSR_CTRL, CTRL_FIELDS, 32'hFFFF_FFFF, "CTRL after a QOS write");
    csr_write(CSR_CTRL, CTRL_RESET);
    check_counters("QOS beside the counters");

    // decode: upper address bits ignored, neighbours unmapped, sub-word and unaligned refused
    ahb(1, 32'h1234_5648, 32'h0000_0321, data, resp);
    if (resp != AHB_OKAY)
      bench_fail($sformatf("QOS write through upper address bits answered %0d", resp));
    model.qos = 32'h0000_0321;
    model.qos_next = model.qos;
    ahb(0, 32'hFEDC_BA48, 0, data, resp);
    if (resp != AHB_OKAY || data != 32'h0000_0321)
      bench_fail($sformatf("QOS read through upper address bits answered %0d with %h", resp, data));
    for (int offset = 8'h4C; offset <= 8'hFC; offset += 4) begin
      expect_error(1, 32'(offset), 3'd2, "write to an unmapped address");
      expect_error(0, 32'(offset), 3'd2, "read of an unmapped address");
    end
    expect_error(1, 32'h0000_0044, 3'd2, "write below QOS");
    expect_error(1, CSR_QOS, 3'd0, "byte write to QOS");
    expect_error(1, CSR_QOS, 3'd1, "halfword write to QOS");
    expect_error(0, CSR_QOS, 3'd0, "byte read of QOS");
    for (int offset = 1; offset < 4; offset++)
      expect_error(1, 32'(CSR_QOS + offset), 3'd2, "unaligned write to QOS");
    u_ahb.transfer(1, CSR_QOS, 3'd2, 32'h0000_0FFF, 2'b00, data, resp, waits);
    u_ahb.transfer(1, CSR_QOS, 3'd2, 32'h0000_0FFF, 2'b01, data, resp, waits);
    csr_expect(CSR_QOS, 32'h0000_0321, 32'hFFFF_FFFF, "QOS after refused, IDLE and BUSY writes");
    csr_expect(CSR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after writes around QOS");
    check_counters("counters after writes around QOS");

    // urgency against the level, with one to eight intervals in use
    u_checker.configure(0, 0, 1, 1);
    for (int in_use = 1; in_use <= 8; in_use++) begin
      if (in_use > 1) begin
        store(make_addr(in_use % 4, in_use, 20'h0_E200, 0), qos_random(), 4'hF, 1);
        u_core.wait_idle();
        cycles(4);
      end
      for (int level = 0; level < 16; level++)
        if (in_use % 4 <= 1 || (level >= in_use - 1 && level <= in_use + 1) || level == 15) begin
          set_qos(4'h3, 4'hC, level);
          expect_status(status_value(in_use - 1, 0, in_use, 0, 0) | (in_use >= level ? STATUS_URGENT : 0), 32'hFFFF_FFFF,
                        $sformatf("%0d intervals in use, level %0d", in_use, level));
        end
    end
    set_qos(4'h3, 4'hC, 5);
    pass_closed();
    u_checker.configure(1, 0, 1, 4);
    wait_quiet("urgency against the level");
    status_read(status);
    qos_report("QOS register");
  endtask

  // Both resets from a random state, then each alone in mid-traffic with QoS programmed, and the first access
  // after each as soon as its port may take it.
  task automatic test_qos_resets();
    bit [31:0] data;
    bit [31:0] status;
    int resp;
    int waits;

    // the random inputs may have written memory, so both images start empty
    random_start();
    u_axi.memory.delete();
    u_axi.writes = 0;
    model.memory.delete();
    clear_qos_counts();
    qos_draws = 32'hA54F_F53A;
    wait_ready();
    csr_expect(CSR_QOS, QOS_RESET, 32'hFFFF_FFFF, "QOS after both resets");
    expect_urgency(1, 0, "STATUS after both resets");
    u_checker.configure(1, 0, 1, 8);
    u_axi.configure(60, 70, 0, 10, 0);

    // rst_n alone while urgent, then QOS read or written at the first hclk edge after it, which is refused, and
    // at once again, which may be served
    for (int round = 0; round < 4; round++) begin
      bit [31:0] early;
      bit write;
      int taken;
      write = round % 2;
      set_qos(4'h7 + round, 4'hB - round, round == 3 ? 2 : round);
      early = qos_value(4'h5, 4'hE, round);
      taken = stores_accepted + loads_accepted;
      fork
        random_traffic(300, 55, 6, 16);
        begin
          while (stores_accepted + loads_accepted - taken < 100 + 30 * round)
            @(posedge clk);
          #((qos_random() % 7000) / 1000.0);
          pulse_core_reset(12);
          fork
            begin
              do
                @(negedge clk);
              while (core_req_ready !== 1'b1);
              if (core_req_valid !== 1'b1)
                bench_fail("no request offered in the first core_req_ready cycle after rst_n");
            end
            begin
              ahb(write, CSR_QOS, qos_value(4'h1, 4'h4, 0), data, resp);
              if (resp != AHB_ERROR)
                bench_fail($sformatf("QOS access sampled at the first hclk edge after rst_n answered %0d", resp));
              if (write)
                model.qos_next = early;
              ahb(write, CSR_QOS, early, data, resp);
              if (resp != AHB_OKAY && resp != AHB_ERROR)
                bench_fail($sformatf("QOS access just after rst_n answered %0d", resp));
              if (!write && resp == AHB_OKAY && data != QOS_RESET)
                bench_fail($sformatf("QOS reads %h just after rst_n", data));
              if (write && resp == AHB_OKAY)
                model.qos = early;
              model.qos_next = model.qos;
              #80.0;
              csr_expect(CSR_QOS, model.qos, 32'hFFFF_FFFF, "QOS after rst_n");
              status_read(status);
              if (write && resp == AHB_OKAY ? round < 2 && !status[15] : status[15])
                bench_fail($sformatf("STATUS %h after rst_n, with the QOS access after it answered %0d", status, resp));
            end
          join
        end
      join
      wait_quiet("rst_n alone with QoS programmed");
    end

    // hresetn alone while urgent: QOS, urgency and AWQOS go on, and a QOS write cut in each cycle
    set_qos(4'h9, 4'h6, 2);
    fork
      random_traffic(700, 45, 6, 16);
      begin
        cycles(60);
        fork
          ahb(0, CSR_STATUS, 0, data, resp);
          begin
            hcycles(2);
            #1.0;
            pulse_bus_reset(4);
          end
        join
        csr_expect(CSR_QOS, model.qos, 32'hFFFF_FFFF, "first access after hresetn");
        status_read(status);
        for (int offset = 0; offset < 14; offset++) begin
          bit [31:0] previous;
          bit [31:0] value;
          previous = model.qos;
          value = qos_value(1 + offset, 1 + (offset + 5) % 15, 1 + offset % 8);
          model.qos_next = value;
          fork
            begin
              ahb(1, CSR_QOS, value, data, resp);
              if (resp == AHB_TIMEOUT)
                bench_fail($sformatf("QOS write cut by hresetn at offset %0d timed out", offset));
            end
            begin
              hcycles(offset);
              #3.0;
              pulse_bus_reset(4);
            end
          join
          u_ahb.transfer(0, CSR_QOS, 3'd2, 0, 2'b10, data, resp, waits);
          if (resp != AHB_OKAY || (data != previous && data != value))
            bench_fail($sformatf("QOS %h (answer %0d) after hresetn cut its write at offset %0d, expected %h or %h", data,
                                 resp, offset, previous, value));
          model.qos = data;
          model.qos_next = data;
          status_read(status);
        end
      end
    join
    wait_quiet("hresetn alone with QoS programmed");
    qos_report("resets");
  endtask

  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    #0.001;

    // a write QoS run that shares a run name starts once the release 1.1 part has printed its summary
    case (test)
      "workload":  test_workload();
      "latency":   test_latency();
      "ordering":  test_ordering();
      "parking":   test_parking();
      "verdicts":  test_verdicts();
      "core_reset": test_core_reset();
      "bus_reset": begin
        test_bus_reset();
        summarize(test);
        test_qos_resets();
      end
      "registers": begin
        test_registers();
        summarize(test);
        test_qos_registers();
      end
      "axi": begin
        test_axi();
        summarize(test);
        test_qos_urgency();
      end
      "random": begin
        test_random();
        summarize(test);
        test_qos_values();
      end
      "traces":    test_traces();
      "readahead": test_readahead();
      "qos_values": test_qos_values();
      "qos_urgency": test_qos_urgency();
      "qos_registers": test_qos_registers();
      "qos_resets": test_qos_resets();
      default:     bench_fail($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

endmodule
