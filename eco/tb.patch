--- a/tb/stq_tb.sv
+++ b/tb/stq_tb.sv
@@ -101,6 +101,7 @@
   logic [3:0]   model_hprot;
   logic         model_hmastlock;
   logic [31:0]  model_hwdata;
+  bit           aw_held;                // AWREADY held low by a write QoS run
 
   // Random inputs stand in for the models before the first reset, to give a random start state.
   bit           scramble;
@@ -109,6 +110,7 @@
   initial begin
     scramble = 0;
     noise = 0;
+    aw_held = 0;
   end
 
   assign core_req_valid = scramble ? noise[0] : model_req_valid;
@@ -119,7 +121,7 @@
   assign core_req_close = scramble ? noise[6] : model_req_close;
   assign chk_verdict_valid = scramble ? noise[7] : model_verdict_valid;
   assign chk_verdict_pass = scramble ? noise[8] : model_verdict_pass;
-  assign m_axi_awready = scramble ? noise[9] : model_awready;
+  assign m_axi_awready = scramble ? noise[9] : model_awready && !aw_held;
   assign m_axi_wready = scramble ? noise[10] : model_wready;
   assign m_axi_bvalid = scramble ? noise[11] : model_bvalid;
   assign m_axi_bid = scramble ? noise[15:12] : model_bid;
