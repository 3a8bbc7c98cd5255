  // IDLE LANES AND TEST MODE

  // Every receive bond below the spares, made idle by the lists of one channel or another, must
  // count a stuck bond. Round 0 takes the even bonds of each channel's block of 16, round 1 the odd.
  task automatic idle_lane_sweep();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] mutant_checks: Idle receive bonds, round %0d", cycle, round);
      clear_lists(tx, rx);
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < 8; e++) rx[c][e] = 8'(16 * c + 2 * e + round);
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
  // TX_LIST[5] of channel 3 has the bits of channels 1, 2, 4, 5 and 6 set.
  task automatic tile_write_isolation();
    $display("[%0d] mutant_checks: A tile write reaches its own channel only", cycle);
    tile_write(3, T_TX_LIST + 5, 32'h76);
    for (int c = 0; c < CHANNELS; c++)
      tile_expect(c, T_TX_LIST + 5, (c == 3) ? 32'h76 : 32'hFF, "TX_LIST[5] after a write to channel 3");
    tile_write(3, T_TX_LIST + 5, 32'hFF);
  endtask

  task automatic run_mutant_checks();
    reset_start();
    wait_core_ready();
    tile_write_isolation();
    bring_up(8'hFF);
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
  endtask
