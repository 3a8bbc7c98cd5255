// Checker of one receive lane: PRBS-7 residue, error count and step compare.
module lrc_tile_lane_checker
  import lrc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] check_mode,
  input  logic [1:0] btest_expect,
  input  logic [1:0] lane_now,         // slot n, in R1
  input  logic [1:0] lane_back1,       // slot n - 1
  input  logic [1:0] lane_back2,       // slot n - 2
  input  logic [1:0] lane_back3,       // slot n - 3
  input  logic [1:0] lane_back4,       // slot n - 4
  input  logic       lane_free,        // no position selects the lane
  input  logic       compare_target,   // lane is the new bond of an enabled compare
  input  logic       compare_source,   // lane is the old bond of an enabled compare
  input  logic [1:0] source_bits,
  input  logic       count_clear,
  input  logic       train_slot,       // at least 128 lanes fit one train form, slot n - 3
  input  logic       train_misfit,     // this lane fits neither form in that slot
  output logic [7:0] count,            // LANE_ERR
  output logic       count_rise,
  output logic       compare_mismatch,
  output logic       clean             // zero residue and no zero run in this slot and the 15 before it
);

  localparam int SETTLE_BITS = $clog2(CHECK_SETTLE + 1);
  localparam int CLEAN_BITS  = $clog2(HISTORY_SLOTS);

  logic [1:0]             residue;
  logic                   residue_error;
  logic                   zero_run;
  logic                   idle;
  logic                   settled;
  logic                   background_error;
  logic                   count_up;
  logic [SETTLE_BITS-1:0] idle_slots;
  logic [CLEAN_BITS-1:0]  clean_slots;

  // RESIDUE
  // Each bit is XORed with the bits six and seven before it in the lane's bit stream.
  assign residue[0]        = lane_now[0] ^ lane_back3[0] ^ lane_back4[1];
  assign residue[1]        = lane_now[1] ^ lane_back3[1] ^ lane_back3[0];
  assign residue_error     = |residue;

  // ZERO RUN
  // A lane stuck at 0 meets the PRBS-7 recurrence, so its residue is 0. The pattern never has
  // more than six 0 bits in a row, so seven of them fail the history of a new bond.
  assign zero_run = ~|{lane_now[0], lane_back1, lane_back2, lane_back3[1]} && !(lane_now[1] && lane_back3[0]);

  // SETTLE
  // The count restarts outside the live check as well, so that the bonds' round trip after
  // train, restore or a bond test is also covered.
  assign idle    = lane_free && !compare_target && !compare_source && (check_mode == CHECK_LIVE);
  assign settled = idle_slots == SETTLE_BITS'(CHECK_SETTLE);

  always_ff @(posedge clk) begin
    if (!rst_n || !idle) begin
      idle_slots <= '0;
    end else if (!settled) begin
      idle_slots <= idle_slots + 1'b1;
    end
  end

  // CLEAN HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n || residue_error || zero_run) begin
      clean_slots <= '0;
    end else if (clean_slots != CLEAN_BITS'(HISTORY_SLOTS - 1)) begin
      clean_slots <= clean_slots + 1'b1;
    end
  end

  assign clean = (clean_slots == CLEAN_BITS'(HISTORY_SLOTS - 1)) && !residue_error && !zero_run;

  // BOND TEST BACKGROUNDS
  always_comb begin
    case (btest_expect)
      EXPECT_ZERO: background_error = |lane_now;
      EXPECT_ONE:  background_error = ~&lane_now;
      EXPECT_PRBS: background_error = residue_error;
      default:     background_error = 1'b0;
    endcase
  end

  // LANE_ERR
  // A clear in the cycle of an error leaves a count of 1, so that no error is lost.
  assign count_up = (check_mode == CHECK_LIVE && settled && idle && residue_error)
                 || (check_mode == CHECK_BTEST && background_error)
                 || (check_mode == CHECK_TRAIN && train_slot && train_misfit);
  assign count_rise = count_up && (count_clear || count != 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (count_clear) begin
      count <= {7'd0, count_up};
    end else if (count_rise) begin
      count <= count + 8'd1;
    end
  end

  // STEP COMPARE
  always_ff @(posedge clk) begin
    compare_mismatch <= compare_target && (lane_now != source_bits);
  end

endmodule
