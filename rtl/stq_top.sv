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

  // RESETS
  logic core_rst_n;
  logic bus_rst_n;

  stq_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Each region takes the core reset through a stage of its own, so the release leaves one flop per region
  // and no repair buffer chain spans the die. The banks release it again through their own synchronizer.
  logic             corner_rst_n;
  logic [BANKS-1:0] bank_rst_n;

  stq_reset_stage u_reset_corner (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (corner_rst_n)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    stq_reset_stage u_stage (
      .clk       (clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (bank_rst_n[b])
    );
  end

  stq_reset_sync u_reset_bus (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  // Scan flops are inserted and stitched in the flow.
  assign scan_out = '0;

  // LOGICAL BANK INTERFACES
  logic [BANKS-1:0]             req_valid;
  logic [BANKS-1:0]             req_store;
  logic [BANKS-1:0][ID_W-1:0]   req_id;
  logic [BANKS-1:0][SET_W-1:0]  req_set;
  logic [BANKS-1:0][TAG_W-1:0]  req_tag;
  logic [BANKS-1:0][WORD_W-1:0] req_word;
  logic [BANKS-1:0][31:0]       req_data;
  logic [BANKS-1:0][3:0]        req_strb;
  logic [BANKS-1:0][INTV_W-1:0] req_intv;
  logic                         cmd_valid;
  logic [1:0]                   cmd_op;
  logic [INTV_W-1:0]            cmd_intv;
  logic [INTV_W-1:0]            cmd_oldest;
  logic                         store_pressure;
  logic [BANKS-1:0]             drn_ready;

  logic [BANKS-1:0]             rsp_valid;
  logic [BANKS-1:0][31:0]       rsp_data;
  logic [BANKS-1:0][3:0]        rsp_hit;
  logic [BANKS-1:0]             vis_valid;
  logic [BANKS-1:0][ID_W-1:0]   vis_id;
  logic [BANKS-1:0]             vis_parked;
  logic [BANKS-1:0]             drn_valid;
  logic [BANKS-1:0][INTV_W-1:0] drn_intv;
  logic [BANKS-1:0][SET_W-1:0]  drn_set;
  logic [BANKS-1:0][TAG_W-1:0]  drn_tag;
  logic [BANKS-1:0][127:0]      drn_data;
  logic [BANKS-1:0][15:0]       drn_mask;
  logic [BANKS-1:0]             done_valid;
  logic [BANKS-1:0][1:0]        done_op;
  logic [BANKS-1:0][INTV_W-1:0] done_intv;
  logic [BANKS-1:0]             crd_return;
  logic [BANKS-1:0]             init_done;

  // BUSES
  // Every bank sees its request bus in the packed order of its own ports. The far bank of each
  // arm is reached through the feedthroughs of the near bank, with no register on the way.
  logic [REQ_BUS_W-1:0]         request_bus  [BANKS];    // from the top, per logical bank
  logic [REQ_BUS_W-1:0]         bank_in      [BANKS];    // at the bank's own inputs
  logic [RSP_BUS_W-1:0]         bank_out     [BANKS];    // at the bank's own outputs
  logic [RSP_BUS_W-1:0]         response_bus [BANKS];    // at the top, per logical bank
  logic [REQ_BUS_W-1:0]         ft_req_in    [BANKS];
  logic [REQ_BUS_W-1:0]         ft_req_out   [BANKS];
  logic [RSP_BUS_W-1:0]         ft_rsp_in    [BANKS];
  logic [RSP_BUS_W-1:0]         ft_rsp_out   [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_pack
    assign request_bus[b] = {req_valid[b], req_store[b], req_id[b], req_set[b], req_tag[b], req_word[b],
                             req_data[b], req_strb[b], req_intv[b],
                             cmd_valid, cmd_op, cmd_intv, cmd_oldest, store_pressure, drn_ready[b]};
    assign {rsp_valid[b], rsp_data[b], rsp_hit[b],
            vis_valid[b], vis_id[b], vis_parked[b],
            drn_valid[b], drn_intv[b], drn_set[b], drn_tag[b], drn_data[b], drn_mask[b],
            done_valid[b], done_op[b], done_intv[b], crd_return[b], init_done[b]} = response_bus[b];
  end

  // SOUTH ARM: u_bank1 near, u_bank0 far
  assign bank_in[1] = request_bus[1];
  assign ft_req_in[1] = request_bus[0];
  assign bank_in[0] = ft_req_out[1];
  assign ft_req_in[0] = '0;
  assign ft_rsp_in[1] = bank_out[0];
  assign ft_rsp_in[0] = '0;
  assign response_bus[1] = bank_out[1];
  assign response_bus[0] = ft_rsp_out[1];

  // EAST ARM: u_bank2 near, u_bank3 far
  assign bank_in[2] = request_bus[2];
  assign ft_req_in[2] = request_bus[3];
  assign bank_in[3] = ft_req_out[2];
  assign ft_req_in[3] = '0;
  assign ft_rsp_in[2] = bank_out[3];
  assign ft_rsp_in[3] = '0;
  assign response_bus[2] = bank_out[2];
  assign response_bus[3] = ft_rsp_out[2];

  // BANK PINS
  logic [BANKS-1:0]             pin_req_valid;
  logic [BANKS-1:0]             pin_req_store;
  logic [BANKS-1:0][ID_W-1:0]   pin_req_id;
  logic [BANKS-1:0][SET_W-1:0]  pin_req_set;
  logic [BANKS-1:0][TAG_W-1:0]  pin_req_tag;
  logic [BANKS-1:0][WORD_W-1:0] pin_req_word;
  logic [BANKS-1:0][31:0]       pin_req_data;
  logic [BANKS-1:0][3:0]        pin_req_strb;
  logic [BANKS-1:0][INTV_W-1:0] pin_req_intv;
  logic [BANKS-1:0]             pin_cmd_valid;
  logic [BANKS-1:0][1:0]        pin_cmd_op;
  logic [BANKS-1:0][INTV_W-1:0] pin_cmd_intv;
  logic [BANKS-1:0][INTV_W-1:0] pin_cmd_oldest;
  logic [BANKS-1:0]             pin_cmd_store_pressure;
  logic [BANKS-1:0]             pin_cmd_drn_ready;
  logic [BANKS-1:0]             pin_rsp_valid;
  logic [BANKS-1:0][31:0]       pin_rsp_data;
  logic [BANKS-1:0][3:0]        pin_rsp_hit;
  logic [BANKS-1:0]             pin_vis_valid;
  logic [BANKS-1:0][ID_W-1:0]   pin_vis_id;
  logic [BANKS-1:0]             pin_vis_parked;
  logic [BANKS-1:0]             pin_drn_valid;
  logic [BANKS-1:0][INTV_W-1:0] pin_drn_intv;
  logic [BANKS-1:0][SET_W-1:0]  pin_drn_set;
  logic [BANKS-1:0][TAG_W-1:0]  pin_drn_tag;
  logic [BANKS-1:0][127:0]      pin_drn_data;
  logic [BANKS-1:0][15:0]       pin_drn_mask;
  logic [BANKS-1:0]             pin_done_valid;
  logic [BANKS-1:0][1:0]        pin_done_op;
  logic [BANKS-1:0][INTV_W-1:0] pin_done_intv;
  logic [BANKS-1:0]             pin_crd_return;
  logic [BANKS-1:0]             pin_init_done;
  logic [BANKS-1:0][3:0]        pin_scan_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign {pin_req_valid[b], pin_req_store[b], pin_req_id[b], pin_req_set[b], pin_req_tag[b], pin_req_word[b],
            pin_req_data[b], pin_req_strb[b], pin_req_intv[b],
            pin_cmd_valid[b], pin_cmd_op[b], pin_cmd_intv[b], pin_cmd_oldest[b], pin_cmd_store_pressure[b],
            pin_cmd_drn_ready[b]} = bank_in[b];
    assign bank_out[b] = {pin_rsp_valid[b], pin_rsp_data[b], pin_rsp_hit[b],
                          pin_vis_valid[b], pin_vis_id[b], pin_vis_parked[b],
                          pin_drn_valid[b], pin_drn_intv[b], pin_drn_set[b], pin_drn_tag[b], pin_drn_data[b], pin_drn_mask[b],
                          pin_done_valid[b], pin_done_op[b], pin_done_intv[b], pin_crd_return[b], pin_init_done[b]};
  end

  // BANK PARTITIONS
  stq_bank u_bank0 (
    .clk           (clk),
    .rst_n         (bank_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (pin_scan_out[0]),
    .req_valid     (pin_req_valid[0]),
    .req_store     (pin_req_store[0]),
    .req_id        (pin_req_id[0]),
    .req_set       (pin_req_set[0]),
    .req_tag       (pin_req_tag[0]),
    .req_word      (pin_req_word[0]),
    .req_data      (pin_req_data[0]),
    .req_strb      (pin_req_strb[0]),
    .req_intv      (pin_req_intv[0]),
    .cmd_valid     (pin_cmd_valid[0]),
    .cmd_op        (pin_cmd_op[0]),
    .cmd_intv      (pin_cmd_intv[0]),
    .cmd_oldest    (pin_cmd_oldest[0]),
    .cmd_store_pressure (pin_cmd_store_pressure[0]),
    .cmd_drn_ready (pin_cmd_drn_ready[0]),
    .rsp_valid     (pin_rsp_valid[0]),
    .rsp_data      (pin_rsp_data[0]),
    .rsp_hit       (pin_rsp_hit[0]),
    .vis_valid     (pin_vis_valid[0]),
    .vis_id        (pin_vis_id[0]),
    .vis_parked    (pin_vis_parked[0]),
    .drn_valid     (pin_drn_valid[0]),
    .drn_intv      (pin_drn_intv[0]),
    .drn_set       (pin_drn_set[0]),
    .drn_tag       (pin_drn_tag[0]),
    .drn_data      (pin_drn_data[0]),
    .drn_mask      (pin_drn_mask[0]),
    .done_valid    (pin_done_valid[0]),
    .done_op       (pin_done_op[0]),
    .done_intv     (pin_done_intv[0]),
    .crd_return    (pin_crd_return[0]),
    .init_done     (pin_init_done[0]),
    .ft_req_i      (ft_req_in[0]),
    .ft_req_o      (ft_req_out[0]),
    .ft_rsp_i      (ft_rsp_in[0]),
    .ft_rsp_o      (ft_rsp_out[0])
  );

  stq_bank u_bank1 (
    .clk           (clk),
    .rst_n         (bank_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (pin_scan_out[1]),
    .req_valid     (pin_req_valid[1]),
    .req_store     (pin_req_store[1]),
    .req_id        (pin_req_id[1]),
    .req_set       (pin_req_set[1]),
    .req_tag       (pin_req_tag[1]),
    .req_word      (pin_req_word[1]),
    .req_data      (pin_req_data[1]),
    .req_strb      (pin_req_strb[1]),
    .req_intv      (pin_req_intv[1]),
    .cmd_valid     (pin_cmd_valid[1]),
    .cmd_op        (pin_cmd_op[1]),
    .cmd_intv      (pin_cmd_intv[1]),
    .cmd_oldest    (pin_cmd_oldest[1]),
    .cmd_store_pressure (pin_cmd_store_pressure[1]),
    .cmd_drn_ready (pin_cmd_drn_ready[1]),
    .rsp_valid     (pin_rsp_valid[1]),
    .rsp_data      (pin_rsp_data[1]),
    .rsp_hit       (pin_rsp_hit[1]),
    .vis_valid     (pin_vis_valid[1]),
    .vis_id        (pin_vis_id[1]),
    .vis_parked    (pin_vis_parked[1]),
    .drn_valid     (pin_drn_valid[1]),
    .drn_intv      (pin_drn_intv[1]),
    .drn_set       (pin_drn_set[1]),
    .drn_tag       (pin_drn_tag[1]),
    .drn_data      (pin_drn_data[1]),
    .drn_mask      (pin_drn_mask[1]),
    .done_valid    (pin_done_valid[1]),
    .done_op       (pin_done_op[1]),
    .done_intv     (pin_done_intv[1]),
    .crd_return    (pin_crd_return[1]),
    .init_done     (pin_init_done[1]),
    .ft_req_i      (ft_req_in[1]),
    .ft_req_o      (ft_req_out[1]),
    .ft_rsp_i      (ft_rsp_in[1]),
    .ft_rsp_o      (ft_rsp_out[1])
  );

  stq_bank u_bank2 (
    .clk           (clk),
    .rst_n         (bank_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (pin_scan_out[2]),
    .req_valid     (pin_req_valid[2]),
    .req_store     (pin_req_store[2]),
    .req_id        (pin_req_id[2]),
    .req_set       (pin_req_set[2]),
    .req_tag       (pin_req_tag[2]),
    .req_word      (pin_req_word[2]),
    .req_data      (pin_req_data[2]),
    .req_strb      (pin_req_strb[2]),
    .req_intv      (pin_req_intv[2]),
    .cmd_valid     (pin_cmd_valid[2]),
    .cmd_op        (pin_cmd_op[2]),
    .cmd_intv      (pin_cmd_intv[2]),
    .cmd_oldest    (pin_cmd_oldest[2]),
    .cmd_store_pressure (pin_cmd_store_pressure[2]),
    .cmd_drn_ready (pin_cmd_drn_ready[2]),
    .rsp_valid     (pin_rsp_valid[2]),
    .rsp_data      (pin_rsp_data[2]),
    .rsp_hit       (pin_rsp_hit[2]),
    .vis_valid     (pin_vis_valid[2]),
    .vis_id        (pin_vis_id[2]),
    .vis_parked    (pin_vis_parked[2]),
    .drn_valid     (pin_drn_valid[2]),
    .drn_intv      (pin_drn_intv[2]),
    .drn_set       (pin_drn_set[2]),
    .drn_tag       (pin_drn_tag[2]),
    .drn_data      (pin_drn_data[2]),
    .drn_mask      (pin_drn_mask[2]),
    .done_valid    (pin_done_valid[2]),
    .done_op       (pin_done_op[2]),
    .done_intv     (pin_done_intv[2]),
    .crd_return    (pin_crd_return[2]),
    .init_done     (pin_init_done[2]),
    .ft_req_i      (ft_req_in[2]),
    .ft_req_o      (ft_req_out[2]),
    .ft_rsp_i      (ft_rsp_in[2]),
    .ft_rsp_o      (ft_rsp_out[2])
  );

  stq_bank u_bank3 (
    .clk           (clk),
    .rst_n         (bank_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (pin_scan_out[3]),
    .req_valid     (pin_req_valid[3]),
    .req_store     (pin_req_store[3]),
    .req_id        (pin_req_id[3]),
    .req_set       (pin_req_set[3]),
    .req_tag       (pin_req_tag[3]),
    .req_word      (pin_req_word[3]),
    .req_data      (pin_req_data[3]),
    .req_strb      (pin_req_strb[3]),
    .req_intv      (pin_req_intv[3]),
    .cmd_valid     (pin_cmd_valid[3]),
    .cmd_op        (pin_cmd_op[3]),
    .cmd_intv      (pin_cmd_intv[3]),
    .cmd_oldest    (pin_cmd_oldest[3]),
    .cmd_store_pressure (pin_cmd_store_pressure[3]),
    .cmd_drn_ready (pin_cmd_drn_ready[3]),
    .rsp_valid     (pin_rsp_valid[3]),
    .rsp_data      (pin_rsp_data[3]),
    .rsp_hit       (pin_rsp_hit[3]),
    .vis_valid     (pin_vis_valid[3]),
    .vis_id        (pin_vis_id[3]),
    .vis_parked    (pin_vis_parked[3]),
    .drn_valid     (pin_drn_valid[3]),
    .drn_intv      (pin_drn_intv[3]),
    .drn_set       (pin_drn_set[3]),
    .drn_tag       (pin_drn_tag[3]),
    .drn_data      (pin_drn_data[3]),
    .drn_mask      (pin_drn_mask[3]),
    .done_valid    (pin_done_valid[3]),
    .done_op       (pin_done_op[3]),
    .done_intv     (pin_done_intv[3]),
    .crd_return    (pin_crd_return[3]),
    .init_done     (pin_init_done[3]),
    .ft_req_i      (ft_req_in[3]),
    .ft_req_o      (ft_req_out[3]),
    .ft_rsp_i      (ft_rsp_in[3]),
    .ft_rsp_o      (ft_rsp_out[3])
  );

  // REQUEST PORT
  logic                         port_valid;
  logic                         port_store;
  logic                         port_close;
  logic [27:0]                  port_line;
  logic [WORD_W-1:0]            port_word;
  logic [31:0]                  port_data;
  logic [3:0]                   port_strb;
  logic [ID_W-1:0]              port_entry;
  logic                         port_park;
  logic                         entries_ok;
  logic                         accept_store;
  logic                         accept_close;
  logic                         accept_ok;
  logic                         all_init_done;
  logic [INTV_W-1:0]            open_intv;
  logic                         ev_store;
  logic                         ev_load;

  stq_req_port u_req_port (
    .clk             (clk),
    .rst_n           (corner_rst_n),
    .core_req_valid  (core_req_valid),
    .core_req_ready  (core_req_ready),
    .core_req_store  (core_req_store),
    .core_req_addr   (core_req_addr),
    .core_req_data   (core_req_data),
    .core_req_strb   (core_req_strb),
    .core_req_close  (core_req_close),
    .accept_store    (accept_store),
    .accept_close    (accept_close),
    .init_done       (all_init_done),
    .accept_ok       (accept_ok),
    .entries_ok      (entries_ok),
    .port_valid      (port_valid),
    .port_store      (port_store),
    .port_close      (port_close),
    .port_line       (port_line),
    .port_word       (port_word),
    .port_data       (port_data),
    .port_strb       (port_strb),
    .open_intv       (open_intv),
    .port_entry      (port_entry),
    .port_park       (port_park),
    .req_valid       (req_valid),
    .req_store       (req_store),
    .req_id          (req_id),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_word        (req_word),
    .req_data        (req_data),
    .req_strb        (req_strb),
    .req_intv        (req_intv),
    .bank_crd_return (crd_return),
    .ev_store        (ev_store),
    .ev_load         (ev_load)
  );

  // STORE BYPASS
  logic [INTVS-1:0]             intv_settled;
  logic                         swept_busy;
  logic                         sweep_valid;
  logic [INTVS-1:0]             sweep_mask;
  logic                         retire_valid;
  logic [INTV_W-1:0]            retire_intv;
  logic                         park_req;
  logic [INTV_W-1:0]            park_intv;
  logic                         park_take;
  logic                         park_found;
  logic                         park_none;
  logic [INTVS-1:0]             intv_parked;
  logic [27:0]                  park_line;
  logic [WORD_W-1:0]            park_word;
  logic [31:0]                  park_data;
  logic [3:0]                   park_strb;
  logic [3:0]                   parked_count;
  logic                         ev_parked;

  stq_bypass u_bypass (
    .clk             (clk),
    .rst_n           (corner_rst_n),
    .scan_en         (scan_en),
    .port_valid      (port_valid),
    .port_store      (port_store),
    .port_close      (port_close),
    .port_line       (port_line),
    .port_word       (port_word),
    .port_data       (port_data),
    .port_strb       (port_strb),
    .port_intv       (open_intv),
    .accept_store    (accept_store),
    .entries_ok      (entries_ok),
    .store_pressure  (store_pressure),
    .port_entry      (port_entry),
    .port_park       (port_park),
    .bank_vis_valid  (vis_valid),
    .bank_vis_id     (vis_id),
    .bank_vis_parked (vis_parked),
    .bank_rsp_valid  (rsp_valid),
    .bank_rsp_data   (rsp_data),
    .bank_rsp_hit    (rsp_hit),
    .sweep_valid     (sweep_valid),
    .sweep_mask      (sweep_mask),
    .retire_valid    (retire_valid),
    .retire_intv     (retire_intv),
    .intv_settled    (intv_settled),
    .swept_busy      (swept_busy),
    .park_req        (park_req),
    .park_intv       (park_intv),
    .park_take       (park_take),
    .park_found      (park_found),
    .park_none       (park_none),
    .intv_parked     (intv_parked),
    .park_line       (park_line),
    .park_word       (park_word),
    .park_data       (park_data),
    .park_strb       (park_strb),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_data   (core_rsp_data),
    .core_rsp_hit    (core_rsp_hit),
    .core_close_req  (core_close_req),
    .parked_count    (parked_count),
    .ev_parked       (ev_parked)
  );

  // INTERVAL TRACKER
  logic                         drain_en;
  logic                         drain_banks_done;
  logic [INTV_W-1:0]            drain_intv;
  logic                         drain_go;
  logic                         drain_cancel;
  logic                         drain_issued;
  logic                         swept_lines;
  logic                         written_valid;
  logic [INTV_W-1:0]            written_intv;
  logic                         no_open;
  logic [3:0]                   in_use;
  logic                         sweep_active;
  logic                         ev_passed;
  logic                         ev_failed;
  logic                         ev_verdict_error;
  logic                         ev_verdict_discard;

  stq_tracker u_tracker (
    .clk                (clk),
    .rst_n              (corner_rst_n),
    .chk_verdict_valid  (chk_verdict_valid),
    .chk_verdict_pass   (chk_verdict_pass),
    .port_ready         (core_req_ready),
    .port_close         (port_close),
    .accept_close       (accept_close),
    .accept_ok          (accept_ok),
    .open_intv          (open_intv),
    .intv_settled       (intv_settled),
    .swept_busy         (swept_busy),
    .sweep_valid        (sweep_valid),
    .sweep_mask         (sweep_mask),
    .retire_valid       (retire_valid),
    .retire_intv        (retire_intv),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_intv           (cmd_intv),
    .cmd_oldest         (cmd_oldest),
    .bank_done_valid    (done_valid),
    .bank_done_op       (done_op),
    .bank_done_intv     (done_intv),
    .bank_init_done     (init_done),
    .drain_en           (drain_en),
    .drain_banks_done   (drain_banks_done),
    .drain_intv         (drain_intv),
    .drain_go           (drain_go),
    .drain_cancel       (drain_cancel),
    .drain_issued       (drain_issued),
    .swept_lines        (swept_lines),
    .written_valid      (written_valid),
    .written_intv       (written_intv),
    .init_done          (all_init_done),
    .no_open            (no_open),
    .in_use             (in_use),
    .sweep_active       (sweep_active),
    .ev_passed          (ev_passed),
    .ev_failed          (ev_failed),
    .ev_verdict_error   (ev_verdict_error),
    .ev_verdict_discard (ev_verdict_discard)
  );

  // AXI4 WRITE MASTER
  logic [3:0]                   awcache;
  logic [2:0]                   awprot;
  logic [3:0]                   awqos;
  logic                         ev_line;
  logic                         ev_axi_error;
  logic [31:0]                  axi_error_addr;

  stq_axi_wr u_axi_wr (
    .clk              (clk),
    .rst_n            (corner_rst_n),
    .link_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .bank_drn_valid   (drn_valid),
    .bank_drn_intv    (drn_intv),
    .bank_drn_set     (drn_set),
    .bank_drn_tag     (drn_tag),
    .bank_drn_data    (drn_data),
    .bank_drn_mask    (drn_mask),
    .drn_ready        (drn_ready),
    .drain_banks_done (drain_banks_done),
    .drain_intv       (drain_intv),
    .drain_go         (drain_go),
    .drain_cancel     (drain_cancel),
    .sweep_active     (sweep_active),
    .sweep_mask       (sweep_mask),
    .drain_issued     (drain_issued),
    .swept_lines      (swept_lines),
    .written_valid    (written_valid),
    .written_intv     (written_intv),
    .park_req         (park_req),
    .park_intv        (park_intv),
    .park_take        (park_take),
    .park_found       (park_found),
    .park_none        (park_none),
    .intv_parked      (intv_parked),
    .park_line        (park_line),
    .park_word        (park_word),
    .park_data        (park_data),
    .park_strb        (park_strb),
    .ctrl_awcache     (awcache),
    .ctrl_awprot      (awprot),
    .ctrl_awqos       (awqos),
    .ev_line          (ev_line),
    .ev_axi_error     (ev_axi_error),
    .axi_error_addr   (axi_error_addr),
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
    .m_axi_bresp      (m_axi_bresp)
  );

  // REGISTERS
  logic                         csr_req;
  logic                         csr_write;
  logic [5:0]                   csr_addr;
  logic [31:0]                  csr_wdata;
  logic                         csr_ack;
  logic [31:0]                  csr_rdata;
  logic                         csr_err;
  logic [15:0]                  status;

  assign status = {1'b0, core_close_req, sweep_active, parked_count, in_use, no_open, open_intv, all_init_done};

  stq_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (bus_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err),
    .core_reset    (~core_rst_n)
  );

  stq_csr u_csr (
    .clk                (clk),
    .rst_n              (corner_rst_n),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .csr_err            (csr_err),
    .ev_store           (ev_store),
    .ev_load            (ev_load),
    .ev_passed          (ev_passed),
    .ev_failed          (ev_failed),
    .ev_line            (ev_line),
    .ev_parked          (ev_parked),
    .ev_verdict_error   (ev_verdict_error),
    .ev_verdict_discard (ev_verdict_discard),
    .ev_axi_error       (ev_axi_error),
    .axi_error_addr     (axi_error_addr),
    .status             (status),
    .ctrl_drain_en      (drain_en),
    .ctrl_awcache       (awcache),
    .ctrl_awprot        (awprot),
    .ctrl_awqos         (awqos)
  );

endmodule
