// Link control: link states, train and restore, flow control, the link-control queue and the bond test.
module lrc_tile_link
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // CONFIGURATION
  input  logic                   link_enable,
  input  logic                   btest_start,
  input  logic                   list_write,
  input  logic                   commit,
  input  logic [7:0][7:0]        tx_list,
  input  logic [7:0][7:0]        rx_list,
  output logic [7:0][7:0]        map_tx_list,     // lists of the remap controller, held through restore
  output logic [7:0][7:0]        map_rx_list,
  output logic                   remap_commit,    // commits while live, and one held from restore
  output logic [1:0]             link_state,
  output logic                   stop_sent,
  output logic                   partner_stop,
  output logic                   btest_running,
  output logic                   btest_done,
  output logic                   btest_untested,  // receive direction not tested in the last test
  output logic                   link_lost,       // pulse: no flit decoded for 1,152 live slots, retrain

  // RECEIVE PATH
  input  logic                   r4_valid,
  input  logic                   r4_data,
  input  logic                   r4_control,
  input  logic                   r4_bad,
  input  logic [RECORD_BODY-1:0] r4_record,
  input  logic [SLOT_INDEX_BITS-1:0] r4_slot,
  input  logic [SLOT_INDEX_BITS-1:0] r3_slot,
  input  logic                   r4_lag_clear,
  input  logic [5:0]             rx_flit_slot,
  input  logic [2:0]             rx_lag,
  input  logic                   holdoff,
  input  logic                   train_seen,
  input  logic                   train_late_seen,
  input  logic [15:0]            rx_word,
  input  logic [4:0]             fifo_count,
  output logic                   rx_deliver,
  output logic                   rx_control,      // accepted link-control flit in R4
  output logic                   crc_error,
  output logic                   flush,
  output logic                   rx_lag_clear,
  output logic [2:0]             check_mode,
  output logic [1:0]             btest_expect,

  // TRANSMIT PATH
  input  logic                   data_ready,
  output logic                   write_enable,
  output logic                   choose_data,
  output logic                   choose_flow,
  output logic [RECORD_BODY-1:0] tx_record,
  output logic                   stop_now,
  output logic [2:0]             tx_mode,
  output logic [1:0]             tx_pattern,
  output logic [15:0]            tx_word,

  // REMAP CONTROLLER
  output logic                   live_seen,
  output logic                   train_reset,
  input  logic                   retrain,
  output logic                   jump_start,
  input  logic                   jump_done,
  output logic                   remap_hold,
  input  logic                   step_busy,
  input  logic                   step_request,
  input  logic [RECORD_BODY-1:0] step_record,
  output logic                   step_sent,
  input  logic                   answer_request,
  input  logic [3:0]             state_step,
  input  logic [1:0]             state_result,
  input  logic                   idle_run_request
);

  localparam int TEST_BITS = SLOT_INDEX_BITS;
  localparam int TEST_END  = BTEST_SLOTS;

  localparam int FLOW_STOP_REPEAT = 16;
  localparam int FLOW_GO_REPEAT   = 32;

  localparam logic signed [SLOT_INDEX_BITS-1:0] TEST_ONE  = 1;
  localparam logic signed [SLOT_INDEX_BITS-1:0] TEST_LAST = SLOT_INDEX_BITS'(BTEST_SLOTS - 1);
  localparam logic signed [SLOT_INDEX_BITS-1:0] TEST_ANSWER_LAST = SLOT_INDEX_BITS'(BTEST_ANSWER - BTEST_OFFSET);
  localparam logic signed [SLOT_INDEX_BITS-1:0] TEST_TAIL_LAST   = SLOT_INDEX_BITS'(BTEST_SLOTS + BTEST_TAIL - 1);

  typedef enum logic [2:0] {
    SOURCE_IDLE,
    SOURCE_RUN,
    SOURCE_ANSWER,
    SOURCE_STEP,
    SOURCE_BTEST
  } source_t;

  typedef enum logic [1:0] {
    TEST_OFF,
    TEST_WAIT,          // asked for, waiting for the step in progress
    TEST_QUEUED,        // BTEST pending
    TEST_RUN
  } test_t;

  logic [1:0] state;
  logic       live;
  logic       partner_seen;

  assign live      = (state == LINK_LIVE);
  assign live_seen = live && partner_seen;

  // RECEIVED SLOTS
  lc_record_t rx;
  logic       rx_test_on;
  logic       rx_test_drop;
  logic       rx_test_quiet;    // our test runs and the receive direction is not under test
  logic [TEST_BITS-1:0] rx_test_start;
  logic       rx_accept;
  logic       rx_data_in;

  assign rx           = lc_record_t'({16'h0, r4_record});
  assign rx_accept    = live && r4_valid && !rx_test_drop;
  assign rx_control   = rx_accept && r4_control;
  assign rx_data_in   = rx_accept && r4_data;
  assign rx_deliver   = rx_data_in;
  assign crc_error    = rx_accept && r4_bad && partner_seen && !rx_test_quiet;
  assign flush        = !live;

  // A hold-off in this cycle moves the lag again, and wins.
  assign rx_lag_clear = r4_lag_clear && live && !holdoff;

  logic partner_stop_now;

  assign partner_stop_now = rx_control ? rx.state_stop : partner_stop;

  // TRAIN DETECTION
  // train_seen and train_late_seen come three registers after R1, so they describe the slot now
  // in R4. Restore takes only the first form, so the tail of the partner's train after it has
  // accepted ours is never taken for a new train.
  logic [5:0] train_run;
  logic [1:0] train_gap;
  logic [6:0] train_sent;
  logic       train_accepted;
  logic       early_armed;
  logic       late_armed;
  logic       train_good;
  logic       train_found;

  assign early_armed = ((state == LINK_TRAIN) && !train_accepted) || (state == LINK_RESTORE) || live;
  assign late_armed  = ((state == LINK_TRAIN) && !train_accepted) || live;
  assign train_good  = r4_valid && r4_bad && ((train_seen && early_armed) || (train_late_seen && late_armed));
  assign train_found = train_good && (train_run == 6'(TRAIN_ACCEPT - 1));

  // RESTORE WORDS
  logic [15:0] word_last;
  logic [2:0]  word_run;
  logic        word_counted;
  logic [15:0] echo_good;
  logic [3:0]  word_entry;
  logic [1:0]  word_repeat;
  logic        jump_ready;
  logic        jump_sending;
  logic        jumped;
  logic [7:0]  echo_bond;
  logic [7:0]  list_bond;
  logic [7:0][7:0] held_tx_list;
  logic [7:0][7:0] held_rx_list;

  // Restore sends the lists held when it began. A list write during restore goes to the remap
  // controller only once live, and a commit then, so both ends jump to the same maps.
  assign map_tx_list  = (state == LINK_RESTORE) ? held_tx_list : tx_list;
  assign map_rx_list  = (state == LINK_RESTORE) ? held_rx_list : rx_list;

  // JUMP goes out until the partner is seen live. Any link-control flit, decoded through the
  // target receive map, counts as JUMPED.
  assign word_counted = (rx_word == word_last) && (word_run == 3'(WORD_REPEAT - 1));
  assign echo_bond    = rx_word[7:0];
  assign list_bond    = rx_word[11] ? held_rx_list[rx_word[10:8]] : held_tx_list[rx_word[10:8]];
  assign jump_sending = (tx_word[15:12] == WORD_JUMP);
  assign jumped       = (state == LINK_RESTORE) && jump_sending
                     && ((word_counted && (rx_word[15:12] == WORD_JUMPED)) || (r4_valid && r4_control));

  logic [3:0]  entry_next;
  logic [7:0]  entry_bond;
  logic [15:0] word_next;

  assign entry_next = word_entry + 4'd1;
  assign entry_bond = entry_next[3] ? held_rx_list[entry_next[2:0]] : held_tx_list[entry_next[2:0]];
  assign word_next  = ((&echo_good) && (jump_ready || jump_done)) ? {WORD_JUMP, 12'h000}
                                                                  : {WORD_LIST, entry_next, entry_bond};

  // LINK STATE
  logic enter_train;
  logic enter_restore;

  assign enter_train   = ((state == LINK_DOWN) && link_enable) || (train_found && state != LINK_TRAIN) || (retrain && live)
                      || link_lost;
  assign enter_restore = (state == LINK_TRAIN) && train_accepted && (train_sent == 7'(TRAIN_SEND_MIN));
  assign train_reset   = enter_train && link_enable;
  assign jump_start    = enter_restore;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable) begin
      state          <= LINK_DOWN;
      train_accepted <= 1'b0;
      train_sent     <= '0;
    end else begin
      if (enter_train) begin
        state          <= LINK_TRAIN;
        train_accepted <= train_found;
        train_sent     <= '0;
      end else if (enter_restore) begin
        state <= LINK_RESTORE;
      end else if (jumped) begin
        state <= LINK_LIVE;
      end else begin
        if (train_found) begin
          train_accepted <= 1'b1;
        end
        if (state == LINK_TRAIN && train_sent != 7'(TRAIN_SEND_MIN)) begin
          train_sent <= train_sent + 7'd1;
        end
      end
    end
  end

  // A run of train slots survives up to three other slots, which is how long the residue fits
  // neither form when the partner changes form.
  always_ff @(posedge clk) begin
    if (!rst_n || train_found) begin
      train_run <= '0;
      train_gap <= '0;
    end else if (train_good) begin
      train_run <= train_run + 6'd1;
      train_gap <= '0;
    end else if (train_run != 6'd0 && train_gap != 2'd3) begin
      train_gap <= train_gap + 2'd1;
    end else begin
      train_run <= '0;
      train_gap <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_restore) begin
      held_tx_list <= tx_list;
      held_rx_list <= rx_list;
    end
  end

  logic commit_held;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_enable || enter_train || live_seen) begin
      commit_held <= 1'b0;
    end else if (commit && (state == LINK_RESTORE || live)) begin
      commit_held <= 1'b1;
    end
  end

  // The remap controller sees commits only while live. One in its restore walk would restart the
  // walk's counts at the bond that the walk has reached.
  assign remap_commit = live_seen && (commit || commit_held);

  always_ff @(posedge clk) begin
    if (!rst_n || state != LINK_RESTORE) begin
      word_last   <= '0;
      word_run    <= '0;
      echo_good   <= '0;
      word_entry  <= '0;
      word_repeat <= '0;
      jump_ready  <= 1'b0;
      tx_word     <= {WORD_LIST, 1'b0, 3'd0, tx_list[0]};
    end else begin
      if (jump_done) begin
        jump_ready <= 1'b1;
      end
      if (rx_word == word_last) begin
        if (word_run != 3'(WORD_REPEAT)) begin
          word_run <= word_run + 3'd1;
        end
      end else begin
        word_last <= rx_word;
        word_run  <= 3'd1;
      end
      if (word_counted && rx_word[15:12] == WORD_ECHO) begin
        echo_good[rx_word[11:8]] <= (echo_bond == list_bond);
      end
      word_repeat <= word_repeat + 2'd1;
      if (word_repeat == 2'(WORD_REPEAT - 1)) begin
        tx_word    <= word_next;
        word_entry <= entry_next;
      end
    end
  end

  // BOND TEST
  // Counters hold the slot of T3 and of R1 less the test's first slot. tx_test_slot starts at
  // -offset in the cycle in which BTEST is in T3, and runs on through the tail after the test.
  test_t                       test;
  logic                        tx_test_on;
  logic signed [TEST_BITS-1:0] tx_test_slot;
  logic signed [TEST_BITS-1:0] rx_test_slot;
  logic signed [TEST_BITS-1:0] rx_test_next;
  logic                        rx_test_load;
  logic                        tx_test_window;
  logic                        tx_hold;
  logic                        test_window;
  logic                        watch_stop;      // watchdog holds STOP

  function automatic logic in_test(input logic signed [TEST_BITS-1:0] slot);
    return (slot >= 0) && (slot <= TEST_LAST);
  endfunction

  assign rx_test_load   = rx_control && (rx.kind == KIND_BTEST) && !rx_test_on && !(btest_untested && test == TEST_RUN);
  assign rx_test_next   = rx_test_load
                        ? TEST_BITS'($signed(rx_flit_slot + 6'(rx_lag) + 6'd2 - r4_slot[5:0] - 6'(rx.offset)))
                        : rx_test_slot + TEST_ONE;
  assign tx_test_window = tx_test_on && in_test(tx_test_slot);
  assign tx_hold        = tx_test_on && in_test(tx_test_slot + TEST_ONE);
  assign rx_test_quiet  = tx_test_on && !rx_test_on;
  assign test_window    = (test == TEST_QUEUED) || (test == TEST_RUN);
  assign btest_running  = (test != TEST_OFF);
  assign remap_hold     = (test != TEST_OFF);

  logic [1:0] expect_next;

  always_comb begin
    if (!in_test(rx_test_next)) begin
      expect_next = EXPECT_SKIP;
    end else if (rx_test_next < TEST_BITS'(BTEST_PRBS_START)) begin
      if (rx_test_next[3:1] == 3'd0) begin
        expect_next = EXPECT_SKIP;
      end else if (rx_test_next[5:4] == 2'd1) begin
        expect_next = EXPECT_ONE;
      end else begin
        expect_next = EXPECT_ZERO;
      end
    end else if (rx_test_next < TEST_BITS'(BTEST_PRBS_START + 8)) begin
      expect_next = EXPECT_SKIP;
    end else begin
      expect_next = EXPECT_PRBS;
    end
  end

  // LINK-CONTROL QUEUE
  lc_record_t record;
  source_t    source;
  lc_record_t record_next;
  source_t    source_next;
  logic [2:0] run_left;
  logic       answer_pending;
  logic       btest_pending;
  logic       tx_free;
  logic       flow_change;
  logic       flow_copy;        // second flit of a new state owed
  logic [4:0] flow_quiet;       // quiet slots less one, saturating
  logic       flow_repeat;
  logic       flow_due;
  logic       control_sent;
  logic       run_flit;
  logic       lagged;
  logic       partner_lag;      // lag reported by the partner's last link-control flit
  logic [4:0] run_quiet;        // slots since our last IDLE run, saturating
  logic       lag_run;
  logic       run_wanted;       // a run is asked for in this cycle, or owed since a run was under way
  logic       run_owed;         // a run asked for while another was under way
  logic       data_allowed;
  logic       urgent;
  logic       normal;
  logic       take;

  // A lost STOP or GO must cost time only. A new state goes out in two flits, STOP is sent
  // again after 16 slots without link control, and GO after 32 in which no data flit arrived.
  // While the receive pipeline lags, the state goes again after 32 slots without link control
  // even if data arrives, so that the partner sends another IDLE run. STOP is held from the
  // bond test's queueing to its end, so that the partner's stream stays held if a BTEST is lost,
  // and by the watchdog's first stage.
  assign stop_now     = (fifo_count != 5'd0) || test_window || watch_stop;
  assign lagged       = (rx_lag != 3'd0);
  assign flow_change  = (stop_now != stop_sent);
  assign flow_repeat  = stop_now ? (flow_quiet >= 5'(FLOW_STOP_REPEAT - 1)) : (flow_quiet == 5'(FLOW_GO_REPEAT - 1));
  assign flow_due     = flow_change || flow_copy || flow_repeat;
  assign tx_free      = live && !tx_hold;
  assign data_allowed = partner_seen && !partner_stop_now && (test == TEST_OFF || test == TEST_WAIT) && data_ready;
  assign urgent       = (source == SOURCE_RUN) || (source == SOURCE_ANSWER);
  assign normal       = (source == SOURCE_STEP) || (source == SOURCE_BTEST);
  assign take         = tx_free && (urgent || (!flow_due && (normal || !data_allowed)));
  assign choose_flow  = tx_free && !urgent && flow_due;
  assign choose_data  = tx_free && !urgent && !flow_due && !normal && data_allowed;
  assign control_sent = tx_free && !choose_data;
  assign run_flit     = take && (source == SOURCE_RUN);
  assign step_sent    = take && (source == SOURCE_STEP);
  assign write_enable = live_seen && (test == TEST_OFF || test == TEST_WAIT);
  assign tx_record    = record[RECORD_BODY-1:0];

  // The next record leaves out what T3 takes in this cycle.
  logic [2:0] run_after;
  logic       answer_after;
  logic       step_after;
  logic       btest_after;

  assign run_after    = run_left - 3'(run_flit);
  assign answer_after = answer_pending && !(take && source == SOURCE_ANSWER);
  assign step_after   = step_request && !(take && source == SOURCE_STEP);
  assign btest_after  = btest_pending && !(take && source == SOURCE_BTEST);

  // A lagged receiver leaves out the last flits of an IDLE run, so a run goes without a break,
  // after an answer that was pending when it began. A partner that reports a lag gets one run
  // for each report that the lag began, and another while it lasts 32 slots after our run.
  assign lag_run = rx_control && rx.state_lag && (run_left == 3'd0) && !idle_run_request
                && (!partner_lag || (run_quiet == 5'd31));

  // A run begins only when none is under way, so that every run is skip 4, 3, 2, 1, 0. A run
  // asked for during another (a NAK received in mid-run) is owed and begins as the other ends.
  assign run_wanted = idle_run_request || lag_run || run_owed;

  always_comb begin
    record_next = '0;
    source_next = SOURCE_IDLE;
    if (run_after != 3'd0 && (run_after != 3'(IDLE_RUN) || !answer_after)) begin
      record_next.kind = KIND_IDLE;
      record_next.skip = 4'(run_after - 3'd1);
      source_next      = SOURCE_RUN;
    end else if (answer_after) begin
      record_next.kind = (state_result == RESULT_ACK) ? KIND_ACK : KIND_NAK;
      record_next.step = state_step;
      source_next      = SOURCE_ANSWER;
    end else if (step_after) begin
      record_next = lc_record_t'({16'h0, step_record});
      source_next = SOURCE_STEP;
    end else if (btest_after) begin
      record_next.kind   = KIND_BTEST;
      record_next.offset = 4'(BTEST_OFFSET);
      source_next        = SOURCE_BTEST;
    end else begin
      record_next.kind = KIND_IDLE;
    end
    record_next.state_step   = state_step;
    record_next.state_result = state_result;
    record_next.state_lag    = lagged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      record         <= '0;
      source         <= SOURCE_IDLE;
      run_left       <= '0;
      run_owed       <= 1'b0;
      answer_pending <= 1'b0;
      btest_pending  <= 1'b0;
      stop_sent      <= 1'b0;
      flow_copy      <= 1'b0;
      flow_quiet     <= '0;
      partner_stop   <= 1'b0;
      partner_seen   <= 1'b0;
      partner_lag    <= 1'b0;
      run_quiet      <= '0;
    end else begin
      record <= record_next;
      source <= source_next;
      if (run_wanted && run_after == 3'd0) begin
        run_left <= 3'(IDLE_RUN);
      end else begin
        run_left <= run_after;
      end
      run_owed <= run_wanted && (run_after != 3'd0);
      if (run_left != 3'd0) begin
        run_quiet <= '0;
      end else if (run_quiet != 5'd31) begin
        run_quiet <= run_quiet + 5'd1;
      end
      if (rx_control) begin
        partner_lag <= rx.state_lag;
      end
      answer_pending <= answer_after || answer_request;
      btest_pending  <= btest_after || (test == TEST_WAIT && !step_busy)
                     || (rx_test_load && test == TEST_OFF);
      // The last flits of an IDLE run may be left out, so its flits do not count as sending the
      // state. A state that changed during the run goes out in two flits after it.
      if (control_sent && !run_flit) begin
        stop_sent <= stop_now;
        flow_copy <= flow_change;
      end

      // Every link-control flit carries the state and restarts the count. Under GO a data flit
      // received shows that the partner runs, and restarts it too.
      if (control_sent || (rx_data_in && !stop_now && !lagged)) begin
        flow_quiet <= '0;
      end else if (flow_quiet != 5'(FLOW_GO_REPEAT - 1)) begin
        flow_quiet <= flow_quiet + 5'd1;
      end

      partner_stop <= partner_stop_now;
      if (rx_control || rx_data_in) begin
        partner_seen <= 1'b1;
      end
    end
  end

  // BOND TEST SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      test         <= TEST_OFF;
      btest_done   <= 1'b0;
      btest_untested <= 1'b0;
      tx_test_on   <= 1'b0;
      tx_test_slot <= '0;
      rx_test_on   <= 1'b0;
      rx_test_slot <= '0;
      rx_test_start <= '0;
      rx_test_drop  <= 1'b0;
    end else begin
      unique case (test)
        TEST_OFF: begin
          if (rx_test_load) begin
            test <= TEST_QUEUED;
          end else if (btest_start && partner_seen) begin
            test <= TEST_WAIT;
          end
        end
        TEST_WAIT: begin
          if (!step_busy) begin
            test <= TEST_QUEUED;
          end
        end
        TEST_QUEUED: begin
          if (take && source == SOURCE_BTEST) begin
            test <= TEST_RUN;
          end
        end
        TEST_RUN: begin
          if (!tx_test_on && !rx_test_on) begin
            test <= TEST_OFF;
          end
        end
        default: begin
          test <= TEST_OFF;
        end
      endcase
      if (test == TEST_RUN && !tx_test_on && !rx_test_on) begin
        btest_done <= 1'b1;
      end else if (test == TEST_OFF && btest_start && partner_seen) begin
        btest_done <= 1'b0;
      end

      if (take && source == SOURCE_BTEST) begin
        tx_test_on   <= 1'b1;
        tx_test_slot <= -TEST_BITS'(BTEST_OFFSET);
      end else if (tx_test_on) begin
        tx_test_slot <= tx_test_slot + TEST_ONE;
        if (tx_test_slot == TEST_TAIL_LAST) begin
          tx_test_on <= 1'b0;
        end
      end

      // A partner's BTEST that is not decoded within 64 slots of ours leaves the receive direction
      // untested, and one decoded later in the test is ignored.
      if (tx_test_on && tx_test_slot == TEST_ANSWER_LAST && !rx_test_on && !rx_test_load) begin
        btest_untested <= 1'b1;
      end else if (test == TEST_OFF && (rx_test_load || (btest_start && partner_seen))) begin
        btest_untested <= 1'b0;
      end

      // A slot of the partner's test is dropped in R4. The compare is made on the slot in R3.
      rx_test_drop <= rx_test_on && ((r3_slot - rx_test_start) < TEST_BITS'(TEST_END));

      // The receive side stays on for some slots after the test, until its last slot has left R4.
      if (rx_test_load) begin
        rx_test_on    <= 1'b1;
        rx_test_start <= r4_slot + TEST_BITS'(rx.offset);
      end else if (rx_test_on && rx_test_slot == TEST_BITS'(TEST_END + 15)) begin
        rx_test_on <= 1'b0;
      end
      if (rx_test_load || rx_test_on) begin
        rx_test_slot <= rx_test_next;
      end
    end
  end

  // LINK WATCHDOG
  // Our own bond test holds the partner's stream and its test pattern carries no flit, so the
  // count waits for the test to end. A failed data bond under a full read stream also leaves
  // every slot bad, so the first stage only holds STOP: a partner whose link control gets
  // through then sends IDLE, which resets the count, and only silence after that retrains.
  // The count runs before the partner is seen too, since a restore onto lists that still lose
  // link control never sees it.
  localparam int QUIET_BITS = $clog2(LINK_QUIET_SLOTS + LINK_LOST_SLOTS);

  logic                  watch;
  logic                  flit_seen;
  logic [QUIET_BITS-1:0] quiet_slots;

  assign watch      = live && !test_window;
  assign flit_seen  = rx_control || rx_data_in;
  assign watch_stop = watch && (quiet_slots >= QUIET_BITS'(LINK_QUIET_SLOTS));
  assign link_lost  = watch && !flit_seen && (quiet_slots == QUIET_BITS'(LINK_QUIET_SLOTS + LINK_LOST_SLOTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !watch || flit_seen) begin
      quiet_slots <= '0;
    end else begin
      quiet_slots <= quiet_slots + 1'b1;
    end
  end

  // LANE MODES
  logic       rx_test_window;
  logic [1:0] tx_pattern_next;

  always_comb begin
    if (tx_test_slot + TEST_ONE < TEST_BITS'(16)) begin
      tx_pattern_next = PATTERN_ZERO;
    end else if (tx_test_slot + TEST_ONE < TEST_BITS'(32)) begin
      tx_pattern_next = PATTERN_ONE;
    end else if (tx_test_slot + TEST_ONE < TEST_BITS'(BTEST_PRBS_START)) begin
      tx_pattern_next = PATTERN_ZERO;
    end else begin
      tx_pattern_next = PATTERN_PRBS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_test_window <= 1'b0;
      btest_expect   <= EXPECT_SKIP;
      tx_pattern     <= PATTERN_ZERO;
    end else begin
      rx_test_window <= live && (rx_test_load || rx_test_on) && in_test(rx_test_next);
      btest_expect   <= expect_next;
      tx_pattern     <= tx_pattern_next;
    end
  end

  always_comb begin
    unique case (state)
      LINK_DOWN: begin
        tx_mode    = TX_PRBS;
        check_mode = CHECK_OFF;
      end
      LINK_TRAIN: begin
        tx_mode    = train_accepted ? TX_TRAIN_LATE : TX_TRAIN;
        check_mode = CHECK_TRAIN;
      end
      LINK_RESTORE: begin
        tx_mode    = TX_WORD;
        check_mode = CHECK_TRAIN;
      end
      default: begin
        tx_mode = tx_test_window ? TX_BTEST : TX_NORMAL;
        // The partner may send its test pattern unseen, so no idle lane counts then.
        if (rx_test_window) begin
          check_mode = CHECK_BTEST;
        end else if (rx_test_quiet) begin
          check_mode = CHECK_OFF;
        end else begin
          check_mode = CHECK_LIVE;
        end
      end
    endcase
  end

  assign link_state = state;

endmodule
