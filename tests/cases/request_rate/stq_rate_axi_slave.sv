`timescale 1ns/1ps
module stq_rate_axi_slave
  import stq_rate_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [31:0]  m_axi_awaddr,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp
);

  logic [127:0]   memory[logic [27:0]];  // by line address
  logic [15:0]    written[logic [27:0]];  // bytes of each line ever written
  stq_rate_random random;
  int             ready_pct;
  logic [31:0]    addresses[$];
  logic [127:0]   beats[$];
  logic [15:0]    strobes[$];
  int             owed;                 // responses not yet taken

  initial begin
    random = new(1);
    ready_pct = 100;
  end

  assign m_axi_bid = 4'd0;
  assign m_axi_bresp = 2'b00;

  function automatic void prepare(int seed, int percent);
    random = new(64'(seed) * 104729 + 3);
    ready_pct = percent;
    memory.delete();
    written.delete();
  endfunction

  function automatic bit holds(logic [31:0] addr, logic [7:0] value);
    if (!written.exists(addr[31:4]) || !written[addr[31:4]][addr[3:0]])
      return 0;
    return memory[addr[31:4]][8 * addr[3:0] +: 8] == value;
  endfunction

  function automatic string byte_text(logic [31:0] addr);
    if (!written.exists(addr[31:4]) || !written[addr[31:4]][addr[3:0]])
      return "nothing";
    return $sformatf("%h", memory[addr[31:4]][8 * addr[3:0] +: 8]);
  endfunction

  function automatic logic ready();
    return ready_pct >= 100 || int'(random.below(100)) < ready_pct;
  endfunction

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      m_axi_awready <= ready_pct >= 100;
      m_axi_wready <= ready_pct >= 100;
      m_axi_bvalid <= 0;
      addresses.delete();
      beats.delete();
      strobes.delete();
      owed = 0;
    end
    else begin
      if (m_axi_bvalid && m_axi_bready)
        owed--;
      if (m_axi_awvalid && m_axi_awready)
        addresses.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready) begin
        beats.push_back(m_axi_wdata);
        strobes.push_back(m_axi_wstrb);
      end

      // a write takes effect once both of its handshakes are done
      while (addresses.size() > 0 && beats.size() > 0) begin
        logic [31:0]  addr;
        logic [27:0]  line;
        logic [127:0] data;
        logic [127:0] line_data;
        logic [15:0]  strb;
        addr = addresses.pop_front();
        line = addr[31:4];
        data = beats.pop_front();
        strb = strobes.pop_front();
        line_data = 0;
        if (written.exists(line)) begin
          line_data = memory[line];
          written[line] |= strb;
        end
        else
          written[line] = strb;
        for (int b = 0; b < 16; b++)
          if (strb[b])
            line_data[8 * b +: 8] = data[8 * b +: 8];
        memory[line] = line_data;
        owed++;
      end

      m_axi_bvalid <= owed > 0;
      m_axi_awready <= ready();
      m_axi_wready <= ready();
    end

endmodule
