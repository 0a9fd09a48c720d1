module stq_tb_ahb_master
  import stq_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [31:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic        ahb_hmastlock,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 64;
  localparam int SERVED_WAIT_LIMIT = 16;  // wait states of a transfer served out of reset

  string protocol_error;                // first malformed response, empty while none
  int transfers;
  bit trace;
  bit reset_seen;                       // hresetn has been low, so outputs are judged
  bit judging;                          // cleared while the bench drives random inputs
  int edges_since_release;
  int edges_in_reset;
  bit read_phase;                       // data phase of a read sampled from the bus

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
    ahb_hwdata = 0;
    protocol_error = "";
    transfers = 0;
    reset_seen = 0;
    judging = 1;
    edges_since_release = 0;
    edges_in_reset = 0;
    read_phase = 0;
    trace = $test$plusargs("ahb_trace");
  end

  task automatic idle();
    ahb_hsel <= 0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 0;
  endtask

  always @(negedge hresetn) begin
    idle();
    reset_seen = judging;
  end

  // OUTPUT CHECKS
  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      edges_since_release = 0;
      edges_in_reset++;
      // from the second edge, so that registers with a synchronous view of the reset have settled
      if (reset_seen && edges_in_reset > 1 && (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) && protocol_error == "")
        protocol_error = $sformatf("%t: during hresetn HREADYOUT %b HRESP %b HRDATA %h, expected 1, 0 and 0", $time,
                                   ahb_hready, ahb_hresp, ahb_hrdata);
    end
    else begin
      edges_in_reset = 0;
      edges_since_release++;
      if (reset_seen && ahb_hrdata !== 32'h0 && !(read_phase && ahb_hready === 1'b1 && ahb_hresp === 1'b0)
          && protocol_error == "")
        protocol_error = $sformatf("%t: HRDATA %h outside the last cycle of an OKAY read", $time, ahb_hrdata);
    end

    // The data phase is taken from the bus values that this edge samples, so no task timing enters it
    if (hresetn !== 1'b1)
      read_phase = 0;
    else if (ahb_hready === 1'b1)
      read_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b0;
  end

  // One transfer, address phase in the next cycle; resp is AHB_OKAY, AHB_ERROR, AHB_ABORTED or AHB_TIMEOUT.
  task automatic transfer(input bit write, input bit [31:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                          input bit [1:0] trans, output bit [31:0] rdata, output int resp, output int waits);
    bit error_first;
    rdata = 0;
    waits = 0;
    resp = AHB_ABORTED;
    if (hresetn !== 1'b1)
      return;
    // the front end takes no transfer at the first two edges after hresetn rises
    while (edges_since_release < 2) begin
      @(posedge hclk);
      #0.001;
      if (hresetn !== 1'b1)
        return;
    end
    transfers++;

    // The bus is driven a picosecond after the event that starts each phase and never at an hclk edge. At an
    // edge, the Verilator schedule can let this task's updates reach the monitor above before it runs.
    #0.001;
    if (hresetn !== 1'b1)
      return;

    // address phase
    ahb_hsel <= 1;
    ahb_haddr <= addr;
    ahb_htrans <= trans;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 0;
    ahb_hprot <= 4'b0011;
    ahb_hmastlock <= 0;
    do begin
      @(posedge hclk);
      if (hresetn !== 1'b1)
        return;
      if (ahb_hready !== 1'b1)
        waits++;
      if (waits > WAIT_LIMIT) begin
        resp = AHB_TIMEOUT;
        idle();
        return;
      end
    end while (ahb_hready !== 1'b1);

    // data phase
    #0.001;
    if (hresetn !== 1'b1)
      return;
    idle();
    ahb_hwdata <= wdata;
    waits = 0;
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1)
        return;
      if (ahb_hready === 1'b1) begin
        rdata = ahb_hrdata;
        resp = ahb_hresp === 1'b1 ? AHB_ERROR : AHB_OKAY;
        if (trace)
          $display("%t AHB %s %h size %0d trans %0d wdata %h: resp %0d rdata %h after %0d waits", $time,
                   write ? "write" : "read", addr, size, trans, wdata, resp, rdata, waits);
        if (resp == AHB_ERROR && !error_first && protocol_error == "")
          protocol_error = $sformatf("ERROR response to %h without its first cycle (HRESP high, HREADY low)", addr);
        return;
      end
      error_first = ahb_hresp === 1'b1;
      waits++;
      if (waits > WAIT_LIMIT) begin
        resp = AHB_TIMEOUT;
        return;
      end
    end
  endtask

endmodule
