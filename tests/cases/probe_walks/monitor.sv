// Latency of every load at the ports of stq_top, sorted by the walks that run in its bank meanwhile.
module stq_probe_monitor
  import stq_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       core_req_valid,
  input logic       core_req_ready,
  input logic       core_req_store,
  input logic [31:0] core_req_addr,
  input logic       core_rsp_valid,
  input logic [3:0] drain_walk,                 // per bank, a DRAIN holds the walk
  input logic [3:0] sweep_walk,
  input logic [3:0] clear_engine,
  input logic [3:0] walk_access                 // an index or line access of the walk or the clear
);

  localparam int KINDS = 3;
  localparam string KIND_NAMES[KINDS] = '{"drain", "sweep", "clear"};

  // A load taken at edge n is in its bank from the port register at n+2 to the response register at n+7, and
  // its own slots are the index read at n+3 and the line read at n+5. It meets a walk when the walk runs in its
  // bank at one of the edges n+3 to n+7, and meets it beside its slots when the walk or the clear also reaches
  // an SRAM of that bank at one of the edges n+2 to n+7.
  localparam int FIRST_RUN = 3;
  localparam int LAST_RUN = 7;
  localparam int FIRST_ACCESS = 2;
  localparam int LAST_ACCESS = 7;

  int          edges;
  logic [3:0]  running[KINDS][$];
  logic [3:0]  access[$];
  int          accept_edge[$];
  int          accept_bank[$];
  int          load_edge[$];
  int          load_bank[$];
  int          load_latency[$];
  int          errors;

  initial begin
    edges = 0;
    errors = 0;
  end

  // SAMPLES
  // The values of the cycle that ends at each edge, as the edge samples them.
  always @(posedge clk) begin
    running[0].push_back(drain_walk);
    running[1].push_back(sweep_walk);
    running[2].push_back(clear_engine);
    access.push_back(walk_access);
    if (rst_n !== 1'b1) begin
      accept_edge.delete();
      accept_bank.delete();
    end else begin
      if (core_req_valid === 1'b1 && core_req_ready === 1'b1 && core_req_store === 1'b0) begin
        accept_edge.push_back(edges);
        accept_bank.push_back(bank_of(core_req_addr));
      end
      if (core_rsp_valid === 1'b1) begin
        if (accept_edge.size() == 0) begin
          $display("probe error: core_rsp_valid at edge %0d with no load outstanding", edges);
          errors++;
        end else begin
          load_edge.push_back(accept_edge[0]);
          load_bank.push_back(accept_bank[0]);
          load_latency.push_back(edges - accept_edge.pop_front() - 1);
          void'(accept_bank.pop_front());
        end
      end
    end
    edges++;
  end

  // FIGURES
  // One line for each walk kind and bank that a load met, and one over all loads.
  final begin
    int met[KINDS][4];
    int beside[KINDS][4];
    int low[KINDS][4];
    int high[KINDS][4];
    int earliest[KINDS][4];                     // earliest edge after its acceptance at which a load met the walk
    int all_low;
    int all_high;
    for (int k = 0; k < KINDS; k++)
      for (int b = 0; b < 4; b++) begin
        met[k][b] = 0;
        beside[k][b] = 0;
        low[k][b] = 1000000;
        high[k][b] = -1;
        earliest[k][b] = LAST_RUN + 1;
      end
    all_low = 1000000;
    all_high = -1;

    foreach (load_edge[i]) begin
      int bank;
      bit near;
      bank = load_bank[i];
      near = 0;
      for (int e = load_edge[i] + FIRST_ACCESS; e <= load_edge[i] + LAST_ACCESS && e < access.size(); e++)
        near |= access[e][bank];
      for (int k = 0; k < KINDS; k++) begin
        int first;
        first = LAST_RUN + 1;
        for (int e = load_edge[i] + LAST_RUN; e >= load_edge[i] + FIRST_RUN; e--)
          if (e < running[k].size() && running[k][e][bank])
            first = e - load_edge[i];
        if (first <= LAST_RUN) begin
          if (first < earliest[k][bank])
            earliest[k][bank] = first;
          met[k][bank]++;
          if (near)
            beside[k][bank]++;
          if (load_latency[i] < low[k][bank])
            low[k][bank] = load_latency[i];
          if (load_latency[i] > high[k][bank])
            high[k][bank] = load_latency[i];
        end
      end
      if (load_latency[i] < all_low)
        all_low = load_latency[i];
      if (load_latency[i] > all_high)
        all_high = load_latency[i];
    end

    for (int k = 0; k < KINDS; k++)
      for (int b = 0; b < 4; b++)
        if (met[k][b] > 0)
          $display("probe walk=%s bank=%0d loads=%0d beside=%0d earliest=n+%0d latency_min=%0d latency_max=%0d",
                   KIND_NAMES[k], b, met[k][b], beside[k][b], earliest[k][b], low[k][b], high[k][b]);
    $display("probe all loads=%0d unanswered=%0d errors=%0d latency_min=%0d latency_max=%0d", load_edge.size(),
             accept_edge.size(), errors, all_low, all_high);
  end

endmodule

// The walk states are read by name inside each bank's drain unit.
bind stq_top stq_probe_monitor u_probe_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .core_req_valid (core_req_valid),
  .core_req_ready (core_req_ready),
  .core_req_store (core_req_store),
  .core_req_addr  (core_req_addr),
  .core_rsp_valid (core_rsp_valid),
  .drain_walk     ({u_bank3.u_drain.draining & (u_bank3.u_drain.walk != 3'd0),
                    u_bank2.u_drain.draining & (u_bank2.u_drain.walk != 3'd0),
                    u_bank1.u_drain.draining & (u_bank1.u_drain.walk != 3'd0),
                    u_bank0.u_drain.draining & (u_bank0.u_drain.walk != 3'd0)}),
  .sweep_walk     ({u_bank3.u_drain.sweeping, u_bank2.u_drain.sweeping, u_bank1.u_drain.sweeping,
                    u_bank0.u_drain.sweeping}),
  .clear_engine   ({u_bank3.u_drain.clear_step != 3'd0, u_bank2.u_drain.clear_step != 3'd0,
                    u_bank1.u_drain.clear_step != 3'd0, u_bank0.u_drain.clear_step != 3'd0}),
  .walk_access    ({u_bank3.u_drain.command_read | u_bank3.u_drain.command_clear | u_bank3.u_drain.drain_read,
                    u_bank2.u_drain.command_read | u_bank2.u_drain.command_clear | u_bank2.u_drain.drain_read,
                    u_bank1.u_drain.command_read | u_bank1.u_drain.command_clear | u_bank1.u_drain.drain_read,
                    u_bank0.u_drain.command_read | u_bank0.u_drain.command_clear | u_bank0.u_drain.drain_read})
);
