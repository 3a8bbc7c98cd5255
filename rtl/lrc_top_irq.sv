// Interrupt status and enable registers and the interrupt level of the core domain.
module lrc_top_irq (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [lrc_pkg::CHANNELS-1:0]      count_hit,
  input  logic [lrc_pkg::CHANNELS-1:0][3:0] cfg_event,

  input  logic                              status_clear,    // write of IRQ_STATUS, ones clear
  input  logic                              enable_write,
  input  logic [15:0]                       write_data,

  output logic [15:0]                       status,
  output logic [15:0]                       enable,
  output logic                              irq_core
);

  import lrc_pkg::*;

  logic [CHANNELS-1:0] count_flag;
  logic [CHANNELS-1:0] event_flag;
  logic [15:0]         enable_q;
  logic                irq_q;
  logic                enable_clk;

  // STATUS
  // A count that reaches the threshold in the cycle of a clearing write keeps its bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_flag <= '0;
      event_flag <= '0;
    end else begin
      count_flag <= count_hit | (count_flag & ~(status_clear ? write_data[7:0] : 8'd0));
      for (int c = 0; c < CHANNELS; c++) begin
        event_flag[c] <= |cfg_event[c];
      end
    end
  end

  // ENABLE
  lrc_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (!rst_n || enable_write),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      enable_q <= 16'd0;
    end else begin
      enable_q <= write_data;
    end
  end

  // LEVEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |({event_flag, count_flag} & enable_q);
    end
  end

  assign status   = {event_flag, count_flag};
  assign enable   = enable_q;
  assign irq_core = irq_q;

endmodule
