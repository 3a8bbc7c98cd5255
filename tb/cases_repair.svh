  // REPAIR RULES
  // Each case runs on its own channel and starts from the map that restore gives for its first
  // list, so that only the steps of the case itself remain.
  task automatic wait_retrain(input int c, input int trains, input int limit);
    for (int i = 0; i < limit && partner_trains[c] == trains; i += 10) core_cycles(10);
    if (partner_trains[c] == trains) begin
      fail($sformatf("channel %0d: the tile never retrained after its MARKs went unanswered", c));
      return;
    end
    for (int i = 0; i < limit && !(partner_link[c] == 2 && partner_synced[c]); i += 10) core_cycles(10);
    if (!partner_synced[c]) fail($sformatf("channel %0d: the link did not come back after the retrain", c));
  endtask

  task automatic check_step_failed(input int c, input string what);
    logic [31:0] data;
    tile_read(c, T_STATUS, data);
    if (data[3] || data[13:12] != 2'd2) fail($sformatf("channel %0d: STATUS %h after %s", c, data, what));
    tile_write(c, T_EVENT, 32'hF);
    tile_write(c, T_CRC_ERR, 32'h0);
  endtask

  task automatic run_repair_rules();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    int          trains;
    int          naked [CHANNELS][2];
    int          retried [CHANNELS][2];

    // Lists stored before the link comes up
    $display("[%0d] repair_rules: Restore to the first maps", cycle);
    reset_start();
    wait_core_ready();
    clear_lists(tx, rx);
    tx[0][0] = 7;
    down_stuck0[0][5] = 1;
    write_force_mask[0][11:10] = 2'b11;
    write_force_value[0][11:10] = 2'b00;
    tx[2][0] = 111;
    rx[3][0] = 111;
    tx[4][0] = 0;
    tx[4][1] = 1;
    rx[4][0] = 1;
    down_stuck0[4][0] = 1;
    down_stuck0[4][1] = 1;
    up_stuck0[4][1] = 1;
    commit_lists(8'h1D, tx, rx);
    bring_up(8'hFF);
    wait_target(8'hFF, 400);
    traffic(1);
    write_on[2] = 0;
    read_source_on[3] = 0;
    write_on[5] = 0;
    read_source_on[5] = 0;
    core_cycles(100);
    clear_tile_events(8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < 2; d++) begin
        naked[c][d] = steps_naked[c][d];
        retried[c][d] = step_retries[c][d];
      end

    // Channel 0: a step off failed bond 5 onto bond 6, which the step before has just vacated.
    // Channels 1 and 6: a step upset in qualification is retried onto the same new bond.
    // Channels 2 and 3: the new bond is stuck at 0 while its stream sends IDLE flits only.
    // Channel 5: bonds 53 and 89 break the MARK in two record copies.
    $display("[%0d] repair_rules: Steps onto young, stuck and unanswered bonds", cycle);
    tx[0][0] = 5;
    tx[1][0] = 126;
    write_guard_hit[1] = -6;
    write_guard_armed[1] = 1;
    down_stuck0[2][111] = 1;
    tx[2][0] = 109;
    up_stuck0[3][111] = 1;
    rx[3][0] = 109;
    down_stuck0[5][53] = 1;
    down_stuck0[5][89] = 1;
    tx[5][0] = 53;
    rx[6][0] = 126;
    read_guard_hit[6] = -6;
    read_guard_armed[6] = 1;
    trains = partner_trains[5];
    commit_lists(8'h6F, tx, rx);
    wait_target(8'h43, 4000);
    if (steps_naked[1][0] == naked[1][0] || step_retries[1][0] == retried[1][0])
      fail("channel 1: the write step upset in qualification was not NAKed and retried");
    if (steps_naked[6][1] == naked[6][1] || step_retries[6][1] == retried[6][1])
      fail("channel 6: the read step upset in qualification was not NAKed and retried");
    check_selects(0, 0);

    // Retrain, restore of the list, then a commit that adds the second bond
    wait_retrain(5, trains, 3000);
    wait_target(8'h20, 400);
    partner_bad[5] = 0;
    tx[5][1] = 89;
    commit_lists(8'h20, tx, rx);

    // The steps onto the stuck bond fail, and no later flit is dropped
    wait_event(2, 2, 60, "the write step onto a bond stuck at 0 never failed");
    check_step_failed(2, "the write step onto a bond stuck at 0");
    wait_event(3, 2, 60, "the read step onto a bond stuck at 0 never failed");
    check_step_failed(3, "the read step onto a bond stuck at 0");
    if (partner_rx_bond[2][110] != 110) fail($sformatf("channel 2: the partner reads position 110 from bond %0d", partner_rx_bond[2][110]));
    partner_bad[2] = 0;
    write_on[2] = 1;
    read_source_on[3] = 1;
    core_cycles(200);
    if (partner_bad[2] != 0) fail($sformatf("channel 2: the partner received %0d bad slots after the failed step", partner_bad[2]));
    tile_expect(3, T_CRC_ERR, 32'h0, "CRC_ERR after the failed step");

    // Second bond repaired
    wait_target(8'h20, 10000);
    check_selects(5, 10);
    write_on[5] = 1;
    read_source_on[5] = 1;
    core_cycles(100);

    // A core reset keeps the lists, and restore brings back the repaired maps of channel 4. The
    // partner counts the slots of a tile in reset as bad, so its counts restart once live.
    $display("[%0d] repair_rules: Core reset with repaired maps", cycle);
    down_stuck0[2] = '0;
    up_stuck0[3] = '0;
    core_cycles(20);
    core_reset_pulse(core_reset_ns());
    bring_up(8'hFF);
    wait_target(8'hFF, 400);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < 100 && !partner_synced[c]; i++) core_cycles(4);
      partner_bad[c] = 0;
      for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
    end
    for (int e = 0; e < 8; e++) begin
      tile_expect(4, T_TX_LIST + e, {24'h0, step_list[4][0][e]}, "TX_LIST after the core reset");
      tile_expect(4, T_RX_LIST + e, {24'h0, step_list[4][1][e]}, "RX_LIST after the core reset");
    end
    check_selects(4, 0);
    clear_tile_events(8'h10);
    traffic(1);
    core_cycles(300);
    tile_expect(4, T_CRC_ERR, 32'h0, "CRC_ERR on the restored maps");
    drain();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);
  endtask
