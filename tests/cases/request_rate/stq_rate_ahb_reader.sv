`timescale 1ns/1ps
module stq_rate_ahb_reader
  import stq_rate_pkg::*;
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
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [7:0] STATUS = 8'h08;
  localparam int WAIT_LIMIT = 16;

  bit             failed;
  bit             busy;
  bit             poll;                 // read STATUS now and then
  int             status_reads;
  int             parked_max;
  stq_rate_random random;

  initial begin
    failed = 0;
    busy = 0;
    poll = 0;
    status_reads = 0;
    parked_max = 0;
    random = new(5);
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
    ahb_hwdata = 0;
  end

  function automatic void prepare(int seed);
    random = new(64'(seed) * 6271 + 5);
    status_reads = 0;
    parked_max = 0;
  endfunction

  // One word read, the only transfer on the bus. The address phase is driven at the falling edge, so that
  // the slave samples it at the next rising edge with no race against the driving process.
  task automatic read(input logic [7:0] offset, output logic [31:0] data);
    int waits;
    wait (!busy);
    busy = 1;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = {24'h0, offset};
    ahb_htrans = NONSEQ;
    ahb_hwrite = 0;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        failed = 1;
        $error("AHB-Lite read of offset 0x%02h still waiting after %0d hclk cycles", offset, waits);
        $finish;
      end
    end
    if (ahb_hresp) begin
      failed = 1;
      $error("AHB-Lite read of offset 0x%02h answered with ERROR", offset);
      $finish;
    end
    data = ahb_hrdata;
    busy = 0;
  endtask

  task automatic read_status();
    logic [31:0] status;
    read(STATUS, status);
    status_reads++;
    if (int'(status[12:9]) > parked_max)
      parked_max = int'(status[12:9]);
  endtask

  // STATUS POLL
  initial
    forever begin
      @(posedge hclk);
      if (poll && hresetn) begin
        repeat (8 + random.below(33))
          @(posedge hclk);
        if (poll)
          read_status();
      end
    end

endmodule
