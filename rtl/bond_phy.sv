// Bond PHY black box: ports only, the layout and timing come from its LEF and Liberty views.
(* blackbox *)
module bond_phy (
  input  logic         clk,
  input  logic [271:0] tx_data,
  output logic [271:0] rx_data
);

endmodule
