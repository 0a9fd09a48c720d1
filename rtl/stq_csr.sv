// Configuration and event counter registers on the core clock.
module stq_csr (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER HANDSHAKE
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  // EVENTS
  input  logic        ev_store,
  input  logic        ev_load,
  input  logic        ev_passed,
  input  logic        ev_failed,
  input  logic        ev_line,
  input  logic        ev_parked,
  input  logic        ev_verdict_error,
  input  logic        ev_verdict_discard,
  input  logic        ev_axi_error,
  input  logic [31:0] axi_error_addr,

  input  logic [15:0] status,

  // CONTROL
  output logic        ctrl_drain_en,
  output logic [3:0]  ctrl_awcache,
  output logic [2:0]  ctrl_awprot,
  output logic [3:0]  ctrl_awqos                 // QoS for the next write address
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_COUNT_CLEAR = 6'h03;
  localparam logic [5:0] ADDR_COUNT_FIRST = 6'h04;
  localparam logic [5:0] ADDR_ERROR_ADDR = 6'h0D;
  localparam logic [5:0] ADDR_QOS = 6'h12;
  localparam logic [31:0] ID_VALUE = 32'h5354_5101;
  localparam int COUNTERS = 9;          // event counters, AXI_ERROR_ADDR follows them
  localparam int AXI_ERRORS = 8;        // index of the AXI4 error counter

  logic                req_sync;
  logic                access;
  logic                write_ctrl;
  logic                write_clear;
  logic                write_qos;
  logic                mapped;
  logic                read_only;
  logic [9:0]          clear;
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         error_addr;
  logic                capture;
  logic [31:0]         read_value;
  logic [3:0]          qos_normal;
  logic [3:0]          qos_urgent;
  logic [3:0]          urgent_level;
  logic                urgent;

  // HANDSHAKE
  stq_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (csr_req),
    .q     (req_sync)
  );

  assign access = req_sync & ~csr_ack;
  assign mapped = (csr_addr <= ADDR_ERROR_ADDR) | (csr_addr == ADDR_QOS);
  assign read_only = (csr_addr != ADDR_CTRL) & (csr_addr != ADDR_COUNT_CLEAR) & (csr_addr != ADDR_QOS);
  assign write_ctrl = access & csr_write & (csr_addr == ADDR_CTRL);
  assign write_clear = access & csr_write & (csr_addr == ADDR_COUNT_CLEAR);
  assign write_qos = access & csr_write & (csr_addr == ADDR_QOS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
    end else if (access) begin
      csr_ack <= 1'b1;
    end else if (!req_sync) begin
      csr_ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_drain_en <= 1'b1;
      ctrl_awcache <= 4'h3;
      ctrl_awprot <= 3'h0;
    end else if (write_ctrl) begin
      ctrl_drain_en <= csr_wdata[0];
      ctrl_awcache <= csr_wdata[7:4];
      ctrl_awprot <= csr_wdata[10:8];
    end
  end

  // WRITE QOS
  // The level resets above the largest interval count, so the queue is never urgent until it is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qos_normal <= 4'h0;
      qos_urgent <= 4'h0;
      urgent_level <= 4'hF;
    end else if (write_qos) begin
      qos_normal <= csr_wdata[3:0];
      qos_urgent <= csr_wdata[7:4];
      urgent_level <= csr_wdata[11:8];
    end
  end

  // Urgency is registered from the interval count of the cycle before, which keeps the tracker's adder out
  // of the write master's address register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      urgent <= 1'b0;
    end else begin
      urgent <= status[8:5] >= urgent_level;
    end
  end

  assign ctrl_awqos = urgent ? qos_urgent : qos_normal;

  // COUNTERS
  assign clear = write_clear ? csr_wdata[9:0] : 10'b0;

  assign event_pulse = {
    ev_axi_error,
    ev_verdict_discard,
    ev_verdict_error,
    ev_parked,
    ev_line,
    ev_failed,
    ev_passed,
    ev_load,
    ev_store
  };

  // A clear and an event in the same cycle leave the count at 1.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] kept;
    logic        step;

    assign kept = clear[i] ? 32'b0 : count[i];
    assign step = event_pulse[i] & ~&kept;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else begin
        count[i] <= kept + {31'b0, step};
      end
    end
  end

  // The address is taken only from the first error after the AXI4 error counter was cleared.
  assign capture = ev_axi_error & (clear[AXI_ERRORS] | (count[AXI_ERRORS] == 32'b0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_addr <= '0;
    end else if (capture) begin
      error_addr <= axi_error_addr;
    end else if (clear[9]) begin
      error_addr <= '0;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    case (csr_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {21'b0, ctrl_awprot, ctrl_awcache, 3'b0, ctrl_drain_en};
      end
      ADDR_STATUS: begin
        read_value = {16'b0, urgent, status[14:0]};
      end
      ADDR_ERROR_ADDR: begin
        read_value = error_addr;
      end
      ADDR_QOS: begin
        read_value = {20'b0, urgent_level, qos_urgent, qos_normal};
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (csr_addr == ADDR_COUNT_FIRST + 6'(i)) begin
            read_value = count[i];
          end
        end
      end
    endcase
  end

  // No reset on the held answer: rst_n can fall while the bus clock domain still samples it.
  always_ff @(posedge clk) begin
    if (access) begin
      csr_rdata <= read_value;
      csr_err <= ~mapped | (csr_write & read_only);
    end
  end

endmodule
