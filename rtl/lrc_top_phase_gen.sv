// Four scan phases at a quarter of test_clk from a two-flop Johnson counter.
module lrc_top_phase_gen (
  input  logic       test_clk,
  input  logic       test_mode,
  output logic [3:0] scan_ph
);

  logic [1:0] johnson;

  // The counter is cleared while test_mode is low, so the first test_clk edge in a test mode is
  // always the scan_ph0 edge. It stays out of the scan chains because it clocks them.
  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      johnson <= 2'b00;
    end else begin
      johnson[0] <= !johnson[1];
      johnson[1] <= johnson[0];
    end
  end

  // PHASE OUTPUTS
  lrc_clock_buf u_ph0_buf (
    .clk_in  (johnson[0]),
    .clk_out (scan_ph[0])
  );

  lrc_clock_buf u_ph1_buf (
    .clk_in  (johnson[1]),
    .clk_out (scan_ph[1])
  );

  lrc_clock_inv u_ph2_inv (
    .clk_in  (johnson[0]),
    .clk_out (scan_ph[2])
  );

  lrc_clock_inv u_ph3_inv (
    .clk_in  (johnson[1]),
    .clk_out (scan_ph[3])
  );

endmodule
