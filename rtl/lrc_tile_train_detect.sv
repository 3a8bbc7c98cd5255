// Train detection: counts the lanes that show each train form in a slot.
module lrc_tile_train_detect
  import lrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [SLOT_BITS-1:0] lane_now,        // slot n, in R1
  input  logic [SLOT_BITS-1:0] lane_back1,      // slot n - 1
  input  logic [SLOT_BITS-1:0] lane_back3,      // slot n - 3
  input  logic [SLOT_BITS-1:0] lane_back4,      // slot n - 4
  output logic                 train_seen,      // first form: residue 10 and 01 in turn, earlier bit first
  output logic                 train_late_seen, // second form: residue cycle 00, 10, 11, 01
  output logic [LANES-1:0]     lane_misfit      // lane fits neither form, in the slot of train_seen
);

  localparam int GROUP_LANES  = 4;
  localparam int GROUPS       = LANES / GROUP_LANES;                        // 34
  localparam int BLOCK_GROUPS = 6;
  localparam int BLOCKS       = (GROUPS + BLOCK_GROUPS - 1) / BLOCK_GROUPS;  // 6

  logic [LANES-1:0] early;
  logic [LANES-1:0] late;

  // RESIDUES OF THIS SLOT AND THE ONE BEFORE
  // The replay buffer ends at slot n - 4, so the later bit of slot n - 5 is kept here.
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       back5_late;
    logic [1:0] residue;
    logic [1:0] previous;

    always_ff @(posedge clk) begin
      back5_late <= lane_back4[2*j+1];
    end

    assign residue[0]  = lane_now[2*j]     ^ lane_back3[2*j]   ^ lane_back4[2*j+1];
    assign residue[1]  = lane_now[2*j+1]   ^ lane_back3[2*j+1] ^ lane_back3[2*j];
    assign previous[0] = lane_back1[2*j]   ^ lane_back4[2*j]   ^ back5_late;
    assign previous[1] = lane_back1[2*j+1] ^ lane_back4[2*j+1] ^ lane_back4[2*j];
    assign early[j]    = (residue[1] ^ residue[0]) && (residue == ~previous);
    assign late[j]     = (residue == {previous[0], ~previous[1]});
  end

  // LANE COUNTS
  function automatic logic [7:0] lane_total(input logic [BLOCKS-1:0][4:0] block);
    logic [7:0] total;
    total = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      total += 8'(block[b]);
    end
    return total;
  endfunction

  logic [GROUPS-1:0][2:0] early_group;
  logic [GROUPS-1:0][2:0] late_group;
  logic [BLOCKS-1:0][4:0] early_block;
  logic [BLOCKS-1:0][4:0] late_block;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      early_group[g] <= 3'(early[4*g]) + 3'(early[4*g+1]) + 3'(early[4*g+2]) + 3'(early[4*g+3]);
      late_group[g]  <= 3'(late[4*g]) + 3'(late[4*g+1]) + 3'(late[4*g+2]) + 3'(late[4*g+3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic [4:0] early_sum;
      logic [4:0] late_sum;
      early_sum = '0;
      late_sum  = '0;
      for (int g = b * BLOCK_GROUPS; g < (b + 1) * BLOCK_GROUPS && g < GROUPS; g++) begin
        early_sum += 5'(early_group[g]);
        late_sum  += 5'(late_group[g]);
      end
      early_block[b] <= early_sum;
      late_block[b]  <= late_sum;
    end
  end

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_seen      <= 1'b0;
      train_late_seen <= 1'b0;
    end else begin
      train_seen      <= lane_total(early_block) >= 8'(TRAIN_LANES_MIN);
      train_late_seen <= lane_total(late_block) >= 8'(TRAIN_LANES_MIN);
    end
  end

  // MISFIT LANES
  // The misfit bits take the same three registers as the lane counts, so that each meets the
  // threshold of its own slot.
  logic [2:0][LANES-1:0] misfit;

  always_ff @(posedge clk) begin
    misfit <= {misfit[1:0], ~(early | late)};
  end

  assign lane_misfit = misfit[2];

endmodule
