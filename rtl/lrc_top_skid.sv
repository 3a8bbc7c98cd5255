// Two-entry skid buffer on the fabric spine, registered valid and ready on both sides.
module lrc_top_skid #(
  parameter int WIDTH = lrc_pkg::BODY_BITS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data_n;   // complement of the flit in the main entry
  logic [WIDTH-1:0] skid_data;

  // HANDSHAKE
  // Ready follows the downstream ready one cycle later, so a stalled or idle tile also stops the
  // fabric. The skid entry takes the one flit that arrives in that cycle.
  logic main_free;
  logic in_fire;
  logic main_load;
  logic skid_load;
  logic skid_valid_next;

  assign main_free       = !main_valid || out_ready;
  assign in_fire         = in_valid && ready_q;
  assign main_load       = main_free && (skid_valid || in_valid);
  assign skid_load       = !main_free && in_fire;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_free ? (skid_valid || in_fire) : 1'b1;
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next && out_ready;
    end
  end

  // MAIN ENTRY
  // The main entry holds the complement of its flit. The kit's flops have an inverted output
  // only, so the port is then driven straight from the flop without an inverter on every bit.
  logic main_clk;

  lrc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data_n <= ~(skid_valid ? skid_data : in_data);
  end

  // SKID ENTRY
  logic skid_clk;

  lrc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = ~main_data_n;

endmodule
