// Two-flop synchronizer of one bit into the clock domain of clk.
module lrc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk) begin
    stage_meta <= data_in;
    stage_out  <= stage_meta;
  end

  assign data_out = stage_out;

endmodule
