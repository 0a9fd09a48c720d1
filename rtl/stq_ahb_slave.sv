// AHB-Lite slave that forwards register accesses to the core clock domain.
module stq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // REGISTER HANDSHAKE
  output logic        csr_req,
  output logic        csr_write,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_err,

  input  logic        core_reset
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ack_sync;
  logic       core_reset_sync;
  logic [1:0] warmup;                   // synchronizer outputs valid once both are set
  logic       settled;
  logic       transfer;
  logic       legal;
  logic       accept;
  logic       start;
  logic       finish;

  // SYNCHRONIZERS
  stq_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (csr_ack),
    .q     (ack_sync)
  );

  stq_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  // The synchronizers read 0 for two cycles after hresetn, whatever the core domain is doing,
  // so a transfer waits until they hold real values.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      warmup <= 2'b00;
    end else begin
      warmup <= {warmup[0], 1'b1};
    end
  end

  assign settled = warmup[1];

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // STATE
  always_comb begin
    state_next = state;
    accept = 1'b0;
    start = 1'b0;
    finish = 1'b0;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (!legal || (settled && core_reset_sync)) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
          accept = 1'b1;
        end
      end
      REQUEST: begin
        if (settled && core_reset_sync) begin
          state_next = ERROR_FIRST;
        end else if (settled && !ack_sync) begin
          state_next = WAIT_ACK;
          start = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (core_reset_sync) begin
          state_next = ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = csr_err ? ERROR_FIRST : IDLE;
          finish = 1'b1;
        end
      end
      default: begin                    // ERROR_FIRST
        state_next = ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      csr_req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      csr_req <= (state_next == WAIT_ACK);
      ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // HELD REQUEST
  // No reset here: after hresetn in mid-handshake the core domain may still sample these,
  // and they must then hold the abandoned request whole.
  always_ff @(posedge hclk) begin
    if (accept) begin
      csr_write <= ahb_hwrite;
      csr_addr <= ahb_haddr[7:2];
    end
    if (start) begin
      csr_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  // The data is shown only in the last cycle of an OKAY read and is 0 in every other cycle.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if (finish && !csr_write && !csr_err) begin
      ahb_hrdata <= csr_rdata;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
