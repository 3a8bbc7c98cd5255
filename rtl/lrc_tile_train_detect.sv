// Train detection: counts the lanes that show the train residue in a slot.
module lrc_tile_train_detect
  import lrc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] train,
  output logic             train_seen
);

  localparam int GROUP_LANES  = 4;
  localparam int GROUPS       = LANES / GROUP_LANES;                        // 34
  localparam int BLOCK_GROUPS = 6;
  localparam int BLOCKS       = (GROUPS + BLOCK_GROUPS - 1) / BLOCK_GROUPS;  // 6

  logic [GROUPS-1:0][2:0] group_count;
  logic [BLOCKS-1:0][4:0] block_count;
  logic [7:0]             total;

  // GROUPS OF FOUR LANES
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] <= 3'(train[4*g]) + 3'(train[4*g+1]) + 3'(train[4*g+2]) + 3'(train[4*g+3]);
    end
  end

  // BLOCKS OF SIX GROUPS
  always_ff @(posedge clk) begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic [4:0] sum;
      sum = '0;
      for (int g = b * BLOCK_GROUPS; g < (b + 1) * BLOCK_GROUPS && g < GROUPS; g++) begin
        sum += 5'(group_count[g]);
      end
      block_count[b] <= sum;
    end
  end

  // THRESHOLD
  always_comb begin
    total = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      total += 8'(block_count[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_seen <= 1'b0;
    end else begin
      train_seen <= total >= 8'(TRAIN_LANES_MIN);
    end
  end

endmodule
