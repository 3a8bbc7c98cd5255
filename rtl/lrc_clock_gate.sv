// Integrated clock gate wrapper around the kit's latch-based gate.
module lrc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // tied to scan_en, opens the gate in shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
