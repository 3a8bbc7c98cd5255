// Transmit stages T1 to T3: fabric input register, data CRC and the choice of the flit for the bonds.
module lrc_tile_tx_path
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  input  logic                   fab_wr_valid,
  output logic                   fab_wr_ready,
  input  logic [BODY_BITS-1:0]   fab_wr_body,
  input  logic                   write_enable,    // link live, partner seen, no bond test

  output logic                   data_ready,      // T2 holds a data flit
  input  logic                   choose_data,
  input  logic                   choose_flow,
  input  logic [RECORD_BODY-1:0] record,
  input  logic                   stop_now,
  input  logic [3:0]             state_step,
  input  logic [1:0]             state_result,
  input  logic                   state_lag,

  output logic [FLIT_BITS-1:0]   tx_flit
);

  // T1 AND T2
  logic                 t1_valid;
  logic [BODY_BITS-1:0] t1_body;
  logic                 t2_valid;
  logic [BODY_BITS-1:0] t2_body;
  logic [15:0]          t2_crc;
  logic                 t2_free;
  logic                 t1_move;
  logic [15:0]          t1_crc;

  assign t2_free      = !t2_valid || choose_data;
  assign t1_move      = t1_valid && t2_free;
  assign fab_wr_ready = write_enable && (!t1_valid || t2_free);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      t1_crc[i] = ^(t1_body & CRC_BODY_MASK[i]) ^ CRC_BODY_ZERO[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      if (fab_wr_ready) begin
        t1_valid <= fab_wr_valid;
      end else if (t1_move) begin
        t1_valid <= 1'b0;
      end
      if (t2_free) begin
        t2_valid <= t1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fab_wr_ready && fab_wr_valid) begin
      t1_body <= fab_wr_body;
    end
    if (t1_move) begin
      t2_body <= t1_body;
      t2_crc  <= t1_crc;
    end
  end

  assign data_ready = t2_valid;

  // LINK-CONTROL FLITS
  // The stop bit of a record is replaced by the current FIFO state, which arrives late in the cycle.
  function automatic logic [FLIT_BITS-1:0] build(input logic [RECORD_BODY-1:0] fields);
    logic [FLIT_BITS-1:0] flit;
    logic [31:0] parity;
    for (int i = 0; i < 32; i++) begin
      parity[i] = ^(fields & LC_PARITY_MASK[i]);
    end
    flit = LC_FLIT_ZERO;
    for (int c = 0; c < 3; c++) begin
      flit[c*RECORD_BITS +: RECORD_BITS] ^= {parity[15:0], fields};
    end
    flit[FLIT_BITS-1:BODY_BITS] ^= parity[31:16];
    return flit;
  endfunction

  lc_record_t record_now;
  lc_record_t flow;

  always_comb begin
    record_now            = lc_record_t'({16'h0, record});
    record_now.state_stop = stop_now;
    flow                  = '0;
    flow.kind             = stop_now ? KIND_STOP : KIND_GO;
    flow.state_stop       = stop_now;
    flow.state_step       = state_step;
    flow.state_result     = state_result;
    flow.state_lag        = state_lag;
  end

  // T3 REGISTER
  always_ff @(posedge clk) begin
    if (choose_data) begin
      tx_flit <= {t2_crc, t2_body};
    end else if (choose_flow) begin
      tx_flit <= build(flow[RECORD_BODY-1:0]);
    end else begin
      tx_flit <= build(record_now[RECORD_BODY-1:0]);
    end
  end

endmodule
