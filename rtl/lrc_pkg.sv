// Shared sizes, codes and helper functions of the lane-repair controller.
package lrc_pkg;

  // LANES AND FLITS
  localparam int LANES        = 136;
  localparam int DATA_LANES   = 128;
  localparam int SPARE_LANES  = 8;
  localparam int SLOT_BITS    = 2 * LANES;        // 272
  localparam int FLIT_BITS    = 2 * DATA_LANES;   // 256
  localparam int PAYLOAD_BITS = 224;
  localparam int CMD_BITS     = 16;
  localparam int CRC_BITS     = 16;
  localparam int BODY_BITS    = PAYLOAD_BITS + CMD_BITS;  // 240
  localparam int MAX_SHIFT    = 8;
  localparam int SEL_BITS     = 4;
  localparam int MAX_FAILED   = 8;

  // CHANNELS AND SCAN
  localparam int CHANNELS         = 8;
  localparam int TILE_CHAINS      = 16;
  localparam int TOP_CHAINS       = 8;
  localparam int SCAN_PORTS       = CHANNELS * TILE_CHAINS + TOP_CHAINS;  // 136

  // CONFIGURATION PIPELINE
  localparam int CFG_PIPE_STAGES    = 2;                        // each way between the control column and a tile
  localparam int CFG_RESPONSE_DELAY = 3 + 2 * CFG_PIPE_STAGES;  // from a tile access at the top to its read data

  // RECEIVE PIPELINE
  localparam int REPLAY_DEPTH   = 4;
  localparam int RX_FIFO_DEPTH  = 22;  // 16 flits of STOP round trip, the first, a spare and a lag of 2 at each end

  // CRC-16, polynomial x^16 + x^12 + x^5 + 1, first bit is body bit 239
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // LINK-CONTROL RECORD
  localparam int RECORD_BITS = 72;
  localparam int RECORD_BODY = 56;  // bits covered by the record check

  // A link-control flit carries its CRC XOR this mark, which keeps every data flit at least three
  // positions from every link-control flit. The complement left two.
  localparam logic [15:0] LC_MARK = 16'h555D;

  typedef enum logic [3:0] {
    KIND_IDLE  = 4'd1,
    KIND_MARK  = 4'd2,
    KIND_ACK   = 4'd3,
    KIND_NAK   = 4'd4,
    KIND_REQ   = 4'd5,
    KIND_STOP  = 4'd6,
    KIND_GO    = 4'd7,
    KIND_BTEST = 4'd8
  } lc_kind_t;

  typedef struct packed {
    logic [15:0] check;         // 71:56
    logic [7:0]  reserved;      // 55:48
    logic        state_lag;     // 47
    logic [1:0]  state_result;  // 46:45
    logic [3:0]  state_step;    // 44:41
    logic        state_stop;    // 40
    logic [3:0]  skip;          // 39:36
    logic [3:0]  offset;        // 35:32
    logic [7:0]  new_bond;      // 31:24
    logic [7:0]  old_bond;      // 23:16
    logic        old_failed;    // 15
    logic [6:0]  position;      // 14:8
    logic [3:0]  step;          // 7:4
    logic [3:0]  kind;          // 3:0
  } lc_record_t;

  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_ACK  = 2'd1;
  localparam logic [1:0] RESULT_NAK  = 2'd2;

  // STEP TIMING
  localparam int DUP_OFFSET       = 4;
  localparam int QUALIFY_SLOTS    = 8;
  localparam int HISTORY_SLOTS    = 16;
  localparam int GUARD_SLOTS      = 8;
  localparam int MARK_TIMEOUT     = 64;
  localparam int STEP_RETRIES     = 3;
  localparam int IDLE_RUN         = 5;
  localparam int CHECK_SETTLE     = 32;  // idle slots before a lane's checker counts
  localparam int LINK_QUIET_SLOTS = 128; // slots without a decoded flit before a live end retrains

  // TRAIN AND RESTORE
  localparam int TRAIN_LANES_MIN   = 128;
  localparam int TRAIN_ACCEPT      = 32;
  localparam int TRAIN_SEND_MIN    = 64;
  localparam int WORD_REPEAT       = 4;

  localparam logic [3:0] WORD_FILL   = 4'd0;
  localparam logic [3:0] WORD_LIST   = 4'd1;
  localparam logic [3:0] WORD_ECHO   = 4'd2;
  localparam logic [3:0] WORD_JUMP   = 4'd3;
  localparam logic [3:0] WORD_JUMPED = 4'd4;

  // BOND TEST
  localparam int BTEST_OFFSET     = 8;
  localparam int BTEST_SLOTS      = 560;
  localparam int BTEST_PRBS_START = 48;
  localparam int BTEST_ANSWER     = 64;  // slots after our BTEST in which the partner's must be decoded
  localparam int BTEST_TAIL       = 64;  // slots after our own test's last slot with receive counts held

  // LINK STATES
  localparam logic [1:0] LINK_DOWN    = 2'd0;
  localparam logic [1:0] LINK_TRAIN   = 2'd1;
  localparam logic [1:0] LINK_RESTORE = 2'd2;
  localparam logic [1:0] LINK_LIVE    = 2'd3;

  localparam logic [3:0] SEL_IDLE = 4'hF;
  localparam logic [7:0] BOND_NONE = 8'hFF;

  // CRC OVER THE HIGHEST BITS FIRST
  function automatic logic [15:0] crc16_body(input logic [BODY_BITS-1:0] body);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = BODY_BITS - 1; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ body[i]) ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_record(input logic [RECORD_BODY-1:0] bits);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = RECORD_BODY - 1; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? CRC_POLY : 16'h0000);
    end
    return crc;
  endfunction

  // LANE BLOCK MODES
  localparam logic [2:0] CHECK_OFF   = 3'd0;
  localparam logic [2:0] CHECK_LIVE  = 3'd1;
  localparam logic [2:0] CHECK_TRAIN = 3'd2;
  localparam logic [2:0] CHECK_BTEST = 3'd3;

  localparam logic [1:0] EXPECT_SKIP = 2'd0;
  localparam logic [1:0] EXPECT_ZERO = 2'd1;
  localparam logic [1:0] EXPECT_ONE  = 2'd2;
  localparam logic [1:0] EXPECT_PRBS = 2'd3;

  localparam logic [2:0] TX_NORMAL     = 3'd0;
  localparam logic [2:0] TX_PRBS       = 3'd1;
  localparam logic [2:0] TX_TRAIN      = 3'd2;
  localparam logic [2:0] TX_WORD       = 3'd3;
  localparam logic [2:0] TX_BTEST      = 3'd4;
  localparam logic [2:0] TX_TRAIN_LATE = 3'd5;  // second train form, sent after acceptance

  localparam logic [1:0] PATTERN_ZERO = 2'd0;
  localparam logic [1:0] PATTERN_ONE  = 2'd1;
  localparam logic [1:0] PATTERN_PRBS = 2'd2;

  // CRC MASKS
  // Bit i of a CRC is the parity of its input under mask i, XOR bit i of the CRC of a zero input.
  // Hardware uses these masks so that every CRC bit is one balanced XOR tree.
  function automatic logic [15:0][BODY_BITS-1:0] crc16_body_masks();
    logic [15:0][BODY_BITS-1:0] masks;
    logic [15:0] column;
    for (int k = 0; k < BODY_BITS; k++) begin
      column = crc16_body(BODY_BITS'(1) << k) ^ crc16_body('0);
      for (int i = 0; i < 16; i++) masks[i][k] = column[i];
    end
    return masks;
  endfunction

  function automatic logic [15:0][RECORD_BODY-1:0] crc16_record_masks();
    logic [15:0][RECORD_BODY-1:0] masks;
    logic [15:0] column;
    for (int k = 0; k < RECORD_BODY; k++) begin
      column = crc16_record(RECORD_BODY'(1) << k) ^ crc16_record('0);
      for (int i = 0; i < 16; i++) masks[i][k] = column[i];
    end
    return masks;
  endfunction

  localparam logic [15:0][BODY_BITS-1:0]   CRC_BODY_MASK   = crc16_body_masks();
  localparam logic [15:0]                  CRC_BODY_ZERO   = crc16_body('0);
  localparam logic [15:0][RECORD_BODY-1:0] CRC_RECORD_MASK = crc16_record_masks();
  localparam logic [15:0]                  CRC_RECORD_ZERO = crc16_record('0);

  // LINK-CONTROL FLIT OF A RECORD
  function automatic logic [FLIT_BITS-1:0] lc_flit(input logic [RECORD_BODY-1:0] fields);
    logic [RECORD_BITS-1:0] copy;
    logic [BODY_BITS-1:0]   body;
    copy = {crc16_record(fields), fields};
    body = {{(BODY_BITS - 3 * RECORD_BITS){1'b0}}, copy, copy, copy};
    return {crc16_body(body) ^ LC_MARK, body};
  endfunction

  // Check bits [15:0] and flit CRC bits [31:16] of a link-control flit, as masks over the record.
  function automatic logic [31:0][RECORD_BODY-1:0] lc_parity_masks();
    logic [31:0][RECORD_BODY-1:0] masks;
    logic [FLIT_BITS-1:0] zero;
    logic [FLIT_BITS-1:0] column;
    zero = lc_flit('0);
    for (int k = 0; k < RECORD_BODY; k++) begin
      column = lc_flit(RECORD_BODY'(1) << k) ^ zero;
      for (int i = 0; i < 16; i++) begin
        masks[i][k]      = column[RECORD_BODY + i];
        masks[16 + i][k] = column[BODY_BITS + i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][RECORD_BODY-1:0] LC_PARITY_MASK = lc_parity_masks();
  localparam logic [FLIT_BITS-1:0]         LC_FLIT_ZERO   = lc_flit('0);

  // SLOT INDEX CARRIED TO R4
  localparam int SLOT_INDEX_BITS = 11;  // spans the bond test's 560 slots and its offset

endpackage
