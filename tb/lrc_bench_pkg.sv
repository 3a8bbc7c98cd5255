package lrc_bench_pkg;

  // SIZES
  localparam int CHANNELS  = 8;
  localparam int LANES     = 136;
  localparam int POSITIONS = 128;

  typedef logic [271:0] slot_t;
  typedef logic [255:0] flit_t;
  typedef logic [239:0] body_t;
  typedef logic [71:0]  record_t;
  typedef logic [135:0] lane_mask_t;

  // LINK-CONTROL KINDS
  localparam logic [3:0] KIND_IDLE  = 4'd1;
  localparam logic [3:0] KIND_MARK  = 4'd2;
  localparam logic [3:0] KIND_ACK   = 4'd3;
  localparam logic [3:0] KIND_NAK   = 4'd4;
  localparam logic [3:0] KIND_REQ   = 4'd5;
  localparam logic [3:0] KIND_STOP  = 4'd6;
  localparam logic [3:0] KIND_GO    = 4'd7;
  localparam logic [3:0] KIND_BTEST = 4'd8;

  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_ACK  = 2'd1;
  localparam logic [1:0] RESULT_NAK  = 2'd2;

  // STEP, TRAIN AND TEST TIMING
  localparam int DUP_OFFSET     = 4;
  localparam int QUALIFY_SLOTS  = 8;
  localparam int HISTORY_SLOTS  = 16;
  localparam int PRBS_WAIT      = 20;
  localparam int GUARD_SLOTS    = 8;
  localparam int MARK_TIMEOUT   = 64;
  localparam int IDLE_SETTLE    = 32;
  localparam int TRAIN_LANES    = 128;
  localparam int TRAIN_ACCEPT   = 32;
  localparam int TRAIN_SEND     = 64;
  localparam int WORD_REPEAT    = 4;
  localparam int TEST_SLOTS     = 560;
  localparam int FIFO_ENTRIES   = 18;
  localparam int WATCH_HOLD     = 1024;   // slots without a decoded flit before STOP is held
  localparam int WATCH_RETRAIN  = 128;    // further slots before the link retrains

  localparam logic [3:0] WORD_FILL   = 4'd0;
  localparam logic [3:0] WORD_LIST   = 4'd1;
  localparam logic [3:0] WORD_ECHO   = 4'd2;
  localparam logic [3:0] WORD_JUMP   = 4'd3;
  localparam logic [3:0] WORD_JUMPED = 4'd4;

  // BOND TRAFFIC
  // toward_partner holds our PHY's transmit register and toward_tile the partner PHY's transmit
  // register, so each is the slot on the bonds in the current cycle.
  slot_t toward_partner [CHANNELS];
  slot_t toward_tile    [CHANNELS];
  bit    tile_faults_on [CHANNELS];     // faults of the partner-to-PHY direction apply to this slot
  longint unsigned cycle;

  // BOND FAULTS
  lane_mask_t up_stuck0 [CHANNELS];     // partner to PHY
  lane_mask_t up_stuck1 [CHANNELS];
  int         up_bridge_or  [CHANNELS]; // bonds j and j+1 see their OR, -1 for none
  int         up_bridge_and [CHANNELS];
  bit         up_test_only  [CHANNELS]; // apply the faults above only to the partner's bond test
  lane_mask_t up_noise  [CHANNELS];     // random bits, as an open bond
  lane_mask_t up_flip   [CHANNELS];     // the earlier bit inverted in one slot of every 16
  lane_mask_t down_stuck0 [CHANNELS];   // PHY to partner
  lane_mask_t down_stuck1 [CHANNELS];

  // PARTNER CONTROLS
  int    random_seed;
  int    trace_channel;                 // the partner of this channel prints its link events
  longint trace_slots_from;             // and its raw slots in both directions in this cycle range
  longint trace_slots_to;
  bit    partner_reset  [CHANNELS];
  bit    read_source_on [CHANNELS];
  int    sink_stall     [CHANNELS];     // cycles that the partner's sink stays not ready
  int    sink_random    [CHANNELS];     // percentage of cycles that the sink is not ready
  body_t read_force_mask  [CHANNELS];   // read bodies take these bits from read_force_value
  body_t read_force_value [CHANNELS];
  int    read_zero_run  [CHANNELS];     // next read flits with an all-zero payload
  int    read_zero_body [CHANNELS];     // next read flits with an all-zero body, command included
  int    read_one_run   [CHANNELS];
  int    read_corrupt   [CHANNELS];     // next read data flits to send with two bonds inverted
  int    read_zero_slot [CHANNELS];     // all-zero flits to send in place of data
  int    read_guard_hit [CHANNELS];     // slot of the next read step's window to upset, from the switch
  bit    read_guard_armed [CHANNELS];
  int    read_hit_more  [CHANNELS];     // slots upset on the target bond after the first
  int    write_guard_hit [CHANNELS];
  bit    write_guard_armed [CHANNELS];
  logic [3:0] drop_input_kind  [CHANNELS];  // ignore the next record of this kind from the tile
  logic [3:0] drop_output_kind [CHANNELS];  // break the next record of this kind that the partner sends
  bit    drop_output_first_idle [CHANNELS]; // break the first IDLE of the next run after a NAK
  int    drop_output_idles [CHANNELS];  // break this many of the next IDLE flits that the partner sends
  bit    control_sweep [CHANNELS];      // invert one position of each link-control flit, the next each time
  int    control_sweep_position [CHANNELS];
  logic [3:0] drop_input_word  [CHANNELS];  // spoil the restore slots of this word kind from the tile
  int    drop_input_word_slots  [CHANNELS];
  logic [3:0] drop_output_word [CHANNELS];  // spoil the restore slots of this word kind that the partner sends
  int    drop_output_word_slots [CHANNELS];
  int    spoil_output_fourth [CHANNELS];  // the fourth slot of this many restore words of the partner carries spoil_fourth_word
  logic [15:0] spoil_fourth_word [CHANNELS];
  body_t read_once_body [CHANNELS];     // body of the next read data flit, sent once
  bit    read_once      [CHANNELS];
  int    partner_lag_report [CHANNELS]; // link-control flits that report a lag of the partner's receiver
  int    partner_state_report [CHANNELS]; // link-control flits of the partner's state without a lag
  logic [3:0] spoil_input_kind  [CHANNELS];  // spoil the bonds of the next slot of this kind from the tile
  logic [3:0] spoil_output_kind [CHANNELS];  // spoil the bonds of the next slot of this kind that the partner sends

  // PARTNER OBSERVATIONS
  int         partner_link    [CHANNELS];  // 0 train, 1 restore, 2 live
  bit         partner_synced  [CHANNELS];  // live and a link-control flit from the tile was seen
  int         partner_bad     [CHANNELS];  // bad slots while synced
  int         partner_lane_err [CHANNELS][LANES];
  int         partner_stop_seen [CHANNELS];
  int         partner_naks_received [CHANNELS];
  int         partner_naks_sent [CHANNELS];
  int         partner_btests [CHANNELS];
  bit         partner_rx_testing [CHANNELS];
  bit         partner_tx_testing [CHANNELS];
  int         partner_rx_bond [CHANNELS][POSITIONS];
  int         partner_tx_bond [CHANNELS][POSITIONS];
  logic [7:0] partner_list [CHANNELS][2][8];
  int         partner_fifo_peak [CHANNELS];
  int         partner_dropped_records [CHANNELS];
  int         partner_trains [CHANNELS];
  int         partner_runs_owed [CHANNELS];  // NAKs sent that no IDLE run of the tile has answered yet
  int         partner_results_seen [CHANNELS];  // records from the tile that report a step result
  int         partner_words_seen [CHANNELS];    // restore words counted
  int         partner_runs_seen [CHANNELS];     // whole IDLE runs from the tile
  int         partner_btest_stops [CHANNELS];   // flits with state STOP from the tile before its last BTEST
  int         partner_btests_seen [CHANNELS];   // BTEST slots from the tile, spoiled ones included
  int         partner_watch_holds [CHANNELS];   // first stages of the partner's watchdog
  int         partner_watch_trains [CHANNELS];  // retrains of the partner's watchdog
  bit         partner_watch_allowed [CHANNELS]; // a retrain of the partner's watchdog is expected
  longint     tile_down_cycle [CHANNELS];       // last cycle with the tile in core reset or LINK_EN clear

  // CRC-16 (0x1021, initial 0xFFFF, highest bit first)
  logic [15:0] crc_table [256];
  bit          crc_ready;

  function automatic void crc_init();
    for (int b = 0; b < 256; b++) begin
      logic [15:0] value;
      value = 16'(b) << 8;
      for (int i = 0; i < 8; i++) value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      crc_table[b] = value;
    end
    crc_ready = 1;
  endfunction

  function automatic logic [15:0] crc_bytes(input logic [239:0] bits, input int bytes);
    logic [15:0] crc;
    if (!crc_ready) crc_init();
    crc = 16'hFFFF;
    for (int i = bytes - 1; i >= 0; i--) crc = (crc << 8) ^ crc_table[crc[15:8] ^ bits[8*i +: 8]];
    return crc;
  endfunction

  function automatic logic [15:0] crc_body(input body_t body);
    return crc_bytes(body, 30);
  endfunction

  function automatic logic [15:0] crc_record(input logic [55:0] bits);
    return crc_bytes({184'b0, bits}, 7);
  endfunction

  function automatic flit_t data_flit(input body_t body);
    return {crc_body(body), body};
  endfunction

  // LINK-CONTROL RECORDS
  typedef struct {
    logic [3:0] kind;
    logic [3:0] step;
    logic [6:0] position;
    logic       old_failed;
    logic [7:0] old_bond;
    logic [7:0] new_bond;
    logic [3:0] offset;
    logic [3:0] skip;
    logic       state_stop;
    logic [3:0] state_step;
    logic [1:0] state_result;
    logic       state_lag;
  } fields_t;

  function automatic record_t make_record(input fields_t f);
    logic [55:0] bits;
    bits = '0;
    bits[3:0]   = f.kind;
    bits[7:4]   = f.step;
    bits[14:8]  = f.position;
    bits[15]    = f.old_failed;
    bits[23:16] = f.old_bond;
    bits[31:24] = f.new_bond;
    bits[35:32] = f.offset;
    bits[39:36] = f.skip;
    bits[40]    = f.state_stop;
    bits[44:41] = f.state_step;
    bits[46:45] = f.state_result;
    bits[47]    = f.state_lag;
    return {crc_record(bits), bits};
  endfunction

  function automatic fields_t read_record(input record_t r);
    fields_t f;
    f.kind         = r[3:0];
    f.step         = r[7:4];
    f.position     = r[14:8];
    f.old_failed   = r[15];
    f.old_bond     = r[23:16];
    f.new_bond     = r[31:24];
    f.offset       = r[35:32];
    f.skip         = r[39:36];
    f.state_stop   = r[40];
    f.state_step   = r[44:41];
    f.state_result = r[46:45];
    f.state_lag    = r[47];
    return f;
  endfunction

  function automatic flit_t control_flit(input record_t r);
    body_t body;
    body = {24'b0, r, r, r};
    return {crc_body(body) ^ 16'h555D, body};
  endfunction

  // Classification of a received flit: 0 bad, 1 data, 2 link control.
  function automatic int classify(input flit_t f, output record_t r);
    r = '0;
    for (int copy = 0; copy < 3; copy++) begin
      record_t candidate;
      candidate = f[72*copy +: 72];
      if (crc_record(candidate[55:0]) == candidate[71:56] && candidate[3:0] >= 4'd1 && candidate[3:0] <= 4'd8) begin
        flit_t rebuilt;
        flit_t differ;
        int    positions;
        rebuilt = control_flit(candidate);
        differ = rebuilt ^ f;
        positions = 0;
        for (int p = 0; p < POSITIONS; p++) if (differ[2*p +: 2] != 2'b00) positions++;
        if (positions <= 1) begin
          r = candidate;
          return 2;
        end
        break;
      end
    end
    if (crc_body(f[239:0]) == f[255:240]) return 1;
    return 0;
  endfunction

  // Two positions under each record copy, on the same record bits, so that neither a copy's check
  // nor a vote over the copies can mend the slot.
  localparam int SPOIL_POSITIONS [6] = '{0, 1, 36, 37, 72, 73};

  function automatic flit_t spoil_control(input flit_t f);
    foreach (SPOIL_POSITIONS[i]) f[2*SPOIL_POSITIONS[i] +: 2] = ~f[2*SPOIL_POSITIONS[i] +: 2];
    return f;
  endfunction

  // PRBS-7 (x^7 + x^6 + 1), state bit 0 is the newest bit
  function automatic logic [6:0] prbs_seed(input int lane);
    return 7'((lane % 127) + 1);
  endfunction

  // Next two bits of a generator, with the state after them in bits 8:2.
  function automatic logic [8:0] prbs_pair(input logic [6:0] state);
    logic [1:0] pair;
    for (int i = 0; i < 2; i++) begin
      pair[i] = state[6] ^ state[5];
      state = {state[5:0], pair[i]};
    end
    return {state, pair};
  endfunction

  // Residue of the next two received bits against the lane's history (bit 0 newest), with the
  // history after them in bits 8:2.
  function automatic logic [8:0] residue_pair(input logic [6:0] history, input logic [1:0] pair);
    logic [1:0] residue;
    for (int i = 0; i < 2; i++) begin
      residue[i] = pair[i] ^ history[5] ^ history[6];
      history = {history[5:0], pair[i]};
    end
    return {history, residue};
  endfunction

  // TARGET MAPS
  // bond[p] is the bond of position p for a list of failed bonds (0xFF for none).
  function automatic void target_bonds(input logic [7:0] list [8], output int bond [POSITIONS]);
    int next;
    next = 0;
    for (int j = 0; j < LANES && next < POSITIONS; j++) begin
      bit failed;
      failed = 0;
      for (int e = 0; e < 8; e++) if (list[e] == 8'(j)) failed = 1;
      if (!failed) begin
        bond[next] = j;
        next++;
      end
    end
  endfunction

  function automatic bit on_list(input logic [7:0] list [8], input int j);
    for (int e = 0; e < 8; e++) if (list[e] == 8'(j)) return 1;
    return 0;
  endfunction

  // BOND FAULT MODEL
  function automatic slot_t apply_up_faults(input int c, input slot_t s, input bit in_test);
    if (up_test_only[c] && !in_test) return s;
    if (up_bridge_or[c] >= 0) begin
      int j;
      logic [1:0] merged;
      j = up_bridge_or[c];
      merged = s[2*j +: 2] | s[2*j+2 +: 2];
      s[2*j +: 2] = merged;
      s[2*j+2 +: 2] = merged;
    end
    if (up_bridge_and[c] >= 0) begin
      int j;
      logic [1:0] merged;
      j = up_bridge_and[c];
      merged = s[2*j +: 2] & s[2*j+2 +: 2];
      s[2*j +: 2] = merged;
      s[2*j+2 +: 2] = merged;
    end
    for (int j = 0; j < LANES; j++) begin
      if (up_stuck0[c][j]) s[2*j +: 2] = 2'b00;
      if (up_stuck1[c][j]) s[2*j +: 2] = 2'b11;
      if (up_noise[c][j]) s[2*j +: 2] = 2'($urandom());
      if (up_flip[c][j] && cycle % 16 == 0) s[2*j] = ~s[2*j];
    end
    return s;
  endfunction

  function automatic slot_t apply_down_faults(input int c, input slot_t s);
    for (int j = 0; j < LANES; j++) begin
      if (down_stuck0[c][j]) s[2*j +: 2] = 2'b00;
      if (down_stuck1[c][j]) s[2*j +: 2] = 2'b11;
    end
    return s;
  endfunction

  function automatic body_t random_body();
    body_t body;
    for (int i = 0; i < 8; i++) body[30*i +: 30] = 30'($urandom());
    return body;
  endfunction

endpackage
