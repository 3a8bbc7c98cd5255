// Receive decode stages R3 and R4: CRC checks, link-control record recovery and slot classification.
module lrc_tile_rx_decode
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [FLIT_BITS-1:0]   rx_flit,        // R2
  input  logic [15:0]            rx_flit_slot,   // low bits used
  input  logic                   holdoff,
  input  logic [2:0]             rx_lag,

  output logic                   r4_valid,
  output logic                   r4_data,
  output logic                   r4_control,
  output logic                   r4_bad,
  output logic [BODY_BITS-1:0]   r4_body,
  output logic [RECORD_BODY-1:0] r4_record,
  output logic [SLOT_INDEX_BITS-1:0] r4_slot,
  output logic [SLOT_INDEX_BITS-1:0] r3_slot,
  output logic                   r4_lag_clear
);

  localparam int COPY_POSITIONS = RECORD_BITS / 2;                       // 36
  localparam int TAIL_POSITIONS = (BODY_BITS - 3 * RECORD_BITS) / 2;     // 12
  localparam int GROUP          = 6;
  localparam int COPY_GROUPS    = COPY_POSITIONS / GROUP;
  localparam int TAIL_GROUPS    = TAIL_POSITIONS / GROUP;
  localparam int CRC_POSITIONS  = CRC_BITS / 2;

  // The rebuilt flit repeats one 72-bit copy three times, so its CRC is one mask over that copy.
  function automatic logic [15:0][RECORD_BITS-1:0] copy_crc_masks();
    logic [15:0][RECORD_BITS-1:0] masks;
    for (int i = 0; i < 16; i++) begin
      masks[i] = CRC_BODY_MASK[i][RECORD_BITS-1:0]
               ^ CRC_BODY_MASK[i][2*RECORD_BITS-1:RECORD_BITS]
               ^ CRC_BODY_MASK[i][3*RECORD_BITS-1:2*RECORD_BITS];
    end
    return masks;
  endfunction

  localparam logic [15:0][RECORD_BITS-1:0] COPY_CRC_MASK = copy_crc_masks();

  function automatic logic at_most_one(input logic [7:0] bits);
    logic seen;
    logic more;
    seen = 1'b0;
    more = 1'b0;
    for (int i = 0; i < 8; i++) begin
      more = more | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return !more;
  endfunction

  // POSITION DIFFERENCES
  logic [2:0][RECORD_BITS-1:0] copy;
  logic [2:0][COPY_POSITIONS-1:0] pair_diff;        // pairs 01, 02, 12
  logic [TAIL_POSITIONS-1:0] tail_diff;

  assign copy[0] = rx_flit[RECORD_BITS-1:0];
  assign copy[1] = rx_flit[2*RECORD_BITS-1:RECORD_BITS];
  assign copy[2] = rx_flit[3*RECORD_BITS-1:2*RECORD_BITS];

  always_comb begin
    for (int q = 0; q < COPY_POSITIONS; q++) begin
      pair_diff[0][q] = |(copy[0][2*q +: 2] ^ copy[1][2*q +: 2]);
      pair_diff[1][q] = |(copy[0][2*q +: 2] ^ copy[2][2*q +: 2]);
      pair_diff[2][q] = |(copy[1][2*q +: 2] ^ copy[2][2*q +: 2]);
    end
    for (int q = 0; q < TAIL_POSITIONS; q++) begin
      tail_diff[q] = |rx_flit[3*RECORD_BITS + 2*q +: 2];
    end
  end

  logic [2:0][COPY_GROUPS-1:0] pair_group_zero;
  logic [2:0][COPY_GROUPS-1:0] pair_group_one;
  logic [TAIL_GROUPS-1:0] tail_group_zero;
  logic [TAIL_GROUPS-1:0] tail_group_one;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int g = 0; g < COPY_GROUPS; g++) begin
        pair_group_zero[x][g] = ~|pair_diff[x][GROUP*g +: GROUP];
        pair_group_one[x][g]  = at_most_one(8'(pair_diff[x][GROUP*g +: GROUP]));
      end
    end
    for (int g = 0; g < TAIL_GROUPS; g++) begin
      tail_group_zero[g] = ~|tail_diff[GROUP*g +: GROUP];
      tail_group_one[g]  = at_most_one(8'(tail_diff[GROUP*g +: GROUP]));
    end
  end

  // CRC TREES
  // The expected CRC of a link-control flit is taken from the bitwise majority of the copies. Where
  // the majority differs from the chosen copy, two copies differ from it, so the flit fails anyway.
  logic [RECORD_BITS-1:0] majority;
  logic [15:0] body_crc;
  logic [15:0] control_crc;
  logic [2:0][15:0] copy_check;

  assign majority = (copy[0] & copy[1]) | (copy[0] & copy[2]) | (copy[1] & copy[2]);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      body_crc[i]    = ^(rx_flit[BODY_BITS-1:0] & CRC_BODY_MASK[i]) ^ CRC_BODY_ZERO[i];
      control_crc[i] = ^(majority & COPY_CRC_MASK[i]) ^ CRC_BODY_ZERO[i] ^ LC_MARK[i];
      for (int c = 0; c < 3; c++) begin
        copy_check[c][i] = ^(copy[c][RECORD_BODY-1:0] & CRC_RECORD_MASK[i]) ^ CRC_RECORD_ZERO[i];
      end
    end
  end

  // R3 REGISTER
  logic                   r3_valid;
  logic [FLIT_BITS-1:0]   r3_flit;
  logic [15:0]            r3_body_crc;
  logic [15:0]            r3_control_crc;
  logic [2:0][15:0]       r3_copy_check;
  logic [2:0][COPY_GROUPS-1:0] r3_pair_zero;
  logic [2:0][COPY_GROUPS-1:0] r3_pair_one;
  logic [TAIL_GROUPS-1:0] r3_tail_zero;
  logic [TAIL_GROUPS-1:0] r3_tail_one;

  // The hold-off discards the slots now in R2 and R3, which are read again from the replay buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= !holdoff;
    end
  end

  always_ff @(posedge clk) begin
    r3_flit        <= rx_flit;
    r3_slot        <= rx_flit_slot[SLOT_INDEX_BITS-1:0];
    r3_body_crc    <= body_crc;
    r3_control_crc <= control_crc;
    r3_copy_check  <= copy_check;
    r3_pair_zero   <= pair_group_zero;
    r3_pair_one    <= pair_group_one;
    r3_tail_zero   <= tail_group_zero;
    r3_tail_one    <= tail_group_one;
  end

  // COPY CHECKS
  logic [2:0] copy_good;
  logic [2:0][RECORD_BITS-1:0] r3_copy;

  assign r3_copy[0] = r3_flit[RECORD_BITS-1:0];
  assign r3_copy[1] = r3_flit[2*RECORD_BITS-1:RECORD_BITS];
  assign r3_copy[2] = r3_flit[3*RECORD_BITS-1:2*RECORD_BITS];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      copy_good[c] = (r3_copy[c][RECORD_BITS-1:RECORD_BODY] == r3_copy_check[c])
                  && (r3_copy[c][3:0] >= KIND_IDLE) && (r3_copy[c][3:0] <= KIND_BTEST);
    end
  end

  // REGION SUMMARIES
  // Each region is clean (no position differs) or single (at most one differs).
  logic [2:0] pair_clean;
  logic [2:0] pair_single;
  logic tail_clean;
  logic tail_single;
  logic crc_clean;
  logic crc_single;
  logic [CRC_POSITIONS-1:0] crc_diff;

  logic [2:0][COPY_GROUPS-1:0] pair_unclean;
  logic [TAIL_GROUPS-1:0] tail_unclean;

  assign pair_unclean = ~r3_pair_zero;
  assign tail_unclean = ~r3_tail_zero;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      pair_clean[x]  = &r3_pair_zero[x];
      pair_single[x] = (&r3_pair_one[x]) && at_most_one(8'(pair_unclean[x]));
    end
    tail_clean  = &r3_tail_zero;
    tail_single = (&r3_tail_one) && at_most_one(8'(tail_unclean));
    for (int q = 0; q < CRC_POSITIONS; q++) begin
      crc_diff[q] = |(r3_flit[BODY_BITS + 2*q +: 2] ^ r3_control_crc[2*q +: 2]);
    end
    crc_clean  = ~|crc_diff;
    crc_single = at_most_one(crc_diff);
  end

  // One position may differ in all of the flit, so at most one region may be unclean.
  function automatic logic one_position(input logic clean_a, input logic single_a,
                                        input logic clean_b, input logic single_b,
                                        input logic clean_t, input logic single_t,
                                        input logic clean_c, input logic single_c);
    return single_a && single_b && single_t && single_c
        && at_most_one({4'h0, !clean_a, !clean_b, !clean_t, !clean_c});
  endfunction

  logic [2:0] rebuild_match;

  assign rebuild_match[0] = one_position(pair_clean[0], pair_single[0], pair_clean[1], pair_single[1],
                                         tail_clean, tail_single, crc_clean, crc_single);
  assign rebuild_match[1] = one_position(pair_clean[0], pair_single[0], pair_clean[2], pair_single[2],
                                         tail_clean, tail_single, crc_clean, crc_single);
  assign rebuild_match[2] = one_position(pair_clean[1], pair_single[1], pair_clean[2], pair_single[2],
                                         tail_clean, tail_single, crc_clean, crc_single);

  // CLASSIFICATION
  logic control;
  logic data;
  logic [RECORD_BODY-1:0] record;

  always_comb begin
    if (copy_good[0]) begin
      control = rebuild_match[0];
      record  = r3_copy[0][RECORD_BODY-1:0];
    end else if (copy_good[1]) begin
      control = rebuild_match[1];
      record  = r3_copy[1][RECORD_BODY-1:0];
    end else begin
      control = copy_good[2] && rebuild_match[2];
      record  = r3_copy[2][RECORD_BODY-1:0];
    end
    data = !control && (r3_flit[FLIT_BITS-1:BODY_BITS] == r3_body_crc);
  end

  // LAG CLEAR
  // An IDLE with skip of at least lag + 2 is found here, a cycle before it reaches R4, so that the
  // lane block gets the clear from a register. The slots behind it in R3 and R2 pass, and the lane
  // block leaves out the lag's slots after them.
  lc_record_t chosen;
  logic       lag_skip;

  assign chosen   = lc_record_t'({16'h0, record});
  assign lag_skip = (chosen.kind == KIND_IDLE) && (rx_lag != 3'd0)
                 && ({1'b0, chosen.skip} >= {2'b00, rx_lag} + 5'd2);

  // R4 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid     <= 1'b0;
      r4_data      <= 1'b0;
      r4_control   <= 1'b0;
      r4_bad       <= 1'b0;
      r4_lag_clear <= 1'b0;
    end else begin
      r4_valid     <= r3_valid && !holdoff;
      r4_data      <= r3_valid && !holdoff && data;
      r4_control   <= r3_valid && !holdoff && control;
      r4_bad       <= r3_valid && !holdoff && !data && !control;
      r4_lag_clear <= r3_valid && !holdoff && control && lag_skip;
    end
  end

  always_ff @(posedge clk) begin
    r4_body   <= r3_flit[BODY_BITS-1:0];
    r4_record <= record;
    r4_slot   <= r3_slot;
  end

endmodule
