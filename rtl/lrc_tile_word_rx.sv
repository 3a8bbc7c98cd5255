// Restore word receive: each word bit by majority of its 17 bonds.
module lrc_tile_word_rx
  import lrc_pkg::*;
(
  input  logic                 clk,
  input  logic [SLOT_BITS-1:0] raw_slot,
  output logic [15:0]          word
);

  localparam int VOTES = LANES / 8;   // 17 bonds a bit

  for (genvar i = 0; i < 16; i++) begin : g_bit
    logic [VOTES-1:0] votes;
    logic [4:0]       total;

    for (genvar v = 0; v < VOTES; v++) begin : g_vote
      assign votes[v] = raw_slot[2*(8*v + i%8) + i/8];
    end

    always_comb begin
      total = '0;
      for (int v = 0; v < VOTES; v++) begin
        total += 5'(votes[v]);
      end
    end

    always_ff @(posedge clk) begin
      word[i] <= total > 5'(VOTES / 2);
    end
  end

endmodule
