module bond_phy (
  input  logic         clk,
  input  logic [271:0] tx_data,
  output logic [271:0] rx_data
);
  import lrc_bench_pkg::*;

  int channel;

  // The channel number is the digit after u_phy in the instance path.
  initial begin
    string path;
    int    at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 5 < path.len(); i++) if (path.substr(i, i + 4) == "u_phy") at = i + 5;
    if (at < 0 || path[at] < "0" || path[at] > "7") begin
      $display("BENCH FAIL: bond_phy instance %s has no channel number", path);
      $error("bond_phy instance without a channel number");
      channel = 0;
    end else begin
      channel = int'(path[at] - "0");
    end
  end

  always @(posedge clk) begin
    toward_partner[channel] <= tx_data;
    rx_data <= apply_up_faults(channel, toward_tile[channel], tile_faults_on[channel]);
  end

endmodule
