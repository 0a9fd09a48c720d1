// Versioned store queue: holds each store until its checkpoint interval is verified.
module stq_top
  import stq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  // CORE REQUEST
  input  logic         core_req_valid,
  output logic         core_req_ready,
  input  logic         core_req_store,
  input  logic [31:0]  core_req_addr,
  input  logic [31:0]  core_req_data,
  input  logic [3:0]   core_req_strb,
  input  logic         core_req_close,

  // LOAD RESPONSE
  output logic         core_rsp_valid,
  output logic [31:0]  core_rsp_data,
  output logic [3:0]   core_rsp_hit,
  output logic         core_close_req,

  // CHECKER VERDICT
  input  logic         chk_verdict_valid,
  input  logic         chk_verdict_pass,

  // AXI4 WRITE MASTER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

endmodule
