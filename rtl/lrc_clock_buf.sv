// Clock buffer on a fixed kit cell, so that a generated clock can be defined on its output.
module lrc_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
