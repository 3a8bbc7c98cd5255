module lrc_partner (
  input logic       clk,
  input logic [2:0] channel
);
  import lrc_bench_pkg::*;
  import lrc_ref_model::*;

  localparam int LINK_TRAIN   = 0;
  localparam int LINK_RESTORE = 1;
  localparam int LINK_LIVE    = 2;

  localparam int T3_NONE    = 0;
  localparam int T3_DATA    = 1;
  localparam int T3_CONTROL = 2;
  localparam int T3_ZERO    = 3;

  int     ch;
  int     link;
  longint tslot;                   // transmit slots built
  longint rslot;                   // receive slots processed

  // TRANSMIT LANES
  logic [6:0] generator [LANES];
  int         tx_pos [LANES];      // position carried by each bond, -1 for PRBS
  longint     data_slot [LANES];   // last transmit slot in which the bond carried no PRBS
  slot_t      t4;
  bit         t4_test;

  // T3 REGISTER
  int      t3_type;
  body_t   t3_body;
  bit      t3_broken;
  bit      t3_spoiled;
  fields_t t3_fields;

  // RECEIVE LANES
  slot_t      rx_phy, r1, r2, r3, r4;
  logic [6:0] history [LANES];
  logic [1:0] last_residue [LANES];
  logic [1:0] residue_now [LANES];
  longint     last_mismatch [LANES];
  longint     mismatch_before [LANES];
  int         zero_bits [LANES];   // 0 bits in a row, for the history of a new bond
  int         idle_slots [LANES];
  int         rx_bond [POSITIONS];

  // TRAIN AND RESTORE
  int          train_k;
  int          train_sent;
  int          train_run;
  int          train_gap;
  bit          train_accepted;
  longint      accept_slot;
  logic [15:0] word_last;
  int          word_run;
  logic [15:0] echo_queue [$];
  logic [15:0] word_now;
  int          word_left;
  bit          jump_seen;
  bit          jumped_sending;
  logic [7:0]  list [2][8];

  // LIVE STATE
  bit         synced;
  bit         tile_stop;
  bit         stop_state;
  bit         stop_delay1;
  bit         stop_delay2;
  int         stopgo_pending;      // flits still owed of a new STOP or GO state
  bit         answer_pending;
  logic [3:0] answer_kind;
  logic [3:0] answer_step;
  int         idle_run_left;
  bit         idle_run_owed;
  bit         tile_lag;            // lag reported by the tile's last link-control flit
  int         run_quiet;           // slots since our last IDLE run
  bit         btest_pending;
  logic [3:0] btest_offset;
  bit         quiet;
  bit         tx_test_on;
  longint     tx_test_start;
  bit         rx_test_on;
  longint     rx_test_start;
  int         stop_flits;          // link-control flits in a row from the tile with state STOP
  bit         hold_on;             // the tile must hold STOP until its own test has passed
  longint     hold_until;
  int         watch_slots;         // slots since the last decoded flit from the tile
  bit         watch_hold;          // first stage of the watchdog: STOP is held

  // READ-DIRECTION STEP, PARTNER TRANSMITS
  bit         ts_active;
  fields_t    ts;
  bit         mark_pending;
  bit         mark_first;
  bit         mark_sent;
  longint     mark_slot;
  longint     dup_start;
  bit         dup_on;
  longint     read_hit_slot;
  bit         ts_last_valid;
  logic [3:0] ts_last_step;

  // WRITE-DIRECTION STEP, PARTNER RECEIVES
  bit         rs_active;
  fields_t    rs;
  longint     rs_dup;
  longint     write_hit_slot;
  logic [3:0] state_step;
  logic [1:0] state_result;

  // IDLE RUN AFTER OUR NAK
  int run_next_skip;
  int naks_owed;

  // SINK AND FLOW CONTROL CHECK
  logic [15:0] read_count;
  int          fifo_count;
  int          stall_left;
  bit          sent_stop;
  longint      stop_cycle;
  longint      go_cycle;
  bit          stop_seen_once;

  function automatic void trace(input string message);
    if (trace_channel == ch) $display("[%0d] partner %0d: %s", cycle, ch, message);
  endfunction

  function automatic string describe(input fields_t f);
    return $sformatf("kind %0d step %0d position %0d bonds %0d to %0d failed %0d offset %0d skip %0d state %0d/%0d/%0d",
                     f.kind, f.step, f.position, f.old_bond, f.new_bond, f.old_failed, f.offset, f.skip,
                     f.state_stop, f.state_step, f.state_result);
  endfunction

  // RESET
  task automatic reset_state();
    void'($urandom(random_seed * CHANNELS + ch + 1));
    link = LINK_TRAIN;
    tslot = 0;
    rslot = 0;
    for (int j = 0; j < LANES; j++) begin
      generator[j] = prbs_seed(j);
      history[j] = '0;
      last_residue[j] = '0;
      residue_now[j] = '0;
      last_mismatch[j] = 0;
      mismatch_before[j] = 0;
      zero_bits[j] = 0;
      data_slot[j] = 0;
      idle_slots[j] = 0;
    end
    maps_to_identity();
    t4 = '0;
    t4_test = 0;
    t3_type = T3_NONE;
    t3_body = '0;
    t3_broken = 0;
    t3_spoiled = 0;
    t3_fields = '{default: '0};
    rx_phy = '0;
    r1 = '0;
    r2 = '0;
    r3 = '0;
    r4 = '0;
    train_k = 0;
    train_sent = 0;
    train_run = 0;
    train_gap = 0;
    train_accepted = 0;
    accept_slot = 0;
    word_last = '0;
    word_run = 0;
    echo_queue.delete();
    word_now = '0;
    word_left = 0;
    jump_seen = 0;
    jumped_sending = 0;
    for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) list[d][e] = 8'hFF;
    clear_live();
    read_count = '0;
    fifo_count = 0;
    stall_left = 0;
    stop_state = 0;
    stop_delay1 = 0;
    stop_delay2 = 0;
    sent_stop = 0;
    stop_cycle = 0;
    go_cycle = 0;
    stop_seen_once = 0;
    naks_owed = 0;
  endtask

  task automatic clear_live();
    synced = 0;
    tile_stop = 0;
    stopgo_pending = 0;
    answer_pending = 0;
    answer_kind = '0;
    answer_step = '0;
    idle_run_left = 0;
    idle_run_owed = 0;
    tile_lag = 0;
    run_quiet = 0;
    btest_pending = 0;
    btest_offset = '0;
    quiet = 0;
    tx_test_on = 0;
    tx_test_start = 0;
    rx_test_on = 0;
    rx_test_start = 0;
    stop_flits = 0;
    hold_on = 0;
    hold_until = 0;
    watch_slots = 0;
    watch_hold = 0;
    ts_active = 0;
    ts = '{default: '0};
    mark_pending = 0;
    mark_first = 0;
    mark_sent = 0;
    mark_slot = 0;
    dup_start = 0;
    dup_on = 0;
    read_hit_slot = -1;
    ts_last_valid = 0;
    ts_last_step = '0;
    rs_active = 0;
    rs = '{default: '0};
    rs_dup = 0;
    write_hit_slot = -1;
    state_step = '0;
    state_result = RESULT_NONE;
    run_next_skip = -1;
  endtask

  task automatic maps_to_identity();
    for (int p = 0; p < POSITIONS; p++) rx_bond[p] = p;
    for (int j = 0; j < LANES; j++) tx_pos[j] = (j < POSITIONS) ? j : -1;
    publish_maps();
  endtask

  task automatic publish_maps();
    for (int p = 0; p < POSITIONS; p++) partner_rx_bond[ch][p] = rx_bond[p];
    for (int j = 0; j < LANES; j++) if (tx_pos[j] >= 0) partner_tx_bond[ch][tx_pos[j]] = j;
    for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) partner_list[ch][d][e] = list[d][e];
  endtask

  // RECORDS
  function automatic fields_t own_fields(input logic [3:0] kind);
    fields_t f;
    f = '{default: '0};
    f.kind = kind;
    f.state_stop = stop_state;
    f.state_step = state_step;
    f.state_result = state_result;
    return f;
  endfunction

  // Constant payloads carry a count in the command field, so every body differs from the last.
  function automatic body_t next_read_body();
    body_t body;
    int    roll;
    if (read_once[ch]) begin
      read_once[ch] = 0;
      return read_once_body[ch];
    end
    body = random_body();
    roll = int'($urandom() % 256);
    read_count++;
    if (roll < 4) body = {read_count, 224'h0};
    else if (roll < 8) body = {read_count, {224{1'b1}}};
    else if (roll == 8) read_zero_run[ch] = 24;
    if (read_zero_body[ch] > 0) begin
      body = '0;
      read_zero_body[ch]--;
    end else if (read_zero_run[ch] > 0) begin
      body = {read_count, 224'h0};
      read_zero_run[ch]--;
    end else if (read_one_run[ch] > 0) begin
      body = {read_count, {224{1'b1}}};
      read_one_run[ch]--;
    end
    return (body & ~read_force_mask[ch]) | (read_force_value[ch] & read_force_mask[ch]);
  endfunction

  // T3 CHOICE
  task automatic choose_t3();
    t3_type = T3_CONTROL;
    t3_broken = 0;
    t3_spoiled = 0;
    t3_fields = own_fields(KIND_IDLE);
    if (link != LINK_LIVE || (tx_test_on && tslot >= tx_test_start)) begin
      t3_type = T3_NONE;
    end else if (idle_run_left > 0) begin
      t3_fields.skip = 4'(idle_run_left - 1);
      idle_run_left--;
    end else if (answer_pending) begin
      t3_fields = own_fields(answer_kind);
      t3_fields.step = answer_step;
      answer_pending = 0;
      if (stopgo_pending > 0) stopgo_pending--;
    end else if (stopgo_pending > 0) begin
      t3_fields = own_fields(stop_state ? KIND_STOP : KIND_GO);
      stopgo_pending--;
    end else if (idle_run_owed) begin
      t3_fields.skip = 4'd4;
      idle_run_left = 4;
      idle_run_owed = 0;
      if (drop_output_first_idle[ch]) begin
        t3_broken = 1;
        drop_output_first_idle[ch] = 0;
      end
    end else if (partner_lag_report[ch] > 0) begin
      t3_fields = own_fields(stop_state ? KIND_STOP : KIND_GO);
      t3_fields.state_lag = 1;
      partner_lag_report[ch]--;
    end else if (partner_state_report[ch] > 0) begin
      t3_fields = own_fields(stop_state ? KIND_STOP : KIND_GO);
      partner_state_report[ch]--;
    end else if (mark_pending && (dup_on || tslot - data_slot[ts.new_bond] >= PRBS_WAIT)) begin
      t3_fields = own_fields(KIND_MARK);
      t3_fields.step = ts.step;
      t3_fields.position = ts.position;
      t3_fields.old_failed = ts.old_failed;
      t3_fields.old_bond = ts.old_bond;
      t3_fields.new_bond = ts.new_bond;
      t3_fields.offset = 4'(DUP_OFFSET);
      mark_pending = 0;
    end else if (btest_pending) begin
      t3_fields = own_fields(KIND_BTEST);
      t3_fields.offset = btest_offset;
      btest_pending = 0;
    end else if (!synced) begin
      t3_fields = own_fields(KIND_GO);
    end else if (quiet || tile_stop || !read_source_on[ch]) begin
      t3_fields = own_fields(KIND_IDLE);
    end else if (read_zero_slot[ch] > 0) begin
      t3_type = T3_ZERO;
      read_zero_slot[ch]--;
    end else begin
      t3_type = T3_DATA;
      t3_body = next_read_body();
      if (read_corrupt[ch] > 0) begin
        t3_broken = 1;
        read_corrupt[ch]--;
      end
    end
    if (t3_type == T3_CONTROL && t3_fields.kind == drop_output_kind[ch] && drop_output_kind[ch] != 4'd0) begin
      t3_broken = 1;
      drop_output_kind[ch] = 4'd0;
    end
    if (t3_type == T3_CONTROL && t3_fields.kind == KIND_IDLE && drop_output_idles[ch] > 0) begin
      t3_broken = 1;
      drop_output_idles[ch]--;
    end
    if (t3_type == T3_CONTROL && t3_fields.kind == spoil_output_kind[ch] && spoil_output_kind[ch] != 4'd0) begin
      t3_spoiled = 1;
      spoil_output_kind[ch] = 4'd0;
      trace({"spoils its ", describe(t3_fields)});
    end
  endtask

  // T4 BUILD
  task automatic build_t4();
    logic [1:0] pair [LANES];
    tslot++;
    t4_test = 0;
    if (link != LINK_LIVE || (tx_test_on && tslot >= tx_test_start))
      for (int j = 0; j < LANES; j++) data_slot[j] = tslot;
    for (int j = 0; j < LANES; j++) begin
      logic [8:0] next;
      next = prbs_pair(generator[j]);
      generator[j] = next[8:2];
      pair[j] = next[1:0];
    end

    if (link == LINK_TRAIN) begin
      // The first form complements odd slots, the second, after acceptance, slots 2 and 3 of every four.
      for (int j = 0; j < LANES; j++) t4[2*j +: 2] = pair[j] ^ ((train_accepted ? train_k[1] : train_k[0]) ? 2'b11 : 2'b00);
      train_k++;
      train_sent++;
      if (train_accepted && train_sent >= TRAIN_SEND && tslot - accept_slot >= 16) enter_restore();
      return;
    end

    if (link == LINK_RESTORE) begin
      if (word_left == 0) begin
        if (jumped_sending) begin
          enter_live();
        end else if (jump_seen) begin
          word_now = {WORD_JUMPED, 12'h000};
          jumped_sending = 1;
          word_left = WORD_REPEAT;
        end else if (echo_queue.size() > 0) begin
          word_now = echo_queue.pop_front();
          word_left = WORD_REPEAT;
        end else begin
          word_now = {WORD_FILL, 12'h000};
          word_left = WORD_REPEAT;
        end
      end
      if (link == LINK_RESTORE) begin
        for (int j = 0; j < LANES; j++) begin
          t4[2*j]     = word_now[j % 8];
          t4[2*j + 1] = word_now[8 + j % 8];
        end
        if (drop_output_word_slots[ch] > 0 && word_now[15:12] == drop_output_word[ch]) begin
          t4 = ~t4;
          drop_output_word_slots[ch]--;
        end
        if (word_left == 1 && spoil_output_fourth[ch] > 0) begin
          trace($sformatf("sends %h in the fourth slot of word %h", spoil_fourth_word[ch], word_now));
          for (int j = 0; j < LANES; j++) begin
            t4[2*j]     = spoil_fourth_word[ch][j % 8];
            t4[2*j + 1] = spoil_fourth_word[ch][8 + j % 8];
          end
          spoil_output_fourth[ch]--;
        end
        word_left--;
        return;
      end
    end

    // Bond test
    if (tx_test_on && tslot >= tx_test_start) begin
      longint index;
      index = tslot - tx_test_start;
      for (int j = 0; j < LANES; j++) begin
        if (index < 16) t4[2*j +: 2] = 2'b00;
        else if (index < 32) t4[2*j +: 2] = 2'b11;
        else if (index < 48) t4[2*j +: 2] = 2'b00;
        else t4[2*j +: 2] = pair[j];
      end
      t4_test = 1;
      if (index == TEST_SLOTS - 1) begin
        tx_test_on = 0;
        quiet = 0;
        stopgo_pending = 1;
      end
      return;
    end

    begin
      flit_t flit;
      if (t3_type == T3_NONE) begin
        t3_type = T3_CONTROL;
        t3_fields = own_fields(KIND_GO);
        t3_broken = 0;
        t3_spoiled = 0;
      end
      case (t3_type)
        T3_DATA: begin
          flit = data_flit(t3_body);
          read_sent(ch, t3_body, t3_broken, cycle);
          if (t3_broken) begin
            flit[61:60] = ~flit[61:60];
            flit[181:180] = ~flit[181:180];
          end
        end
        T3_ZERO: flit = '0;
        default: begin
          flit = control_flit(make_record(t3_fields));
          control_sent(t3_fields);
          if (t3_broken) begin
            flit[1:0] = ~flit[1:0];
            flit[81:80] = ~flit[81:80];
            flit[161:160] = ~flit[161:160];
          end else if (t3_spoiled) begin
            flit = spoil_control(flit);
          end else if (control_sweep[ch]) begin
            flit[2*control_sweep_position[ch] +: 2] = ~flit[2*control_sweep_position[ch] +: 2];
            control_sweep_position[ch] = (control_sweep_position[ch] + 1) % POSITIONS;
          end
        end
      endcase
      if (ts_active && mark_sent && !dup_on && tslot >= dup_start) begin
        tx_pos[ts.new_bond] = ts.position;
        dup_on = 1;
      end
      for (int j = 0; j < LANES; j++) begin
        t4[2*j +: 2] = (tx_pos[j] >= 0) ? flit[2*tx_pos[j] +: 2] : pair[j];
        if (tx_pos[j] >= 0) data_slot[j] = tslot;
      end
      if (ts_active && read_hit_slot >= 0 && tslot >= read_hit_slot && tslot <= read_hit_slot + read_hit_more[ch])
        t4[2*ts.new_bond +: 2] = ~t4[2*ts.new_bond +: 2];
    end
  endtask

  // Bookkeeping of a link-control flit as it enters the transmit register.
  task automatic control_sent(input fields_t f);
    if (f.kind != KIND_IDLE || f.skip != 4'd0) trace({"sent ", describe(f)});
    if (f.state_stop != sent_stop) begin
      sent_stop = f.state_stop;
      if (f.state_stop) stop_cycle = longint'(cycle);
      else go_cycle = longint'(cycle);
      stop_seen_once = 1;
    end
    case (f.kind)
      KIND_MARK: begin
        mark_slot = tslot;
        mark_sent = 1;
        if (mark_first) begin
          mark_first = 0;
          dup_start = tslot + DUP_OFFSET;
          if (read_guard_armed[ch]) begin
            read_hit_slot = tslot + DUP_OFFSET + QUALIFY_SLOTS + read_guard_hit[ch];
            read_guard_armed[ch] = 0;
          end
        end
      end
      KIND_BTEST: begin
        tx_test_on = 1;
        tx_test_start = tslot + longint'(f.offset);
      end
      KIND_NAK: partner_naks_sent[ch]++;
      default: ;
    endcase
  endtask

  // LINK STATES
  task automatic enter_restore();
    trace("restore");
    link = LINK_RESTORE;
    word_left = 0;
    word_run = 0;
    word_last = 16'hFFFF;
    echo_queue.delete();
    jump_seen = 0;
    jumped_sending = 0;
  endtask

  task automatic enter_live();
    int bonds [POSITIONS];
    trace("live");
    write_cut_open[ch] = 0;
    link = LINK_LIVE;
    clear_live();
    target_bonds(list[0], rx_bond);
    target_bonds(list[1], bonds);
    for (int j = 0; j < LANES; j++) tx_pos[j] = -1;
    for (int p = 0; p < POSITIONS; p++) tx_pos[bonds[p]] = p;
    for (int j = 0; j < LANES; j++) idle_slots[j] = 0;
    publish_maps();
    if (list_change_open[ch] && lists_match(list, list_before[ch])) begin
      maps_target_of(ch, list);
      return;
    end
    for (int d = 0; d < 2; d++)
      for (int e = 0; e < 8; e++)
        if (list[d][e] != step_list[ch][d][e])
          fail($sformatf("channel %0d: restore gave the partner list %0d entry %0d = %h, committed %h",
                         ch, d, e, list[d][e], step_list[ch][d][e]));
    list_change_open[ch] = 0;
    maps_target(ch);
  endtask

  task automatic accept_train();
    trace($sformatf("train accepted in link state %0d", link));
    read_cut_open[ch] = 0;
    partner_trains[ch]++;
    if (!up_test_only[ch]) train_seen(ch, up_stuck0[ch] | up_stuck1[ch] | up_noise[ch]);
    train_run = 0;
    clear_live();
    maps_to_identity();
    maps_identity(ch);
    for (int j = 0; j < LANES; j++) idle_slots[j] = 0;
    if (link != LINK_TRAIN) begin
      link = LINK_TRAIN;
      train_sent = 0;
    end
    train_k = 0;
    train_accepted = 1;
    accept_slot = tslot;
  endtask

  // The watchdog's second stage: the link retrains from the first train form, as after a reset,
  // and the flits in flight in either direction may be lost.
  task automatic watch_retrain();
    trace($sformatf("watchdog retrains after %0d slots without a decoded flit", watch_slots));
    partner_watch_trains[ch]++;
    // A tile held in reset or down in this window sends nothing, so the retrain is expected.
    if (!partner_watch_allowed[ch] && longint'(cycle) - tile_down_cycle[ch] > longint'(watch_slots) + 8)
      fail($sformatf("channel %0d: the partner's watchdog retrained after %0d slots without a decoded flit from the tile", ch, watch_slots));
    reset_cut(ch, 1, 1);
    clear_live();
    maps_to_identity();
    maps_identity(ch);
    for (int j = 0; j < LANES; j++) idle_slots[j] = 0;
    link = LINK_TRAIN;
    train_k = 0;
    train_sent = 0;
    train_run = 0;
    train_gap = 0;
    train_accepted = 0;
  endtask

  // RECEIVE SIDE
  task automatic receive();
    r4 = r3;
    r3 = r2;
    r2 = r1;
    r1 = rx_phy;
    rx_phy = apply_down_faults(ch, toward_partner[ch]);
    if (trace_channel == ch && longint'(cycle) >= trace_slots_from && longint'(cycle) < trace_slots_to)
      $display("[%0d] partner %0d slots rx %h tx %h", cycle, ch, r4, t4);
    process(r4);
  endtask

  task automatic process(input slot_t raw);
    flit_t   flit;
    record_t record;
    int      kind;
    int      train_lanes;
    int      late_lanes;
    int      moving;
    int      read_bond;
    bit      detect;
    lane_mask_t used;
    rslot++;

    if (rs_active && rslot == write_hit_slot) raw[2*rs.new_bond +: 2] = ~raw[2*rs.new_bond +: 2];
    if (spoil_input_kind[ch] != 4'd0 && link == LINK_LIVE && !rs_active) spoil_input(raw);

    // Lane residues
    train_lanes = 0;
    late_lanes = 0;
    for (int j = 0; j < LANES; j++) begin
      logic [1:0] residue;
      logic [8:0] next;
      next = residue_pair(history[j], raw[2*j +: 2]);
      history[j] = next[8:2];
      residue = next[1:0];
      mismatch_before[j] = last_mismatch[j];
      if (residue != 2'b00) last_mismatch[j] = rslot;
      for (int i = 0; i < 2; i++) begin
        zero_bits[j] = raw[2*j + i] ? 0 : zero_bits[j] + 1;
        if (zero_bits[j] >= 7) last_mismatch[j] = rslot;
      end
      if ((residue == 2'b01 || residue == 2'b10) && residue == ~last_residue[j]) train_lanes++;
      if (residue == {last_residue[j][0], ~last_residue[j][1]}) late_lanes++;
      last_residue[j] = residue;
      residue_now[j] = residue;
    end

    // Bond test of the tile's transmitter
    if (rx_test_on && rslot >= rx_test_start) begin
      longint index;
      index = rslot - rx_test_start;
      for (int j = 0; j < LANES; j++) begin
        bit wrong;
        wrong = 0;
        if (index < 16) wrong = index >= 2 && raw[2*j +: 2] != 2'b00;
        else if (index < 32) wrong = index >= 18 && raw[2*j +: 2] != 2'b11;
        else if (index < 48) wrong = index >= 34 && raw[2*j +: 2] != 2'b00;
        else wrong = index >= 56 && residue_now[j] != 2'b00;
        if (wrong && partner_lane_err[ch][j] < 255) partner_lane_err[ch][j]++;
      end
      if (index == TEST_SLOTS - 1) begin
        rx_test_on = 0;
        for (int j = 0; j < LANES; j++) idle_slots[j] = 0;
      end
      return;
    end

    // Receive crossbar with the step in progress
    moving = -1;
    read_bond = -1;
    if (rs_active) begin
      moving = rs.position;
      read_bond = rs.old_bond;
      if (!rs.old_failed) begin
        if (rslot == rs_dup && mismatch_before[rs.new_bond] >= rs_dup - HISTORY_SLOTS) begin
          finish_receive_step(RESULT_NAK);
        end else if (rslot >= rs_dup && rslot < rs_dup + QUALIFY_SLOTS) begin
          if (raw[2*rs.new_bond +: 2] != raw[2*rs.old_bond +: 2]) finish_receive_step(RESULT_NAK);
        end else if (rslot >= rs_dup + QUALIFY_SLOTS && rslot < rs_dup + QUALIFY_SLOTS + GUARD_SLOTS) begin
          if (raw[2*rs.new_bond +: 2] != raw[2*rs.old_bond +: 2]) finish_receive_step(RESULT_NAK);
          else read_bond = rs.new_bond;
        end
      end else if (rslot == rs_dup) begin
        if (mismatch_before[rs.new_bond] >= rs_dup - HISTORY_SLOTS) begin
          finish_receive_step(RESULT_NAK);
        end else begin
          read_bond = rs.new_bond;
          rx_bond[rs.position] = rs.new_bond;
          finish_receive_step(RESULT_ACK);
        end
      end
    end
    for (int p = 0; p < POSITIONS; p++) flit[2*p +: 2] = raw[2*rx_bond[p] +: 2];
    if (moving >= 0) flit[2*moving +: 2] = raw[2*read_bond +: 2];
    if (rs_active && !rs.old_failed && rslot == rs_dup + QUALIFY_SLOTS + GUARD_SLOTS - 1) begin
      rx_bond[rs.position] = rs.new_bond;
      finish_receive_step(RESULT_ACK);
    end
    kind = classify(flit, record);

    // Train detection: either form before acceptance and live, the first form in restore. A run
    // survives three other slots, the residue's gap at a change of form.
    detect = kind == 0 && ((train_lanes >= TRAIN_LANES && !(link == LINK_TRAIN && train_accepted)) ||
                           (late_lanes >= TRAIN_LANES && ((link == LINK_TRAIN && !train_accepted) || link == LINK_LIVE)));
    if (detect) begin
      train_run++;
      train_gap = 0;
    end else if (train_run > 0 && train_gap < 3) begin
      train_gap++;
    end else begin
      train_run = 0;
      train_gap = 0;
    end
    if (train_run >= TRAIN_ACCEPT) begin
      accept_train();
      return;
    end

    if (link == LINK_RESTORE) begin
      receive_word(raw);
      return;
    end
    if (link != LINK_LIVE) return;

    // Watchdog, outside our own bond test
    if (quiet || tx_test_on || btest_pending) begin
      watch_slots = 0;
    end else if (kind != 0) begin
      watch_slots = 0;
      watch_hold = 0;
    end else begin
      watch_slots++;
      if (watch_slots == WATCH_HOLD) begin
        watch_hold = 1;
        partner_watch_holds[ch]++;
        trace("watchdog holds STOP");
      end
      if (watch_slots >= WATCH_HOLD + WATCH_RETRAIN) begin
        watch_retrain();
        return;
      end
    end

    // Idle lanes in mission mode
    used = '0;
    for (int p = 0; p < POSITIONS; p++) used[rx_bond[p]] = 1'b1;
    if (rs_active) begin
      used[rs.old_bond] = 1'b1;
      used[rs.new_bond] = 1'b1;
    end
    for (int j = 0; j < LANES; j++) begin
      if (used[j]) begin
        idle_slots[j] = 0;
      end else begin
        if (idle_slots[j] >= IDLE_SETTLE && residue_now[j] != 2'b00 && partner_lane_err[ch][j] < 255) begin
          partner_lane_err[ch][j]++;
          trace($sformatf("error on idle bond %0d after %0d idle slots", j, idle_slots[j]));
        end
        idle_slots[j]++;
      end
    end

    // IDLE run of the tile after our NAK
    if (run_next_skip >= 0) begin
      fields_t f;
      f = read_record(record);
      if (kind != 2 || f.kind != KIND_IDLE || int'(f.skip) != run_next_skip) begin
        fail($sformatf("channel %0d: the tile's IDLE run after NAK broke at skip %0d", ch, run_next_skip));
        run_next_skip = -1;
      end else begin
        run_next_skip--;
        if (run_next_skip < 0) partner_runs_seen[ch]++;
        if (run_next_skip < 0 && naks_owed > 0) naks_owed--;
      end
    end else if (kind == 2) begin
      fields_t f;
      f = read_record(record);
      if (f.kind == KIND_IDLE && f.skip == 4'd4) run_next_skip = 3;
    end

    case (kind)
      2: handle_record(read_record(record));
      1: receive_data(flit[239:0]);
      default: if (synced) partner_bad[ch]++;
    endcase
  endtask

  // The slot is read through the receive map as it stands, and when it holds the record kind
  // to spoil, the bonds under SPOIL_POSITIONS are inverted before anything else sees them.
  task automatic spoil_input(inout slot_t raw);
    flit_t   flit;
    record_t record;
    fields_t f;
    for (int p = 0; p < POSITIONS; p++) flit[2*p +: 2] = raw[2*rx_bond[p] +: 2];
    if (classify(flit, record) != 2) return;
    f = read_record(record);
    if (f.kind != spoil_input_kind[ch]) return;
    spoil_input_kind[ch] = 4'd0;
    trace({"spoiled on its bonds ", describe(f)});
    if (f.kind == KIND_BTEST) tile_btest(f);
    foreach (SPOIL_POSITIONS[i]) raw[2*rx_bond[SPOIL_POSITIONS[i]] +: 2] = ~raw[2*rx_bond[SPOIL_POSITIONS[i]] +: 2];
  endtask

  // A BTEST of the tile, decoded or spoiled: the tile must have sent state STOP in two flits
  // before it and must hold STOP until its own test has passed.
  task automatic tile_btest(input fields_t f);
    partner_btests_seen[ch]++;
    partner_btest_stops[ch] = stop_flits;
    if (stop_flits < 2 || !f.state_stop)
      fail($sformatf("channel %0d: the tile sent BTEST after %0d flits with state STOP, and state %0d in the BTEST, expected 2 and 1",
                     ch, stop_flits, f.state_stop));
    hold_on = 1;
    hold_until = rslot + longint'(f.offset) + TEST_SLOTS;
  endtask

  task automatic track_stop(input fields_t f);
    if (hold_on && rslot >= hold_until) hold_on = 0;
    if (f.state_stop) begin
      stop_flits++;
    end else begin
      if (hold_on)
        fail($sformatf("channel %0d: the tile sent state GO %0d slots before its bond test ended", ch, hold_until - rslot));
      hold_on = 0;
      stop_flits = 0;
    end
  endtask

  task automatic receive_data(input body_t body);
    longint now;
    now = longint'(cycle);
    write_received(ch, body);
    fifo_count++;
    if (stop_seen_once) begin
      if (sent_stop && now > stop_cycle + 13)
        fail($sformatf("channel %0d: the tile sent a write flit %0d cycles after the partner's STOP", ch, now - stop_cycle));
      else if (!sent_stop && go_cycle > stop_cycle && now < go_cycle + 9 && now > stop_cycle + 13)
        fail($sformatf("channel %0d: the tile sent a write flit before it could see the partner's GO", ch));
    end
  endtask

  task automatic receive_word(input slot_t raw);
    logic [15:0] word;
    for (int i = 0; i < 8; i++) begin
      int low, high;
      low = 0;
      high = 0;
      for (int j = i; j < LANES; j += 8) begin
        low += int'(raw[2*j]);
        high += int'(raw[2*j + 1]);
      end
      word[i] = low >= 9;
      word[8 + i] = high >= 9;
    end
    if (drop_input_word_slots[ch] > 0 && word[15:12] == drop_input_word[ch]) begin
      word = ~word;
      drop_input_word_slots[ch]--;
    end
    if (word == word_last) word_run++;
    else begin
      word_last = word;
      word_run = 1;
    end
    if (word_run != WORD_REPEAT) return;
    partner_words_seen[ch]++;
    trace($sformatf("word %h", word));
    case (word[15:12])
      WORD_LIST: begin
        list[word[11]][word[10:8]] = word[7:0];
        if (echo_queue.size() < 32) echo_queue.push_back({WORD_ECHO, word[11:0]});
      end
      WORD_JUMP: jump_seen = 1;
      default: ;
    endcase
  endtask

  task automatic handle_record(input fields_t f);
    if (f.kind != KIND_IDLE || f.skip != 4'd0) trace({"received ", describe(f)});
    if (drop_input_kind[ch] != 4'd0 && f.kind == drop_input_kind[ch]) begin
      drop_input_kind[ch] = 4'd0;
      partner_dropped_records[ch]++;
      return;
    end
    if (f.kind == KIND_BTEST) tile_btest(f);
    track_stop(f);
    if (!synced && (f.state_step != 4'd0 || f.state_result != RESULT_NONE))
      fail($sformatf("channel %0d: the first link-control flit after train reports step %0d result %0d, expected 0 and none",
                     ch, f.state_step, f.state_result));
    synced = 1;
    if (f.state_result != RESULT_NONE) partner_results_seen[ch]++;
    if (f.state_stop && !tile_stop) partner_stop_seen[ch]++;
    if (f.state_lag && idle_run_left == 0 && !idle_run_owed && (!tile_lag || run_quiet >= 32)) idle_run_owed = 1;
    tile_lag = f.state_lag;
    tile_stop = f.state_stop;
    if (ts_active && f.state_step == ts.step && f.state_result != RESULT_NONE) finish_transmit_step(f.state_result);

    case (f.kind)
      KIND_MARK: receive_mark(f);
      KIND_ACK: if (ts_active && f.step == ts.step) finish_transmit_step(RESULT_ACK);
      KIND_NAK: if (ts_active && f.step == ts.step) finish_transmit_step(RESULT_NAK);
      KIND_REQ: receive_req(f);
      KIND_BTEST: begin
        if (!rx_test_on && !tx_test_on && !btest_pending) begin
          rx_test_on = 1;
          rx_test_start = rslot + longint'(f.offset);
          btest_pending = 1;
          btest_offset = f.offset;
          quiet = 1;
          partner_btests[ch]++;
        end
      end
      default: ;
    endcase
  endtask

  // MARK of a write-direction step: the partner is the receiver.
  task automatic receive_mark(input fields_t f);
    if (rs_active && f.step == rs.step) return;
    if (!rs_active && f.step == state_step && state_result != RESULT_NONE) begin
      answer_pending = 1;
      answer_kind = (state_result == RESULT_ACK) ? KIND_ACK : KIND_NAK;
      answer_step = f.step;
      return;
    end
    if (rs_active) fail($sformatf("channel %0d: MARK of step %0d while step %0d is open", ch, f.step, rs.step));
    if (int'(f.old_bond) >= LANES || int'(f.new_bond) >= LANES || rx_bond[f.position] != int'(f.old_bond)) begin
      fail($sformatf("channel %0d: MARK moves position %0d from bond %0d, which does not carry it", ch, f.position, f.old_bond));
      return;
    end
    for (int p = 0; p < POSITIONS; p++)
      if (rx_bond[p] == int'(f.new_bond)) begin
        fail($sformatf("channel %0d: MARK moves position %0d onto bond %0d, which carries position %0d", ch, f.position, f.new_bond, p));
        return;
      end
    rs = f;
    rs_active = 1;
    rs_dup = rslot + longint'(f.offset);
    write_hit_slot = -1;
    if (write_guard_armed[ch]) begin
      write_hit_slot = rs_dup + QUALIFY_SLOTS + write_guard_hit[ch];
      write_guard_armed[ch] = 0;
    end
    step_start(ch, 0, f);
  endtask

  task automatic finish_receive_step(input logic [1:0] result);
    state_step = rs.step;
    state_result = result;
    answer_pending = 1;
    answer_kind = (result == RESULT_ACK) ? KIND_ACK : KIND_NAK;
    answer_step = rs.step;
    rs_active = 0;
    if (result == RESULT_NAK) naks_owed++;
    step_end(ch, 0, rs.step, result);
    publish_maps();
  endtask

  // REQ of a read-direction step: the partner is the transmitter.
  task automatic receive_req(input fields_t f);
    if (ts_active && f.step == ts.step) return;
    if (!ts_active && ts_last_valid && f.step == ts_last_step) return;
    if (ts_active) begin
      if (dup_on) tx_pos[ts.new_bond] = -1;
      ts_active = 0;
    end
    if (int'(f.old_bond) >= LANES || int'(f.new_bond) >= LANES || tx_pos[f.old_bond] != int'(f.position) || tx_pos[f.new_bond] != -1) begin
      fail($sformatf("channel %0d: REQ moves position %0d from bond %0d to bond %0d, which the transmit map does not allow",
                     ch, f.position, f.old_bond, f.new_bond));
      return;
    end
    ts = f;
    ts_active = 1;
    mark_pending = 1;
    mark_first = 1;
    mark_sent = 0;
    dup_on = 0;
    read_hit_slot = -1;
    step_start(ch, 1, f);
  endtask

  task automatic finish_transmit_step(input logic [1:0] result);
    if (result == RESULT_ACK) begin
      tx_pos[ts.old_bond] = -1;
      tx_pos[ts.new_bond] = ts.position;
    end else begin
      if (dup_on) tx_pos[ts.new_bond] = -1;
      idle_run_owed = 1;
      partner_naks_received[ch]++;
    end
    ts_active = 0;
    mark_pending = 0;
    ts_last_valid = 1;
    ts_last_step = ts.step;
    step_end(ch, 1, ts.step, result);
    publish_maps();
  endtask

  // SINK
  task automatic sink();
    if (sink_stall[ch] > 0) begin
      stall_left = sink_stall[ch];
      sink_stall[ch] = 0;
    end
    if (stall_left > 0) stall_left--;
    else if (sink_random[ch] > 0 && int'($urandom() % 100) < sink_random[ch]) ;
    else if (fifo_count > 0) fifo_count--;
    if (fifo_count > partner_fifo_peak[ch]) partner_fifo_peak[ch] = fifo_count;
    if (fifo_count > FIFO_ENTRIES) begin
      fail($sformatf("channel %0d: the partner's receive FIFO overflowed (%0d flits)", ch, fifo_count));
      fifo_count = FIFO_ENTRIES;
    end
    if (stop_delay2 != stop_state && link == LINK_LIVE) begin
      stop_state = stop_delay2;
      stopgo_pending = 2;
    end
    stop_delay2 = stop_delay1;
    stop_delay1 = fifo_count > 0 || watch_hold;
  endtask

  // CYCLE
  always @(posedge clk) begin
    ch = int'(channel);
    if (partner_reset[ch]) begin
      reset_state();
      toward_tile[ch] <= '0;
      tile_faults_on[ch] <= 0;
    end else begin
      toward_tile[ch] <= t4;
      tile_faults_on[ch] <= t4_test;
      if (ts_active && mark_sent && !mark_pending && tslot - mark_slot >= MARK_TIMEOUT) mark_pending = 1;
      build_t4();
      choose_t3();
      receive();
      sink();
      if (idle_run_left > 0 || idle_run_owed) run_quiet = 0;
      else if (run_quiet < 32) run_quiet++;
    end
    partner_link[ch] = link;
    partner_synced[ch] = synced;
    partner_rx_testing[ch] = rx_test_on;
    partner_tx_testing[ch] = tx_test_on;
    partner_runs_owed[ch] = naks_owed;
  end

endmodule
