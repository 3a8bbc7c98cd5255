`timescale 1ns/1ps
module tb;
  import lrc_bench_pkg::*;
  import lrc_ref_model::*;

  // TOP PORTS
  // Starts high, so that driving it low at reset is a falling edge that clears the phase
  // counter, as leaving X does in a four-state simulator
  logic test_mode = 1'b1;
  `include "lrc_top_ports.svh"

  sanidine_lrc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .test_clk     (test_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .fab_wr_valid (fab_wr_valid),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_cmd   (fab_wr_cmd),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_data  (fab_rd_data),
    .fab_rd_cmd   (fab_rd_cmd)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : partner
    lrc_partner u_partner (
      .clk     (core_clk),
      .channel (3'(c))
    );
  end

  // REGISTER ADDRESSES
  localparam logic [15:0] TOP_ID          = 16'h0000;
  localparam logic [15:0] TOP_STATUS      = 16'h0004;
  localparam logic [15:0] TOP_IRQ_STATUS  = 16'h0008;
  localparam logic [15:0] TOP_IRQ_ENABLE  = 16'h000C;
  localparam logic [15:0] TOP_THRESHOLD   = 16'h0010;
  localparam logic [15:0] TOP_BTEST_START = 16'h0014;
  localparam logic [15:0] TOP_COMMIT      = 16'h0018;
  localparam logic [15:0] TOP_POLL_CTRL   = 16'h001C;
  localparam logic [31:0] ID_VALUE        = 32'h4C524301;

  localparam int T_CTRL    = 'h90;
  localparam int T_STATUS  = 'h91;
  localparam int T_COMMIT  = 'h92;
  localparam int T_CRC_ERR = 'h93;
  localparam int T_BTEST   = 'h94;
  localparam int T_EVENT   = 'h95;
  localparam int T_TX_LIST = 'hA0;
  localparam int T_RX_LIST = 'hA8;
  localparam int T_TX_SEL  = 'hC0;
  localparam int T_RX_SEL  = 'hD8;

  function automatic logic [15:0] tile_address(input int c, input int r);
    return 16'(32'h1000 + 32'h400 * c + 4 * r);
  endfunction

  function automatic logic [15:0] map_address(input int c, input int d, input int e);
    return 16'(32'h100 + 4 * (16 * c + 8 * d + e));
  endfunction

  // RUN SETTINGS
  string test_name;
  real   period_ns;
  real   apb_phase_ns;
  int    seed;
  real   watchdog_ns;

  // CLOCKS
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 0;
    #(apb_phase_ns);
    forever #(2.5) apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // FABRIC TRAFFIC
  bit    write_on [CHANNELS];
  int    write_gap [CHANNELS];            // percentage of cycles without a new write
  body_t write_force_mask [CHANNELS];
  body_t write_force_value [CHANNELS];
  int    write_zero_run [CHANNELS];
  int    write_zero_body [CHANNELS];
  logic [15:0] write_count [CHANNELS];
  body_t write_body [CHANNELS];
  int    read_ready_mode [CHANNELS];      // 0 always ready, 1 random, 2 held low
  int    read_ready_pct [CHANNELS];
  int    read_hold [CHANNELS];            // cycles to hold fab_rd_ready low
  bit    read_was_waiting [CHANNELS];
  body_t read_was_body [CHANNELS];

  // PORT CHECKS
  int     apb_reset_cycles;
  bit     core_in_reset;
  int     core_reset_cycles;
  bit     link_enabled [CHANNELS];        // CTRL.LINK_EN written since the last core reset
  int     partner_down_cycles [CHANNELS];
  int     partner_test_cycles [CHANNELS];

  // MEASUREMENT
  bit     measure_on;
  int     write_transfers [CHANNELS];
  int     read_transfers [CHANNELS];
  bit     cost_on;
  longint cost_write_bubbles [CHANNELS][$];
  longint cost_read_bubbles [CHANNELS][$];
  longint cost_end;

  // Constant payloads carry a count in the command field, so every body differs from the last.
  function automatic body_t next_write_body(input int c);
    body_t body;
    int    roll;
    body = random_body();
    roll = int'($urandom() % 256);
    write_count[c]++;
    if (roll < 4) body = {write_count[c], 224'h0};
    else if (roll < 8) body = {write_count[c], {224{1'b1}}};
    else if (roll == 8) write_zero_run[c] = 24;
    if (write_zero_body[c] > 0) begin
      body = '0;
      write_zero_body[c]--;
    end else if (write_zero_run[c] > 0) begin
      body = {write_count[c], 224'h0};
      write_zero_run[c]--;
    end
    return (body & ~write_force_mask[c]) | (write_force_value[c] & write_force_mask[c]);
  endfunction

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      body_t read_body;
      bit    write_take;
      bit    read_take;
      write_take = fab_wr_valid[c] && fab_wr_ready[c];
      read_take = fab_rd_valid[c] && fab_rd_ready[c];
      read_body = {fab_rd_cmd[16*c +: 16], fab_rd_data[224*c +: 224]};

      // Checks of the ports
      if (core_in_reset && core_reset_cycles >= 4) begin
        if (fab_wr_ready[c]) fail($sformatf("channel %0d: fab_wr_ready high during core reset", c));
        if (fab_rd_valid[c]) fail($sformatf("channel %0d: fab_rd_valid high during core reset", c));
      end
      if (!core_in_reset && core_reset_cycles >= 4 && !link_enabled[c]) begin
        if (fab_wr_ready[c]) fail($sformatf("channel %0d: fab_wr_ready high before LINK_EN", c));
        if (fab_rd_valid[c]) fail($sformatf("channel %0d: fab_rd_valid high before LINK_EN", c));
      end
      // In the partner's bond test the receive FIFO may still hand out flits that arrived before
      // the test, because our STOP holds the read stream with flits in flight and fab_rd_ready
      // may be low.
      if (partner_down_cycles[c] > 80 || partner_test_cycles[c] > 16) begin
        if (fab_wr_ready[c]) fail($sformatf("channel %0d: fab_wr_ready high while the link is not live", c));
        if (fab_rd_valid[c] && (partner_down_cycles[c] > 80 || !reads_outstanding(c)))
          fail($sformatf("channel %0d: fab_rd_valid high while the link is not live", c));
      end
      if (read_was_waiting[c] && !core_in_reset) begin
        if (!fab_rd_valid[c]) fail($sformatf("channel %0d: fab_rd_valid fell before the transfer", c));
        else if (read_body != read_was_body[c]) fail($sformatf("channel %0d: fab_rd data changed before the transfer", c));
      end
      read_was_waiting[c] = fab_rd_valid[c] && !fab_rd_ready[c] && !core_in_reset;
      read_was_body[c] = read_body;
      partner_down_cycles[c] = (partner_link[c] == 2) ? 0 : partner_down_cycles[c] + 1;
      if (core_in_reset || !link_enabled[c]) tile_down_cycle[c] = longint'(cycle);
      partner_test_cycles[c] = partner_tx_testing[c] ? partner_test_cycles[c] + 1 : 0;

      // Scoreboard
      if (write_take) write_sent(c, write_body[c]);
      if (read_take) read_received(c, read_body, cycle, core_in_reset);
      if (measure_on) begin
        if (write_take) write_transfers[c]++;
        if (read_take) read_transfers[c]++;
      end
      if (cost_on) begin
        if (fab_wr_valid[c] && !fab_wr_ready[c]) cost_write_bubbles[c].push_back(longint'(cycle));
        if (fab_rd_ready[c] && !fab_rd_valid[c]) cost_read_bubbles[c].push_back(longint'(cycle));
      end

      // Write source: valid holds with its flit until the transfer
      if (!fab_wr_valid[c] || write_take) begin
        if (write_on[c] && int'($urandom() % 100) >= write_gap[c]) begin
          body_t body;
          body = next_write_body(c);
          write_body[c] <= body;
          fab_wr_valid[c] <= 1'b1;
          fab_wr_cmd[16*c +: 16] <= body[239:224];
          fab_wr_data[224*c +: 224] <= body[223:0];
        end else begin
          fab_wr_valid[c] <= 1'b0;
        end
      end

      // Read sink
      if (read_hold[c] > 0) begin
        fab_rd_ready[c] <= 1'b0;
        read_hold[c]--;
      end else begin
        case (read_ready_mode[c])
          1: fab_rd_ready[c] <= int'($urandom() % 100) < read_ready_pct[c];
          2: fab_rd_ready[c] <= 1'b0;
          default: fab_rd_ready[c] <= 1'b1;
        endcase
      end
    end
    if (core_in_reset) core_reset_cycles++;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (apb_penable && apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_access(1, address, data, rdata, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(0, address, 32'h0, data, error, aborted);
    if (!aborted && error != expect_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s (%h): read %h, expected %h", what, address, data, value));
  endtask

  task automatic tile_write(input int c, input int r, input logic [31:0] data);
    apb_write(tile_address(c, r), data);
  endtask

  task automatic tile_read(input int c, input int r, output logic [31:0] data);
    apb_read(tile_address(c, r), data);
  endtask

  task automatic tile_expect(input int c, input int r, input logic [31:0] value, input string what);
    apb_expect(tile_address(c, r), value, $sformatf("channel %0d %s", c, what));
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int n);
    repeat (n) @(posedge apb_clk);
  endtask

  // RESETS
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_cycles = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      link_enabled[c] = 0;
      reset_cut(c, 1, 1);
      maps_identity(c);
    end
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    core_in_reset = 0;
    for (int c = 0; c < CHANNELS; c++) write_cut_open[c] = 0;
  endtask

  // The shortest core reset: 24 core cycles and 20 ns, whichever is longer.
  function automatic real core_reset_ns();
    return (24.0 * period_ns > 20.0) ? 24.0 * period_ns : 20.0;
  endfunction

  task automatic core_reset_pulse(input real length_ns);
    core_reset_begin();
    #(length_ns);
    core_reset_end();
  endtask

  task automatic partner_reset_pulse(input int c, input int cycles);
    partner_reset[c] = 1;
    reset_cut(c, 1, 0);
    core_cycles(cycles);
    partner_reset[c] = 0;
  endtask

  // LINK BRING-UP
  task automatic wait_core_ready();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      apb_read(TOP_STATUS, data);
      if (data[0]) return;
    end
    fail("top STATUS never showed the core domain out of reset");
  endtask

  task automatic bring_up(input logic [7:0] mask);
    logic [31:0] data;
    wait_core_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      link_enabled[c] = 1;
      tile_write(c, T_CTRL, 32'h1);
    end
    wait_live(mask);
  endtask

  task automatic wait_live(input logic [7:0] mask);
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      bit live;
      if (!mask[c]) continue;
      live = 0;
      for (int i = 0; i < 200 && !live; i++) begin
        tile_read(c, T_STATUS, data);
        live = data[1:0] == 2'd3;
      end
      if (!live) fail($sformatf("channel %0d: link not live, STATUS %h", c, data));
    end
  endtask

  task automatic traffic(input bit on);
    for (int c = 0; c < CHANNELS; c++) begin
      write_on[c] = on;
      read_source_on[c] = on;
    end
  endtask

  // Stop both sources and wait until every flit has left.
  task automatic drain();
    traffic(0);
    for (int c = 0; c < CHANNELS; c++) begin
      read_ready_mode[c] = 0;
      read_hold[c] = 0;
    end
    for (int i = 0; i < 800; i++) begin
      bit empty;
      core_cycles(1);
      empty = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_expect[c].size() != 0 || fab_wr_valid[c]) empty = 0;
        for (int k = 0; k < read_expect[c].size(); k++) if (!read_expect[c][k].drop) empty = 0;
      end
      if (empty) break;
    end
    core_cycles(20);
    for (int c = 0; c < CHANNELS; c++) check_drained(c);
  endtask

  // REPAIR LISTS
  task automatic commit_lists(input logic [7:0] mask, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      for (int e = 0; e < 8; e++) begin
        if (tx[c][e] != step_list[c][0][e]) apb_write(map_address(c, 0, e), {24'h0, tx[c][e]});
        if (rx[c][e] != step_list[c][1][e]) apb_write(map_address(c, 1, e), {24'h0, rx[c][e]});
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      for (int e = 0; e < 8; e++) begin
        step_list[c][0][e] = tx[c][e];
        step_list[c][1][e] = rx[c][e];
      end
    end
    apb_write(TOP_COMMIT, {24'h0, mask});
  endtask

  function automatic bit ref_at_target(input logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      for (int d = 0; d < 2; d++) if (!at_target(c, d) || step_open[c][d]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_target(input logic [7:0] mask, input int limit);
    logic [31:0] data;
    int          waited;
    waited = 0;
    while (!ref_at_target(mask) && waited < limit) begin
      core_cycles(10);
      waited += 10;
    end
    if (!ref_at_target(mask)) begin
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c])
          for (int d = 0; d < 2; d++)
            if (!at_target(c, d)) fail($sformatf("channel %0d direction %0d: remap stopped short of the target map", c, d));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      bit done;
      if (!mask[c]) continue;
      done = 0;
      for (int i = 0; i < 40 && !done; i++) begin
        tile_read(c, T_STATUS, data);
        done = data[3] && !data[2];
      end
      if (!done) fail($sformatf("channel %0d: STATUS %h does not show the maps at target", c, data));
      else if (data[13:12] == 2'd2) fail($sformatf("channel %0d: STATUS %h reports the last step failed", c, data));
    end
  endtask

  // Live selects read back against the target of the committed lists. from_register limits the
  // registers read to save simulation time where the lower positions cannot move.
  task automatic check_selects(input int c, input int from_register);
    int          bonds [POSITIONS];
    logic [3:0]  tx_select [LANES];
    logic [31:0] data;
    target_bonds(step_list[c][0], bonds);
    for (int j = 0; j < LANES; j++) tx_select[j] = 4'hF;
    for (int p = 0; p < POSITIONS; p++) tx_select[bonds[p]] = 4'(bonds[p] - p);
    for (int k = from_register; k < 17; k++) begin
      logic [31:0] value;
      value = '0;
      for (int i = 0; i < 8; i++) if (8 * k + i < LANES) value[4*i +: 4] = tx_select[8*k + i];
      tile_expect(c, T_TX_SEL + k, value, $sformatf("TX_SEL[%0d]", k));
    end
    target_bonds(step_list[c][1], bonds);
    for (int k = from_register; k < 16; k++) begin
      logic [31:0] value;
      for (int i = 0; i < 8; i++) value[4*i +: 4] = 4'(bonds[8*k + i] - (8*k + i));
      tile_expect(c, T_RX_SEL + k, value, $sformatf("RX_SEL[%0d]", k));
    end
    target_bonds(step_list[c][0], bonds);
    for (int p = 0; p < POSITIONS; p++)
      if (partner_rx_bond[c][p] != bonds[p]) begin
        fail($sformatf("channel %0d: partner reads position %0d from bond %0d, target %0d", c, p, partner_rx_bond[c][p], bonds[p]));
        break;
      end
    target_bonds(step_list[c][1], bonds);
    for (int p = 0; p < POSITIONS; p++)
      if (partner_tx_bond[c][p] != bonds[p]) begin
        fail($sformatf("channel %0d: partner sends position %0d on bond %0d, target %0d", c, p, partner_tx_bond[c][p], bonds[p]));
        break;
      end
  endtask

  // Worst step cost in lost slots on either stream. A step's interval runs from 16 cycles before
  // the partner sees its first MARK or REQ to 16 cycles before the next step of another position
  // or bond, so a NAKed step and its retry count as one.
  function automatic int step_cost(input int c, output int steps);
    longint starts [$];
    int     worst;
    steps = 0;
    worst = 0;
    for (int i = 0; i < step_starts[c].size(); i++) starts.push_back(step_starts[c][i] - 16);
    for (int i = 0; i < starts.size(); i++) begin
      longint from;
      longint to;
      int     write_lost;
      int     read_lost;
      from = starts[i];
      to = (i + 1 < starts.size()) ? starts[i + 1] : cost_end;
      while (i + 1 < starts.size() && step_is_retry[c][i + 1]) begin
        i++;
        to = (i + 1 < starts.size()) ? starts[i + 1] : cost_end;
      end
      write_lost = 0;
      read_lost = 0;
      for (int k = 0; k < cost_write_bubbles[c].size(); k++) if (cost_write_bubbles[c][k] >= from && cost_write_bubbles[c][k] < to) write_lost++;
      for (int k = 0; k < cost_read_bubbles[c].size(); k++) if (cost_read_bubbles[c][k] >= from && cost_read_bubbles[c][k] < to) read_lost++;
      if (write_lost > worst) worst = write_lost;
      if (read_lost > worst) worst = read_lost;
      steps++;
    end
    return worst;
  endfunction

  // EVENTS AND COUNTERS
  task automatic clear_tile_events(input logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      tile_write(c, T_CRC_ERR, 32'h0);
      tile_write(c, T_EVENT, 32'hF);
    end
  endtask

  // RUN START AND END
  task automatic init_bench();
    crc_ready = 0;
    crc_init();
    init();
    cycle = 0;
    core_in_reset = 0;
    core_reset_cycles = 0;
    apb_reset_cycles = 0;
    measure_on = 0;
    cost_on = 0;
    cost_end = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      toward_partner[c] = '0;
      toward_tile[c] = '0;
      tile_faults_on[c] = 0;
      up_stuck0[c] = '0;
      up_stuck1[c] = '0;
      up_noise[c] = '0;
      up_flip[c] = '0;
      up_bridge_or[c] = -1;
      up_bridge_and[c] = -1;
      up_test_only[c] = 0;
      down_stuck0[c] = '0;
      down_stuck1[c] = '0;
      partner_reset[c] = 1;
      read_source_on[c] = 0;
      sink_stall[c] = 0;
      sink_random[c] = 0;
      read_force_mask[c] = '0;
      read_force_value[c] = '0;
      read_zero_run[c] = 0;
      read_zero_body[c] = 0;
      read_one_run[c] = 0;
      read_corrupt[c] = 0;
      read_zero_slot[c] = 0;
      read_guard_hit[c] = 0;
      read_guard_armed[c] = 0;
      write_guard_hit[c] = 0;
      write_guard_armed[c] = 0;
      drop_input_kind[c] = '0;
      drop_output_kind[c] = '0;
      drop_output_idles[c] = 0;
      drop_output_first_idle[c] = 0;
      control_sweep[c] = 0;
      control_sweep_position[c] = 0;
      spoil_input_kind[c] = '0;
      spoil_output_kind[c] = '0;
      spoil_output_fourth[c] = 0;
      spoil_fourth_word[c] = '0;
      partner_btest_stops[c] = 0;
      partner_btests_seen[c] = 0;
      partner_watch_holds[c] = 0;
      partner_watch_trains[c] = 0;
      partner_watch_allowed[c] = 0;
      tile_down_cycle[c] = 0;
      partner_link[c] = 0;
      partner_synced[c] = 0;
      partner_bad[c] = 0;
      for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
      partner_stop_seen[c] = 0;
      partner_naks_received[c] = 0;
      partner_naks_sent[c] = 0;
      partner_btests[c] = 0;
      partner_rx_testing[c] = 0;
      partner_tx_testing[c] = 0;
      partner_fifo_peak[c] = 0;
      partner_dropped_records[c] = 0;
      partner_trains[c] = 0;
      partner_runs_owed[c] = 0;
      write_on[c] = 0;
      write_gap[c] = 0;
      write_force_mask[c] = '0;
      write_force_value[c] = '0;
      write_zero_run[c] = 0;
      write_zero_body[c] = 0;
      write_count[c] = '0;
      write_body[c] = '0;
      read_ready_mode[c] = 0;
      read_ready_pct[c] = 100;
      read_hold[c] = 0;
      read_was_waiting[c] = 0;
      read_was_body[c] = '0;
      link_enabled[c] = 0;
      partner_down_cycles[c] = 0;
      partner_test_cycles[c] = 0;
      write_transfers[c] = 0;
      read_transfers[c] = 0;
      cost_write_bubbles[c].delete();
      cost_read_bubbles[c].delete();
    end
  endtask

  // Every input is driven from time 0, both resets are low, and the outputs are judged only once
  // the resets have acted.
  task automatic reset_start();
    power_on_reset(0.37);
    core_cycles(4);
    release_core(0.21);
  endtask

  // Both resets low for 30 core cycles, then apb_rst_n released alone after apb_delay_ns
  task automatic power_on_reset(input real apb_delay_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    drive_inputs_idle();
    core_in_reset = 1;
    core_reset_cycles = 0;
    core_cycles(30);
    #(apb_delay_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic release_core(input real delay_ns);
    for (int c = 0; c < CHANNELS; c++) partner_reset[c] = 0;
    #(delay_ns);
    core_reset_end();
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, first: %s", errors, first_error);
      $display("BENCH FAIL %s: %s", test_name, first_error);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns at cycle %0d", test_name, watchdog_ns, cycle);
    $error("watchdog");
    $finish;
  end

  // APB RESET CHECK
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_cycles++;
      if (apb_reset_cycles >= 4 && apb_pready) fail("apb_pready high during APB reset");
    end else begin
      apb_reset_cycles = 0;
    end
  end

  function automatic void clear_lists(output logic [7:0] tx [CHANNELS][8], output logic [7:0] rx [CHANNELS][8]);
    for (int c = 0; c < CHANNELS; c++)
      for (int e = 0; e < 8; e++) begin
        tx[c][e] = 8'hFF;
        rx[c][e] = 8'hFF;
      end
  endfunction

  function automatic void check_partner_clean(input int c, input lane_mask_t skip);
    if (partner_bad[c] != 0) fail($sformatf("channel %0d: the partner received %0d bad slots", c, partner_bad[c]));
    for (int j = 0; j < LANES; j++)
      if (!skip[j] && partner_lane_err[c][j] != 0)
        fail($sformatf("channel %0d: the partner counted %0d errors on idle bond %0d", c, partner_lane_err[c][j], j));
    if (partner_runs_owed[c] != 0) fail($sformatf("channel %0d: %0d NAKs of the partner got no IDLE run", c, partner_runs_owed[c]));
  endfunction

  // WORKLOAD
  task automatic run_workload();
    int  window;
    int  least_write;
    int  least_read;
    real write_gbps;
    real read_gbps;
    reset_start();
    bring_up(8'hFF);
    traffic(1);
    core_cycles(100);

    window = 2000;
    latency_on = 1;
    measure_on = 1;
    core_cycles(window);
    measure_on = 0;
    latency_on = 0;
    least_write = window;
    least_read = window;
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_transfers[c] < least_write) least_write = write_transfers[c];
      if (read_transfers[c] < least_read) least_read = read_transfers[c];
    end
    write_gbps = 224.0 * real'(least_write) / (real'(window) * period_ns);
    read_gbps = 224.0 * real'(least_read) / (real'(window) * period_ns);

    // IRQ_STATUS[15:8] shows every tile's EVENT: no CRC error, step or lane count since reset
    drain();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);
    apb_expect(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    tile_expect(0, T_CRC_ERR, 32'h0, "CRC_ERR");
    $display("FIGURE wr_gbps %0.2f", write_gbps);
    $display("FIGURE rd_gbps %0.2f", read_gbps);
    $display("FIGURE rd_latency_cycles %0d", read_latency_worst);
  endtask

  // BOND TEST
  task automatic bond_test_round(input logic [7:0] mask);
    int          previous [CHANNELS];
    bit          done;
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) previous[c] = partner_btests[c];
    apb_write(TOP_BTEST_START, {24'h0, mask});
    done = 0;
    for (int i = 0; i < 400 && !done; i++) begin
      core_cycles(10);
      done = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (mask[c] && (partner_btests[c] == previous[c] || partner_rx_testing[c] || partner_tx_testing[c])) done = 0;
    end
    if (!done) fail("bond test never finished at the partner");
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      wait_btest_done(c, data);
      if (data != btest_after(1)) fail($sformatf("channel %0d: BTEST reads %h after the test, expected %h", c, data, btest_after(1)));
    end
  endtask

  // The test ends once both directions' windows have passed, up to 64 slots after the partner's
  // test has ended.
  task automatic wait_btest_done(input int c, output logic [31:0] data);
    for (int i = 0; i < 200; i++) begin
      tile_read(c, T_BTEST, data);
      if (data[1]) return;
    end
  endtask

  task automatic check_lane_counts(input int c, input int from, input int to, input lane_mask_t faulty);
    logic [31:0] data;
    for (int j = from; j <= to; j++) begin
      tile_read(c, j, data);
      if (faulty[j] && data[7:0] == 8'h0) fail($sformatf("channel %0d: LANE_ERR[%0d] stayed 0 on a faulty bond", c, j));
      if (!faulty[j] && data != 32'h0) fail($sformatf("channel %0d: LANE_ERR[%0d] reads %h on a good bond", c, j, data));
    end
  endtask

  task automatic run_bond_test();
    logic [31:0] data;
    lane_mask_t  faulty [CHANNELS];
    reset_start();
    bring_up(8'hFF);
    traffic(1);
    core_cycles(200);
    clear_tile_events(8'hFF);

    // Clean link
    $display("[%0d] bond_test: Clean link", cycle);
    bond_test_round(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_read(c, T_EVENT, data);
      if (data[3]) fail($sformatf("channel %0d: a lane count rose in the bond test of a clean link", c));
      for (int j = 0; j < LANES; j++)
        if (partner_lane_err[c][j] != 0) fail($sformatf("channel %0d: the partner counted errors on bond %0d in the bond test", c, j));
    end
    check_lane_counts(0, 0, 3, '0);
    check_lane_counts(0, 132, 135, '0);

    // Bridged pairs and stuck bonds toward the tile
    $display("[%0d] bond_test: Bridged pairs and stuck bonds toward the tile", cycle);
    for (int c = 0; c < CHANNELS; c++) faulty[c] = '0;
    up_bridge_or[2] = 60;
    faulty[2][60] = 1;
    faulty[2][61] = 1;
    up_bridge_and[5] = 10;
    faulty[5][10] = 1;
    faulty[5][11] = 1;
    up_stuck0[6][135] = 1;
    faulty[6][135] = 1;
    up_stuck1[3][0] = 1;
    faulty[3][0] = 1;
    for (int c = 0; c < CHANNELS; c++) up_test_only[c] = 1;
    bond_test_round(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_read(c, T_EVENT, data);
      if (data[3] != (faulty[c] != '0)) fail($sformatf("channel %0d: EVENT %h after the bond test with faults", c, data));
    end
    check_lane_counts(2, 56, 65, faulty[2]);
    check_lane_counts(5, 7, 14, faulty[5]);
    check_lane_counts(6, 131, 135, faulty[6]);
    check_lane_counts(3, 0, 3, faulty[3]);
    up_bridge_or[2] = -1;
    up_bridge_and[5] = -1;
    up_stuck0[6] = '0;
    up_stuck1[3] = '0;
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < LANES; j++)
        if (faulty[c][j]) tile_write(c, j, 32'h0);
    clear_tile_events(8'hFF);

    // Once more on a clean link
    $display("[%0d] bond_test: Once more on a clean link", cycle);
    bond_test_round(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_read(c, T_EVENT, data);
      if (data[3]) fail($sformatf("channel %0d: a lane count rose in a clean bond test", c));
    end
    drain();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);

    failed_bond_checks();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);
  endtask

  // REMAP
  task automatic run_remap();
    logic [7:0] tx [CHANNELS][8];
    logic [7:0] rx [CHANNELS][8];
    int         worst;
    int         steps;
    int         counted;
    lane_mask_t skip;
    // Dead old bond: restore brings channel 5 up on the map of list {6}, from which list {5}
    $display("[%0d] remap: Dead old bond", cycle);
    // takes one step off the stuck bond 5 in each direction.
    reset_start();
    wait_core_ready();
    clear_lists(tx, rx);
    tx[5][0] = 6;
    rx[5][0] = 6;
    commit_lists(8'h20, tx, rx);
    bring_up(8'hFF);
    wait_target(8'h20, 100);

    // Stuck bonds under link-control copies, with payload bits that the stuck value cannot spoil
    $display("[%0d] remap: Stuck bonds under link-control copies, with payload bits that the stuck value cannot spoil", cycle);
    down_stuck1[4][40] = 1;
    write_force_mask[4][81:80] = 2'b11;
    write_force_value[4][81:80] = 2'b11;
    up_stuck0[4][80] = 1;
    read_force_mask[4][161:160] = 2'b11;
    read_force_value[4][161:160] = 2'b00;
    down_stuck0[5][5] = 1;
    write_force_mask[5][11:10] = 2'b11;
    write_force_value[5][11:10] = 2'b00;
    up_stuck0[5][5] = 1;
    read_force_mask[5][11:10] = 2'b11;
    read_force_value[5][11:10] = 2'b00;
    traffic(1);
    core_cycles(100);

    tx[0][0] = 126;
    tx[1] = '{121, 122, 125, 127, 128, 130, 132, 134};
    rx[2] = '{121, 122, 125, 127, 128, 130, 132, 134};
    tx[3][0] = 124;
    tx[3][1] = 131;
    rx[3][0] = 126;
    rx[3][1] = 129;
    tx[4][0] = 123;
    tx[4][1] = 127;
    rx[4][0] = 125;
    tx[5][0] = 5;
    rx[5][0] = 5;
    tx[6][0] = 126;
    rx[7][0] = 126;
    write_guard_hit[6] = 2;
    write_guard_armed[6] = 1;
    read_guard_hit[7] = 3;
    read_guard_armed[7] = 1;
    cost_on = 1;
    commit_lists(8'hFF, tx, rx);
    wait_target(8'hFF, 16000);
    core_cycles(60);
    cost_end = longint'(cycle);
    cost_on = 0;

    // Cost over the channels whose steps run in one direction only
    $display("[%0d] remap: Cost over the channels whose steps run in one direction only", cycle);
    worst = 0;
    counted = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int cost;
      if (c == 3 || c == 4 || c == 5) continue;
      cost = step_cost(c, steps);
      counted += steps;
      if (cost > worst) worst = cost;
    end
    if (counted == 0) fail("no remap step was seen");
    if (steps_naked[6][0] == 0 || step_retries[6][0] == 0) fail("channel 6: the upset write step was not NAKed and retried");
    if (steps_naked[7][1] == 0 || step_retries[7][1] == 0) fail("channel 7: the upset read step was not NAKed and retried");

    check_selects(1, 0);
    check_selects(2, 14);
    check_selects(5, 15);
    if (steps_done[5][0] != 1 || steps_done[5][1] != 1) fail("channel 5: the steps off the dead bond 5 did not complete once each");
    check_selects(0, 14);
    check_selects(3, 14);
    check_selects(4, 14);
    check_selects(6, 14);
    check_selects(7, 14);

    // Back to the identity map, so the steps run downward
    $display("[%0d] remap: Back to the identity map, so the steps run downward", cycle);
    tx[0][0] = 8'hFF;
    commit_lists(8'h01, tx, rx);
    wait_target(8'h01, 3000);
    check_selects(0, 14);

    drain();
    for (int c = 0; c < CHANNELS; c++) begin
      skip = '0;
      if (c == 4) skip[40] = 1;
      if (c == 5) skip[5] = 1;
      check_partner_clean(c, skip);
    end
    $display("remap: %0d steps timed", counted);
    $display("FIGURE remap_cycles %0d", worst);
    $display("FIGURE replay_depth %0d", lrc_pkg::REPLAY_DEPTH);
  endtask

  // FREEZE
  task automatic run_freeze();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    int          naked [CHANNELS][2];
    int          retried [CHANNELS][2];
    int          received [CHANNELS];
    int          freeze_cycles;
    logic [31:0] data;
    reset_start();
    bring_up(8'hFF);
    traffic(1);
    core_cycles(100);
    clear_lists(tx, rx);

    // Read steps upset on the target bond from two slots before the switch to the end of the guard
    $display("[%0d] freeze: Read steps upset on the target bond from two slots before the switch to the end of the guard", cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      rx[c][0] = 126;
      read_guard_hit[c] = c - 2;
      read_guard_armed[c] = 1;
      read_hit_more[c] = GUARD_SLOTS;
      latency_least[c] = -1;
      latency_most[c] = 0;
    end
    latency_watch = 1;
    drop_input_kind[1] = KIND_NAK;
    drop_output_first_idle[4] = 1;
    commit_lists(8'hFF, tx, rx);
    wait_target(8'hFF, 6000);
    for (int c = 0; c < CHANNELS; c++)
      if (steps_naked[c][1] == 0 || step_retries[c][1] == 0)
        fail($sformatf("channel %0d: read step upset at slot %0d was not NAKed and retried", c, c - 2));
    if (drop_input_kind[1] != 4'd0) fail("channel 1: no NAK of the tile was lost");

    // The new bond stays upset from its first mismatch to the end of the guard, so a select that
    // held late would let a corrupted slot through. The slots that the freeze discards are run
    // again, and the read latency grows by their number until the IDLE run.
    latency_watch = 0;
    freeze_cycles = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      read_hit_more[c] = 0;
      if (c >= 2 && latency_most[c] - latency_least[c] > freeze_cycles) freeze_cycles = latency_most[c] - latency_least[c];
    end
    if (freeze_cycles == 0) fail("no read step froze in the guard window");

    // Write steps upset at the partner's input
    $display("[%0d] freeze: Write steps upset at the partner's input", cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      tx[c][0] = 126;
      write_guard_hit[c] = c - 2;
      write_guard_armed[c] = 1;
    end
    drop_output_kind[2] = KIND_NAK;
    commit_lists(8'hFF, tx, rx);
    wait_target(8'hFF, 6000);
    for (int c = 0; c < CHANNELS; c++)
      if (steps_naked[c][0] == 0 || step_retries[c][0] == 0)
        fail($sformatf("channel %0d: write step upset at slot %0d was not NAKed and retried", c, c - 2));
    if (drop_output_kind[2] != 4'd0) fail("channel 2: no NAK of the partner was lost");

    // The last guard slots, an open idle spare and lost link-control flits
    $display("[%0d] freeze: The last guard slots, an open idle spare and lost link-control flits", cycle);
    for (int c = 0; c < CHANNELS; c++)
      for (int d = 0; d < 2; d++) begin
        naked[c][d] = steps_naked[c][d];
        retried[c][d] = step_retries[c][d];
      end
    rx[0] = '{125, 126, 255, 255, 255, 255, 255, 255};
    read_guard_hit[0] = 6;
    read_guard_armed[0] = 1;
    rx[1] = '{125, 126, 255, 255, 255, 255, 255, 255};
    read_guard_hit[1] = 7;
    read_guard_armed[1] = 1;
    tx[2] = '{125, 126, 255, 255, 255, 255, 255, 255};
    write_guard_hit[2] = 6;
    write_guard_armed[2] = 1;
    tx[3] = '{125, 126, 255, 255, 255, 255, 255, 255};
    write_guard_hit[3] = 7;
    write_guard_armed[3] = 1;
    up_noise[4][135] = 1;
    rx[4] = '{125, 126, 255, 255, 255, 255, 255, 255};
    drop_input_kind[4] = KIND_ACK;
    tx[5] = '{125, 126, 255, 255, 255, 255, 255, 255};
    drop_input_kind[5] = KIND_MARK;
    drop_output_kind[5] = KIND_ACK;
    rx[6] = '{125, 126, 255, 255, 255, 255, 255, 255};
    drop_input_kind[6] = KIND_REQ;
    rx[7] = '{125, 126, 255, 255, 255, 255, 255, 255};
    drop_output_kind[7] = KIND_MARK;
    commit_lists(8'hFF, tx, rx);
    wait_target(8'hFF, 8000);
    if (steps_naked[0][1] == naked[0][1] || step_retries[0][1] == retried[0][1]) fail("channel 0: read step upset at guard slot 6 was not NAKed and retried");
    if (steps_naked[1][1] == naked[1][1] || step_retries[1][1] == retried[1][1]) fail("channel 1: read step upset at guard slot 7 was not NAKed and retried");
    if (steps_naked[2][0] == naked[2][0] || step_retries[2][0] == retried[2][0]) fail("channel 2: write step upset at guard slot 6 was not NAKed and retried");
    if (steps_naked[3][0] == naked[3][0] || step_retries[3][0] == retried[3][0]) fail("channel 3: write step upset at guard slot 7 was not NAKed and retried");
    if (steps_naked[4][1] != naked[4][1]) fail("channel 4: an open idle spare froze a read step");
    tile_read(4, 135, data);
    if (data[7:0] == 8'h0) fail("channel 4: LANE_ERR[135] of the open spare stayed 0");
    for (int c = 4; c < CHANNELS; c++)
      if (drop_input_kind[c] != 4'd0 || drop_output_kind[c] != 4'd0) fail($sformatf("channel %0d: a planned link-control loss never happened", c));
    up_noise[4] = '0;
    for (int c = 0; c < CHANNELS; c++) check_selects(c, 15);

    // Lost GO and lost STOP while the read stream is held
    $display("[%0d] freeze: Lost GO and lost STOP while the read stream is held", cycle);
    drop_input_kind[6] = KIND_GO;
    drop_input_kind[7] = KIND_STOP;
    read_hold[5] = 60;
    read_hold[6] = 60;
    read_hold[7] = 60;
    core_cycles(300);
    for (int c = 5; c < CHANNELS; c++) received[c] = reads_received[c];
    core_cycles(200);
    for (int c = 5; c < CHANNELS; c++)
      if (reads_received[c] - received[c] < 150) fail($sformatf("channel %0d: the read stream did not recover after the hold", c));
    if (drop_input_kind[6] != 4'd0) fail("channel 6: no GO of the tile was lost");
    if (drop_input_kind[7] != 4'd0) fail("channel 7: no STOP of the tile was lost");

    // A lost NAK or ACK leaves the duplicate on a bond that the partner has already left, so the
    // partner counts errors there by design.
    drain();
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, (c == 2 || c == 5) ? '1 : '0);
    $display("FIGURE freeze_cycles %0d", freeze_cycles);
  endtask

  // RESETS
  task automatic apb_first_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_access(write, address, wdata, rdata, error, aborted);
    if (aborted) fail($sformatf("APB access to %h right after reset did not complete", address));
  endtask

  task automatic run_resets();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    logic [31:0] previous;
    bit          error;
    bit          aborted;
    int          handshake;
    longint      started;
    int          received [CHANNELS];

    // Power-on: an access in the first APB cycle after apb_rst_n rises, core still in reset
    $display("[%0d] resets: Power-on: an access in the first APB cycle after apb_rst_n rises, core still in reset", cycle);
    power_on_reset(0.41);
    apb_first_access(0, TOP_ID, 32'h0, data, error);
    if (data != ID_VALUE || error) fail($sformatf("ID right after APB reset: %h, pslverr %0d", data, error));
    apb_expect(TOP_STATUS, 32'h0, "top STATUS during core reset");
    apb_read(map_address(0, 0, 0), data, 1);
    apb_read(tile_address(0, T_STATUS), data, 1);
    apb_write(TOP_THRESHOLD, 32'h12, 1);
    release_core(0.23);
    bring_up(8'hFF);
    traffic(1);
    core_cycles(200);

    // Core reset alone, mid-traffic, at its minimum length
    $display("[%0d] resets: Core reset alone, mid-traffic, at its minimum length", cycle);
    #(0.19);
    core_reset_pulse(core_reset_ns());
    bring_up(8'hFF);
    core_cycles(200);
    for (int c = 0; c < CHANNELS; c++)
      if (writes_received[c] == 0 || reads_received[c] == 0) fail($sformatf("channel %0d: no traffic after the core reset", c));

    // Core reset held while APB accesses to core registers arrive
    $display("[%0d] resets: Core reset held while APB accesses to core registers arrive", cycle);
    core_reset_begin();
    apb_cycles(4);
    apb_read(map_address(2, 0, 3), data, 1);
    apb_write(map_address(2, 0, 3), 32'h33, 1);
    apb_read(tile_address(5, T_CTRL), data, 1);
    apb_expect(TOP_ID, ID_VALUE, "ID during core reset");
    apb_expect(TOP_STATUS, 32'h0, "top STATUS during core reset");
    core_reset_end();
    bring_up(8'hFF);
    core_cycles(100);

    // APB reset alone, mid-traffic: the core keeps its table and the traffic runs on
    $display("[%0d] resets: APB reset alone, mid-traffic: the core keeps its table and the traffic runs on", cycle);
    apb_write(map_address(3, 0, 0), 32'h12);
    for (int c = 0; c < CHANNELS; c++) received[c] = reads_received[c];
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    #(20.0);
    apb_rst_n = 1'b1;
    apb_first_access(0, map_address(3, 0, 0), 32'h0, data, error);
    if (data != 32'h12 || error) fail($sformatf("MAP right after APB reset: %h, pslverr %0d", data, error));
    apb_expect(TOP_ID, ID_VALUE, "ID after APB reset");
    core_cycles(50);
    for (int c = 0; c < CHANNELS; c++)
      if (reads_received[c] == received[c]) fail($sformatf("channel %0d: traffic stopped at the APB reset", c));

    // Both resets together
    $display("[%0d] resets: Both resets together", cycle);
    #(0.29);
    core_reset_begin();
    apb_rst_n = 1'b0;
    #(core_reset_ns());
    apb_rst_n = 1'b1;
    core_reset_end();
    apb_first_access(0, TOP_ID, 32'h0, data, error);
    if (data != ID_VALUE || error) fail($sformatf("ID right after both resets: %h, pslverr %0d", data, error));
    wait_core_ready();
    apb_expect(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
    apb_expect(TOP_THRESHOLD, 32'hFF, "THRESHOLD after both resets");
    apb_expect(TOP_POLL_CTRL, 32'h0, "POLL_CTRL after both resets");
    apb_expect(map_address(3, 0, 0), 32'hFF, "MAP after both resets");
    tile_expect(3, T_TX_LIST, 32'hFF, "TX_LIST after both resets");
    bring_up(8'hFF);
    core_cycles(100);

    // Core reset started in each core cycle of one APB write to the table
    $display("[%0d] resets: Core reset started in each core cycle of one APB write to the table", cycle);
    @(posedge apb_clk);
    started = longint'(cycle);
    apb_write(map_address(1, 0, 0), 32'h40);
    handshake = int'(longint'(cycle) - started) + 4;
    for (int e = 0; e < 8; e++) step_list[1][0][e] = (e == 0) ? 8'h40 : 8'hFF;
    $display("resets: an APB write to the table takes %0d core cycles", handshake - 4);
    for (int k = 0; k <= handshake; k++) begin
      logic [15:0] address;
      address = map_address(1, 0, k % 8);
      @(posedge apb_clk);
      fork
        apb_access(1, address, 32'h40 + k, data, error, aborted);
        begin
          #(real'(k) * period_ns + period_ns + 0.11);
          core_reset_pulse(core_reset_ns());
        end
      join
      if (aborted) fail($sformatf("APB write with a core reset %0d cycles in did not complete", k));
      wait_core_ready();
      apb_read(address, data);
      if (data != {24'h0, step_list[1][0][k % 8]} && data != 32'h40 + k)
        fail($sformatf("MAP entry written with a core reset %0d cycles in reads %h, expected %h or %h",
                       k, data, step_list[1][0][k % 8], 32'h40 + k));
      step_list[1][0][k % 8] = data[7:0];
    end
    bring_up(8'hFF);

    // APB reset started in each APB cycle of one access to the table
    $display("[%0d] resets: APB reset started in each APB cycle of one access to the table", cycle);
    apb_write(map_address(2, 0, 0), 32'h21);
    previous = 32'hFF;
    for (int k = 0; k < 8; k++) begin
      @(posedge apb_clk);
      fork
        apb_access(1, map_address(2, 1, 0), 32'h50 + k, data, error, aborted);
        begin
          apb_cycles(k);
          #(0.7);
          apb_rst_n = 1'b0;
          #(20.0);
          apb_rst_n = 1'b1;
        end
      join
      apb_first_access(0, map_address(2, 0, 0), 32'h0, data, error);
      if (data != 32'h21 || error)
        fail($sformatf("MAP right after an APB reset %0d cycles into a write: %h, pslverr %0d", k, data, error));
      apb_read(map_address(2, 1, 0), data);
      if (data != previous && data != 32'h50 + k)
        fail($sformatf("MAP entry cut by an APB reset %0d cycles in reads %h, expected %h or %h", k, data, previous, 32'h50 + k));
      previous = data;
    end

    // Partner reset alone with a repaired map
    $display("[%0d] resets: Partner reset alone with a repaired map", cycle);
    clear_lists(tx, rx);
    tx[3][0] = 127;
    rx[3][0] = 126;
    commit_lists(8'h08, tx, rx);
    wait_target(8'h08, 3000);
    partner_reset_pulse(3, 12);
    for (int i = 0; i < 300 && !(partner_link[3] == 2 && partner_synced[3]); i++) core_cycles(10);
    wait_live(8'h08);
    wait_target(8'h08, 1000);
    check_selects(3, 14);
    received[3] = reads_received[3];
    previous = writes_received[3];
    core_cycles(200);
    if (reads_received[3] - received[3] < 150 || writes_received[3] - previous < 150)
      fail("channel 3: traffic did not resume after the partner reset");

    drain();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] data;
    reset_start();
    bring_up(8'hFF);
    traffic(1);
    core_cycles(100);

    // fab_rd_ready low for 40 cycles and more, and random
    read_hold[0] = 40;
    read_hold[1] = 45;
    read_hold[2] = 60;
    read_hold[3] = 100;
    read_hold[4] = 200;
    read_ready_mode[5] = 1;
    read_ready_pct[5] = 30;
    read_ready_mode[6] = 1;
    read_ready_pct[6] = 50;
    read_ready_mode[7] = 1;
    read_ready_pct[7] = 80;
    tile_read(3, T_STATUS, data);
    if (!data[4]) fail($sformatf("channel 3: STATUS %h does not show the read stream stopped", data));
    core_cycles(300);

    // The partner's sink held and random, so the tile must honour STOP
    $display("[%0d] backpressure: The partner's sink held and random, so the tile must honour STOP", cycle);
    sink_stall[0] = 40;
    sink_stall[1] = 150;
    sink_random[2] = 30;
    sink_random[3] = 70;
    read_ready_mode[4] = 1;
    read_ready_pct[4] = 10;
    core_cycles(20);
    tile_read(1, T_STATUS, data);
    if (!data[5]) fail($sformatf("channel 1: STATUS %h does not show the write stream stopped", data));
    core_cycles(1200);
    for (int c = 0; c < CHANNELS; c++) begin
      sink_random[c] = 0;
      read_ready_mode[c] = 0;
    end
    drain();
    for (int c = 0; c < 5; c++)
      if (partner_stop_seen[c] == 0) fail($sformatf("channel %0d: the tile never sent STOP", c));
    for (int c = 0; c < CHANNELS; c++) begin
      check_partner_clean(c, '0);
      $display("backpressure: channel %0d partner FIFO peak %0d", c, partner_fifo_peak[c]);
    end

    select_sweep();
  endtask

  // APB
  task automatic run_apb();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    logic [15:0] unmapped [8];
    unmapped = '{16'h0020, 16'h0024, 16'h00FC, 16'h0300, 16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC};
    reset_start();
    wait_core_ready();

    // Reset values
    $display("[%0d] apb: Reset values", cycle);
    apb_expect(TOP_ID, ID_VALUE, "ID");
    apb_expect(TOP_STATUS, 32'h1, "top STATUS");
    apb_expect(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    apb_expect(TOP_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    apb_expect(TOP_THRESHOLD, 32'hFF, "THRESHOLD");
    apb_expect(TOP_POLL_CTRL, 32'h0, "POLL_CTRL");
    for (int d = 0; d < 2; d++)
      for (int e = 0; e < 8; e++) apb_expect(map_address(0, d, e), 32'hFF, "MAP reset");
    for (int c = 1; c < CHANNELS; c++) apb_expect(map_address(c, c % 2, c), 32'hFF, "MAP reset");
    for (int c = 0; c < CHANNELS; c += 7) begin
      tile_expect(c, T_CTRL, 32'h0, "CTRL reset");
      tile_expect(c, T_STATUS, 32'h0, "STATUS reset");
      tile_expect(c, T_CRC_ERR, 32'h0, "CRC_ERR reset");
      tile_expect(c, T_BTEST, 32'h0, "BTEST reset");
      tile_expect(c, T_EVENT, 32'h0, "EVENT reset");
      for (int e = 0; e < 8; e++) begin
        tile_expect(c, T_TX_LIST + e, 32'hFF, "TX_LIST reset");
        tile_expect(c, T_RX_LIST + e, 32'hFF, "RX_LIST reset");
      end
      tile_expect(c, 0, 32'h0, "LANE_ERR[0] reset");
      tile_expect(c, 67, 32'h0, "LANE_ERR[67] reset");
      tile_expect(c, 135, 32'h0, "LANE_ERR[135] reset");
    end
    check_selects(0, 0);
    for (int c = 1; c < CHANNELS; c++) begin
      tile_expect(c, T_TX_SEL, 32'h0, "TX_SEL[0] reset");
      tile_expect(c, T_RX_SEL, 32'h0, "RX_SEL[0] reset");
    end

    // Read and write, with the unused bits
    $display("[%0d] apb: Read and write, with the unused bits", cycle);
    apb_write(TOP_IRQ_ENABLE, 32'hFFFFFFFF);
    apb_expect(TOP_IRQ_ENABLE, 32'h0000FFFF, "IRQ_ENABLE");
    apb_write(TOP_IRQ_ENABLE, 32'h0);
    apb_write(TOP_THRESHOLD, 32'hFFFFFF5A);
    apb_expect(TOP_THRESHOLD, 32'h5A, "THRESHOLD");
    apb_write(TOP_POLL_CTRL, 32'hFFFFFFFF);
    apb_expect(TOP_POLL_CTRL, 32'h1, "POLL_CTRL");
    apb_write(TOP_POLL_CTRL, 32'h0);
    apb_write(TOP_ID, 32'h0);
    apb_expect(TOP_ID, ID_VALUE, "ID after a write");
    apb_write(TOP_IRQ_STATUS, 32'hFFFFFFFF);
    apb_expect(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write");
    for (int c = 0; c < CHANNELS; c += 3) begin
      apb_write(map_address(c, 1, 7 - c % 8), 32'hFFFFFF00 | (32'h30 + c));
      apb_expect(map_address(c, 1, 7 - c % 8), 32'h30 + c, "MAP");
      apb_write(map_address(c, 1, 7 - c % 8), 32'hFF);
    end
    tile_write(6, T_CTRL, 32'hFFFFFFFE);
    tile_expect(6, T_CTRL, 32'h0, "CTRL unused bits");
    tile_write(6, T_TX_LIST + 3, 32'hFFFFFF12);
    tile_expect(6, T_TX_LIST + 3, 32'h12, "TX_LIST");
    tile_write(6, T_RX_LIST + 5, 32'hFFFFFF34);
    tile_expect(6, T_RX_LIST + 5, 32'h34, "RX_LIST");
    tile_write(6, T_TX_LIST + 3, 32'hFF);
    tile_write(6, T_RX_LIST + 5, 32'hFF);

    // Unmapped addresses
    $display("[%0d] apb: Unmapped addresses", cycle);
    foreach (unmapped[i]) begin
      logic [15:0] address;
      address = unmapped[i];
      apb_read(address, data, 1);
      if (data != 32'h0) fail($sformatf("unmapped address %h reads %h", address, data));
      apb_write(address, 32'hFFFFFFFF, 1);
    end

    // Tile window: each channel answers at its own address
    $display("[%0d] apb: Tile window: each channel answers at its own address", cycle);
    for (int c = 0; c < CHANNELS; c++) tile_write(c, T_TX_LIST + 7, 32'h10 + c);
    for (int c = 0; c < CHANNELS; c++) tile_expect(c, T_TX_LIST + 7, 32'h10 + c, "TX_LIST[7] through the window");
    for (int c = 0; c < CHANNELS; c++) tile_write(c, T_TX_LIST + 7, 32'hFF);

    // COMMIT with a channel mask while the links are down
    $display("[%0d] apb: COMMIT with a channel mask while the links are down", cycle);
    clear_lists(tx, rx);
    tx[0][0] = 125;
    rx[2][0] = 126;
    tx[5][0] = 127;
    rx[5][0] = 120;
    for (int c = 0; c < CHANNELS; c++)
      for (int e = 0; e < 8; e++) begin
        if (tx[c][e] != 8'hFF) apb_write(map_address(c, 0, e), {24'h0, tx[c][e]});
        if (rx[c][e] != 8'hFF) apb_write(map_address(c, 1, e), {24'h0, rx[c][e]});
      end
    apb_write(TOP_COMMIT, 32'h05);
    step_list[0][0][0] = 125;
    step_list[2][1][0] = 126;
    core_cycles(100);
    tile_expect(0, T_TX_LIST, 32'd125, "TX_LIST after COMMIT");
    tile_expect(2, T_RX_LIST, 32'd126, "RX_LIST after COMMIT");
    tile_expect(5, T_TX_LIST, 32'hFF, "TX_LIST of a channel outside the COMMIT mask");
    tile_expect(5, T_RX_LIST, 32'hFF, "RX_LIST of a channel outside the COMMIT mask");
    bring_up(8'hFF);
    for (int c = 0; c < 3; c += 2) begin
      tile_read(c, T_STATUS, data);
      if (!data[3]) fail($sformatf("channel %0d: STATUS %h, maps not at target after restore", c, data));
    end
    check_selects(0, 14);
    check_selects(2, 14);
    check_selects(5, 14);
    traffic(1);

    // BTEST_START with a channel mask
    $display("[%0d] apb: BTEST_START with a channel mask", cycle);
    apb_write(TOP_BTEST_START, 32'h81);
    core_cycles(60);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_read(c, T_BTEST, data);
      if (data[0] != (c == 0 || c == 7)) fail($sformatf("channel %0d: BTEST %h while channels 0 and 7 test", c, data));
    end
    for (int i = 0; i < 200 && (partner_rx_testing[0] || partner_tx_testing[7] || partner_rx_testing[7] || partner_tx_testing[0]); i++)
      core_cycles(10);
    wait_btest_done(0, data);
    wait_btest_done(7, data);
    for (int c = 0; c < CHANNELS; c++) begin
      tile_read(c, T_BTEST, data);
      if (data != ((c == 0 || c == 7) ? btest_after(1) : 32'h0)) fail($sformatf("channel %0d: BTEST %h after the test of channels 0 and 7", c, data));
    end

    // THRESHOLD, the poller and irq
    $display("[%0d] apb: THRESHOLD, the poller and irq", cycle);
    apb_write(TOP_THRESHOLD, 32'd10);
    apb_write(TOP_POLL_CTRL, 32'h1);
    up_noise[3][130] = 1;
    core_cycles(1000);
    apb_read(TOP_IRQ_STATUS, data);
    if (data[15:0] != 16'h0808) fail($sformatf("IRQ_STATUS %h with lane 130 of channel 3 noisy, expected 0808", data));
    if (irq) fail("irq high with IRQ_ENABLE 0");
    apb_write(TOP_IRQ_ENABLE, 32'h0008);
    apb_cycles(4);
    if (!irq) fail("irq low with IRQ_STATUS[3] enabled and set");
    up_noise[3][130] = 0;
    core_cycles(40);
    tile_write(3, 130, 32'h0);
    apb_write(TOP_IRQ_STATUS, 32'h0008);
    core_cycles(1000);
    apb_read(TOP_IRQ_STATUS, data);
    if (data[15:0] != 16'h0800) fail($sformatf("IRQ_STATUS %h after the count was cleared, expected 0800", data));
    apb_cycles(4);
    if (irq) fail("irq high after IRQ_STATUS[3] was cleared");
    apb_write(TOP_IRQ_ENABLE, 32'h0800);
    apb_cycles(4);
    if (!irq) fail("irq low with IRQ_STATUS[11] enabled and set");
    apb_write(TOP_IRQ_STATUS, 32'h0800);
    apb_expect(TOP_IRQ_STATUS, 32'h0800, "IRQ_STATUS[11] after a write of 1, which it ignores");
    tile_write(3, T_EVENT, 32'hF);
    core_cycles(40);
    apb_expect(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after the tile's EVENT was cleared");
    apb_cycles(4);
    if (irq) fail("irq high after every IRQ_STATUS bit was cleared");

    // The poller disabled
    $display("[%0d] apb: The poller disabled", cycle);
    apb_write(TOP_POLL_CTRL, 32'h0);
    up_noise[3][130] = 1;
    core_cycles(1000);
    apb_read(TOP_IRQ_STATUS, data);
    if (data[7:0] != 8'h0) fail($sformatf("IRQ_STATUS %h with the poller disabled", data));
    up_noise[3][130] = 0;

    drain();
  endtask

  // CRC ERRORS
  task automatic run_crc_error();
    logic [31:0] data;
    reset_start();
    bring_up(8'hFF);
    traffic(1);
    core_cycles(100);
    clear_tile_events(8'hFF);
    apb_write(TOP_IRQ_ENABLE, 32'hFF00);

    read_corrupt[0] = 1;
    read_zero_slot[1] = 1;
    read_zero_body[2] = 60;
    read_one_run[3] = 40;
    read_corrupt[4] = 3;
    write_zero_body[5] = 60;
    core_cycles(300);
    for (int c = 0; c < CHANNELS; c++) begin
      int expected;
      expected = (c == 0 || c == 1) ? 1 : (c == 4) ? 3 : 0;
      tile_expect(c, T_CRC_ERR, expected, "CRC_ERR");
      tile_read(c, T_EVENT, data);
      if (data[0] != (expected != 0)) fail($sformatf("channel %0d: EVENT %h, CRC event expected %0d", c, data, expected != 0));
    end
    apb_read(TOP_IRQ_STATUS, data);
    if (data[15:0] != 16'h1300) fail($sformatf("IRQ_STATUS %h, expected 1300", data));
    if (!irq) fail("irq low with CRC events enabled");
    tile_write(0, T_EVENT, 32'h1);
    core_cycles(20);
    apb_read(TOP_IRQ_STATUS, data);
    if (data[15:0] != 16'h1200) fail($sformatf("IRQ_STATUS %h after channel 0's EVENT was cleared, expected 1200", data));
    if (!irq) fail("irq low with two CRC events left");
    tile_write(1, T_EVENT, 32'h1);
    tile_write(4, T_EVENT, 32'h1);
    core_cycles(20);
    apb_expect(TOP_IRQ_STATUS, 32'h0, "IRQ_STATUS after every EVENT was cleared");
    apb_cycles(4);
    if (irq) fail("irq high after every event was cleared");
    tile_write(4, T_CRC_ERR, 32'h0);
    tile_expect(4, T_CRC_ERR, 32'h0, "CRC_ERR after a write");

    drain();
    if (reads_dropped[0] != 1 || reads_dropped[4] != 3)
      fail($sformatf("dropped read flits: channel 0 %0d, channel 4 %0d, expected 1 and 3", reads_dropped[0], reads_dropped[4]));
    for (int c = 0; c < CHANNELS; c++) check_partner_clean(c, '0);
    for (int c = 0; c < CHANNELS; c++) tile_expect(c, T_BTEST, 32'h0, "BTEST in a run that starts no bond test");

    single_bond_checks();
  endtask

  // LANES AND MAPS
  task automatic channel_traffic(input logic [7:0] mask, input bit on);
    for (int c = 0; c < CHANNELS; c++)
      if (mask[c]) begin
        write_on[c] = on;
        read_source_on[c] = on;
      end
  endtask

  // Takes the channels of mask down with LINK_EN, stores new lists and brings them up again, so
  // that restore jumps to the target maps. The streams must be drained first. The partner counts
  // the slots of a tile that is down as bad, and the train pattern as errors on its idle bonds, so
  // both counts restart once the link is live again.
  task automatic relink(input logic [7:0] mask, input logic [7:0] tx [CHANNELS][8], input logic [7:0] rx [CHANNELS][8]);
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) tile_write(c, T_CTRL, 32'h0);
    core_cycles(8);
    for (int c = 0; c < CHANNELS; c++) if (mask[c]) link_enabled[c] = 0;
    commit_lists(mask, tx, rx);
    core_cycles(60);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      tile_read(c, T_STATUS, data);
      if (data[7:0] != 8'h0) fail($sformatf("channel %0d: STATUS %h with LINK_EN clear", c, data));
      link_enabled[c] = 1;
      tile_write(c, T_CTRL, 32'h1);
    end
    wait_live(mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      for (int i = 0; i < 100 && !partner_synced[c]; i++) core_cycles(4);
      partner_bad[c] = 0;
      for (int j = 0; j < LANES; j++) partner_lane_err[c][j] = 0;
      tile_read(c, T_STATUS, data);
      if (!data[3]) fail($sformatf("channel %0d: STATUS %h, maps not at target after restore", c, data));
    end
  endtask

  task automatic wait_event(input int c, input int index, input int limit, input string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      tile_read(c, T_EVENT, data);
      if (data[index]) return;
      core_cycles(40);
    end
    fail($sformatf("channel %0d: %s, EVENT %h", c, what, data));
  endtask

  // Noise on the idle receive bonds of a list must raise their counts.
  task automatic check_idle_counts(input int c, input logic [7:0] list [8]);
    logic [31:0] data;
    for (int e = 0; e < 8; e++) begin
      if (list[e] == 8'hFF) continue;
      tile_write(c, int'(list[e]), 32'h0);
      up_noise[c][list[e]] = 1;
    end
    core_cycles(120);
    up_noise[c] = '0;
    core_cycles(8);
    for (int e = 0; e < 8; e++) begin
      if (list[e] == 8'hFF) continue;
      tile_read(c, int'(list[e]), data);
      if (data[7:0] < 8'd2) fail($sformatf("channel %0d: LANE_ERR[%0d] of a noisy idle bond reads %0d", c, list[e], data));
      tile_write(c, int'(list[e]), 32'h0);
    end
    tile_read(c, T_EVENT, data);
    if (!data[3]) fail($sformatf("channel %0d: EVENT %h, no lane count rose under noise", c, data));
    tile_write(c, T_EVENT, 32'hF);
  endtask

  // A failed bond stuck at 0, released once the link is live, leaves a few errors on its idle lane
  // as the pattern returns, so the counts at both ends are cleared after the release.
  task automatic release_stuck(input logic [7:0] mask, input logic [7:0] rx [CHANNELS][8]);
    lane_mask_t released [CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      released[c] = down_stuck0[c];
      up_stuck0[c] = '0;
      down_stuck0[c] = '0;
    end
    core_cycles(16);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) continue;
      for (int j = 0; j < LANES; j++) if (released[c][j]) partner_lane_err[c][j] = 0;
      for (int e = 0; e < 8; e++) if (rx[c][e] != 8'hFF) tile_write(c, int'(rx[c][e]), 32'h0);
      tile_write(c, T_EVENT, 32'hF);
    end
  endtask

  // Eight failed bonds that carry the same restore bits (j mod 8 equal): train still finds 128
  // lanes, and restore decodes those bits from the nine good bonds.
  function automatic lane_mask_t class_bonds(input int residue, input int first, output logic [7:0] list [8]);
    lane_mask_t bonds;
    bonds = '0;
    for (int e = 0; e < 8; e++) begin
      list[e] = 8'(residue + 8 * (first + e));
      bonds[residue + 8 * (first + e)] = 1;
    end
    return bonds;
  endfunction

  task automatic failed_bond_checks();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    int          probe [5];
    probe = '{63, 67, 87, 111, 133};
    for (int c = 0; c < CHANNELS; c++) up_test_only[c] = 0;
    clear_lists(tx, rx);

    // Train and restore with eight failed bonds of one restore bit in either direction
    $display("[%0d] bond_test: Train and restore with eight failed bonds of one restore bit", cycle);
    up_stuck0[0] = class_bonds(5, 0, rx[0]);
    for (int e = 0; e < 8; e++) tx[0][e] = 8'(e);
    up_stuck0[1] = class_bonds(2, 9, rx[1]);
    rx[2][0] = 5;
    down_stuck0[4] = class_bonds(2, 0, tx[4]);
    rx[4][0] = 87;
    rx[4][1] = 133;
    relink(8'h17, tx, rx);
    clear_tile_events(8'h17);
    channel_traffic(8'h17, 1);
    core_cycles(300);
    for (int c = 0; c < 5; c++)
      if (c != 3) tile_expect(c, T_EVENT, 32'h0, "EVENT after traffic on the restored maps");
    release_stuck(8'h17, rx);

    // Bond test with every bond toward the tiles stuck, at 1 where j mod 8 is 6 and at 0 elsewhere,
    // so that every count is exact: the 14 checked slots of the DBn row, or saturated
    $display("[%0d] bond_test: Bond test with every bond stuck", cycle);
    for (int c = 0; c < CHANNELS; c++) begin
      up_test_only[c] = 1;
      for (int j = 0; j < LANES; j++) begin
        up_stuck0[c][j] = (j % 8 != 6);
        up_stuck1[c][j] = (j % 8 == 6);
      end
    end
    bond_test_round(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      up_stuck0[c] = '0;
      up_stuck1[c] = '0;
      up_test_only[c] = 0;
    end
    for (int j = 0; j < LANES; j++) begin
      tile_read(0, j, data);
      if (data != ((j % 8 == 6) ? 32'd255 : 32'd14))
        fail($sformatf("channel 0: LANE_ERR[%0d] reads %0d after the bond test, expected %0d", j, data, (j % 8 == 6) ? 255 : 14));
    end
    for (int c = 1; c < CHANNELS; c++)
      foreach (probe[i]) begin
        tile_read(c, probe[i], data);
        if (data != ((probe[i] % 8 == 6) ? 32'd255 : 32'd14))
          fail($sformatf("channel %0d: LANE_ERR[%0d] reads %0d after the bond test", c, probe[i], data));
      end
    clear_tile_events(8'hFF);

    // Idle receive bonds count
    $display("[%0d] bond_test: Idle receive bonds count", cycle);
    check_idle_counts(0, rx[0]);
    check_idle_counts(1, rx[1]);
    check_idle_counts(2, rx[2]);
    check_idle_counts(4, rx[4]);

    // A step from a failed bond onto an idle bond with a clean history
    $display("[%0d] bond_test: A step from a failed bond onto an idle bond", cycle);
    rx[4][1] = 132;
    commit_lists(8'h10, tx, rx);
    wait_target(8'h10, 2000);

    // Link-control flits with one position wrong
    $display("[%0d] bond_test: Link-control flits with one position wrong", cycle);
    traffic(0);
    drain();
    clear_tile_events(8'hFF);
    for (int c = 0; c < CHANNELS; c++) control_sweep[c] = 1;
    core_cycles(400);
    for (int c = 0; c < CHANNELS; c++) begin
      control_sweep[c] = 0;
      tile_expect(c, T_CRC_ERR, 32'h0, "CRC_ERR after link-control flits with one position wrong");
      tile_expect(c, T_EVENT, 32'h0, "EVENT after link-control flits with one position wrong");
    end
  endtask

  task automatic single_bond_checks();
    logic [7:0]  tx [CHANNELS][8];
    logic [7:0]  rx [CHANNELS][8];
    logic [31:0] data;
    int          naked;
    int          retried;
    clear_lists(tx, rx);

    // Lists that leave bonds 86 and 38 of channel 0 and bond 5 of channel 2 idle
    $display("[%0d] crc_error: Lists that leave single bonds idle", cycle);
    rx[0] = '{0, 13, 29, 38, 66, 77, 86, 95};
    tx[0] = '{91, 92, 93, 94, 95, 96, 97, 127};
    rx[2][0] = 5;
    rx[1][0] = 126;

    // Bond 66 is stuck at 1 from the partner going live until 35 cycles later, because a bond
    // stuck through train counts in every train slot. The tile goes live a cycle or two later,
    // and the residue shows the stuck bits for three slots more, so the errors end near idle
    // slot 36 and only the last few of them count.
    fork
      begin
        wait (partner_link[0] != 2);
        wait (partner_link[0] == 2);
        up_stuck1[0][66] = 1;
        core_cycles(35);
        up_stuck1[0][66] = 0;
      end
    join_none
    relink(8'h07, tx, rx);
    tile_read(0, 66, data);
    if (data[7:0] == 8'd0 || data[7:0] > 8'd8)
      fail($sformatf("channel 0: LANE_ERR[66] reads %0d, expected the errors from the 32nd idle slot on only", data));
    clear_tile_events(8'h07);
    channel_traffic(8'h07, 1);
    core_cycles(200);
    tile_expect(0, T_EVENT, 32'h0, "EVENT after traffic on the new maps");
    tile_expect(2, T_EVENT, 32'h0, "EVENT after traffic on the new maps");
    check_idle_counts(0, rx[0]);

    // A read step onto a noisy bond fails after four tries, and remapping stops
    $display("[%0d] crc_error: A read step onto a noisy bond fails after four tries", cycle);
    up_noise[0][86] = 1;
    rx[0] = '{0, 13, 29, 37, 66, 77, 84, 95};
    rx[2][0] = 3;
    rx[1][0] = 127;
    commit_lists(8'h07, tx, rx);
    wait_event(0, 2, 200, "a read step onto a noisy bond never failed");
    up_noise[0][86] = 0;
    tile_read(0, T_STATUS, data);
    if (data[2] || data[13:12] != 2'd2) fail($sformatf("channel 0: STATUS %h after the failed step", data));
    tile_write(0, T_EVENT, 32'hF);
    core_cycles(400);
    tile_expect(0, T_STATUS, data, "STATUS while remapping is stopped");
    tile_expect(0, T_EVENT, 32'h0, "EVENT while remapping is stopped");
    wait_target(8'h06, 2000);
    check_selects(2, 15);

    // A failed old bond: the new bond needs 16 clean slots of history
    $display("[%0d] crc_error: A failed old bond: the new bond needs 16 clean slots of history", cycle);
    up_flip[0][38] = 1;
    apb_write(TOP_COMMIT, 32'h01);
    wait_event(0, 2, 300, "a step onto a bond with errors in its history never failed");
    tile_read(0, T_EVENT, data);
    if (!data[1]) fail($sformatf("channel 0: EVENT %h, the clean steps before the failed one did not finish", data));
    up_flip[0][38] = 0;
    core_cycles(40);
    tile_write(0, T_EVENT, 32'hF);
    apb_write(TOP_COMMIT, 32'h01);
    wait_target(8'h01, 4000);

    // A NAKed write step and its retry while the partner sends link control only
    $display("[%0d] crc_error: A NAKed write step and its retry while the partner sends link control only", cycle);
    read_source_on[0] = 0;
    naked = steps_naked[0][0];
    retried = step_retries[0][0];
    write_guard_hit[0] = -5;
    write_guard_armed[0] = 1;
    tx[0][7] = 8'hFF;
    commit_lists(8'h01, tx, rx);
    wait_target(8'h01, 4000);
    if (steps_naked[0][0] == naked || step_retries[0][0] == retried) fail("channel 0: the upset write step was not NAKed and retried");

    // A read step that fails qualification once
    $display("[%0d] crc_error: A read step that fails qualification once", cycle);
    read_source_on[0] = 1;
    naked = steps_naked[0][1];
    retried = step_retries[0][1];
    read_guard_hit[0] = -5;
    read_guard_armed[0] = 1;
    rx[0][7] = 100;
    commit_lists(8'h01, tx, rx);
    wait_target(8'h01, 4000);
    if (steps_naked[0][1] == naked || step_retries[0][1] == retried) fail("channel 0: the read step upset in qualification was not NAKed and retried");
    check_selects(0, 0);

    // Train after steps returns the step numbers and the recorded result to 0 and none
    $display("[%0d] crc_error: Train after steps", cycle);
    channel_traffic(8'h02, 0);
    drain();
    relink(8'h02, tx, rx);
    channel_traffic(8'h02, 1);
    rx[1][0] = 126;
    commit_lists(8'h02, tx, rx);
    wait_target(8'h02, 2000);

    drain();
    for (int c = 0; c < 3; c++) check_partner_clean(c, '0);
  endtask

  // Restore jumps to maps in which every bond from k on carries its position at select k, in
  // both directions, and leaves the bonds below k idle.
  task automatic select_sweep();
    logic [7:0] tx [CHANNELS][8];
    logic [7:0] rx [CHANNELS][8];
    clear_lists(tx, rx);
    $display("[%0d] backpressure: Idle spare bonds count", cycle);
    for (int e = 0; e < 8; e++) rx[0][e] = 8'(POSITIONS + e);
    check_idle_counts(0, rx[0]);
    for (int k = 1; k <= 8; k++) begin
      $display("[%0d] backpressure: Maps at select %0d", cycle, k);
      for (int e = 0; e < 8; e++) begin
        tx[0][e] = (e < k) ? 8'(99 - k + e) : 8'hFF;
        rx[0][e] = (e < k) ? 8'(e) : 8'hFF;
      end
      if (k == 8) up_stuck0[0] = class_bonds(5, 9, rx[0]);
      relink(8'h01, tx, rx);
      // A second set of failed bonds of the same restore bits
      if (k == 8) begin
        release_stuck(8'h01, rx);
        up_stuck0[0] = class_bonds(5, 2, rx[0]);
        relink(8'h01, tx, rx);
      end
      release_stuck(8'h01, rx);
      channel_traffic(8'h01, 1);
      core_cycles(150);
      tile_expect(0, T_EVENT, 32'h0, $sformatf("EVENT after traffic at select %0d", k));
      check_idle_counts(0, rx[0]);
      channel_traffic(8'h01, 0);
      drain();
    end
    check_partner_clean(0, '0);
  endtask

  `include "cases_link.svh"
  `include "cases_repair.svh"
  `include "cases_mutants.svh"

  // MAIN
  initial begin
    watchdog_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_channel)) trace_channel = -1;
    if (!$value$plusargs("trace_from=%d", trace_slots_from)) trace_slots_from = 0;
    if (!$value$plusargs("trace_to=%d", trace_slots_to)) trace_slots_to = 0;
    void'($urandom(seed));
    random_seed = seed;
    apb_phase_ns = real'($urandom() % 4000) / 1000.0 + 0.1;
    init_bench();
    case (test_name)
      "workload":     begin watchdog_ns = 20000.0; run_workload(); end
      "bond_test":    begin watchdog_ns = 40000.0; run_bond_test(); end
      "remap":        begin watchdog_ns = 40000.0; run_remap(); end
      "freeze":       begin watchdog_ns = 40000.0; run_freeze(); end
      "resets":       begin watchdog_ns = 40000.0; run_resets(); end
      "backpressure": begin watchdog_ns = 20000.0; run_backpressure(); end
      "apb":          begin watchdog_ns = 40000.0; run_apb(); end
      "crc_error":    begin watchdog_ns = 20000.0; run_crc_error(); end
      "link_rules":   begin watchdog_ns = 80000.0; run_link_rules(); end
      "repair_rules": begin watchdog_ns = 30000.0; run_repair_rules(); end
      "mutant_checks": begin watchdog_ns = 30000.0; run_mutant_checks(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

