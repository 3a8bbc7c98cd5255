// Lane block of the tile: bond registers, crossbars, replay, checkers and generators.
module lrc_tile_lanes
  import lrc_pkg::*;
(
  input  logic         clk_a,                 // group A: receive lanes, replay, receive selects, checkers
  input  logic         clk_b,                 // group B: transmit selects, generators, bond_tx register
  input  logic         rst_n,                 // synchronous, already registered by lrc_tile

  // BONDS
  input  logic [271:0] bond_rx,               // tile port, captured into R1 on clk_a
  output logic [271:0] bond_tx,               // T4 register on clk_b, drives the tile port

  // RAW SLOT INDEX
  output logic [15:0]  rx_flit_slot,          // raw slot index (counted at R1 from reset) of the slot now in R2

  // RECEIVE CROSSBAR (clk_a)
  input  logic         rx_sel_write,          // one select write per cycle
  input  logic [6:0]   rx_sel_position,
  input  logic [3:0]   rx_sel_value,
  input  logic         rx_sel_identity,       // every select to 0, wins over rx_sel_write
  output logic [511:0] rx_sel_live,           // select of position p at [4p+3:4p]
  output logic [255:0] rx_flit,               // R2: position p on [2p+1:2p]
  output logic [2:0]   rx_lag,                // current lag (0 = R1 feeds the crossbar)
  input  logic         rx_lag_clear,          // leave out the lagging raw slots: lag becomes 0 at the next slot

  // STEP COMPARE AND FREEZE (clk_a)
  input  logic         cmp_enable,            // lane cmp_new_bond is compared with lane cmp_old_bond
  input  logic [7:0]   cmp_old_bond,
  input  logic [7:0]   cmp_new_bond,
  input  logic         freeze_arm,            // a mismatch now raises the hold-off (guard window)
  input  logic [6:0]   freeze_position,       // stepping position
  input  logic [3:0]   freeze_select,         // its old select
  output logic         cmp_mismatch,          // cycle 1: registered masked mismatch of the target lane
  output logic         holdoff,               // cycle 2: registered 136-input OR, while freeze_arm
  output logic         new_bond_clean,        // lane cmp_new_bond saw a clean PRBS residue in the last 16 slots

  // CHECKERS (clk_a)
  input  logic [2:0]   check_mode,            // CHECK_OFF, CHECK_LIVE, CHECK_TRAIN, CHECK_BTEST
  input  logic [1:0]   btest_expect,          // with CHECK_BTEST: EXPECT_SKIP, EXPECT_ZERO, EXPECT_ONE, EXPECT_PRBS
  output logic         train_seen,            // registered: at least 128 lanes show the first train form
  output logic         train_late_seen,       // registered: at least 128 lanes show the second train form
  input  logic [7:0]   count_select,          // LANE_ERR read and clear index
  output logic [7:0]   count_value,           // LANE_ERR[count_select], from a register
  input  logic         count_clear,           // clear LANE_ERR[count_select]
  output logic         lane_error_event,      // some LANE_ERR rose in this cycle
  output logic [15:0]  rx_word,               // majority-decoded restore word of the slot in R1, registered

  // TRANSMIT (clk_b)
  input  logic [255:0] tx_flit,               // T3 output flit
  input  logic         tx_sel_write,
  input  logic [7:0]   tx_sel_bond,
  input  logic [3:0]   tx_sel_value,          // 0..8, or SEL_IDLE
  input  logic         tx_sel_identity,       // bonds 0..127 select 0, bonds 128..135 idle
  output logic [543:0] tx_sel_live,           // select of bond j at [4j+3:4j]
  input  logic [2:0]   tx_mode,               // TX_NORMAL, TX_PRBS, TX_TRAIN, TX_WORD, TX_BTEST
  input  logic [1:0]   tx_pattern,            // with TX_BTEST: PATTERN_ZERO, PATTERN_ONE, PATTERN_PRBS
  input  logic [15:0]  tx_word                // with TX_WORD: restore word
);

  logic [SLOT_BITS-1:0]                   raw_slot;
  logic [REPLAY_DEPTH-1:0][SLOT_BITS-1:0] replay;
  logic [1:0]                             source_bits;
  logic [SLOT_BITS-1:0]                   lagged_slot;
  logic                                   lag_room;
  logic [LANES-1:0]                       lane_used;
  logic [LANES-1:0][7:0]                  lane_count;
  logic [LANES-1:0]                       lane_rise;
  logic [LANES-1:0]                       lane_mismatch;
  logic [LANES-1:0]                       lane_clean;
  logic [LANES-1:0]                       lane_misfit;
  logic [7:0]                             count_next;
  logic                                   clean_next;
  logic [SLOT_BITS-1:0]                   prbs;
  logic                                   train_invert;

  // RAW SLOTS
  lrc_tile_bond_rx u_bond_rx (
    .clk         (clk_a),
    .rst_n       (rst_n),
    .bond_rx     (bond_rx),
    .source_bond (cmp_old_bond),
    .holdoff     (holdoff),
    .lag_clear   (rx_lag_clear),
    .raw_slot    (raw_slot),
    .replay      (replay),
    .source_bits (source_bits),
    .lagged_slot (lagged_slot),
    .lag         (rx_lag),
    .lag_room    (lag_room),
    .flit_slot   (rx_flit_slot)
  );

  // RECEIVE CROSSBAR
  lrc_tile_rx_xbar u_rx_xbar (
    .clk             (clk_a),
    .rst_n           (rst_n),
    .lagged_slot     (lagged_slot),
    .select_write    (rx_sel_write),
    .select_position (rx_sel_position),
    .select_value    (rx_sel_value),
    .select_identity (rx_sel_identity),
    .holdoff         (holdoff),
    .freeze_position (freeze_position),
    .freeze_select   (freeze_select),
    .select_live     (rx_sel_live),
    .flit            (rx_flit)
  );

  // LANES IN USE
  // Lane j is read by position j - k when that position selects k.
  always_comb begin
    lane_used = '0;
    for (int p = 0; p < DATA_LANES; p++) begin
      for (int s = 0; s <= MAX_SHIFT; s++) begin
        lane_used[p+s] |= rx_sel_live[4*p +: 4] == 4'(s);
      end
    end
  end

  // CHECKERS
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    lrc_tile_lane_checker u_checker (
      .clk              (clk_a),
      .rst_n            (rst_n),
      .check_mode       (check_mode),
      .btest_expect     (btest_expect),
      .lane_now         (raw_slot[2*j +: 2]),
      .lane_back1       (replay[0][2*j +: 2]),
      .lane_back2       (replay[1][2*j +: 2]),
      .lane_back3       (replay[2][2*j +: 2]),
      .lane_back4       (replay[3][2*j +: 2]),
      .lane_free        (!lane_used[j]),
      .compare_target   (cmp_enable && (cmp_new_bond == 8'(j))),
      .compare_source   (cmp_enable && (cmp_old_bond == 8'(j))),
      .source_bits      (source_bits),
      .count_clear      (count_clear && (count_select == 8'(j))),
      .train_slot       (train_seen || train_late_seen),
      .train_misfit     (lane_misfit[j]),
      .count            (lane_count[j]),
      .count_rise       (lane_rise[j]),
      .compare_mismatch (lane_mismatch[j]),
      .clean            (lane_clean[j])
    );
  end

  // FREEZE
  lrc_tile_freeze u_freeze (
    .clk           (clk_a),
    .rst_n         (rst_n),
    .lane_mismatch (lane_mismatch),
    .freeze_arm    (freeze_arm),
    .lag_room      (lag_room),
    .mismatch      (cmp_mismatch),
    .holdoff       (holdoff)
  );

  // TRAIN
  lrc_tile_train_detect u_train (
    .clk             (clk_a),
    .rst_n           (rst_n),
    .lane_now        (raw_slot),
    .lane_back1      (replay[0]),
    .lane_back3      (replay[2]),
    .lane_back4      (replay[3]),
    .train_seen      (train_seen),
    .train_late_seen (train_late_seen),
    .lane_misfit     (lane_misfit)
  );

  // COUNTER READ, CLEAN HISTORY AND EVENT
  always_comb begin
    count_next = '0;
    clean_next = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      count_next |= lane_count[j] & {8{count_select == 8'(j)}};
      clean_next |= lane_clean[j] && (cmp_new_bond == 8'(j));
    end
  end

  always_ff @(posedge clk_a) begin
    count_value    <= count_next;
    new_bond_clean <= clean_next;
  end

  always_ff @(posedge clk_a) begin
    if (!rst_n) begin
      lane_error_event <= 1'b0;
    end else begin
      lane_error_event <= |lane_rise;
    end
  end

  // RESTORE WORD
  lrc_tile_word_rx u_word_rx (
    .clk      (clk_a),
    .raw_slot (raw_slot),
    .word     (rx_word)
  );

  // GENERATORS
  for (genvar j = 0; j < LANES; j++) begin : g_generator
    lrc_tile_prbs_gen #(
      .SEED (7'((j % 127) + 1))
    ) u_prbs (
      .clk     (clk_b),
      .rst_n   (rst_n),
      .invert  (train_invert),
      .pattern (prbs[2*j +: 2])
    );
  end

  // TRANSMIT CROSSBAR
  lrc_tile_tx_xbar u_tx_xbar (
    .clk             (clk_b),
    .rst_n           (rst_n),
    .flit            (tx_flit),
    .select_write    (tx_sel_write),
    .select_bond     (tx_sel_bond),
    .select_value    (tx_sel_value),
    .select_identity (tx_sel_identity),
    .mode            (tx_mode),
    .background      (tx_pattern),
    .word            (tx_word),
    .prbs            (prbs),
    .select_live     (tx_sel_live),
    .train_invert    (train_invert),
    .bond_tx         (bond_tx)
  );

endmodule
