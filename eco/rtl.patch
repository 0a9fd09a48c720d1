diff -ru a/rtl/stq_axi_wr.sv b/rtl/stq_axi_wr.sv
--- a/rtl/stq_axi_wr.sv	2026-12-26 14:02:06.315909890 +0000
+++ b/rtl/stq_axi_wr.sv	2026-12-26 14:02:06.318583235 +0000
@@ -46,6 +46,7 @@
   // CONTROL AND EVENTS
   input  logic [3:0]                   ctrl_awcache,
   input  logic [2:0]                   ctrl_awprot,
+  input  logic [3:0]                   ctrl_awqos,
   output logic                         ev_line,
   output logic                         ev_axi_error,
   output logic [31:0]                  axi_error_addr,
@@ -82,7 +83,6 @@
   assign m_axi_awsize = 3'b100;
   assign m_axi_awburst = 2'b01;
   assign m_axi_awlock = 1'b0;
-  assign m_axi_awqos = 4'd0;
   assign m_axi_wlast = 1'b1;
 
   // OUTPUT STAGE
@@ -454,6 +454,7 @@
       m_axi_awaddr <= '0;
       m_axi_awcache <= '0;
       m_axi_awprot <= '0;
+      m_axi_awqos <= '0;
       m_axi_wdata <= '0;
       m_axi_wstrb <= '0;
     end else begin
@@ -462,6 +463,7 @@
         m_axi_wvalid <= 1'b1;
         m_axi_awcache <= ctrl_awcache;
         m_axi_awprot <= ctrl_awprot;
+        m_axi_awqos <= ctrl_awqos;
         m_axi_awaddr <= beat_addr;
         m_axi_wdata <= beat_data;
         m_axi_wstrb <= beat_strb;
diff -ru a/rtl/stq_csr.sv b/rtl/stq_csr.sv
--- a/rtl/stq_csr.sv	2026-12-26 14:02:06.316011691 +0000
+++ b/rtl/stq_csr.sv	2026-12-26 14:02:06.318653517 +0000
@@ -29,7 +29,8 @@
   // CONTROL
   output logic        ctrl_drain_en,
   output logic [3:0]  ctrl_awcache,
-  output logic [2:0]  ctrl_awprot
+  output logic [2:0]  ctrl_awprot,
+  output logic [3:0]  ctrl_awqos                 // QoS for the next write address
 );
 
   // REGISTER MAP
@@ -39,6 +40,7 @@
   localparam logic [5:0] ADDR_COUNT_CLEAR = 6'h03;
   localparam logic [5:0] ADDR_COUNT_FIRST = 6'h04;
   localparam logic [5:0] ADDR_ERROR_ADDR = 6'h0D;
+  localparam logic [5:0] ADDR_QOS = 6'h12;
   localparam logic [31:0] ID_VALUE = 32'h5354_5101;
   localparam int COUNTERS = 9;          // event counters, AXI_ERROR_ADDR follows them
   localparam int AXI_ERRORS = 8;        // index of the AXI4 error counter
@@ -47,6 +49,7 @@
   logic                access;
   logic                write_ctrl;
   logic                write_clear;
+  logic                write_qos;
   logic                mapped;
   logic                read_only;
   logic [9:0]          clear;
@@ -55,6 +58,10 @@
   logic [31:0]         error_addr;
   logic                capture;
   logic [31:0]         read_value;
+  logic [3:0]          qos_normal;
+  logic [3:0]          qos_urgent;
+  logic [3:0]          urgent_level;
+  logic                urgent;
 
   // HANDSHAKE
   stq_sync #(.WIDTH(1)) u_req_sync (
@@ -65,10 +72,11 @@
   );
 
   assign access = req_sync & ~csr_ack;
-  assign mapped = csr_addr <= ADDR_ERROR_ADDR;
-  assign read_only = (csr_addr != ADDR_CTRL) & (csr_addr != ADDR_COUNT_CLEAR);
+  assign mapped = (csr_addr <= ADDR_ERROR_ADDR) | (csr_addr == ADDR_QOS);
+  assign read_only = (csr_addr != ADDR_CTRL) & (csr_addr != ADDR_COUNT_CLEAR) & (csr_addr != ADDR_QOS);
   assign write_ctrl = access & csr_write & (csr_addr == ADDR_CTRL);
   assign write_clear = access & csr_write & (csr_addr == ADDR_COUNT_CLEAR);
+  assign write_qos = access & csr_write & (csr_addr == ADDR_QOS);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -93,6 +101,32 @@
     end
   end
 
+  // WRITE QOS
+  // The level resets above the largest interval count, so the queue is never urgent until it is set.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      qos_normal <= 4'h0;
+      qos_urgent <= 4'h0;
+      urgent_level <= 4'hF;
+    end else if (write_qos) begin
+      qos_normal <= csr_wdata[3:0];
+      qos_urgent <= csr_wdata[7:4];
+      urgent_level <= csr_wdata[11:8];
+    end
+  end
+
+  // Urgency is registered from the interval count of the cycle before, which keeps the tracker's adder out
+  // of the write master's address register.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      urgent <= 1'b0;
+    end else begin
+      urgent <= status[8:5] >= urgent_level;
+    end
+  end
+
+  assign ctrl_awqos = urgent ? qos_urgent : qos_normal;
+
   // COUNTERS
   assign clear = write_clear ? csr_wdata[9:0] : 10'b0;
 
@@ -149,11 +183,14 @@
         read_value = {21'b0, ctrl_awprot, ctrl_awcache, 3'b0, ctrl_drain_en};
       end
       ADDR_STATUS: begin
-        read_value = {16'b0, status};
+        read_value = {16'b0, urgent, status[14:0]};
       end
       ADDR_ERROR_ADDR: begin
         read_value = error_addr;
       end
+      ADDR_QOS: begin
+        read_value = {20'b0, urgent_level, qos_urgent, qos_normal};
+      end
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
           if (csr_addr == ADDR_COUNT_FIRST + 6'(i)) begin
diff -ru a/rtl/stq_top.sv b/rtl/stq_top.sv
--- a/rtl/stq_top.sv	2026-12-26 14:02:06.316075741 +0000
+++ b/rtl/stq_top.sv	2026-12-26 14:02:06.318699904 +0000
@@ -595,6 +595,7 @@
   // AXI4 WRITE MASTER
   logic [3:0]                   awcache;
   logic [2:0]                   awprot;
+  logic [3:0]                   awqos;
   logic                         ev_line;
   logic                         ev_axi_error;
   logic [31:0]                  axi_error_addr;
@@ -633,6 +634,7 @@
     .park_strb        (park_strb),
     .ctrl_awcache     (awcache),
     .ctrl_awprot      (awprot),
+    .ctrl_awqos       (awqos),
     .ev_line          (ev_line),
     .ev_axi_error     (ev_axi_error),
     .axi_error_addr   (axi_error_addr),
@@ -718,7 +720,8 @@
     .status             (status),
     .ctrl_drain_en      (drain_en),
     .ctrl_awcache       (awcache),
-    .ctrl_awprot        (awprot)
+    .ctrl_awprot        (awprot),
+    .ctrl_awqos         (awqos)
   );
 
 endmodule
