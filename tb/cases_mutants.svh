  // IDLE LANES AND TEST MODE

  // Every receive bond below the spares, made idle by the lists of one channel or another, must
  // count a stuck bond. Round 0 takes the even bonds of each channel's block of 16, round 1 the odd.
  // The transmit lists are full as well, with bonds below 64 in every entry, so restore must see
  // all sixteen echoes match.
  task automatic idle_lane_sweep();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] mutant_checks: Idle receive bonds, round %0d", cycle, round);
      clear_lists(tx, rx);
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < 8; e++) begin
          tx[c][e] = 8'(7 * e + c);
          rx[c][e] = 8'(16 * c + 2 * e + round);
        end
      relink(8'hFF, tx, rx);
      core_cycles(40);
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < 8; e++) up_stuck1[c][rx[c][e]] = 1;
      core_cycles(24);
      for (int c = 0; c < CHANNELS; c++) up_stuck1[c] = '0;
      core_cycles(8);
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < 8; e++) begin
          tile_read(c, int'(rx[c][e]), data);
          if (data[7:0] < 8'd16)
            fail($sformatf("channel %0d: LANE_ERR[%0d] of an idle bond stuck at 1 for 24 slots reads %0d", c, rx[c][e], data));
        end
    end
  endtask

  // TRAIN ACCEPTANCE

  // One bond in each block of 16 toward the tiles is stuck at 0 while the partners leave reset,
  // so exactly 128 lanes show the first train form. A live tile must accept it. The partner
  // leaves train only after it has accepted the tile's own train, which shows the acceptance.
  task automatic train_on_128_lanes();
    bit waiting;
    $display("[%0d] mutant_checks: Partner train on exactly 128 lanes", cycle);
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 8; k++) up_stuck0[c][16 * k + 3] = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      partner_reset[c] = 1;
      reset_cut(c, 1, 0);
    end
    core_cycles(12);
    for (int c = 0; c < CHANNELS; c++) partner_reset[c] = 0;
    waiting = 1;
    for (int i = 0; i < 400 && waiting; i++) begin
      core_cycles(4);
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++) if (partner_link[c] == 0) waiting = 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      up_stuck0[c] = '0;
      if (partner_link[c] == 0) fail($sformatf("channel %0d: the partner's train on exactly 128 lanes was not accepted", c));
    end
    for (int c = 0; c < CHANNELS; c++) wait_partner_live(c, 1500);
    wait_live(8'hFF);
  endtask

  // The tiles train again from LINK_EN while one slot in every 16 toward them is noise on all
  // bonds. Each noisy slot breaks the train run for at most three slots at a time, so the tile
  // must accept the partner's train within the partner's 64 slots, and the partner must not
  // train a second time.
  task automatic train_through_noise();
    int trains [CHANNELS];
    bit trained [CHANNELS];
    bit waiting;
    $display("[%0d] mutant_checks: Train through one noisy slot in 16", cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      trains[c] = partner_trains[c];
      trained[c] = 0;
      tile_write(c, T_CTRL, 32'h0);
    end
    core_cycles(8);
    for (int c = 0; c < CHANNELS; c++) link_enabled[c] = 0;
    core_cycles(40);

    // Noise stops on a channel once its partner has left train
    fork
      for (int c = 0; c < CHANNELS; c++) begin
        link_enabled[c] = 1;
        tile_write(c, T_CTRL, 32'h1);
      end
      begin
        waiting = 1;
        for (int i = 0; i < 120 && waiting; i++) begin
          core_cycles(15);
          for (int c = 0; c < CHANNELS; c++) begin
            if (partner_link[c] == 0) trained[c] = 1;
            if (!(trained[c] && partner_link[c] != 0)) up_noise[c] = '1;
          end
          core_cycles(1);
          waiting = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            up_noise[c] = '0;
            if (!(trained[c] && partner_link[c] != 0)) waiting = 1;
          end
        end
      end
    join
    wait_live(8'hFF);
    for (int c = 0; c < CHANNELS; c++)
      if (partner_trains[c] - trains[c] != 1)
        fail($sformatf("channel %0d: the partner trained %0d times, once expected", c, partner_trains[c] - trains[c]));
  endtask

  // Tile t has group A on scan_ph(p) and group B on scan_ph(p+2), with p = (t div 4 + t mod 4) mod 2.
  // Its PHY runs on phase A. The top's skid buffers of channels 2k and 2k+1 run on scan_ph(k).
  function automatic int phase_a(input int c);
    return (c / 4 + c % 4) % 2;
  endfunction

  // With the core and APB clocks stopped, test_mode high and scan_en low, every test_clk edge is a
  // capture edge. A data flit is held on each channel's receive bonds: it must cross the tile and
  // the skid buffer to fab_rd, while each PHY and each skid output changes only on its own phase.
  task automatic capture_run();
    slot_t  held [CHANNELS];
    body_t  body [CHANNELS];
    slot_t  sent [CHANNELS];
    logic [7:0] rd_valid;
    logic [1791:0] rd_data;
    bit     phy_moved [CHANNELS];
    int     edges;

    $display("[%0d] mutant_checks: Capture edges on the scan phases", cycle);
    @(negedge apb_clk);
    force apb_clk = 1'b0;
    @(negedge core_clk);
    force core_clk = 1'b0;
    #(1.0);

    for (int c = 0; c < CHANNELS; c++) begin
      flit_t flit;
      body[c] = random_body();
      flit = data_flit(body[c]);
      held[c] = toward_tile[c];
      for (int p = 0; p < POSITIONS; p++) held[c][2 * partner_tx_bond[c][p] +: 2] = flit[2 * p +: 2];
      toward_tile[c] = held[c];
      tile_faults_on[c] = 0;
      phy_moved[c] = 0;
    end
    test_mode = 1'b1;
    #(1.0);
    for (int c = 0; c < CHANNELS; c++) sent[c] = toward_partner[c];
    rd_valid = fab_rd_valid;
    rd_data = fab_rd_data;

    // Edge k of test_clk is a rising edge of scan_ph(k mod 4).
    edges = 48;
    for (int k = 0; k < edges; k++) begin
      test_clk = 1'b1;
      #(0.1);
      for (int c = 0; c < CHANNELS; c++) begin
        if (toward_partner[c] != sent[c]) begin
          if (k % 4 != phase_a(c))
            fail($sformatf("channel %0d: the PHY's transmit register changed on a scan_ph%0d edge, its phase A is scan_ph%0d", c, k % 4, phase_a(c)));
          phy_moved[c] = 1;
        end
        if ((fab_rd_valid[c] != rd_valid[c] || fab_rd_data[224*c +: 224] != rd_data[224*c +: 224]) && k % 4 != c / 2)
          fail($sformatf("channel %0d: fab_rd changed on a scan_ph%0d edge, its skid buffer is on scan_ph%0d", c, k % 4, c / 2));
        sent[c] = toward_partner[c];
      end
      rd_valid = fab_rd_valid;
      rd_data = fab_rd_data;
      #(0.525);
      test_clk = 1'b0;
      #(0.1);
      for (int c = 0; c < CHANNELS; c++)
        if (toward_partner[c] != sent[c] || fab_rd_valid[c] != rd_valid[c])
          fail($sformatf("channel %0d: the PHY or fab_rd changed on a falling edge of test_clk", c));
      #(0.525);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (!phy_moved[c]) fail($sformatf("channel %0d: the PHY's transmit register never changed in %0d capture edges", c, edges));
      if (!fab_rd_valid[c])
        fail($sformatf("channel %0d: the data flit held on the bonds did not reach fab_rd in %0d capture edges", c, edges));
      else if ({fab_rd_cmd[16*c +: 16], fab_rd_data[224*c +: 224]} != body[c])
        fail($sformatf("channel %0d: fab_rd shows %h after capture, the bonds hold %h", c,
                       {fab_rd_cmd[16*c +: 16], fab_rd_data[224*c +: 224]}, body[c]));
    end

    // Leave the test mode with the clocks stopped, then reset both domains.
    #(1.0);
    test_mode = 1'b0;
    #(1.0);
    core_reset_begin();
    apb_rst_n = 1'b0;

    // With both resets asserted the map table clears, as at power-on
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) step_list[c][d][e] = 8'hFF;
    release core_clk;
    release apb_clk;
    #(core_reset_ns());
    apb_rst_n = 1'b1;
    core_reset_end();
  endtask

  // A tile write reaches its own channel only, whatever its data. Bond 118 (0x76) written to
  // TX_LIST[5] of channel 3 has the bits of channels 1, 2, 4, 5 and 6 set. The links are live, so
  // a write that also reached another channel as a bond-test start would start its test.
  task automatic tile_write_isolation();
    int btests [CHANNELS];
    $display("[%0d] mutant_checks: A tile write reaches its own channel only", cycle);
    for (int c = 0; c < CHANNELS; c++) btests[c] = partner_btests[c];
    tile_write(3, T_TX_LIST + 5, 32'h76);
    core_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_expect(c, T_TX_LIST + 5, (c == 3) ? 32'h76 : 32'hFF, "TX_LIST[5] after a write to channel 3");
      tile_expect(c, T_BTEST, 32'h0, "BTEST after a write to TX_LIST[5] of channel 3");
      if (partner_btests[c] != btests[c]) fail($sformatf("channel %0d: a bond test started after a write to TX_LIST[5] of channel 3", c));
    end
    tile_write(3, T_TX_LIST + 5, 32'hFF);
  endtask

  // STEPS ONTO LOW BONDS
  // Restore brings channel 0 up on receive list {23, 31, 86}. A write step onto bond 128, which is
  // stuck at 1 toward the partner, must fail after four tries, and STATUS must keep the number and
  // result of the last finished step while the tries run. Receive list {22, 30, 84} then takes four
  // upward steps: position 83 from bond 85 to 86 with the old bond good, so the partner's upset of
  // bond 86 in the qualification window must be NAKed, then position 82 onto bond 85, position 29
  // onto bond 31 and position 22 onto bond 23, whose clean histories must qualify them.
  task automatic low_bond_steps();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] last_status;
    logic [31:0] data;
    int          busy_reads;
    int          done;
    int          naked;
    int          retried;
    lane_mask_t  skip;

    $display("[%0d] mutant_checks: A write step that fails, then read steps onto bonds 86, 31 and 23", cycle);
    clear_lists(tx, rx);
    rx[0][0] = 23;
    rx[0][1] = 31;
    rx[0][2] = 86;
    relink(8'h01, tx, rx);
    channel_traffic(8'h01, 1);
    core_cycles(40);

    down_stuck1[0][128] = 1;
    tile_read(0, T_STATUS, last_status);
    tx[0][0] = 127;
    commit_lists(8'h01, tx, rx);
    busy_reads = 0;
    data = last_status;
    for (int i = 0; i < 150 && !(data[13:12] == 2'd2 && !data[2]); i++) begin
      tile_read(0, T_STATUS, data);
      if (data[2]) begin
        busy_reads++;
        if (data[13:8] != last_status[13:8])
          fail($sformatf("channel 0: STATUS %h during a step, the last finished step gave %h", data, last_status));
      end
    end
    if (data[13:12] != 2'd2 || data[2]) fail($sformatf("channel 0: STATUS %h, the write step onto a stuck bond never failed", data));
    if (busy_reads == 0) fail("channel 0: STATUS never showed the failing write step in progress");
    down_stuck1[0][128] = 0;
    tile_write(0, T_EVENT, 32'hF);

    done = steps_done[0][1];
    naked = steps_naked[0][1];
    retried = step_retries[0][1];
    read_guard_hit[0] = -5;
    read_guard_armed[0] = 1;
    tx[0][0] = 8'hFF;
    rx[0][0] = 22;
    rx[0][1] = 30;
    rx[0][2] = 84;
    commit_lists(8'h01, tx, rx);
    wait_target(8'h01, 3000);
    if (steps_naked[0][1] == naked || step_retries[0][1] == retried)
      fail("channel 0: the read step onto bond 86 upset in qualification was not NAKed and retried");
    if (steps_done[0][1] - done != 4) fail($sformatf("channel 0: %0d read steps done, expected 4", steps_done[0][1] - done));
    check_selects(0, 2);

    drain();
    skip = '0;
    skip[128] = 1;
    check_partner_clean(0, skip);
  endtask

  // WATCHDOG SECOND STAGE
  // The read data bond under position 80 of channel 3 sticks at 0 under a full read stream, so
  // only link control decodes and the tile holds STOP after 1,024 quiet slots. The partner's IDLE
  // answer then reaches the bonds a fixed number of slots later, and every IDLE that the partner
  // breaks adds one slot to the quiet run. The first hold measures that lead, and the next three
  // end their runs after 1,149, 1,150 and 1,151 quiet slots. Only 1,152 quiet slots allow a
  // retrain, so none of the four holds may end in one.
  localparam int LEAD_IDLES     = 96;
  localparam int BOUNDARY_HOLDS = 4;

  function automatic bit slot_decodes(input int c, input slot_t s);
    flit_t   flit;
    record_t found;
    for (int p = 0; p < POSITIONS; p++) flit[2*p +: 2] = s[2*partner_tx_bond[c][p] +: 2];
    return classify(flit, found) != 0;
  endfunction

  task automatic watchdog_second_stage();
    logic [7:0]  mask;
    logic [31:0] data;
    int          c;
    int          bond;
    int          trains;
    int          hold;
    int          idles;
    int          run;
    int          gap;
    int          settle;
    bit          boundary;
    bit          lost;
    bit          retrained;

    c = 3;
    mask = 8'(1 << c);
    $display("[%0d] mutant_checks: First decoded flit at the end of the watchdog's second stage", cycle);
    bond = step_map[c][1][80];
    read_force_mask[c][161:160] = 2'b11;
    read_force_value[c][161:160] = 2'b11;
    channel_traffic(mask, 1);
    core_cycles(100);
    read_source_on[c] = 0;
    core_cycles(40);
    clear_tile_events(mask);
    trains = partner_trains[c];
    @(negedge core_clk);
    up_stuck0[c][bond] = 1;
    read_source_on[c] = 1;

    // Quiet runs on the receive bonds
    // Each hold is judged 100 slots after its first decoded flit, by when a retrain of the tile
    // has been accepted by the partner.
    hold = 0;
    idles = LEAD_IDLES;
    run = 0;
    gap = 0;
    settle = 0;
    boundary = 0;
    lost = 0;
    retrained = 0;
    drop_output_idles[c] = idles;
    for (int i = 0; i < 8000 && hold < BOUNDARY_HOLDS && !retrained; i++) begin
      @(negedge core_clk);
      if (!slot_decodes(c, apply_up_faults(c, toward_tile[c], tile_faults_on[c]))) begin
        run++;
      end else begin
        if (run >= WATCH_HOLD && settle == 0) begin
          gap = run;
          settle = 100;
          if (drop_output_idles[c] != 0)
            fail($sformatf("channel %0d: %0d IDLE flits of the partner were never broken", c, drop_output_idles[c]));
          $display("[%0d] mutant_checks: %0d broken IDLE flits, the first decoded flit ended %0d quiet slots",
                   cycle, idles, gap);
        end
        run = 0;
      end
      if (settle > 0) begin
        settle--;
        if (settle == 0) begin
          retrained = partner_trains[c] != trains;
          if (gap >= WATCH_HOLD + WATCH_RETRAIN) lost = 1;
          if (gap == WATCH_HOLD + WATCH_RETRAIN - 1) boundary = 1;
          if (gap >= WATCH_HOLD + WATCH_RETRAIN && !retrained)
            fail($sformatf("channel %0d: no retrain after %0d slots without a decoded flit", c, gap));
          if (gap < WATCH_HOLD + WATCH_RETRAIN && retrained)
            fail($sformatf("channel %0d: the link retrained after %0d slots without a decoded flit, %0d needed",
                           c, gap, WATCH_HOLD + WATCH_RETRAIN));
          hold++;
          if (hold < BOUNDARY_HOLDS) begin
            idles = WATCH_HOLD + WATCH_RETRAIN - BOUNDARY_HOLDS + hold - (gap - idles);
            drop_output_idles[c] = idles;
          end
        end
      end
    end
    if (hold < BOUNDARY_HOLDS && !retrained)
      fail($sformatf("channel %0d: only %0d of %0d watchdog holds ended with a decoded flit", c, hold, BOUNDARY_HOLDS));
    if (!boundary)
      fail($sformatf("channel %0d: no hold ended with the first decoded flit in slot %0d of the quiet run",
                     c, WATCH_HOLD + WATCH_RETRAIN));
    tile_read(c, T_EVENT, data);
    if (data[2] != lost)
      fail($sformatf("channel %0d: EVENT %h after the watchdog holds, expected bit 2 %0d", c, data, lost));

    drop_output_idles[c] = 0;
    read_source_on[c] = 0;
    core_cycles(40);
    foreach (read_expect[c][k]) read_expect[c][k].drop = 1;
    up_stuck0[c][bond] = 0;
    read_force_mask[c] = '0;
    read_force_value[c] = '0;
    wait_partner_live(c, 3000);
    wait_live(mask);
    channel_traffic(mask, 0);
    drain();
  endtask

  // RESTORE WORD CHANGED IN ITS FOURTH SLOT
  // After a partner reset on channel 3 the partner misses the tile's first 40 JUMP slots, so it
  // still sends its own words while the tile sends JUMP. The fourth slot of each of its next four
  // words then carries JUMPED on every bond. Three equal slots and a fourth that differs count no
  // word, so the tile must go on sending JUMP until the partner's own JUMPED, and restore must end
  // with no retrain.
  localparam int JUMP_SLOTS_MISSED = 40;
  localparam int WORDS_SPOILED     = 4;

  function automatic logic [15:0] slot_word(input slot_t s);
    logic [15:0] word;
    for (int i = 0; i < 8; i++) begin
      int low;
      int high;
      low = 0;
      high = 0;
      for (int j = i; j < LANES; j += 8) begin
        low += int'(s[2*j]);
        high += int'(s[2*j + 1]);
      end
      word[i] = low >= 9;
      word[8 + i] = high >= 9;
    end
    return word;
  endfunction

  task automatic restore_fourth_slot();
    logic [7:0]  mask;
    logic [31:0] data;
    int          c;
    int          trains;
    int          jump_slots;
    int          jumped_slots;
    longint      armed;
    longint      partner_jumped;
    longint      tile_left;

    c = 3;
    mask = 8'(1 << c);
    $display("[%0d] mutant_checks: Partner words with JUMPED in their fourth slot", cycle);
    clear_tile_events(mask);
    drop_input_word[c] = WORD_JUMP;
    drop_input_word_slots[c] = JUMP_SLOTS_MISSED;
    partner_reset_pulse(c, 12);

    // Eight JUMP slots of the tile with the partner in restore
    jump_slots = 0;
    for (int i = 0; i < 3000 && jump_slots < 8; i++) begin
      @(negedge core_clk);
      if (partner_link[c] == 1 && slot_word(toward_partner[c]) == {WORD_JUMP, 12'h000}) jump_slots++;
      else jump_slots = 0;
    end
    if (jump_slots < 8) fail($sformatf("channel %0d: the tile never sent JUMP after the partner's reset", c));
    trains = partner_trains[c];
    spoil_fourth_word[c] = {WORD_JUMPED, 12'h000};
    spoil_output_fourth[c] = WORDS_SPOILED;
    armed = longint'(cycle);

    // The partner's own JUMPED fills more than one slot
    partner_jumped = -1;
    tile_left = -1;
    jumped_slots = 0;
    for (int i = 0; i < 400 && tile_left < 0; i++) begin
      @(negedge core_clk);
      if (slot_word(toward_tile[c]) == {WORD_JUMPED, 12'h000}) jumped_slots++;
      else jumped_slots = 0;
      if (jumped_slots == 2 && partner_jumped < 0) partner_jumped = longint'(cycle);
      if (slot_word(toward_partner[c]) != {WORD_JUMP, 12'h000}) tile_left = longint'(cycle);
    end
    if (tile_left < 0) begin
      fail($sformatf("channel %0d: the tile still sent JUMP 400 cycles after the words with JUMPED in their fourth slot", c));
    end else if (partner_jumped < 0 || tile_left < partner_jumped) begin
      fail($sformatf("channel %0d: the tile stopped sending JUMP %0d cycles after the first word with JUMPED in its fourth slot, before the partner sent JUMPED",
                     c, tile_left - armed));
    end else begin
      if (spoil_output_fourth[c] != 0)
        fail($sformatf("channel %0d: only %0d of %0d partner words carried JUMPED in their fourth slot",
                       c, WORDS_SPOILED - spoil_output_fourth[c], WORDS_SPOILED));
      $display("[%0d] mutant_checks: the partner sent JUMPED %0d cycles after the words were changed, the tile left JUMP %0d cycles later",
               cycle, partner_jumped - armed, tile_left - partner_jumped);
    end
    spoil_output_fourth[c] = 0;

    wait_partner_live(c, 3000);
    wait_live(mask);
    if (drop_input_word_slots[c] != 0)
      fail($sformatf("channel %0d: the partner missed only %0d of the tile's JUMP slots", c, JUMP_SLOTS_MISSED - drop_input_word_slots[c]));
    core_cycles(100);
    if (partner_trains[c] != trains)
      fail($sformatf("channel %0d: the link retrained %0d times after words with JUMPED in their fourth slot", c, partner_trains[c] - trains));
    tile_read(c, T_EVENT, data);
    if (data[2]) fail($sformatf("channel %0d: EVENT %h after words with JUMPED in their fourth slot, expected bit 2 clear", c, data));
    drop_input_word_slots[c] = 0;
  endtask

  // LAG REPORTED IN OUR BOND TEST
  // Channel 1 runs a bond test whose BTEST is lost on the bonds to the partner, so the partner
  // goes on sending link control and reports a lag about 100 slots into our test. Nothing can
  // leave the tile in its test window, so the IDLE run for that report must follow the test, whole.
  task automatic lag_in_bond_test();
    logic [7:0]  mask;
    logic [31:0] data;
    int          c;
    int          runs;
    int          seen;

    c = 1;
    mask = 8'(1 << c);
    $display("[%0d] mutant_checks: A lag reported in our bond test", cycle);
    clear_tile_events(mask);
    runs = partner_runs_seen[c];
    seen = partner_btests_seen[c];
    spoil_input_kind[c] = KIND_BTEST;
    apb_write(TOP_BTEST_START, {24'h0, mask});
    for (int i = 0; i < 400 && partner_btests_seen[c] == seen; i++) core_cycles(1);
    if (partner_btests_seen[c] == seen) fail($sformatf("channel %0d: the partner never saw our spoiled BTEST", c));
    core_cycles(100);
    partner_lag_report[c] = 1;
    core_cycles(40);
    if (partner_lag_report[c] != 0) fail($sformatf("channel %0d: the partner never sent its lag report", c));

    wait_btest_done(c, data);
    if (data != btest_after(0)) fail($sformatf("channel %0d: BTEST reads %h after a test whose BTEST was lost, expected %h", c, data, btest_after(0)));
    core_cycles(40);
    if (partner_runs_seen[c] != runs + 1)
      fail($sformatf("channel %0d: %0d IDLE runs of the tile after a lag reported in its bond test, expected 1",
                     c, partner_runs_seen[c] - runs));
    else
      $display("[%0d] mutant_checks: the IDLE run for the lag followed the bond test", cycle);
    tile_read(c, T_EVENT, data);
    if (data[2]) fail($sformatf("channel %0d: EVENT %h after a lag reported in the bond test, expected bit 2 clear", c, data));

    // The partner cannot tell our unannounced test pattern from bad slots
    partner_bad[c] = 0;
    for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
  endtask

  task automatic run_mutant_checks();
    reset_start();
    bring_up(8'hFF);
    tile_write_isolation();
    train_on_128_lanes();
    train_through_noise();
    idle_lane_sweep();
    capture_run();

    // Back in the functional mode, both streams run again
    $display("[%0d] mutant_checks: Traffic after the test mode", cycle);
    bring_up(8'hFF);
    traffic(1);
    core_cycles(200);
    drain();
    for (int c = 0; c < CHANNELS; c++)
      if (writes_received[c] == 0 || reads_received[c] == 0) fail($sformatf("channel %0d: no traffic after the test mode", c));
    low_bond_steps();
    watchdog_second_stage();
    restore_fourth_slot();
    lag_in_bond_test();
  endtask