@@ -218,7 +220,7 @@
   stq_tb_axi_slave u_axi (
     .clk     (clk),
     .rst_n   (rst_n),
-    .awvalid (m_axi_awvalid),
+    .awvalid (m_axi_awvalid && !aw_held),
     .awready (model_awready),
     .awid    (m_axi_awid),
     .awaddr  (m_axi_awaddr),
@@ -277,12 +279,21 @@
   bit          prev_awvalid;
   bit          prev_awready;
   bit [31:0]   prev_awaddr;
+  bit [3:0]    prev_awqos;
+  bit [3:0]    prev_awcache;
+  bit [2:0]    prev_awprot;
   bit          prev_wvalid;
   bit          prev_wready;
   bit [127:0]  prev_wdata;
   int          close_high_for;
   int          close_low_for;
 
+  // AWQOS CHECKS
+  int          qos_writes;
+  int          qos_single;              // writes with one AWQOS value allowed
+  int          qos_urgent_only;         // writes that the queue's urgency surely marks urgent
+  int          qos_normal_only;
+
   // LATENCY FIGURES
   int          latency_min[4];
   int          latency_max[4];
@@ -310,6 +321,13 @@
     prev_awvalid = 0;
     prev_awready = 0;
     prev_awaddr = 0;
+    prev_awqos = 0;
+    prev_awcache = 0;
+    prev_awprot = 0;
+    qos_writes = 0;
+    qos_single = 0;
+    qos_urgent_only = 0;
+    qos_normal_only = 0;
     prev_wvalid = 0;
     prev_wready = 0;
     prev_wdata = 0;
@@ -358,9 +376,9 @@
         if (core_req_ready !== 1'b0 || core_rsp_valid !== 1'b0 || core_close_req !== 1'b0)
           bench_fail($sformatf("core_req_ready %b, core_rsp_valid %b, core_close_req %b while rst_n is low",
                                core_req_ready, core_rsp_valid, core_close_req));
-        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
-          bench_fail($sformatf("AWVALID %b, WVALID %b, BREADY %b while rst_n (ARESETn) is low", m_axi_awvalid,
-                               m_axi_wvalid, m_axi_bready));
+        if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_awqos !== 4'h0)
+          bench_fail($sformatf("AWVALID %b, WVALID %b, BREADY %b, AWQOS %h while rst_n (ARESETn) is low", m_axi_awvalid,
+                               m_axi_wvalid, m_axi_bready, m_axi_awqos));
       end
       model.reset();
       released_for = 0;
@@ -375,6 +393,7 @@
       reset_cycles = 0;
       cycle++;
       released_for++;
+      model.sample_usage(cycle, released_for == 1);
       if (unknown_control())
         bench_fail($sformatf("cycle %0d: unknown value on a control output (ready %b rsp %b close_req %b awvalid %b wvalid %b bready %b)",
                              cycle, core_req_ready, core_rsp_valid, core_close_req, m_axi_awvalid, m_axi_wvalid,
@@ -415,20 +434,40 @@
       // the synchronized reset lets go within three edges
       if (released_for > 3 && m_axi_bready !== 1'b1)
         bench_fail($sformatf("cycle %0d: BREADY low out of reset", cycle));
-      if (prev_awvalid && !prev_awready && (!m_axi_awvalid || m_axi_awaddr != prev_awaddr))
-        bench_fail($sformatf("cycle %0d: AW request %h withdrawn or changed before AWREADY", cycle, prev_awaddr));
+      if (prev_awvalid && !prev_awready && (!m_axi_awvalid || m_axi_awaddr != prev_awaddr || m_axi_awqos !== prev_awqos
+                                            || m_axi_awcache !== prev_awcache || m_axi_awprot !== prev_awprot))
+        bench_fail($sformatf("cycle %0d: AW request %h withdrawn or changed before AWREADY (AWQOS %h to %h, AWCACHE %h to %h, AWPROT %h to %h)",
+                             cycle, prev_awaddr, prev_awqos, m_axi_awqos, prev_awcache, m_axi_awcache, prev_awprot,
+                             m_axi_awprot));
       if (prev_wvalid && !prev_wready && (!m_axi_wvalid || m_axi_wdata != prev_wdata))
         bench_fail($sformatf("cycle %0d: W beat withdrawn or changed before WREADY", cycle));
+
+      // AWQOS is judged where the address is first presented, and the check above holds it there
       if (m_axi_awvalid && (!prev_awvalid || prev_awready)) begin
+        bit [15:0] urgent_values;
+        bit [15:0] normal_values;
+        bit [15:0] allowed;
         aw_ctrl_before = model.ctrl;
         aw_ctrl_after = model.ctrl_next;
+        model.awqos_allowed(cycle, urgent_values, normal_values);
+        allowed = urgent_values | normal_values;
+        if ($isunknown(m_axi_awqos) || !allowed[m_axi_awqos])
+          bench_fail($sformatf("cycle %0d: AW %h presented with AWQOS %h, the model allows %0s%s", cycle, m_axi_awaddr,
+                               m_axi_awqos, values_text(allowed), usage_story()));
+        qos_writes++;
+        if ($countones(allowed) == 1)
+          qos_single++;
+        if (normal_values == 0)
+          qos_urgent_only++;
+        if (urgent_values == 0)
+          qos_normal_only++;
       end
       if (m_axi_awvalid && m_axi_awready) begin
         if (m_axi_awlen != 0 || m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01 || m_axi_awid != 0
-            || m_axi_awlock != 0 || m_axi_awqos != 0)
-          bench_fail($sformatf("cycle %0d: AW %h with AWLEN %0d AWSIZE %0d AWBURST %0d AWID %0d AWLOCK %0d AWQOS %0d",
+            || m_axi_awlock != 0)
+          bench_fail($sformatf("cycle %0d: AW %h with AWLEN %0d AWSIZE %0d AWBURST %0d AWID %0d AWLOCK %0d",
                                cycle, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid,
-                               m_axi_awlock, m_axi_awqos));
+                               m_axi_awlock));
         aw_addr_q.push_back(m_axi_awaddr);
         aw_cache_q.push_back(m_axi_awcache);
         aw_prot_q.push_back(m_axi_awprot);
@@ -448,6 +487,9 @@
       prev_awvalid = m_axi_awvalid;
       prev_awready = m_axi_awready;
       prev_awaddr = m_axi_awaddr;
+      prev_awqos = m_axi_awqos;
+      prev_awcache = m_axi_awcache;
+      prev_awprot = m_axi_awprot;
       prev_wvalid = m_axi_wvalid;
       prev_wready = m_axi_wready;
       prev_wdata = m_axi_wdata;
@@ -508,6 +550,29 @@
     end
   end
 
+  function automatic string values_text(bit [15:0] values);
+    string text;
+    text = "";
+    for (int v = 0; v < 16; v++)
+      if (values[v])
+        text = {text, text == "" ? "" : " or ", $sformatf("%h", v)};
+    return text == "" ? "none" : text;
+  endfunction
+
+  // In_use range and QOS over the last edges, for failure messages.
+  function automatic string usage_story();
+    string text;
+    text = "";
+    for (int i = model.usage.size() > 4 ? model.usage.size() - 4 : 0; i < model.usage.size(); i++) begin
+      usage_t record;
+      record = model.usage[i];
+      text = {text, $sformatf("\n  cycle %0d: in_use %0d to %0d, QOS %h%0s%0s", record.cycle, record.low, record.high,
+                              record.qos_old, record.qos_new != record.qos_old ? $sformatf(" or %h", record.qos_new) : "",
+                              record.first ? ", first edge after rst_n" : "")};
+    end
+    return text;
+  endfunction
+
   // MEMORY IMAGE
   function automatic void compare_image();
     foreach (model.memory[addr])
@@ -589,9 +654,15 @@
   task automatic csr_read(bit [7:0] offset, output bit [31:0] data);
     int resp;
     int waits;
+    int first;
+    string message;
+    first = cycle;
     u_ahb.transfer(0, {24'h0, offset}, 3'd2, 0, 2'b10, data, resp, waits);
     if (resp != AHB_OKAY || waits > u_ahb.SERVED_WAIT_LIMIT)
       bench_fail($sformatf("read of CSR %h answered %0d after %0d wait cycles", offset, resp, waits));
+    message = offset == CSR_STATUS ? model.status_error(data, first, cycle) : "";
+    if (message != "")
+      bench_fail(message);
   endtask
 
   task automatic csr_write(bit [7:0] offset, bit [31:0] data);
@@ -600,11 +671,15 @@
     int waits;
     if (offset == CSR_CTRL)
       model.ctrl_next = data & CTRL_FIELDS;
+    if (offset == CSR_QOS)
+      model.qos_next = data & QOS_FIELDS;
     u_ahb.transfer(1, {24'h0, offset}, 3'd2, data, 2'b10, unused, resp, waits);
     if (resp != AHB_OKAY || waits > u_ahb.SERVED_WAIT_LIMIT)
       bench_fail($sformatf("write of CSR %h answered %0d after %0d wait cycles", offset, resp, waits));
     if (offset == CSR_CTRL)
       model.ctrl = data & CTRL_FIELDS;
+    if (offset == CSR_QOS)
+      model.qos = data & QOS_FIELDS;
     if (offset == CSR_COUNT_CLEAR)
       model.clear_counters(data);
   endtask
@@ -807,13 +882,17 @@
   endtask
 
   // RESULT
-  task automatic finish_run(string what);
+  task automatic summarize(string what);
     wait_quiet(what);
     check_counters(what);
     if (model.error != "")
       bench_fail(model.error);
     $display("%s: %0d stores, %0d loads, %0d intervals closed, %0d AXI4 writes, %0d cycles", what,
              stores_accepted, loads_accepted, closes_accepted, u_axi.writes, cycle);
+  endtask
+
+  task automatic finish_run(string what);
+    summarize(what);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2883,11 +2962,484 @@
     $display("readahead: %0d passes and %0d fails sent", u_checker.sent_pass, u_checker.sent_fail);
   endtask
 
+  // WRITE QOS
+  // Choices of the write QoS runs come from a generator of their own, to keep them the same whatever the models
+  // and the runs before them have drawn.
+  int unsigned qos_draws;
+
+  function automatic int unsigned qos_random();
+    qos_draws ^= qos_draws << 13;
+    qos_draws ^= qos_draws >> 17;
+    qos_draws ^= qos_draws << 5;
+    return qos_draws;
+  endfunction
+
+  function automatic bit [31:0] qos_value(int normal, int urgent, int level);
+    return {20'h0, 4'(level), 4'(urgent), 4'(normal)};
+  endfunction
+
+  task automatic set_qos(int normal, int urgent, int level);
+    csr_write(CSR_QOS, qos_value(normal, urgent, level));
+  endtask
+
+  // A count as low as the model's fewest also tells it which retired intervals have left in_use.
+  task automatic status_read(output bit [31:0] status);
+    int first;
+    first = cycle;
+    csr_read(CSR_STATUS, status);
+    model.learn_in_use(int'(status[8:5]), first, cycle);
+  endtask
+
+  task automatic expect_urgency(int in_use, bit urgent, string what);
+    bit [31:0] status;
+    status_read(status);
+    if (status[8:5] != 4'(in_use) || status[15] != urgent)
+      bench_fail($sformatf("%s: STATUS %h shows %0d intervals in use and urgent %b, expected %0d and %b", what, status,
+                           status[8:5], status[15], in_use, urgent));
+  endtask
+
+  // AWREADY is held at the ports rather than in the AXI4 model, because an edit of the model's clocked block can
+  // reorder the simulator's random draws. The model sees AWVALID masked alike, and the hold changes at a falling
+  // edge, to keep both sides agreeing on each handshake.
+  task automatic hold_address(bit hold);
+    @(negedge clk);
+    aw_held = hold;
+  endtask
+
+  task automatic wait_aw_presented(string what, int limit = 4000);
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge clk);
+      if (++waited > limit)
+        bench_fail($sformatf("%s: no write address presented in %0d cycles", what, limit));
+    end while (m_axi_awvalid !== 1'b1);
+  endtask
+
+  task automatic expect_held_awqos(bit [3:0] value, string what);
+    @(negedge clk);
+    if (m_axi_awvalid !== 1'b1 || m_axi_awready !== 1'b0 || m_axi_awqos !== value)
+      bench_fail($sformatf("cycle %0d: %s: AWVALID %b AWREADY %b AWQOS %h, expected a held address with AWQOS %h", cycle,
+                           what, m_axi_awvalid, m_axi_awready, m_axi_awqos, value));
+  endtask
+
+  task automatic pass_closed();
+    while (model.unverdicted_closed() > 0) begin
+      u_checker.send(1);
+      cycles(2);
+    end
+    u_checker.forget();
+  endtask
+
+  function automatic void clear_qos_counts();
+    qos_writes = 0;
+    qos_single = 0;
+    qos_urgent_only = 0;
+    qos_normal_only = 0;
+  endfunction
+
+  function automatic void qos_report(string what);
+    $display("%s: %0d write addresses checked for AWQOS, %0d with one value allowed, %0d surely urgent, %0d surely normal",
+             what, qos_writes, qos_single, qos_urgent_only, qos_normal_only);
+  endfunction
+
+  // Random traffic at each level, with distinct non-zero normal and urgent values and STATUS polled beside it.
+  task automatic test_qos_values();
+    int levels[11];
+    levels = '{15, 0, 9, 1, 4, 2, 6, 8, 3, 5, 7};
+    start();
+    clear_qos_counts();
+    qos_draws = 32'h6A09_E667;
+    foreach (levels[i]) begin
+      int normal;
+      int urgent;
+      int urgent_before;
+      int normal_before;
+      bit done;
+      normal = 1 + (5 * i) % 15;
+      urgent = 1 + (5 * i + 7) % 15;
+      u_checker.configure(1, i % 3 == 2 ? 10 : 0, 1, 20 + 4 * (i % 4));
+      u_axi.configure(25 + 15 * (i % 3), 60, 0, 12, 0);
+      set_qos(normal, urgent, levels[i]);
+      csr_expect(CSR_QOS, qos_value(normal, urgent, levels[i]), 32'hFFFF_FFFF, "QOS before traffic");
+      urgent_before = qos_urgent_only;
+      normal_before = qos_normal_only;
+      done = 0;
+      fork
+        begin
+          random_traffic(160, 50, 3, 10);
+          u_core.wait_idle();
+          done = 1;
+        end
+        while (!done) begin
+          bit [31:0] status;
+          status_read(status);
+          cycles(10 + qos_random() % 30);
+        end
+      join
+      u_checker.configure(1, 0, 1, 8);
+      wait_quiet($sformatf("AWQOS at level %0d", levels[i]), 40000);
+      $display("level %0d: %0d writes surely urgent, %0d surely normal", levels[i], qos_urgent_only - urgent_before,
+               qos_normal_only - normal_before);
+      if (levels[i] <= 1 && (qos_urgent_only == urgent_before || qos_normal_only != normal_before))
+        bench_fail($sformatf("level %0d: %0d writes surely urgent and %0d surely normal", levels[i],
+                             qos_urgent_only - urgent_before, qos_normal_only - normal_before));
+    end
+    qos_report("AWQOS values");
+  endtask
+
+  // Urgency crosses the level upward and downward, and QOS is rewritten, while AWVALID waits for AWREADY. A
+  // bank's sweep waits behind a drain that the write channel holds, so in_use falls there by an older interval
+  // that retires once its held responses go.
+  task automatic case_held_crossing();
+    int older;
+    int urgent_before;
+    int handshakes;
+    bit [31:0] status;
+    u_checker.configure(0, 0, 1, 1);
+    u_axi.configure(100, 100, 0, 3, 0);
+    set_qos(4'h2, 4'hD, 4);
+
+    // an older interval written with its responses held
+    older = model.open_interval().id;
+    u_axi.hold_responses = 1;
+    u_axi.responses_released = 0;
+    for (int i = 0; i < 4; i++)
+      store(make_addr(i, 50, 20'h0_E000, i), qos_random(), 4'hF, i == 3);
+    u_core.wait_idle();
+    cycles(2);
+    u_checker.send(1);
+    wait_written(older, 2000, "held crossing");
+
+    // an interval of lines in every bank, its first address held
+    hold_address(1);
+    for (int i = 0; i < 24; i++)
+      store(make_addr(i % 4, 2 * i, 20'h0_E010, i % 4), qos_random(), 4'hF, i == 23);
+    u_core.wait_idle();
+    cycles(2);
+    u_checker.send(1);
+    wait_aw_presented("held crossing");
+    cycles(3);
+    expect_held_awqos(4'h2, "three intervals in use, level 4");
+    expect_urgency(3, 0, "three intervals in use, level 4");
+
+    // upward while AWVALID waits, then QOS rewritten
+    load(make_addr(1, 40, 20'h0_E040, 0), 1);
+    u_core.wait_idle();
+    cycles(4);
+    expect_urgency(4, 1, "four intervals in use, level 4");
+    expect_held_awqos(4'h2, "urgency rose while AWVALID waited");
+    set_qos(4'h6, 4'h9, 4);
+    expect_held_awqos(4'h2, "QOS rewritten while AWVALID waited");
+
+    // released, the next addresses urgent with the new values, and one of them held again
+    urgent_before = qos_urgent_only;
+    handshakes = aw_count;
+    hold_address(0);
+    while (aw_count < handshakes + 3)
+      @(posedge clk);
+    hold_address(1);
+    wait_aw_presented("held crossing, second hold");
+    cycles(3);
+    expect_held_awqos(4'h9, "urgent address held");
+    if (qos_urgent_only == urgent_before)
+      bench_fail("held crossing: no address was surely urgent after the release");
+
+    // downward while AWVALID waits: the older interval retires
+    u_axi.hold_responses = 0;
+    for (int poll = 0; ; poll++) begin
+      status_read(status);
+      if (status[8:5] == 3)
+        break;
+      if (poll > STATUS_POLLS)
+        bench_fail($sformatf("held crossing: STATUS %h, the older interval never left in_use", status));
+    end
+    expect_urgency(3, 0, "three intervals in use after a retirement, level 4");
+    expect_held_awqos(4'h9, "urgency fell while AWVALID waited");
+    set_qos(4'h6, 4'h9, 1);
+    expect_urgency(3, 1, "three intervals in use, level 1");
+    set_qos(4'h5, 4'hA, 8);
+    expect_urgency(3, 0, "three intervals in use, level 8");
+    expect_held_awqos(4'h9, "level rewritten while AWVALID waited");
+    hold_address(0);
+    pass_closed();
+    wait_quiet("held crossing");
+  endtask
+
+  // An older interval drains slowly while closes raise in_use over the level, a level rewrite takes it back
+  // under and over, a fail brings it down and closes raise it again. Every close moves in_use at a known edge, so
+  // writes around each crossing have one value, and only the sweep leaves in_use open.
+  task automatic urgency_round(int round);
+    int level;
+    int normal;
+    int urgent;
+    int urgent_before;
+    int normal_before;
+    int handshakes;
+    int waited;
+    level = 3 + round % 6;
+    normal = 1 + round % 7;
+    urgent = 8 + (3 * round) % 8;
+    u_checker.configure(0, 0, 1, 1);
+    u_axi.configure(20, 40, 0, 6, 0);
+    set_qos(normal, urgent, level);
+    urgent_before = qos_urgent_only;
+    normal_before = qos_normal_only;
+    for (int i = 0; i < 48; i++)
+      store(make_addr(i % 4, (5 * i + round) % SETS, 20'h0_E100 + 20'(round), i % 4), qos_random(), 4'hF, i == 47);
+    u_core.wait_idle();
+    cycles(2);
+    handshakes = aw_count;
+    u_checker.send(1);
+    while (aw_count < handshakes + 4)
+      @(posedge clk);
+    for (int k = 0; k < (level < 6 ? level : 6); k++)
+      load(make_addr(k % 4, k, 20'h0_E180, 0), 1, qos_random() % 12);
+    u_core.wait_idle();
+    waited = 0;
+    while (qos_urgent_only == urgent_before) begin
+      @(posedge clk);
+      if (++waited > 2000)
+        bench_fail($sformatf("urgency round %0d at level %0d: no write surely urgent after the closes", round, level));
+    end
+    cycles(qos_random() % 20);
+    set_qos(normal, urgent, 3 + (level < 6 ? level : 6));
+    cycles(qos_random() % 20);
+    set_qos(normal, urgent, level);
+    u_checker.send(0);
+    cycles(3);
+    wait_ready(4000);
+    for (int k = 0; k < (level < 7 ? level - 1 : 6); k++)
+      load(make_addr(k % 4, k, 20'h0_E1C0, 0), 1, qos_random() % 12);
+    u_core.wait_idle();
+    cycles(2);
+    pass_closed();
+    u_axi.configure(100, 100, 0, 3, 0);
+    wait_quiet($sformatf("urgency round %0d", round));
+    if (qos_urgent_only == urgent_before || qos_normal_only == normal_before)
+      bench_fail($sformatf("urgency round %0d at level %0d: %0d writes surely urgent and %0d surely normal", round, level,
+                           qos_urgent_only - urgent_before, qos_normal_only - normal_before));
+  endtask
+
+  task automatic test_qos_urgency();
+    start();
+    clear_qos_counts();
+    qos_draws = 32'hBB67_AE85;
+    case_held_crossing();
+    for (int round = 0; round < 12; round++)
+      urgency_round(round);
+    u_checker.configure(1, 0, 1, 4);
+    qos_report("urgency");
+  endtask
+
+  // Reset value, fields, decode, and STATUS.urgent against every level at several counts in use.
+  task automatic test_qos_registers();
+    bit [31:0] values[$];
+    bit [31:0] data;
+    bit [31:0] status;
+    int resp;
+    int waits;
+    start();
+    clear_qos_counts();
+    qos_draws = 32'h3C6E_F372;
+
+    // reset values and read-back
+    csr_expect(CSR_QOS, QOS_RESET, 32'hFFFF_FFFF, "QOS reset");
+    expect_status(status_value(0, 0, 1, 0, 0), 32'hFFFF_FFFF, "STATUS after reset");
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0123, 32'hFFFF_F000,
+               32'h0000_0FED, QOS_RESET};
+    foreach (values[i]) begin
+      csr_write(CSR_QOS, values[i]);
+      csr_expect(CSR_QOS, values[i] & QOS_FIELDS, 32'hFFFF_FFFF, "QOS write");
+      csr_expect(CSR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL beside a QOS write");
+    end
+
+    // CTRL and COUNT_CLEAR leave QOS as it is, and QOS leaves CTRL
+    csr_write(CSR_QOS, 32'h0000_0A5C);
+    csr_write(CSR_CTRL, 32'hFFFF_FFFF);
+    csr_expect(CSR_QOS, 32'h0000_0A5C, 32'hFFFF_FFFF, "QOS after a CTRL write");
+    csr_write(CSR_COUNT_CLEAR, 32'hFFFF_FFFF);
+    csr_expect(CSR_QOS, 32'h0000_0A5C, 32'hFFFF_FFFF, "QOS after COUNT_CLEAR");
+    csr_write(CSR_QOS, 32'hFFFF_FFFF);
+    csr_expect(CSR_CTRL, CTRL_FIELDS, 32'hFFFF_FFFF, "CTRL after a QOS write");
+    csr_write(CSR_CTRL, CTRL_RESET);
+    check_counters("QOS beside the counters");
+
+    // decode: upper address bits ignored, neighbours unmapped, sub-word and unaligned refused
+    ahb(1, 32'h1234_5648, 32'h0000_0321, data, resp);
+    if (resp != AHB_OKAY)
+      bench_fail($sformatf("QOS write through upper address bits answered %0d", resp));
+    model.qos = 32'h0000_0321;
+    model.qos_next = model.qos;
+    ahb(0, 32'hFEDC_BA48, 0, data, resp);
+    if (resp != AHB_OKAY || data != 32'h0000_0321)
+      bench_fail($sformatf("QOS read through upper address bits answered %0d with %h", resp, data));
+    for (int offset = 8'h4C; offset <= 8'hFC; offset += 4) begin
+      expect_error(1, 32'(offset), 3'd2, "write to an unmapped address");
+      expect_error(0, 32'(offset), 3'd2, "read of an unmapped address");
+    end
+    expect_error(1, 32'h0000_0044, 3'd2, "write below QOS");
+    expect_error(1, CSR_QOS, 3'd0, "byte write to QOS");
+    expect_error(1, CSR_QOS, 3'd1, "halfword write to QOS");
+    expect_error(0, CSR_QOS, 3'd0, "byte read of QOS");
+    for (int offset = 1; offset < 4; offset++)
+      expect_error(1, 32'(CSR_QOS + offset), 3'd2, "unaligned write to QOS");
+    u_ahb.transfer(1, CSR_QOS, 3'd2, 32'h0000_0FFF, 2'b00, data, resp, waits);
+    u_ahb.transfer(1, CSR_QOS, 3'd2, 32'h0000_0FFF, 2'b01, data, resp, waits);
+    csr_expect(CSR_QOS, 32'h0000_0321, 32'hFFFF_FFFF, "QOS after refused, IDLE and BUSY writes");
+    csr_expect(CSR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after writes around QOS");
+    check_counters("counters after writes around QOS");
+
+    // urgency against the level, with one to eight intervals in use
+    u_checker.configure(0, 0, 1, 1);
+    for (int in_use = 1; in_use <= 8; in_use++) begin
+      if (in_use > 1) begin
+        store(make_addr(in_use % 4, in_use, 20'h0_E200, 0), qos_random(), 4'hF, 1);
+        u_core.wait_idle();
+        cycles(4);
+      end
+      for (int level = 0; level < 16; level++)
+        if (in_use % 4 <= 1 || (level >= in_use - 1 && level <= in_use + 1) || level == 15) begin
+          set_qos(4'h3, 4'hC, level);
+          expect_status(status_value(in_use - 1, 0, in_use, 0, 0) | (in_use >= level ? STATUS_URGENT : 0), 32'hFFFF_FFFF,
+                        $sformatf("%0d intervals in use, level %0d", in_use, level));
+        end
+    end
+    set_qos(4'h3, 4'hC, 5);
+    pass_closed();
+    u_checker.configure(1, 0, 1, 4);
+    wait_quiet("urgency against the level");
+    status_read(status);
+    qos_report("QOS register");
+  endtask
+
+  // Both resets from a random state, then each alone in mid-traffic with QoS programmed, and the first access
+  // after each as soon as its port may take it.
+  task automatic test_qos_resets();
+    bit [31:0] data;
+    bit [31:0] status;
+    int resp;
+    int waits;
+
+    // the random inputs may have written memory, so both images start empty
+    random_start();
+    u_axi.memory.delete();
+    u_axi.writes = 0;
+    model.memory.delete();
+    clear_qos_counts();
+    qos_draws = 32'hA54F_F53A;
+    wait_ready();
+    csr_expect(CSR_QOS, QOS_RESET, 32'hFFFF_FFFF, "QOS after both resets");
+    expect_urgency(1, 0, "STATUS after both resets");
+    u_checker.configure(1, 0, 1, 8);
+    u_axi.configure(60, 70, 0, 10, 0);
+
+    // rst_n alone while urgent, then QOS read or written at the first hclk edge after it, which is refused, and
+    // at once again, which may be served
+    for (int round = 0; round < 4; round++) begin
+      bit [31:0] early;
+      bit write;
+      int taken;
+      write = round % 2;
+      set_qos(4'h7 + round, 4'hB - round, round == 3 ? 2 : round);
+      early = qos_value(4'h5, 4'hE, round);
+      taken = stores_accepted + loads_accepted;
+      fork
+        random_traffic(300, 55, 6, 16);
+        begin
+          while (stores_accepted + loads_accepted - taken < 100 + 30 * round)
+            @(posedge clk);
+          #((qos_random() % 7000) / 1000.0);
+          pulse_core_reset(12);
+          fork
+            begin
+              do
+                @(negedge clk);
+              while (core_req_ready !== 1'b1);
+              if (core_req_valid !== 1'b1)
+                bench_fail("no request offered in the first core_req_ready cycle after rst_n");
+            end
+            begin
+              ahb(write, CSR_QOS, qos_value(4'h1, 4'h4, 0), data, resp);
+              if (resp != AHB_ERROR)
+                bench_fail($sformatf("QOS access sampled at the first hclk edge after rst_n answered %0d", resp));
+              if (write)
+                model.qos_next = early;
+              ahb(write, CSR_QOS, early, data, resp);
+              if (resp != AHB_OKAY && resp != AHB_ERROR)
+                bench_fail($sformatf("QOS access just after rst_n answered %0d", resp));
+              if (!write && resp == AHB_OKAY && data != QOS_RESET)
+                bench_fail($sformatf("QOS reads %h just after rst_n", data));
+              if (write && resp == AHB_OKAY)
+                model.qos = early;
+              model.qos_next = model.qos;
+              #80.0;
+              csr_expect(CSR_QOS, model.qos, 32'hFFFF_FFFF, "QOS after rst_n");
+              status_read(status);
+              if (write && resp == AHB_OKAY ? round < 2 && !status[15] : status[15])
+                bench_fail($sformatf("STATUS %h after rst_n, with the QOS access after it answered %0d", status, resp));
+            end
+          join
+        end
+      join
+      wait_quiet("rst_n alone with QoS programmed");
+    end
+
+    // hresetn alone while urgent: QOS, urgency and AWQOS go on, and a QOS write cut in each cycle
+    set_qos(4'h9, 4'h6, 2);
+    fork
+      random_traffic(700, 45, 6, 16);
+      begin
+        cycles(60);
+        fork
+          ahb(0, CSR_STATUS, 0, data, resp);
+          begin
+            hcycles(2);
+            #1.0;
+            pulse_bus_reset(4);
+          end
+        join
+        csr_expect(CSR_QOS, model.qos, 32'hFFFF_FFFF, "first access after hresetn");
+        status_read(status);
+        for (int offset = 0; offset < 14; offset++) begin
+          bit [31:0] previous;
+          bit [31:0] value;
+          previous = model.qos;
+          value = qos_value(1 + offset, 1 + (offset + 5) % 15, 1 + offset % 8);
+          model.qos_next = value;
+          fork
+            begin
+              ahb(1, CSR_QOS, value, data, resp);
+              if (resp == AHB_TIMEOUT)
+                bench_fail($sformatf("QOS write cut by hresetn at offset %0d timed out", offset));
+            end
+            begin
+              hcycles(offset);
+              #3.0;
+              pulse_bus_reset(4);
+            end
+          join
+          u_ahb.transfer(0, CSR_QOS, 3'd2, 0, 2'b10, data, resp, waits);
+          if (resp != AHB_OKAY || (data != previous && data != value))
+            bench_fail($sformatf("QOS %h (answer %0d) after hresetn cut its write at offset %0d, expected %h or %h", data,
+                                 resp, offset, previous, value));
+          model.qos = data;
+          model.qos_next = data;
+          status_read(status);
+        end
+      end
+    join
+    wait_quiet("hresetn alone with QoS programmed");
+    qos_report("resets");
+  endtask
+
   initial begin
     string test;
     test = "workload";
     void'($value$plusargs("test=%s", test));
     #0.001;
+
+    // a write QoS run that shares a run name starts once the release 1.1 part has printed its summary
     case (test)
       "workload":  test_workload();
       "latency":   test_latency();
@@ -2895,12 +3447,32 @@
       "parking":   test_parking();
       "verdicts":  test_verdicts();
       "core_reset": test_core_reset();
-      "bus_reset": test_bus_reset();
-      "registers": test_registers();
-      "axi":       test_axi();
-      "random":    test_random();
+      "bus_reset": begin
+        test_bus_reset();
+        summarize(test);
+        test_qos_resets();
+      end
+      "registers": begin
+        test_registers();
+        summarize(test);
+        test_qos_registers();
+      end
+      "axi": begin
+        test_axi();
+        summarize(test);
+        test_qos_urgency();
+      end
+      "random": begin
+        test_random();
+        summarize(test);
+        test_qos_values();
+      end
       "traces":    test_traces();
       "readahead": test_readahead();
+      "qos_values": test_qos_values();
+      "qos_urgency": test_qos_urgency();
+      "qos_registers": test_qos_registers();
+      "qos_resets": test_qos_resets();
       default:     bench_fail($sformatf("unknown test %s", test));
     endcase
     finish_run(test);
--- a/tb/stq_tb_interval.sv
+++ b/tb/stq_tb_interval.sv
@@ -12,6 +12,10 @@
   int close_cycle;
   int verdict_cycle;
 
+  // STATUS.IN_USE
+  int counted_earliest;                 // first edge at which it may be counted
+  int counted_from;                     // first edge at which it is surely counted
+
   // BANK LINES, OWN BYTES ONLY
   bit [127:0] line_data [bit [27:0]];
   bit [15:0]  line_mask [bit [27:0]];
@@ -49,6 +53,8 @@
     freed = 0;
     close_cycle = -1;
     verdict_cycle = -1;
+    counted_earliest = -1;
+    counted_from = -1;
     lines_left = 0;
     parked_next = 0;
     parking_started = 0;
--- a/tb/stq_tb_model.sv
+++ b/tb/stq_tb_model.sv
@@ -33,6 +33,16 @@
   int parked_generation;
   bit [31:0] ctrl;
   bit [31:0] ctrl_next;                 // value of a CTRL write in progress, else ctrl
+  bit [31:0] qos;
+  bit [31:0] qos_next;                  // value of a QOS write in progress, else qos
+
+  // STATUS.IN_USE AND URGENCY
+  localparam int NEVER = 32'h7FFF_0000;
+  localparam int USAGE_KEPT = 512;
+  stq_tb_pkg::usage_t usage[$];         // one record for each edge since rst_n, the latest last
+  int sweeping[$];                      // swept intervals that may still be counted
+  int sweep_closes;                     // closes taken by a sweep before core_req_ready fell
+  int sweep_end_cycle;                  // first cycle with core_req_ready high again, -1 during a sweep
 
   // DRAIN FIGURE
   longint unsigned drain_cycles;
@@ -97,6 +107,12 @@
     parked_generation = 0;
     ctrl = stq_tb_pkg::CTRL_RESET;
     ctrl_next = stq_tb_pkg::CTRL_RESET;
+    qos = stq_tb_pkg::QOS_RESET;
+    qos_next = stq_tb_pkg::QOS_RESET;
+    usage.delete();
+    sweeping.delete();
+    sweep_closes = 0;
+    sweep_end_cycle = -1;
     store_seq = 0;
     early_valid = 0;
     early_pass = 0;
@@ -178,6 +194,9 @@
   // A request in an interval proves that the number eight places back is free again.
   function void note_open(stq_tb_interval interval, int cycle);
     int position;
+    // STATUS counts an interval from the second edge after it can take a request
+    if (interval.counted_from > cycle + 2)
+      interval.counted_from = cycle + 2;
     position = live_position(interval.id);
     for (int i = 0; i <= position - 8; i++) begin
       stq_tb_interval old;
@@ -329,6 +348,8 @@
     stq_tb_interval interval;
     if (swept_taking) begin
       stq_tb_pkg::load_t load;
+      if (request.close)
+        sweep_closes++;
       if (request.store)
         counters[stq_tb_pkg::C_STORES]++;
       else begin
@@ -473,6 +494,10 @@
     intervals.push_back(next);
     live.push_back(next.id);
     open_id = next.id;
+
+    // A number that may still be in use opens once it is free, which the ports show only by the first request.
+    next.counted_earliest = cycle + 2;
+    next.counted_from = live.size() <= 8 || intervals[live[live.size() - 9]].freed ? cycle + 2 : NEVER;
     if (early_valid) begin
       early_valid = 0;
       apply_verdict(closing, early_pass, cycle);
@@ -571,8 +596,14 @@
         fail($sformatf("cycle %0d: core_req_ready still high three cycles after the failure at cycle %0d",
                        cycle, sweep_cycle));
     end
-    else
+    else begin
+      // the sweep has ended by now, and STATUS follows within two edges as it does for a close
       sweep_window = 0;
+      sweep_end_cycle = cycle;
+      intervals[open_id].counted_earliest = cycle;
+      if (intervals[open_id].counted_from > cycle + 2)
+        intervals[open_id].counted_from = cycle + 2;
+    end
   endfunction
 
   function void verdict(bit pass, int cycle);
@@ -619,15 +650,19 @@
       intervals[live[i]].swept = 1;
       intervals[live[i]].swept_cycle = cycle;
       uncount_parked(intervals[live[i]]);
+      sweeping.push_back(live[i]);
     end
     while (live.size() > position)
       void'(live.pop_back());
     reopened = new(intervals.size(), failed.number);
+    reopened.counted_earliest = NEVER;
+    reopened.counted_from = NEVER;
     intervals.push_back(reopened);
     live.push_back(reopened.id);
     open_id = reopened.id;
     sweep_window = 1;
     sweep_cycle = cycle;
+    sweep_end_cycle = -1;
 
     swept_taking = 1;
 
@@ -923,6 +958,150 @@
     retire(cycle);
   endfunction
 
+  // STATUS.IN_USE
+  // An interval leaves the count at some edge after its last write response, and a swept one once the sweep has
+  // ended, which the ports bound only by core_req_ready rising again. Those edges give a range, not a value.
+  function void in_use_range(int cycle, output int low, output int high);
+    low = 0;
+    high = 0;
+    if (sweep_end_cycle >= 0 && cycle >= sweep_end_cycle + 2) begin
+      sweeping.delete();
+      sweep_closes = 0;
+    end
+    foreach (live[i]) begin
+      stq_tb_interval interval;
+      interval = intervals[live[i]];
+      if (interval.freed || interval.counted_earliest > cycle)
+        continue;
+      high++;
+      if (interval.counted_from <= cycle && (interval.last_response_cycle < 0 || interval.last_response_cycle >= cycle))
+        low++;
+    end
+    high += sweeping.size() + sweep_closes;
+    if (high > 8)
+      high = 8;
+  endfunction
+
+  function void sample_usage(int cycle, bit first);
+    stq_tb_pkg::usage_t record;
+    record.cycle = cycle;
+    in_use_range(cycle, record.low, record.high);
+    record.qos_old = qos;
+    record.qos_new = qos_next;
+    record.first = first;
+    usage.push_back(record);
+    if (usage.size() > USAGE_KEPT)
+      void'(usage.pop_front());
+  endfunction
+
+  function bit usage_at(int cycle, output stq_tb_pkg::usage_t record);
+    int index;
+    if (usage.size() == 0)
+      return 0;
+    index = usage.size() - 1 - (usage[$].cycle - cycle);
+    if (index < 0 || index >= usage.size() || usage[index].cycle != cycle)
+      return 0;
+    record = usage[index];
+    return 1;
+  endfunction
+
+  // URGENCY
+  // Urgency at edge t comes from STATUS.in_use and QOS.level at edge t-1, and is 0 at the first edge after rst_n.
+  function void urgency_at(int cycle, output bit may_low, output bit may_high);
+    stq_tb_pkg::usage_t now;
+    stq_tb_pkg::usage_t previous;
+    may_low = 1;
+    may_high = 0;
+    if (!usage_at(cycle, now) || now.first || !usage_at(cycle - 1, previous))
+      return;
+    may_low = previous.low < int'(previous.qos_old[11:8]) || previous.low < int'(previous.qos_new[11:8]);
+    may_high = previous.high >= int'(previous.qos_old[11:8]) || previous.high >= int'(previous.qos_new[11:8]);
+  endfunction
+
+  // A write first presented at edge a takes urgency and QOS at edge a-1, and that urgency took in_use and the
+  // level at edge a-2. A QOS write in progress lets either value stand at each edge, but once its level is seen,
+  // its other fields are too.
+  function void awqos_allowed(int cycle, output bit [15:0] urgent_values, output bit [15:0] normal_values);
+    stq_tb_pkg::usage_t previous;
+    stq_tb_pkg::usage_t earlier;
+    bit calm;
+    urgent_values = 0;
+    normal_values = 0;
+    if (!usage_at(cycle - 1, previous)) begin
+      normal_values[stq_tb_pkg::QOS_RESET[3:0]] = 1;
+      return;
+    end
+    calm = previous.first || !usage_at(cycle - 2, earlier);
+    for (int level_new = 0; level_new < 2; level_new++)
+      for (int values_new = 0; values_new < 2; values_new++) begin
+        bit [31:0] values;
+        int level;
+        values = values_new ? previous.qos_new : previous.qos_old;
+        if (calm) begin
+          normal_values[values[3:0]] = 1;
+          continue;
+        end
+        if (level_new && earlier.qos_new != earlier.qos_old && !values_new && previous.qos_new != previous.qos_old)
+          continue;
+        level = int'(level_new ? earlier.qos_new[11:8] : earlier.qos_old[11:8]);
+        if (earlier.high >= level)
+          urgent_values[values[7:4]] = 1;
+        if (earlier.low < level)
+          normal_values[values[3:0]] = 1;
+      end
+  endfunction
+
+  // A STATUS read returns the register at one edge of its access, from first to last. A read that rst_n cut may
+  // still answer with the value from before it, whose records the reset has cleared, so that read is not judged.
+  function string status_error(bit [31:0] status, int first, int last);
+    int low;
+    int high;
+    bit may_low;
+    bit may_high;
+    low = 9;
+    high = -1;
+    may_low = 0;
+    may_high = 0;
+    for (int cycle = first; cycle <= last; cycle++) begin
+      stq_tb_pkg::usage_t record;
+      bit edge_low;
+      bit edge_high;
+      if (!usage_at(cycle, record))
+        return "";
+      if (record.low < low)
+        low = record.low;
+      if (record.high > high)
+        high = record.high;
+      urgency_at(cycle, edge_low, edge_high);
+      may_low |= edge_low;
+      may_high |= edge_high;
+    end
+    if (int'(status[8:5]) < low || int'(status[8:5]) > high)
+      return $sformatf("STATUS %h read over cycles %0d to %0d shows %0d intervals in use, the model %0d to %0d",
+                       status, first, last, status[8:5], low, high);
+    if (status[15] ? !may_high : !may_low)
+      return $sformatf("STATUS %h read over cycles %0d to %0d shows urgent %b, the model allows %0s", status, first,
+                       last, status[15], may_high ? "1" : "0");
+    return "";
+  endfunction
+
+  // A count as low as the fewest surely counted over the access shows that every interval that had retired before
+  // it began has left the count.
+  function void learn_in_use(int count, int first, int last);
+    for (int cycle = first; cycle <= last; cycle++) begin
+      stq_tb_pkg::usage_t record;
+      if (!usage_at(cycle, record) || record.low < count)
+        return;
+    end
+    foreach (live[i]) begin
+      stq_tb_interval interval;
+      interval = intervals[live[i]];
+      if (interval.last_response_cycle >= 0 && interval.last_response_cycle < first)
+        interval.freed = 1;
+    end
+    prune();
+  endfunction
+
   // REGISTERS
   function void clear_counters(bit [31:0] mask);
     for (int i = 0; i < stq_tb_pkg::COUNTERS; i++)
--- a/tb/stq_tb_pkg.sv
+++ b/tb/stq_tb_pkg.sv
@@ -29,6 +29,15 @@
   } entry_t;
 
   typedef struct {
+    int        cycle;
+    int        low;                     // STATUS.in_use at this edge lies in low to high
+    int        high;
+    bit [31:0] qos_old;                 // QOS at this edge is one of the two
+    bit [31:0] qos_new;
+    bit        first;                   // first edge after rst_n rises
+  } usage_t;
+
+  typedef struct {
     int        accept_cycle;
     bit [27:0] line;
     bit [1:0]  word;
@@ -53,11 +62,15 @@
   localparam bit [7:0] CSR_VERDICTS_DISCARDED = 8'h2C;
   localparam bit [7:0] CSR_AXI_ERRORS         = 8'h30;
   localparam bit [7:0] CSR_AXI_ERROR_ADDR     = 8'h34;
+  localparam bit [7:0] CSR_QOS                = 8'h48;
 
   localparam int COUNTERS = 10;
   localparam bit [31:0] ID_VALUE = 32'h5354_5101;
   localparam bit [31:0] CTRL_RESET = 32'h0000_0031;
   localparam bit [31:0] CTRL_FIELDS = 32'h0000_07F1;
+  localparam bit [31:0] QOS_RESET = 32'h0000_0F00;
+  localparam bit [31:0] QOS_FIELDS = 32'h0000_0FFF;
+  localparam bit [31:0] STATUS_URGENT = 32'h0000_8000;
 
   // COUNTER INDICES
   localparam int C_STORES = 0;
