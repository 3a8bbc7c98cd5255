// Freeze reduction: the masked lane compares into one registered hold-off.
module lrc_tile_freeze
  import lrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_mismatch,   // registered, masked to the target lane
  input  logic             freeze_arm,
  input  logic             lag_room,
  output logic             mismatch,
  output logic             holdoff
);

  logic raise;
  logic frozen;   // a hold-off was raised in this guard window

  assign mismatch = |lane_mismatch;

  // One hold-off per guard window, because the step is taken back at the first one and later
  // mismatches of the same lane must not move the lag again.
  assign raise = freeze_arm && mismatch && lag_room && !frozen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 1'b0;
      frozen  <= 1'b0;
    end else begin
      holdoff <= raise;
      frozen  <= freeze_arm && (frozen || raise);
    end
  end

endmodule
