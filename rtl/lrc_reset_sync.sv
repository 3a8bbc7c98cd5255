// Reset synchronizer: asserts with rst_n at once and releases after two edges of clk.
module lrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_meta <= 1'b0;
      stage_out  <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_out  <= stage_meta;
    end
  end

  assign rst_n_sync = stage_out;

endmodule
