// Repeated feedthroughs that carry the far bank's buses across this bank.
module stq_bank_ft
  import stq_pkg::*;
(
  input  logic [REQ_BUS_W-1:0] ft_req_i,
  output logic [REQ_BUS_W-1:0] ft_req_o,
  input  logic [RSP_BUS_W-1:0] ft_rsp_i,
  output logic [RSP_BUS_W-1:0] ft_rsp_o
);

  // REQUEST, EAST TO WEST
  for (genvar i = 0; i < REQ_BUS_W; i++) begin : g_req
    logic middle;

    stq_repeater u_east (
      .in  (ft_req_i[i]),
      .out (middle)
    );

    stq_repeater u_west (
      .in  (middle),
      .out (ft_req_o[i])
    );
  end

  // RESPONSE, WEST TO EAST
  for (genvar i = 0; i < RSP_BUS_W; i++) begin : g_rsp
    logic middle;

    stq_repeater u_west (
      .in  (ft_rsp_i[i]),
      .out (middle)
    );

    stq_repeater u_east (
      .in  (middle),
      .out (ft_rsp_o[i])
    );
  end

endmodule
