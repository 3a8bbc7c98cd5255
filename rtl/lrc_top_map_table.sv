// Repair-map table: eight failed-bond entries per channel and direction, one clock gate per entry.
module lrc_top_map_table (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              write,
  input  logic [2:0]                        write_channel,
  input  logic [3:0]                        write_entry,   // {direction, entry}
  input  logic [7:0]                        write_data,

  input  logic [lrc_pkg::CHANNELS-1:0][3:0] read_entry,    // {direction, entry} per channel
  output logic [lrc_pkg::CHANNELS-1:0][7:0] read_data
);

  import lrc_pkg::*;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [2*MAX_FAILED-1:0][7:0] entry;

    // ENTRY STORAGE
    // Each entry takes its reset value through its own gate, so the enable also opens in reset.
    for (genvar e = 0; e < 2 * MAX_FAILED; e++) begin : g_entry
      logic [7:0] value;
      logic       entry_clk;

      lrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || (write && write_channel == 3'(c) && write_entry == 4'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          value <= BOND_NONE;
        end else begin
          value <= write_data;
        end
      end

      assign entry[e] = value;
    end

    // READ PORT
    assign read_data[c] = entry[read_entry[c]];
  end

endmodule
