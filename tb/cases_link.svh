  // Cases of the link-control rules, each on its own channel after one bring-up.

  // A valid data flit two positions (59 and 80) from the IDLE flit of a step 3 ACK under the
  // complemented CRC.
  localparam body_t NEAR_IDLE_BODY = 240'h0000_000000590600260000010001590600660000000001590600260000000001;

  task automatic link_case(input string name);
    $display("[%0d] link_rules: %s", cycle, name);
  endtask

  task automatic wait_partner_live(input int c, input int limit);
    for (int i = 0; i < limit && !(partner_link[c] == 2 && partner_synced[c]); i++) core_cycles(1);
  endtask

  // One write flit of the given body between the streams' own flits. A stuck bond may spoil it,
  // so it is scored as a flit that may be lost.
  task automatic write_once(input int c, input body_t body);
    body_t mask;
    body_t value;
    int    sent;
    write_on[c] = 0;
    for (int i = 0; i < 100 && fab_wr_valid[c]; i++) core_cycles(1);
    @(negedge core_clk);
    mask = write_force_mask[c];
    value = write_force_value[c];
    sent = writes_sent[c];
    write_force_mask[c] = '1;
    write_force_value[c] = body;
    write_cut_open[c] = 1;
    write_on[c] = 1;
    @(posedge core_clk);
    #(0.1);
    write_on[c] = 0;
    for (int i = 0; i < 100 && writes_sent[c] == sent; i++) core_cycles(1);
    if (writes_sent[c] == sent) fail($sformatf("channel %0d: the flit %h was never taken", c, body));
    @(negedge core_clk);
    write_cut_open[c] = 0;
    write_force_mask[c] = mask;
    write_force_value[c] = value;
    write_on[c] = 1;
  endtask

  // One read flit of the given body, which the tile must drop.
  task automatic read_once_dropped(input int c, input body_t body);
    bit marked;
    read_once_body[c] = body;
    read_once[c] = 1;
    marked = 0;
    for (int i = 0; i < 100 && !marked; i++) begin
      core_cycles(1);
      for (int k = 0; k < read_expect[c].size() && !marked; k++)
        if (read_expect[c][k].body == body) begin
          read_expect[c][k].drop = 1;
          marked = 1;
        end
    end
    if (!marked) fail($sformatf("channel %0d: the read flit %h was never sent", c, body));
  endtask

  // Read latency of the flits that leave fab_rd in the next cycles.
  task automatic read_latency(input int cycles, output int worst);
    read_latency_worst = 0;
    latency_on = 1;
    core_cycles(cycles);
    latency_on = 0;
    worst = read_latency_worst;
  endtask

  // IDLE RUN MONITOR
  // Reads both directions of one channel on the bonds, through the partner's maps, while
  // run_watch_on is set. Every IDLE run of the tile must be skip 4, 3, 2, 1, 0 back to back. Each
  // NAK of the partner owes a run, and so does each lag report that follows a link-control flit
  // without one; a run may start only while one is owed. An IDLE with skip 0 outside a run is the
  // tile's filler. A lag report that follows one with a lag (a repeat) owes a run only when it
  // comes 32 slots or more after the tile's last run ended, and none while a run is owed or under
  // way (section Freeze and replay). The tile counts those slots at its own pipeline stages, a
  // few cycles from the bonds, so the watch judges a repeat only when it reaches the bonds fewer
  // than RUN_NEAR or at least RUN_FAR slots after the last run's skip 0 left them, and fails on
  // one in between. Until the watch has seen a run, it counts from its own start.
  localparam int RUN_NEAR = 20;
  localparam int RUN_FAR  = 44;
  bit     run_watch_on;
  int     run_watch_channel;
  int     run_watch_due;            // skip of the next flit of the run under way, -1 for none
  string  run_watch_skips;          // skips of the run under way so far
  int     run_watch_runs;
  int     run_watch_owed;
  int     run_watch_naks;
  int     run_watch_lag_reports;
  bit     run_watch_lag;            // lag reported by the partner's last link-control flit
  longint run_watch_lag_cycle;
  int     run_watch_leads [$];      // slots from the last lag report to each NAK, -1 for none
  longint run_watch_end_cycle;      // cycle of the last run's skip 0 on the bonds
  int     run_watch_repeats_none;   // repeated lag reports that owe no run
  int     run_watch_repeats_run;    // repeated lag reports that owe a run

  function automatic int bond_record(input slot_t s, input int bond [POSITIONS], output fields_t f);
    flit_t   flit;
    record_t record;
    int      kind;
    for (int p = 0; p < POSITIONS; p++) flit[2*p +: 2] = s[2*bond[p] +: 2];
    kind = classify(flit, record);
    f = read_record(record);
    return kind;
  endfunction

  function automatic string slot_name(input int kind, input fields_t f);
    if (kind == 1) return "a data flit";
    if (kind == 0) return "a bad slot";
    case (f.kind)
      KIND_IDLE:  return $sformatf("skip %0d", f.skip);
      KIND_MARK:  return "MARK";
      KIND_ACK:   return "ACK";
      KIND_NAK:   return "NAK";
      KIND_REQ:   return "REQ";
      KIND_STOP:  return "STOP";
      KIND_GO:    return "GO";
      default:    return "BTEST";
    endcase
  endfunction

  always @(negedge core_clk) begin
    if (run_watch_on) begin
      int      c;
      int      kind;
      bit      idle;
      fields_t f;
      c = run_watch_channel;

      // Partner to tile. A NAK that reports a lag owes one run, which counts for both.
      kind = bond_record(toward_tile[c], partner_tx_bond[c], f);
      if (kind == 2) begin
        if (f.kind == KIND_NAK) begin
          run_watch_naks++;
          run_watch_owed++;
          run_watch_leads.push_back(run_watch_lag_cycle < 0 ? -1 : int'(longint'(cycle) - run_watch_lag_cycle));
          run_watch_lag_cycle = -1;
        end else if (f.state_lag && !run_watch_lag) begin
          run_watch_lag_reports++;
          run_watch_owed++;
          run_watch_lag_cycle = longint'(cycle);
        end else if (f.state_lag) begin
          longint gap;
          gap = longint'(cycle) - run_watch_end_cycle;
          if (run_watch_due >= 0 || run_watch_owed > 0 || gap < RUN_NEAR) begin
            run_watch_repeats_none++;
          end else if (gap >= RUN_FAR) begin
            run_watch_repeats_run++;
            run_watch_owed++;
          end else begin
            fail($sformatf("channel %0d: a repeated lag report of the partner %0d slots after the tile's last IDLE run, which the IDLE run watch cannot judge", c, gap));
          end
        end
        run_watch_lag = f.state_lag;
      end

      // Tile to partner. After a break the monitor follows the broken run to its end, so that
      // one fault gives one message; an IDLE with skip 4 always starts a run.
      kind = bond_record(toward_partner[c], partner_rx_bond[c], f);
      idle = kind == 2 && f.kind == KIND_IDLE;
      if (run_watch_due >= 0 && idle && int'(f.skip) == run_watch_due) begin
        run_watch_skips = $sformatf("%s, %0d", run_watch_skips, f.skip);
        run_watch_due--;
        if (run_watch_due < 0) run_watch_end_cycle = longint'(cycle);
      end else begin
        if (run_watch_due >= 0)
          fail($sformatf("channel %0d: IDLE run %0d of the tile reads skip %s, then %s where skip %0d was due",
                         c, run_watch_runs, run_watch_skips, slot_name(kind, f), run_watch_due));
        else if (idle && f.skip != 4'd0 && f.skip != 4'd4)
          fail($sformatf("channel %0d: IDLE with skip %0d from the tile outside a run", c, f.skip));
        if (idle && f.skip == 4'd4) begin
          run_watch_runs++;
          if (run_watch_owed == 0)
            fail($sformatf("channel %0d: IDLE run %0d of the tile, which no NAK or lag report asked for", c, run_watch_runs));
          else
            run_watch_owed--;
        end
        run_watch_skips = $sformatf("%0d", f.skip);
        run_watch_due = idle ? int'(f.skip) - 1 : -1;
      end
    end
  end

  task automatic run_watch_begin(input int c);
    @(negedge core_clk);
    run_watch_channel = c;
    run_watch_due = -1;
    run_watch_skips = "";
    run_watch_runs = 0;
    run_watch_owed = 0;
    run_watch_naks = 0;
    run_watch_lag_reports = 0;
    run_watch_lag = 0;
    run_watch_lag_cycle = -1;
    run_watch_leads.delete();
    run_watch_end_cycle = longint'(cycle);
    run_watch_repeats_none = 0;
    run_watch_repeats_run = 0;
    run_watch_on = 1;
  endtask

  task automatic run_watch_end();
    @(negedge core_clk);
    run_watch_on = 0;
    if (run_watch_due >= 0)
      fail($sformatf("channel %0d: IDLE run %0d of the tile still under way at the end of the watch", run_watch_channel, run_watch_runs));
    if (run_watch_owed != 0)
      fail($sformatf("channel %0d: %0d of %0d NAKs and lag reports of the partner got no IDLE run of their own (%0d runs)",
                     run_watch_channel, run_watch_owed, run_watch_naks + run_watch_lag_reports, run_watch_runs));
  endtask

  // DATA FLIT NEAR A LINK-CONTROL FLIT
  task automatic case_data_near_control(input int c);
    int results;
    int bad;
    link_case("data_flit_read_as_link_control");
    down_stuck0[c][80] = 1;
    up_stuck0[c][80] = 1;
    write_force_mask[c][161:160] = 2'b11;
    write_force_value[c][161:160] = 2'b00;
    read_force_mask[c][161:160] = 2'b11;
    read_force_value[c][161:160] = 2'b00;
    channel_traffic(8'(1 << c), 1);
    core_cycles(60);
    tile_write(c, T_CRC_ERR, 32'h0);

    // Write direction: the partner must deliver the flit or drop it as bad
    results = partner_results_seen[c];
    bad = partner_bad[c];
    write_once(c, NEAR_IDLE_BODY);
    core_cycles(30);
    if (partner_results_seen[c] != results)
      fail($sformatf("channel %0d: the partner decoded a data flit spoiled by stuck bond 80 as link control", c));
    else if (partner_bad[c] != bad + 1)
      fail($sformatf("channel %0d: the partner counted %0d bad slots for the spoiled data flit, expected 1", c, partner_bad[c] - bad));

    // Read direction: the tile must count the flit in CRC_ERR
    read_once_dropped(c, NEAR_IDLE_BODY);
    core_cycles(30);
    tile_expect(c, T_CRC_ERR, 32'h1, "CRC_ERR after a read data flit spoiled by stuck bond 80");

    // The partner's receiver reports a lag once: the tile must send an IDLE run
    link_case("lag reported by the partner");
    results = partner_runs_seen[c];
    partner_lag_report[c] = 1;
    core_cycles(40);
    if (partner_runs_seen[c] != results + 1)
      fail($sformatf("channel %0d: %0d IDLE runs of the tile after one lag report of the partner, expected 1",
                     c, partner_runs_seen[c] - results));

    channel_traffic(8'(1 << c), 0);
    core_cycles(40);
    down_stuck0[c] = '0;
    up_stuck0[c] = '0;
    partner_bad[c] = 0;
  endtask

  // LOST STOP
  task automatic case_lost_stop(input int c);
    int received;
    link_case("lost_stop_overflows_fifo");
    channel_traffic(8'(1 << c), 1);
    core_cycles(40);
    drop_input_kind[c] = KIND_STOP;
    read_hold[c] = 150;
    core_cycles(160);
    if (drop_input_kind[c] != 4'd0) fail($sformatf("channel %0d: no STOP of the tile was lost", c));
    received = reads_received[c];
    core_cycles(60);
    if (reads_received[c] - received < 40) fail($sformatf("channel %0d: the read stream did not recover after the hold", c));
  endtask

  // LAG LEFT BY A LOST IDLE
  // Every try of the step is upset in its guard window, and the first IDLE of the run after the
  // last NAK is lost. The tile must report the lag until an IDLE run takes it back.
  task automatic case_lost_idle(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    int          naks;
    int          worst;
    logic [31:0] data;
    link_case("lost_idle_leaves_lag");
    channel_traffic(8'(1 << c), 1);
    core_cycles(40);
    naks = partner_naks_received[c];
    read_guard_hit[c] = 3;
    read_guard_armed[c] = 1;
    commit_lists(8'(1 << c), tx, rx);
    for (int i = 0; i < 4000 && partner_naks_received[c] - naks < 4; i++) begin
      core_cycles(1);
      if (!read_guard_armed[c] && partner_naks_received[c] - naks < 3) read_guard_armed[c] = 1;
      if (partner_naks_received[c] - naks == 3 && !drop_output_first_idle[c]) begin
        drop_output_first_idle[c] = 1;
        read_guard_armed[c] = 1;
      end
    end
    read_guard_armed[c] = 0;
    core_cycles(20);
    if (partner_naks_received[c] - naks != 4)
      fail($sformatf("channel %0d: %0d NAKs for a step upset on every try, expected 4", c, partner_naks_received[c] - naks));
    if (drop_output_first_idle[c]) fail($sformatf("channel %0d: no IDLE of the last run was lost", c));
    tile_read(c, T_STATUS, data);
    if (data[13:12] != 2'd2) fail($sformatf("channel %0d: STATUS %h, the step upset on every try is not reported failed", c, data));
    core_cycles(150);
    read_latency(100, worst);
    if (worst > 6) fail($sformatf("channel %0d: read latency %0d cycles after the lost IDLE, limit 6", c, worst));
    channel_traffic(8'(1 << c), 0);
  endtask

  // FREEZE WHILE LAGGED
  // The first try is upset and the first IDLE of its run is lost. The retry's MARK, decoded
  // while lagged, must be answered NAK at once, and the next try must pass.
  task automatic case_freeze_lagged(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    int naks;
    int worst;
    link_case("freeze_while_lagged");
    channel_traffic(8'(1 << c), 1);
    core_cycles(40);
    naks = partner_naks_received[c];
    read_guard_hit[c] = 3;
    read_guard_armed[c] = 1;
    drop_output_first_idle[c] = 1;
    commit_lists(8'(1 << c), tx, rx);
    wait_target(8'(1 << c), 3000);
    if (partner_naks_received[c] - naks != 2)
      fail($sformatf("channel %0d: %0d NAKs, expected 2: the upset try and the MARK decoded while lagged", c, partner_naks_received[c] - naks));
    if (drop_output_first_idle[c]) fail($sformatf("channel %0d: no IDLE of the run was lost", c));
    read_latency(100, worst);
    if (worst > 6) fail($sformatf("channel %0d: read latency %0d cycles after the steps, limit 6", c, worst));
    channel_traffic(8'(1 << c), 0);
  endtask

  // PARTNER RESET WITH A SPOILED RESTORE WORD
  task automatic case_restore_word(input int c, input bit jumped, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    int received;
    int sent;
    link_case(jumped ? "lost_jumped" : "lost_jump");
    relink(8'(1 << c), tx, rx);
    channel_traffic(8'(1 << c), 1);
    core_cycles(40);
    if (jumped) begin
      drop_output_word[c] = WORD_JUMPED;
      drop_output_word_slots[c] = WORD_REPEAT;
    end else begin
      drop_input_word[c] = WORD_JUMP;
      drop_input_word_slots[c] = WORD_REPEAT;
    end
    partner_reset_pulse(c, 12);
    wait_partner_live(c, 1500);
    wait_live(8'(1 << c));
    if (drop_output_word_slots[c] != 0 || drop_input_word_slots[c] != 0)
      fail($sformatf("channel %0d: the %s word was never spoiled", c, jumped ? "JUMPED" : "JUMP"));
    check_selects(c, 15);
    received = reads_received[c];
    sent = writes_received[c];
    core_cycles(100);
    if (reads_received[c] - received < 60 || writes_received[c] - sent < 60)
      fail($sformatf("channel %0d: traffic did not resume after the partner reset", c));
    channel_traffic(8'(1 << c), 0);
  endtask

  // TRAIN TAIL AND TRAIN EARLY IN RESTORE
  task automatic case_train_forms(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    int     trains;
    int     words;
    longint start;
    link_case("train_tail_accepted_in_restore");
    relink(8'(1 << c), tx, rx);
    channel_traffic(8'(1 << c), 1);
    core_cycles(40);
    partner_reset_pulse(c, 12);
    wait_partner_live(c, 1500);
    wait_live(8'(1 << c));
    check_selects(c, 15);
    core_cycles(60);

    // A second partner reset once the tile is in restore: the tile must accept the new train
    // at once. Each end then needs 32 train slots, 4 more before the residue shows and 8 of
    // registers on the way, and up to 3 at the change of form: 2 x 44 + 3 = 91, and 110 with margin.
    link_case("train early in restore");
    partner_reset_pulse(c, 12);
    words = partner_words_seen[c];
    for (int i = 0; i < 600 && partner_words_seen[c] == words; i++) core_cycles(1);
    if (partner_words_seen[c] == words) fail($sformatf("channel %0d: the partner saw no restore word of the tile", c));
    trains = partner_trains[c];
    partner_reset_pulse(c, 4);
    start = longint'(cycle);
    for (int i = 0; i < 400 && partner_trains[c] == trains; i++) core_cycles(1);
    if (partner_trains[c] == trains)
      fail($sformatf("channel %0d: the partner never accepted the tile's train after its reset in restore", c));
    else if (longint'(cycle) - start > 110)
      fail($sformatf("channel %0d: the partner accepted the tile's train %0d cycles after its reset in the tile's restore, limit 110",
                     c, longint'(cycle) - start));
    else
      $display("[%0d] link_rules: the partner accepted the tile's train %0d cycles after its reset in the tile's restore",
               cycle, longint'(cycle) - start);
    wait_partner_live(c, 1500);
    wait_live(8'(1 << c));
    check_selects(c, 15);
    channel_traffic(8'(1 << c), 0);
  endtask

  // COMMIT DURING RESTORE
  // The tile is taken down and up again with the write direction repaired around bond 1. Entry 1
  // of TX_LIST is written and committed while the tile sends its LIST words. Restore must finish
  // on the lists that it began with, and steps must then take the maps to the new ones.
  task automatic case_commit_restore(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    logic [7:0] tx_new [8];
    logic [7:0] rx_new [8];
    int         words;
    link_case("commit_during_restore");
    relink(8'(1 << c), tx, rx);
    tile_write(c, T_CTRL, 32'h0);
    core_cycles(8);
    link_enabled[c] = 0;
    core_cycles(40);
    words = partner_words_seen[c];
    link_enabled[c] = 1;
    tile_write(c, T_CTRL, 32'h1);
    for (int i = 0; i < 600 && partner_words_seen[c] == words; i++) core_cycles(1);
    for (int e = 0; e < 8; e++) begin
      tx_new[e] = tx[c][e];
      rx_new[e] = rx[c][e];
    end
    tx_new[1] = 8'd126;
    commit_during_restore(c, tx_new, rx_new);
    tile_write(c, T_TX_LIST + 1, 32'd126);
    if (partner_link[c] == 2) fail($sformatf("channel %0d: the list write came after restore", c));
    tile_write(c, T_COMMIT, 32'h1);
    wait_partner_live(c, 1500);
    wait_live(8'(1 << c));
    partner_bad[c] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
    wait_target(8'(1 << c), 3000);
    check_selects(c, 14);
  endtask

  // BOND TEST WITH A LOST BTEST
  // Channel ours loses our BTEST on its bonds to the partner, channel answer the partner's BTEST
  // on its bonds to the tile, while both read streams run with fab_rd_ready toggling. Neither
  // receive direction is tested, and the partner holds its read stream on our STOP.
  task automatic case_btest_lost(input int ours, input int answer);
    logic [7:0]  mask;
    logic [31:0] data;
    int          trains [CHANNELS];
    int          decoded [CHANNELS];
    int          seen [CHANNELS];
    int          holds [CHANNELS];
    int          received;
    link_case("btest_lost");
    mask = 8'((1 << ours) | (1 << answer));
    channel_traffic(mask, 1);
    for (int c = 0; c < CHANNELS; c++) begin
      trains[c] = partner_trains[c];
      decoded[c] = partner_btests[c];
      seen[c] = partner_btests_seen[c];
      holds[c] = partner_watch_holds[c];
      if (!mask[c]) continue;
      read_ready_mode[c] = 1;
      read_ready_pct[c] = 50;
    end
    core_cycles(100);
    clear_tile_events(mask);
    spoil_input_kind[ours] = KIND_BTEST;
    spoil_output_kind[answer] = KIND_BTEST;
    apb_write(TOP_BTEST_START, {24'h0, mask});
    core_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      tile_read(c, T_STATUS, data);
      if (!data[6] || !data[4]) fail($sformatf("channel %0d: STATUS %h during the bond test, expected the test running and the read stream stopped", c, data));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      wait_btest_done(c, data);
      if (data != btest_after(0)) fail($sformatf("channel %0d: BTEST reads %h after a test whose BTEST was lost, expected %h", c, data, btest_after(0)));
    end
    if (spoil_input_kind[ours] != 4'd0) fail($sformatf("channel %0d: our BTEST was never spoiled", ours));
    if (spoil_output_kind[answer] != 4'd0) fail($sformatf("channel %0d: the partner's BTEST was never spoiled", answer));
    if (partner_btests[ours] != decoded[ours]) fail($sformatf("channel %0d: the partner decoded the spoiled BTEST", ours));
    if (partner_btests[answer] != decoded[answer] + 1) fail($sformatf("channel %0d: the partner did not answer our BTEST", answer));
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      if (partner_btests_seen[c] != seen[c] + 1) fail($sformatf("channel %0d: the partner saw %0d BTEST slots, expected 1", c, partner_btests_seen[c] - seen[c]));
      if (partner_trains[c] != trains[c]) fail($sformatf("channel %0d: the link retrained in a bond test with a lost BTEST", c));
      if (partner_watch_holds[c] != holds[c])
        fail($sformatf("channel %0d: the partner's watchdog held STOP in a bond test with a lost BTEST", c));
      tile_expect(c, T_EVENT, 32'h0, "EVENT after a bond test with a lost BTEST");
      tile_expect(c, T_CRC_ERR, 32'h0, "CRC_ERR after a bond test with a lost BTEST");
      check_lane_counts(c, 0, 3, '0);
      check_lane_counts(c, 132, 135, '0);
      $display("[%0d] link_rules: channel %0d sent %0d flits with state STOP before its BTEST", cycle, c, partner_btest_stops[c]);
    end
    for (int j = 0; j < LANES; j++) if (partner_lane_err[answer][j] != 0)
      fail($sformatf("channel %0d: the partner counted errors on bond %0d in its test of our clean transmitter", answer, j));

    // The partner cannot tell our unannounced test pattern from bad slots, so it counts them.
    partner_bad[ours] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[ours][j] = 0;
    received = reads_received[ours] + reads_received[answer];
    core_cycles(200);
    if (reads_received[ours] + reads_received[answer] - received < 100)
      fail("the read streams did not resume after the bond test with a lost BTEST");

    // The next test is whole again
    link_case("bond test after a lost BTEST");
    bond_test_round(mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      tile_expect(c, T_EVENT, 32'h0, "EVENT after a clean bond test");
      read_ready_mode[c] = 0;
    end
    channel_traffic(mask, 0);
    drain();
  endtask

  // LINK CONTROL LOST WITH NO STEP IN PROGRESS
  // Bonds 10 and 46 toward the tile, under record copies 0 and 1, stick at 1 and are on no list.
  // The tile must see that no link control gets through, retrain, name both bonds in LANE_ERR,
  // and recover once software has committed them.
  task automatic case_link_lost(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    lane_mask_t  failed;
    logic [7:0]  mask;
    logic [31:0] data;
    int          trains;
    int          received;
    int          sent;
    longint      start;
    longint      retrained;
    bit          seen;
    link_case("link_control_lost");
    mask = 8'(1 << c);
    failed = '0;
    failed[10] = 1;
    failed[46] = 1;
    if (!control_lost(c, failed)) fail($sformatf("channel %0d: the model expects link control to survive bonds 10 and 46", c));
    clear_tile_events(mask);
    for (int j = 0; j < LANES; j++) tile_write(c, j, 32'h0);
    train_failed[c] = '0;
    trains = partner_trains[c];
    @(negedge core_clk);
    start = longint'(cycle);
    up_stuck1[c] = failed;

    // Our train reaches the partner at least 1,024 + 128 + 32 slots after the last decoded flit
    for (int i = 0; i < 1500 && partner_trains[c] == trains; i++) core_cycles(1);
    retrained = longint'(cycle) - start;
    if (partner_trains[c] == trains)
      fail($sformatf("channel %0d: the tile never retrained after its link control was lost", c));
    else if (retrained < 1174 || retrained > 1264)
      fail($sformatf("channel %0d: the partner accepted our train %0d cycles after link control was lost, expected 1174 to 1264", c, retrained));
    else
      $display("[%0d] link_rules: the partner accepted our train %0d cycles after link control was lost", cycle, retrained);
    tile_read(c, T_EVENT, data);
    if (!data[2]) fail($sformatf("channel %0d: EVENT %h after link control was lost, expected bit 2", c, data));
    tile_read(c, T_STATUS, data);
    if (data[1:0] == 2'd3) fail($sformatf("channel %0d: STATUS %h live during the retrain", c, data));
    wait_live(mask);
    trains = partner_trains[c];
    start = longint'(cycle);

    // LANE_ERR names exactly the failed bonds
    check_lane_counts(c, 0, LANES - 1, train_failed[c]);
    if (train_failed[c] != failed) fail($sformatf("channel %0d: the model saw failed bonds %h in train", c, train_failed[c]));

    // Live again on the same maps, the tile still decodes nothing and must retrain again
    for (int i = 0; i < 1500 && partner_trains[c] == trains; i++) core_cycles(1);
    if (partner_trains[c] == trains)
      fail($sformatf("channel %0d: live again with link control lost, the tile did not retrain in %0d cycles", c, longint'(cycle) - start));

    // Software commits the counted bonds, whatever state the loop of retrains is in
    rx[c][0] = 8'd10;
    rx[c][1] = 8'd46;
    commit_any_state(c);
    commit_lists(mask, tx, rx);
    seen = 0;
    for (int i = 0; i < 4000 && !seen; i++) begin
      core_cycles(1);
      seen = !list_change_open[c] && partner_link[c] == 2 && partner_synced[c];
    end
    if (!seen) fail($sformatf("channel %0d: the link never came up on the committed lists", c));
    wait_live(mask);
    wait_target(mask, 2000);
    check_selects(c, 0);

    // The partner took our trains as bad slots and as errors on its idle bonds
    partner_bad[c] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;

    // Traffic with no loss and no further retrain
    trains = partner_trains[c];
    clear_tile_events(mask);
    received = reads_received[c];
    sent = writes_received[c];
    channel_traffic(mask, 1);
    core_cycles(400);
    if (reads_received[c] - received < 300 || writes_received[c] - sent < 300)
      fail($sformatf("channel %0d: traffic did not resume after the lists were committed", c));
    if (partner_trains[c] != trains) fail($sformatf("channel %0d: the link retrained on the committed lists", c));
    tile_read(c, T_EVENT, data);
    if (data[2:0] != 3'b000) fail($sformatf("channel %0d: EVENT %h on the committed lists", c, data));
    channel_traffic(mask, 0);
    drain();
    up_stuck1[c] = '0;
  endtask

  // WRITE-DIRECTION LINK CONTROL LOST
  // Bonds toward the partner under record copies 0 and 1 stick at 1 and are on no list, with no
  // step in progress. Our tile still decodes the partner, so only the partner's watchdog can see
  // the fault: it must retrain, our live tile must take its train, and once software has listed
  // the bonds, steps without answer and the retrain that follows must bring both ends to the
  // target maps. The bench lists the stuck bonds itself, because the partner's train counts have
  // no path to software here.
  task automatic case_write_control_lost(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    lane_mask_t  failed;
    logic [7:0]  mask;
    logic [31:0] data;
    int          first;
    int          second;
    int          watched;
    int          trains;
    int          received;
    longint      start;
    longint      retrained;
    bit          seen;
    link_case("write_control_lost");
    mask = 8'(1 << c);
    first = step_map[c][0][10];
    second = step_map[c][0][46];
    failed = '0;
    failed[first] = 1;
    failed[second] = 1;
    clear_tile_events(mask);
    watched = partner_watch_trains[c];
    trains = partner_trains[c];
    partner_watch_allowed[c] = 1;
    @(negedge core_clk);
    start = longint'(cycle);
    down_stuck1[c] = failed;

    // The partner retrains 1,024 + 128 slots after the last flit that it decoded
    for (int i = 0; i < 1500 && partner_watch_trains[c] == watched; i++) core_cycles(1);
    retrained = longint'(cycle) - start;
    if (partner_watch_trains[c] == watched)
      fail($sformatf("channel %0d: the partner never retrained with link control toward it lost", c));
    else if (retrained < 1152 || retrained > 1172)
      fail($sformatf("channel %0d: the partner's watchdog retrained %0d cycles after link control was lost, expected 1152 to 1172", c, retrained));
    else
      $display("[%0d] link_rules: the partner's watchdog retrained %0d cycles after link control toward it was lost", cycle, retrained);
    if (partner_watch_holds[c] == 0) fail($sformatf("channel %0d: the partner's watchdog retrained without holding STOP first", c));

    // Our live tile takes the partner's train and is live again
    for (int i = 0; i < 300 && partner_trains[c] == trains; i++) core_cycles(1);
    if (partner_trains[c] == trains) fail($sformatf("channel %0d: the tile never answered the partner's train", c));
    wait_partner_live(c, 1500);
    wait_live(mask);
    $display("[%0d] link_rules: the tile is live again after the partner's train", cycle);

    // Software lists both bonds; steps get no answer, and a retrain applies the lists
    tx[c][0] = 8'(first);
    tx[c][1] = 8'(second);
    commit_any_state(c);
    commit_lists(mask, tx, rx);
    seen = 0;
    for (int i = 0; i < 5000 && !seen; i++) begin
      core_cycles(1);
      seen = !list_change_open[c] && partner_link[c] == 2 && partner_synced[c];
    end
    if (!seen) fail($sformatf("channel %0d: the link never came up on the committed transmit list", c));
    $display("[%0d] link_rules: live on the committed transmit list after %0d trains since the fault, %0d of them from the partner's watchdog",
             cycle, partner_trains[c] - trains, partner_watch_trains[c] - watched);
    wait_live(mask);
    wait_target(mask, 2000);
    check_selects(c, 0);
    partner_watch_allowed[c] = 0;
    partner_bad[c] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;

    // Write traffic with no loss and no further retrain
    trains = partner_trains[c];
    watched = partner_watch_trains[c];
    clear_tile_events(mask);
    received = writes_received[c];
    channel_traffic(mask, 1);
    core_cycles(400);
    if (writes_received[c] - received < 300)
      fail($sformatf("channel %0d: write traffic did not resume on the committed transmit list", c));
    if (partner_trains[c] != trains || partner_watch_trains[c] != watched)
      fail($sformatf("channel %0d: the link retrained on the committed transmit list", c));
    tile_read(c, T_EVENT, data);
    if (data[2:0] != 3'b000) fail($sformatf("channel %0d: EVENT %h on the committed transmit list", c, data));
    channel_traffic(mask, 0);
    drain();

    // Only the listed bonds, idle and still stuck, count at the partner
    for (int j = 0; j < LANES; j++)
      if (failed[j] != (partner_lane_err[c][j] != 0))
        fail($sformatf("channel %0d: the partner counted %0d errors on bond %0d, %s", c, partner_lane_err[c][j], j,
                       failed[j] ? "which is stuck" : "which is good"));
    down_stuck1[c] = '0;
    core_cycles(40);
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
  endtask

  // ONE FAILED READ DATA BOND
  // The bond under position 80 sticks at 0 while every read body carries 1 in both bits there, so
  // every read data flit is bad and link control is untouched. The tile must hold STOP after
  // 1,024 slots, the partner's IDLE must end the hold, and the link must never retrain. In the
  // second hold the partner's first 60 IDLE flits are broken, which keeps STOP long enough for
  // STATUS to show it and still ends the hold within the 128 slots of the second stage.
  localparam int HOLD_IDLES_BROKEN = 60;

  task automatic case_data_bond_failed(input int c);
    logic [7:0]  mask;
    logic [31:0] data;
    logic [31:0] lanes_before [$];
    int          sample [$];
    int          bond;
    int          trains;
    int          stops;
    int          sent;
    int          received;
    int          dropped;
    int          polls;
    longint      start;
    longint      first_stop;
    bit          held;
    link_case("read_data_bond_failed");
    mask = 8'(1 << c);
    bond = step_map[c][1][80];
    sample = '{0, 1, 2, 3, bond - 2, bond - 1, bond, bond + 1, bond + 2, 132, 133, 134, 135};
    foreach (sample[i]) begin
      tile_read(c, sample[i], data);
      lanes_before.push_back(data);
    end
    read_force_mask[c][161:160] = 2'b11;
    read_force_value[c][161:160] = 2'b11;
    channel_traffic(mask, 1);
    core_cycles(100);
    read_source_on[c] = 0;
    core_cycles(40);
    clear_tile_events(mask);
    trains = partner_trains[c];
    stops = partner_stop_seen[c];
    sent = reads_sent[c];
    received = reads_received[c];
    @(negedge core_clk);
    up_stuck0[c][bond] = 1;
    read_source_on[c] = 1;
    start = longint'(cycle);

    // First stage near 1,024 slots, seen on the bonds by the partner
    for (int i = 0; i < 1400 && partner_stop_seen[c] == stops; i++) core_cycles(1);
    first_stop = longint'(cycle) - start;
    if (partner_stop_seen[c] == stops)
      fail($sformatf("channel %0d: the tile never sent STOP under a read stream of bad slots", c));
    else if (first_stop < 1024 || first_stop > 1064)
      fail($sformatf("channel %0d: the tile's first STOP reached the partner %0d cycles after the bond failed, expected 1024 to 1064", c, first_stop));
    else
      $display("[%0d] link_rules: the tile held STOP %0d cycles after the read data bond failed", cycle, first_stop);

    // Second hold, lengthened by the broken IDLE flits, seen in STATUS bit 4
    core_cycles(100);
    drop_output_idles[c] = HOLD_IDLES_BROKEN;
    held = 0;
    polls = 0;
    for (int i = 0; i < 1400 && !held; i++) begin
      tile_read(c, T_STATUS, data);
      polls++;
      held = data[4];
      if (data[1:0] != 2'd3) fail($sformatf("channel %0d: STATUS %h, the link left live under one failed read data bond", c, data));
    end
    if (!held) fail($sformatf("channel %0d: STATUS bit 4 never read 1 in the watchdog's first stage (%0d reads)", c, polls));

    // No retrain over more than 3,000 slots
    while (longint'(cycle) - start < 3300) begin
      tile_read(c, T_STATUS, data);
      if (data[1:0] != 2'd3) fail($sformatf("channel %0d: STATUS %h, the link left live under one failed read data bond", c, data));
      core_cycles(40);
    end
    if (drop_output_idles[c] != 0) fail($sformatf("channel %0d: %0d IDLE flits of the partner were never broken", c, drop_output_idles[c]));
    if (partner_trains[c] != trains) fail($sformatf("channel %0d: the link retrained under one failed read data bond", c));
    if (partner_stop_seen[c] - stops < 2)
      fail($sformatf("channel %0d: %0d watchdog holds in 3,300 slots of bad read slots, expected at least 2", c, partner_stop_seen[c] - stops));
    tile_read(c, T_EVENT, data);
    if (data[2]) fail($sformatf("channel %0d: EVENT %h under one failed read data bond, expected bit 2 clear", c, data));

    // Every read flit of the window is dropped and counted once in CRC_ERR, with the broken IDLEs
    read_source_on[c] = 0;
    core_cycles(40);
    dropped = reads_sent[c] - sent;
    foreach (read_expect[c][k]) read_expect[c][k].drop = 1;
    if (reads_received[c] != received)
      fail($sformatf("channel %0d: %0d read flits left fab_rd through the failed bond", c, reads_received[c] - received));
    tile_expect(c, T_CRC_ERR, 32'(dropped + HOLD_IDLES_BROKEN), "CRC_ERR after the read flits through the failed bond");
    $display("[%0d] link_rules: %0d read flits dropped, %0d STOP holds, STOP read in STATUS after %0d reads",
             cycle, dropped, partner_stop_seen[c] - stops, polls);
    foreach (sample[i]) begin
      tile_read(c, sample[i], data);
      if (data != lanes_before[i])
        fail($sformatf("channel %0d: LANE_ERR[%0d] went from %0d to %0d under one failed read data bond", c, sample[i], lanes_before[i], data));
    end

    up_stuck0[c][bond] = 0;
    read_force_mask[c] = '0;
    read_force_value[c] = '0;
    received = reads_received[c];
    read_source_on[c] = 1;
    core_cycles(200);
    if (reads_received[c] - received < 100) fail($sformatf("channel %0d: the read stream did not resume after the bond was mended", c));
    channel_traffic(mask, 0);
    drain();
  endtask

  // TRAIN DURING A BOND TEST
  // The partner is reset in the middle of our bond test. Accepting its train ends our test, so
  // BTEST must read 0 and the link must come up. The test compares lanes until the tile accepts
  // the train, so the slots of the partner's reset and first train form count as mismatches of
  // the test; no lane may count more than the slots from the reset to the partner's acceptance of
  // our train, which comes after ours, and the train itself adds nothing on good bonds.
  task automatic case_train_in_btest(input int c);
    logic [7:0]  mask;
    logic [31:0] data;
    int          trains;
    int          sent;
    int          received;
    int          least;
    int          most;
    longint      reset_cycle;
    longint      accepted;
    link_case("train_during_bond_test");
    mask = 8'(1 << c);
    channel_traffic(mask, 1);
    core_cycles(100);
    clear_tile_events(mask);
    for (int j = 0; j < LANES; j += (j % 8 == 7) ? 57 : 1) tile_write(c, j, 32'h0);
    trains = partner_trains[c];
    apb_write(TOP_BTEST_START, {24'h0, mask});
    for (int i = 0; i < 200 && !partner_rx_testing[c]; i++) core_cycles(1);
    if (!partner_rx_testing[c]) fail($sformatf("channel %0d: the partner never started its bond test", c));
    core_cycles(200);
    tile_read(c, T_BTEST, data);
    if (!data[0]) fail($sformatf("channel %0d: BTEST %h before the partner's reset, expected the test running", c, data));
    reset_cycle = longint'(cycle);
    partner_reset_pulse(c, 12);
    for (int i = 0; i < 300 && partner_trains[c] == trains; i++) core_cycles(1);
    accepted = longint'(cycle) - reset_cycle;
    if (partner_trains[c] == trains) fail($sformatf("channel %0d: the link never retrained after the partner's reset", c));
    wait_partner_live(c, 1500);
    wait_live(mask);
    tile_expect(c, T_BTEST, 32'h0, "BTEST after a train in the bond test");
    tile_read(c, T_STATUS, data);
    if (data[7:6] != 2'b00) fail($sformatf("channel %0d: STATUS %h after a train in the bond test, expected bits 6 and 7 clear", c, data));

    // Lane counts of the ended test only, on bonds 0 to 7, 64 to 71 and 128 to 135
    least = 255;
    most = 0;
    for (int j = 0; j < LANES; j += (j % 8 == 7) ? 57 : 1) begin
      tile_read(c, j, data);
      if (int'(data) < least) least = int'(data);
      if (int'(data) > most) most = int'(data);
      if (int'(data) > accepted)
        fail($sformatf("channel %0d: LANE_ERR[%0d] reads %0d after a train in the bond test, more than the %0d slots before the train was accepted",
                       c, j, data, accepted));
    end
    $display("[%0d] link_rules: the partner accepted our train %0d cycles after its reset in our bond test, lane counts %0d to %0d",
             cycle, accepted, least, most);
    partner_bad[c] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;

    received = reads_received[c];
    sent = writes_received[c];
    core_cycles(200);
    if (reads_received[c] - received < 100 || writes_received[c] - sent < 100)
      fail($sformatf("channel %0d: traffic did not resume after a train in the bond test", c));
    channel_traffic(mask, 0);
    drain();
  endtask

  // NAK DURING AN IDLE RUN
  // A walk from a one-bond transmit list under full streams, in which the partner answers NAK to
  // the first try of every step. A lag report of the partner goes one to four slots before each
  // NAK, so that the NAK reaches the tile while the run for the report is under way. The watch
  // checks every run of the case: each must be whole, and each NAK must still get its own.
  localparam int NAK_LEADS [4] = '{2, 1, 3, 4};
  localparam int GUARD_UPSET = 3;

  // Arms the upset of the next write step's first try and gives the slots from the partner's
  // MARK to its NAK. A step off a listed bond has no guard window, so its new bond is upset in the
  // last slot of its history instead.
  task automatic upset_write_step(input int c, output bit armed, output int answer);
    int position;
    int old_bond;
    int new_bond;
    next_step(c, 0, position, old_bond, new_bond);
    armed = position >= 0;
    if (!armed) return;
    if (on_list(step_list[c][0], old_bond)) begin
      write_guard_hit[c] = -QUALIFY_SLOTS - 1;
      answer = DUP_OFFSET;
    end else begin
      write_guard_hit[c] = GUARD_UPSET;
      answer = DUP_OFFSET + QUALIFY_SLOTS + GUARD_UPSET;
    end
    write_guard_armed[c] = 1;
  endtask

  task automatic case_nak_in_run(input int c, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    logic [7:0] mask;
    int         leads [$];
    int         seen;
    int         answer;
    int         upsets;
    int         done;
    int         retries;
    bit         armed;
    longint     report;
    string      measured;
    link_case("nak_during_idle_run");
    mask = 8'(1 << c);
    channel_traffic(mask, 1);
    core_cycles(40);
    run_watch_begin(c);
    done = steps_done[c][0];
    retries = step_retries[c][0];

    // The walk's first step moves position 127 off bond 127, which is not on the list
    write_guard_hit[c] = GUARD_UPSET;
    write_guard_armed[c] = 1;
    answer = DUP_OFFSET + QUALIFY_SLOTS + GUARD_UPSET;
    armed = 1;
    upsets = 0;
    seen = step_starts[c].size();
    commit_lists(mask, tx, rx);

    while (armed) begin
      // Lag report ahead of the upset try's NAK. The partner decides the NAK in cycle
      // MARK + answer and sends it from the next; a lag report set at a falling edge goes in
      // the cycle that follows. The watch measures on the bonds how many slots the report
      // comes before the NAK.
      for (int i = 0; i < 400 && step_starts[c].size() == seen; i++) @(negedge core_clk);
      if (step_starts[c].size() == seen) begin
        fail($sformatf("channel %0d: the partner took no MARK of step %0d of the walk", c, upsets + 1));
        break;
      end
      seen = step_starts[c].size();
      if (write_guard_armed[c] || step_is_retry[c][seen - 1])
        fail($sformatf("channel %0d: the first try of step %0d of the walk was not upset", c, upsets + 1));
      report = longint'(step_starts[c][seen - 1]) + answer + 1 - NAK_LEADS[upsets % 4];
      while (longint'(cycle) < report) @(negedge core_clk);
      partner_lag_report[c] = 1;
      leads.push_back(NAK_LEADS[upsets % 4]);
      upsets++;

      // The retry passes, then the next step is upset
      for (int i = 0; i < 400 && step_starts[c].size() == seen; i++) @(negedge core_clk);
      seen = step_starts[c].size();
      for (int i = 0; i < 400 && step_open[c][0]; i++) @(negedge core_clk);
      upset_write_step(c, armed, answer);
    end
    wait_target(mask, 2000);
    core_cycles(40);
    run_watch_end();
    write_guard_armed[c] = 0;

    // Each step NAKed once, each NAK behind its lag report as planned
    if (steps_done[c][0] - done != upsets || step_retries[c][0] - retries != upsets)
      fail($sformatf("channel %0d: %0d steps done and %0d retried in a walk of %0d upset steps",
                     c, steps_done[c][0] - done, step_retries[c][0] - retries, upsets));
    if (run_watch_naks != upsets || run_watch_lag_reports != upsets)
      fail($sformatf("channel %0d: %0d NAKs and %0d lag reports of the partner reached the tile, expected %0d of each",
                     c, run_watch_naks, run_watch_lag_reports, upsets));
    for (int i = 0; i < leads.size() && i < run_watch_leads.size(); i++)
      if (run_watch_leads[i] != leads[i])
        fail($sformatf("channel %0d: NAK %0d reached the tile %0d slots after the lag report, planned %0d",
                       c, i + 1, run_watch_leads[i], leads[i]));
    foreach (run_watch_leads[i])
      measured = (i == 0) ? $sformatf("%0d", run_watch_leads[i]) : $sformatf("%s, %0d", measured, run_watch_leads[i]);
    $display("[%0d] link_rules: %0d IDLE runs of the tile for %0d NAKs and %0d lag reports, the NAKs %s slots behind the reports",
             cycle, run_watch_runs, run_watch_naks, run_watch_lag_reports, measured);
    check_selects(c, 15);
    channel_traffic(mask, 0);
  endtask

  // REPEATED LAG REPORTS
  // With the partner's read stream on and the tile's write stream off, every slot of the partner
  // between its link-control flits is a data flit. The partner reports a lag after a flit without
  // one (a run owed), again 10 slots after that run (none owed), again 60 slots after it (a run
  // owed), and once more after a flit without a lag, a few slots after the last run (a run owed).
  // The read bodies are all zeros in the first round and all ones in the second: the tile must
  // judge a report by the partner's last link-control flit, whatever the data flits between carry.
  localparam int REPEAT_NEAR_SLOTS = 10;
  localparam int REPEAT_FAR_SLOTS  = 60;

  // One link-control flit of the partner's state, with a lag or without, sent at once.
  task automatic partner_report(input int c, input bit lag);
    @(negedge core_clk);
    if (lag) partner_lag_report[c] = 1;
    else partner_state_report[c] = 1;
    for (int i = 0; i < 20 && (partner_lag_report[c] != 0 || partner_state_report[c] != 0); i++) core_cycles(1);
    if (partner_lag_report[c] != 0 || partner_state_report[c] != 0)
      fail($sformatf("channel %0d: the partner never sent its %s", c, lag ? "lag report" : "state"));
    core_cycles(2);
  endtask

  // Waits for run number `number` of the watch to end.
  task automatic wait_run_end(input int c, input int number, input string after);
    for (int i = 0; i < 60 && !(run_watch_runs >= number && run_watch_due < 0); i++) core_cycles(1);
    if (!(run_watch_runs >= number && run_watch_due < 0))
      fail($sformatf("channel %0d: no IDLE run of the tile within 60 cycles of %s", c, after));
  endtask

  task automatic wait_after_run(input int slots);
    while (longint'(cycle) < run_watch_end_cycle + slots) @(negedge core_clk);
  endtask

  task automatic case_lag_repeats(input int c);
    body_t mask;
    body_t value;
    int    runs;
    link_case("lag_report_repeated");
    mask = read_force_mask[c];
    value = read_force_value[c];
    read_source_on[c] = 1;
    core_cycles(40);
    run_watch_begin(c);
    runs = 0;
    for (int round = 0; round < 2; round++) begin
      read_force_mask[c] = '1;
      read_force_value[c] = round ? '1 : '0;
      core_cycles(20);
      partner_report(c, 0);
      partner_report(c, 1);
      wait_run_end(c, ++runs, "a lag report after a flit without one");
      wait_after_run(REPEAT_NEAR_SLOTS);
      partner_report(c, 1);
      wait_after_run(REPEAT_FAR_SLOTS);
      partner_report(c, 1);
      wait_run_end(c, ++runs, $sformatf("a lag report repeated %0d slots after the last run", REPEAT_FAR_SLOTS));
      partner_report(c, 0);
      partner_report(c, 1);
      wait_run_end(c, ++runs, "a lag report after a flit without one, shortly after a run");
      core_cycles(REPEAT_FAR_SLOTS);
    end
    run_watch_end();
    if (run_watch_runs != 6 || run_watch_lag_reports != 4 || run_watch_repeats_none != 2 || run_watch_repeats_run != 2)
      fail($sformatf("channel %0d: %0d IDLE runs for %0d lag reports after flits without one and %0d + %0d repeats (owing none + a run), expected 6 for 4 and 2 + 2",
                     c, run_watch_runs, run_watch_lag_reports, run_watch_repeats_none, run_watch_repeats_run));
    $display("[%0d] link_rules: %0d IDLE runs of the tile for %0d lag reports after flits without one and %0d + %0d repeats (owing none + a run)",
             cycle, run_watch_runs, run_watch_lag_reports, run_watch_repeats_none, run_watch_repeats_run);
    read_force_mask[c] = mask;
    read_force_value[c] = value;
    read_source_on[c] = 0;
    core_cycles(40);
  endtask

  // MAIN
  task automatic run_link_rules();
    logic [7:0] tx [CHANNELS][8];
    logic [7:0] rx [CHANNELS][8];
    reset_start();
    bring_up(8'hFF);
    clear_lists(tx, rx);

    case_data_near_control(0);
    case_lost_stop(1);
    rx[2][0] = 126;
    case_lost_idle(2, tx, rx);
    rx[3][0] = 126;
    case_freeze_lagged(3, tx, rx);
    tx[4][0] = 126;
    rx[4][0] = 126;
    case_restore_word(4, 0, tx, rx);
    tx[5][0] = 126;
    rx[5][0] = 0;
    case_restore_word(5, 1, tx, rx);
    tx[6][0] = 126;
    rx[6][0] = 126;
    case_train_forms(6, tx, rx);
    tx[7][0] = 1;
    case_commit_restore(7, tx, rx);
    case_btest_lost(0, 1);
    case_link_lost(1, tx, rx);
    case_data_bond_failed(5);
    case_train_in_btest(6);
    case_write_control_lost(3, tx, rx);
    tx[0][0] = 123;
    case_nak_in_run(0, tx, rx);
    case_lag_repeats(7);

    drain();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);
  endtask
