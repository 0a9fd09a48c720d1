// Dump of the ports of stq_top, bound into the design so that the testbench stays as it is.
module stq_port_dump (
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

  // The scope of $dumpvars is ignored by Verilator, so ports.vlt limits the tracing to this module.
  initial begin
    path = "ports.vcd";
    void'($value$plusargs("ports_vcd=%s", path));
    $dumpfile(path);
    $dumpvars(1, stq_port_dump);
  end

endmodule

bind stq_top stq_port_dump u_port_dump (.*);
