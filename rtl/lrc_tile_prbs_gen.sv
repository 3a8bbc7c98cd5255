// PRBS-7 generator of one transmit lane, two bits a cycle.
module lrc_tile_prbs_gen #(
  parameter logic [6:0] SEED = 7'd1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       invert,    // train complements the pair in some slots
  output logic [1:0] pattern    // bit 0 is the earlier bit
);

  logic [6:0] state;
  logic       early;
  logic       late;

  assign early = state[6] ^ state[5];
  assign late  = state[5] ^ state[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else begin
      state <= {state[4:0], early, late};
    end
  end

  assign pattern = {late ^ invert, early ^ invert};

endmodule
