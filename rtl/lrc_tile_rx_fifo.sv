// Receive FIFO, bypassed when empty, and the fab_rd output register R5.
module lrc_tile_rx_fifo
  import lrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,

  input  logic                 in_valid,
  input  logic [BODY_BITS-1:0] in_body,
  output logic [4:0]           count,

  output logic                 fab_rd_valid,
  input  logic                 fab_rd_ready,
  output logic [BODY_BITS-1:0] fab_rd_body
);

  localparam int DEPTH = RX_FIFO_DEPTH;

  logic [4:0] head;
  logic [4:0] tail;
  logic       out_valid;
  logic [BODY_BITS-1:0] out_body;
  logic [DEPTH-1:0][BODY_BITS-1:0] entry;

  // FLOW
  // R5 takes the head entry when one is stored, else the incoming flit straight from R4. The FIFO
  // has room for the whole STOP round trip, so a write into a full FIFO never happens in use.
  logic out_free;
  logic take_entry;
  logic take_input;
  logic write;

  assign out_free   = !out_valid || fab_rd_ready;
  assign take_entry = out_free && (count != 5'd0);
  assign take_input = out_free && (count == 5'd0) && in_valid;
  assign write      = in_valid && !take_input && (count != 5'(DEPTH) || take_entry);

  function automatic logic [4:0] next_index(input logic [4:0] index);
    return (index == 5'(DEPTH - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head      <= '0;
      tail      <= '0;
      count     <= '0;
      out_valid <= 1'b0;
    end else begin
      if (take_entry) begin
        head <= next_index(head);
      end
      if (write) begin
        tail <= next_index(tail);
      end
      if (write && !take_entry) begin
        count <= count + 5'd1;
      end else if (take_entry && !write) begin
        count <= count - 5'd1;
      end
      out_valid <= take_entry || take_input || (out_valid && !fab_rd_ready);
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [BODY_BITS-1:0] entry_body;

    lrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_body <= in_body;
    end

    assign entry[e] = entry_body;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (take_entry) begin
      out_body <= entry[head];
    end else if (take_input) begin
      out_body <= in_body;
    end
  end

  assign fab_rd_valid = out_valid;
  assign fab_rd_body  = out_body;

endmodule
