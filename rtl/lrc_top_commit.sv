// Commit sequencer: writes each masked channel's table lists into its tile, then its COMMIT register.
module lrc_top_commit (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              start,
  input  logic [lrc_pkg::CHANNELS-1:0]      start_mask,
  input  logic [lrc_pkg::CHANNELS-1:0]      hold,          // tile port or table port taken this cycle

  output logic [lrc_pkg::CHANNELS-1:0][3:0] read_entry,
  input  logic [lrc_pkg::CHANNELS-1:0][7:0] read_data,

  output logic [lrc_pkg::CHANNELS-1:0]      busy,
  output logic [lrc_pkg::CHANNELS-1:0]      write,
  output logic [lrc_pkg::CHANNELS-1:0][7:0] write_addr,
  output logic [lrc_pkg::CHANNELS-1:0][7:0] write_data
);

  import lrc_pkg::*;

  localparam logic [7:0] TILE_COMMIT  = 8'h92;
  localparam logic [7:0] TILE_TX_LIST = 8'hA0;  // RX_LIST follows at 0xA8
  localparam int         LAST_STEP    = 2 * MAX_FAILED;
  localparam int         LAST_ENTRY   = 2 * MAX_FAILED - 1;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       pending;
    logic       reload;     // lists only, after a core reset
    logic [4:0] step;
    logic       restart;
    logic       last;
    logic       step_clk;

    assign restart = start && start_mask[c];
    assign last    = step == (reload ? 5'(LAST_ENTRY) : 5'(LAST_STEP));

    // Steps 0 to 15 write TX_LIST[0..7] and RX_LIST[0..7] from the matching table entries, and
    // step 16 writes the tile's COMMIT. A new COMMIT of a busy channel starts it over.
    // The core reset clears the tile's lists but not the table, so every channel reloads its
    // lists when the reset ends, before restore can send them, and is not committed.
    assign write[c]      = pending && !hold[c] && rst_n;
    assign read_entry[c] = step[3:0];
    assign write_addr[c] = step[4] ? TILE_COMMIT : (TILE_TX_LIST | {4'd0, step[3:0]});
    assign write_data[c] = step[4] ? 8'd1 : read_data[c];
    assign busy[c]       = pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b1;
        reload  <= 1'b1;
      end else if (restart) begin
        pending <= 1'b1;
        reload  <= 1'b0;
      end else if (write[c] && last) begin
        pending <= 1'b0;
      end
    end

    lrc_clock_gate u_step_gate (
      .clk         (clk),
      .enable      (restart || write[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      step <= (restart || !rst_n) ? 5'd0 : step + 5'd1;
    end
  end

endmodule
