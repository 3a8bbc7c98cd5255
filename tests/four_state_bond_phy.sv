// Loop-back bond PHY for the four-state check: each tile receives its own slots two edges later.
module bond_phy (
  input  logic         clk,
  input  logic [271:0] tx_data,
  output logic [271:0] rx_data
);

  logic [271:0] tx_q;

  always_ff @(posedge clk) begin
    tx_q    <= tx_data;
    rx_data <= tx_q;
  end

endmodule
