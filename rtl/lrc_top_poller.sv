// Error-count poller: reads every lane counter of all tiles in parallel and flags counts at the threshold.
module lrc_top_poller (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               enable,
  input  logic [7:0]                         threshold,
  input  logic [lrc_pkg::CHANNELS-1:0]       free,          // tile port not taken by APB or commit

  output logic [lrc_pkg::CHANNELS-1:0]       read,
  output logic [lrc_pkg::CHANNELS-1:0][7:0]  read_addr,

  input  logic [lrc_pkg::CHANNELS-1:0]       cfg_rvalid,
  input  logic [lrc_pkg::CHANNELS-1:0][7:0]  cfg_count,     // cfg_rdata[7:0]

  output logic [lrc_pkg::CHANNELS-1:0]       hit
);

  import lrc_pkg::*;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [7:0]                    lane;
    logic [CFG_RESPONSE_DELAY-1:0] in_flight;   // our reads on their way to the tile and back
    logic                          hit_q;
    logic                          lane_clk;

    assign read[c]      = enable && free[c];
    assign read_addr[c] = lane;

    // LANE COUNTER
    // A lane that loses the port to APB or commit is read in the next free cycle.
    lrc_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (!rst_n || read[c]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n || lane == 8'(LANES - 1)) begin
        lane <= 8'd0;
      end else begin
        lane <= lane + 8'd1;
      end
    end

    // RESPONSE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= '0;
        hit_q     <= 1'b0;
      end else begin
        in_flight <= {in_flight[CFG_RESPONSE_DELAY-2:0], read[c]};
        hit_q     <= in_flight[CFG_RESPONSE_DELAY-1] && cfg_rvalid[c] && (cfg_count[c] >= threshold);
      end
    end

    assign hit[c] = hit_q;
  end

endmodule
