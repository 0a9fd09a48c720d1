// Starts the top from unknown state, asserts both resets for their minimum lengths and watches the control outputs.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real HCLK_PERIOD = 20.0;
  localparam int  RST_CYCLES = 12;     // 90.2 ns, also at least 90 ns
  localparam int  HRESET_CYCLES = 4;
  localparam int  WATCHED_CYCLES = 200;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
  wire  [4:0]   scan_out;
  logic         core_req_valid = 1'b0;
  wire          core_req_ready;
  logic         core_req_store = 1'b0;
  logic [31:0]  core_req_addr = '0;
  logic [31:0]  core_req_data = '0;
  logic [3:0]   core_req_strb = '0;
  logic         core_req_close = 1'b0;
  wire          core_rsp_valid;
  wire  [31:0]  core_rsp_data;
  wire  [3:0]   core_rsp_hit;
  wire          core_close_req;
  logic         chk_verdict_valid = 1'b0;
  logic         chk_verdict_pass = 1'b0;
  wire          m_axi_awvalid;
  logic         m_axi_awready = 1'b1;
  wire  [3:0]   m_axi_awid;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awlock;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire  [3:0]   m_axi_awqos;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  wire          m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  stq_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // WATCHED OUTPUTS
  // The banks' valid outputs are read at the instance pins, which the netlist keeps.
  localparam int WATCHED = 8 + 4 * 6;
  logic [WATCHED-1:0] watched;
  string              names [WATCHED];

  assign watched[7:0] = {core_req_ready, core_rsp_valid, core_close_req, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                         ahb_hreadyout, ahb_hresp};
  assign watched[13:8]  = {dut.u_bank0.rsp_valid, dut.u_bank0.vis_valid, dut.u_bank0.drn_valid,
                           dut.u_bank0.done_valid, dut.u_bank0.crd_return, dut.u_bank0.init_done};
  assign watched[19:14] = {dut.u_bank1.rsp_valid, dut.u_bank1.vis_valid, dut.u_bank1.drn_valid,
                           dut.u_bank1.done_valid, dut.u_bank1.crd_return, dut.u_bank1.init_done};
  assign watched[25:20] = {dut.u_bank2.rsp_valid, dut.u_bank2.vis_valid, dut.u_bank2.drn_valid,
                           dut.u_bank2.done_valid, dut.u_bank2.crd_return, dut.u_bank2.init_done};
  assign watched[31:26] = {dut.u_bank3.rsp_valid, dut.u_bank3.vis_valid, dut.u_bank3.drn_valid,
                           dut.u_bank3.done_valid, dut.u_bank3.crd_return, dut.u_bank3.init_done};

  initial begin
    static string top_names [8] = '{"ahb_hresp", "ahb_hreadyout", "m_axi_bready", "m_axi_wvalid",
                                    "m_axi_awvalid", "core_close_req", "core_rsp_valid", "core_req_ready"};
    static string bank_names [6] = '{"init_done", "crd_return", "done_valid", "drn_valid", "vis_valid", "rsp_valid"};
    for (int i = 0; i < 8; i++) begin
      names[i] = top_names[i];
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 6; i++) begin
        names[8 + 6 * b + i] = $sformatf("u_bank%0d.%s", b, bank_names[i]);
      end
    end
  end

  // RESETS
  int   unknown [WATCHED];
  int   samples;
  real  ready_time = -1.0;
  logic watching = 1'b0;

  initial begin
    fork
      #(HRESET_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
      #(RST_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    join
    watching = 1'b1;
    $display("resets released at %0.3f ns", $realtime);
  end

  // Every output is sampled in the middle of both clocks' cycles, from the end of reset on.
  task automatic sample();
    samples++;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        unknown[i]++;
        if (unknown[i] == 1) begin
          $display("%s is %b at %0.3f ns", names[i], watched[i], $realtime);
        end
      end
    end
    if (ready_time < 0.0 && core_req_ready === 1'b1) begin
      ready_time = $realtime;
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      sample();
    end
  end

  // RESULT
  initial begin
    int failed;
    wait (watching);
    repeat (WATCHED_CYCLES) @(posedge clk);
    failed = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("%s: unknown in %0d of %0d samples", names[i], unknown[i], samples);
        failed++;
      end
    end
    $display("%0d outputs watched over %0d samples", WATCHED, samples);
    if (ready_time >= 0.0) begin
      $display("core_req_ready rose at %0.3f ns", ready_time);
    end else begin
      $display("core_req_ready stayed low");
    end
    if (failed != 0) begin
      $error("reset check: FAIL (%0d outputs unknown)", failed);
    end else begin
      $display("reset check: PASS");
    end
    $finish;
  end

endmodule
