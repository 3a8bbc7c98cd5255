// Static clock select between a functional and a test clock, built from kit cells.
module lrc_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,        // 1 selects clk_test, held by case analysis
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_ao22 (
    .A1 (clk_test),
    .A2 (select),
    .B1 (clk_func),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
