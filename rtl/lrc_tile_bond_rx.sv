// Receive bond register, raw replay buffer and the lagged read of the raw slot.
module lrc_tile_bond_rx
  import lrc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [SLOT_BITS-1:0]                   bond_rx,
  input  logic [7:0]                             source_bond,    // old bond of a step compare
  input  logic                                   holdoff,
  input  logic                                   lag_clear,
  output logic [SLOT_BITS-1:0]                   raw_slot,       // R1
  output logic [REPLAY_DEPTH-1:0][SLOT_BITS-1:0] replay,         // entry k is k + 1 slots older than R1
  output logic [1:0]                             source_bits,    // source bond of the slot in R1, to every checker
  output logic [SLOT_BITS-1:0]                   lagged_slot,
  output logic [2:0]                             lag,
  output logic                                   lag_room,       // the lag can take one more freeze
  output logic [15:0]                            flit_slot       // raw index of the slot in R2
);

  logic [511:0]          source_lanes;
  logic [REPLAY_DEPTH:0] lag_state;     // one-hot, bit k for a lag of k
  logic [REPLAY_DEPTH:0] lag_select;
  logic [2:0]            lag_used;
  logic [15:0]           slot_index;

  // R1
  always_ff @(posedge clk) begin
    raw_slot <= bond_rx;
  end

  // SOURCE LANE
  // The old bond is picked from R1 and broadcast in the same cycle, so that a compare set up in
  // the cycle of its first slot already holds. A binary mux tree lets each select bit arrive at
  // its own level, which keeps the decode off this long path.
  // Bonds past the last lane read the zero padding.
  assign source_lanes = {(512 - SLOT_BITS)'(0), raw_slot};
  assign source_bits  = source_lanes[{source_bond, 1'b0} +: 2];

  // REPLAY BUFFER
  always_ff @(posedge clk) begin
    replay[0] <= raw_slot;
    for (int k = 1; k < REPLAY_DEPTH; k++) begin
      replay[k] <= replay[k-1];
    end
  end

  // LAG
  // A hold-off moves the read two slots back in the cycle it is high, and wins over a clear.
  // The freeze raises no hold-off without room, so the shift never leaves the buffer.
  always_comb begin
    if (holdoff) begin
      lag_select = lag_state << 2;
    end else if (lag_clear) begin
      lag_select = (REPLAY_DEPTH+1)'(1);
    end else begin
      lag_select = lag_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_state <= (REPLAY_DEPTH+1)'(1);
    end else begin
      lag_state <= lag_select;
    end
  end

  assign lag_room = ~|lag_select[REPLAY_DEPTH:REPLAY_DEPTH-1];

  always_comb begin
    lag      = '0;
    lag_used = '0;
    for (int k = 1; k <= REPLAY_DEPTH; k++) begin
      lag      |= 3'(k) & {3{lag_state[k]}};
      lag_used |= 3'(k) & {3{lag_select[k]}};
    end
  end

  // READ MUX
  always_comb begin
    lagged_slot = raw_slot & {SLOT_BITS{lag_select[0]}};
    for (int k = 1; k <= REPLAY_DEPTH; k++) begin
      lagged_slot |= replay[k-1] & {SLOT_BITS{lag_select[k]}};
    end
  end

  // SLOT INDEX
  // Entry k of the buffer always holds slot index - (k + 1), so the index of the slot read is
  // computed instead of stored beside each entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_index <= '0;
    end else begin
      slot_index <= slot_index + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    flit_slot <= slot_index - 16'(lag_used);
  end

endmodule
