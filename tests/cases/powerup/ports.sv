// Port trace of stq_top for the power-up comparison, one line per clk edge.
module stq_powerup_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         hclk,
  input logic         hresetn,
  input logic         test_mode,
  input logic         scan_en,
  input logic [4:0]   scan_in,
  input logic [4:0]   scan_out,
  input logic         core_req_valid,
  input logic         core_req_ready,
  input logic         core_req_store,
  input logic [31:0]  core_req_addr,
  input logic [31:0]  core_req_data,
  input logic [3:0]   core_req_strb,
  input logic         core_req_close,
  input logic         core_rsp_valid,
  input logic [31:0]  core_rsp_data,
  input logic [3:0]   core_rsp_hit,
  input logic         core_close_req,
  input logic         chk_verdict_valid,
  input logic         chk_verdict_pass,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [3:0]   m_axi_awid,
  input logic [31:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic [2:0]   m_axi_awsize,
  input logic [1:0]   m_axi_awburst,
  input logic         m_axi_awlock,
  input logic [3:0]   m_axi_awcache,
  input logic [2:0]   m_axi_awprot,
  input logic [3:0]   m_axi_awqos,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [127:0] m_axi_wdata,
  input logic [15:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [3:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp,
  input logic         ahb_hsel,
  input logic [31:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic         ahb_hmastlock,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         ahb_hreadyout,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hresp
);

  string path;
  int    file;
  int    cycle;

  // The trace is opened by the bench's own time zero, and every variable is set here, because the simulator may
  // start this instance from random values as part of the design.
  initial begin
    path = "ports.trace";
    cycle = 0;
    void'($value$plusargs("powerup_trace=%s", path));
    file = $fopen(path, "w");
    $fwrite(file, "ports");
    $fwrite(file, " rst_n hclk hresetn test_mode scan_en scan_in scan_out core_req_valid core_req_ready core_req_store");
    $fwrite(file, " core_req_addr core_req_data core_req_strb core_req_close core_rsp_valid core_rsp_data core_rsp_hit");
    $fwrite(file, " core_close_req chk_verdict_valid chk_verdict_pass m_axi_awvalid m_axi_awready m_axi_awid");
    $fwrite(file, " m_axi_awaddr m_axi_awlen m_axi_awsize m_axi_awburst m_axi_awlock m_axi_awcache m_axi_awprot");
    $fwrite(file, " m_axi_awqos m_axi_wvalid m_axi_wready m_axi_wdata m_axi_wstrb m_axi_wlast m_axi_bvalid m_axi_bready");
    $fwrite(file, " m_axi_bid m_axi_bresp ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot");
    $fwrite(file, " ahb_hmastlock ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp");
    $fwrite(file, "\n");
  end

  // Values sampled by each rising edge of clk. Cycles count from the first edge after rst_n rises.
  always @(posedge clk) begin
    if (rst_n === 1'b1)
      cycle++;
    else
      cycle = 0;
    $fdisplay(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
              cycle,
              rst_n, hclk, hresetn, test_mode, scan_en, scan_in, scan_out, core_req_valid, core_req_ready,
              core_req_store, core_req_addr, core_req_data, core_req_strb, core_req_close, core_rsp_valid,
              core_rsp_data, core_rsp_hit, core_close_req, chk_verdict_valid, chk_verdict_pass, m_axi_awvalid,
              m_axi_awready, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
              m_axi_awcache, m_axi_awprot, m_axi_awqos, m_axi_wvalid, m_axi_wready, m_axi_wdata, m_axi_wstrb,
              m_axi_wlast, m_axi_bvalid, m_axi_bready, m_axi_bid, m_axi_bresp, ahb_hsel, ahb_haddr, ahb_htrans,
              ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata, ahb_hready, ahb_hreadyout,
              ahb_hrdata, ahb_hresp);
  end

  final begin
    $fdisplay(file, "end %0d", cycle);
    $fclose(file);
  end

endmodule

bind stq_top stq_powerup_trace u_powerup_trace (.*);
