// Remap controller: step choice from the live maps and the lists, step sequencing and the restore jump.
module lrc_tile_remap
  import lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LINK
  input  logic                   live,            // live and the partner seen
  input  logic                   train_reset,
  input  logic                   jump_start,
  output logic                   jump_done,
  input  logic                   hold,            // bond test asked for or running
  output logic                   step_busy,
  output logic                   retrain,         // pulse: a step got no answer to any of its tries

  // CONFIGURATION
  input  logic                   commit,
  input  logic                   list_write,
  input  logic [7:0][7:0]        tx_list,
  input  logic [7:0][7:0]        rx_list,
  output logic                   at_target,
  output logic [3:0]             last_step,
  output logic [1:0]             last_result,
  output logic                   step_done,
  output logic                   step_failed,

  // RECEIVED LINK CONTROL (R4)
  input  logic                   rx_control,
  input  logic [RECORD_BODY-1:0] rx_record,
  input  logic [5:0]             rx_slot,
  input  logic [5:0]             rx_flit_slot,
  input  logic [2:0]             rx_lag,

  // TRANSMIT REQUESTS
  output logic                   step_request,
  output logic [RECORD_BODY-1:0] step_record,
  input  logic                   step_sent,
  output logic                   answer_request,  // pulse: send ACK or NAK of state_step
  output logic [3:0]             state_step,
  output logic [1:0]             state_result,
  output logic                   idle_run_request,

  // RECEIVE SELECTS, COMPARE AND FREEZE
  output logic                   rx_sel_write,
  output logic [6:0]             rx_sel_position,
  output logic [3:0]             rx_sel_value,
  output logic                   rx_sel_identity,
  input  logic [511:0]           rx_sel_live,
  output logic                   cmp_enable,
  output logic [7:0]             cmp_old_bond,
  output logic [7:0]             cmp_new_bond,
  output logic                   freeze_arm,
  output logic [6:0]             freeze_position,
  output logic [3:0]             freeze_select,
  input  logic                   cmp_mismatch,
  input  logic                   holdoff,
  input  logic                   new_bond_clean,

  // TRANSMIT SELECTS
  output logic                   tx_sel_write,
  output logic [7:0]             tx_sel_bond,
  output logic [3:0]             tx_sel_value,
  output logic                   tx_sel_identity,
  input  logic [543:0]           tx_sel_live
);


  localparam logic [1:0] RESULT_DONE   = 2'd1;
  localparam logic [1:0] RESULT_FAILED = 2'd2;
  localparam int         PRBS_WAIT     = HISTORY_SLOTS + 4;   // history and the residue's settling
  localparam int         SILENT_TRIES  = 4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_WALK,
    S_JUMP,
    S_MARK,
    S_REQ,
    S_WINDOW
  } state_t;

  state_t     state;
  logic       remap_run;
  logic       walk_rx;                  // walk of the receive direction
  logic [7:0] bond;                     // bond j of the walk, LANES once the walk is over
  logic [7:0] cur_count;                // positions of the live map below bond j
  logic [7:0] cur_diff;                 // j - cur_count
  logic [7:0] tgt_count;                // positions of the target map below bond j
  logic [7:0] tgt_diff;                 // j - tgt_count
  logic [7:0] last_good;                // last bond below j that is not on the list

  logic       below_found;
  logic       below_open;               // the next good bond above the candidate is still to come
  logic [6:0] below_position;
  logic [7:0] below_bond;
  logic [7:0] below_new;
  logic       below_failed;
  logic       above_found;
  logic       above_located;
  logic [6:0] above_position;
  logic [7:0] above_bond;
  logic [7:0] above_new;
  logic       above_failed;

  logic [6:0] step_position;
  logic [7:0] step_old;
  logic [7:0] step_new;
  logic       step_old_failed;
  logic       step_rx;
  logic [3:0] step_number;
  logic [3:0] tx_number;
  logic [3:0] rx_number;
  logic [2:0] tries;                    // tries that ended in NAK, plus the one in progress
  logic [1:0] silent;                   // timeouts of the current step number
  logic [4:0] prbs_slots;               // slots since the transmit map last returned a bond to PRBS
  logic       request_pending;
  logic [5:0] timer;
  logic       timing;
  logic       duplicate_on;
  logic [5:0] window;                   // R1 slot less the duplicate's first slot
  logic       qualify_failed;

  // WALK
  // One bond a cycle. A live position is below its target where fewer target positions than live
  // positions lie at or below its bond, and above it in the opposite case. Each walk starts with
  // bond at 255, a cycle that only fetches the facts of bond 0, so that the lookups of a bond come
  // from registers.
  logic [7:0][7:0] list;
  logic       walk_active;
  logic       walk_end;
  logic [7:0] bond_ahead;
  logic       on_list_ahead;
  logic       on_list;                  // bond j is on the list
  logic [3:0] tx_select;                // live select of bond j
  logic [3:0] rx_select;                // live select of position cur_count
  logic [3:0] rx_select_ahead;          // live select of position cur_count + 1
  logic [6:0] rx_fetch;
  logic       tgt_carries;
  logic       cur_carries;
  logic signed [8:0] lead;              // live positions less target positions below bond j
  logic signed [8:0] lead_after;

  assign list        = walk_rx ? rx_list : tx_list;
  assign walk_active = (bond < 8'(LANES));
  assign walk_end    = (bond == 8'(LANES));
  assign bond_ahead  = bond + 8'd1;
  assign rx_fetch    = cur_count[6:0] + 7'd2;

  always_comb begin
    on_list_ahead = 1'b0;
    for (int e = 0; e < MAX_FAILED; e++) begin
      on_list_ahead = on_list_ahead | (list[e] == bond_ahead);
    end
  end

  always_ff @(posedge clk) begin
    on_list   <= on_list_ahead;
    tx_select <= (bond_ahead < 8'(LANES)) ? tx_sel_live[4*bond_ahead +: 4] : SEL_IDLE;
    if (!walk_active) begin
      rx_select       <= rx_sel_live[3:0];
      rx_select_ahead <= rx_sel_live[7:4];
    end else if (cur_carries) begin
      rx_select       <= rx_select_ahead;
      rx_select_ahead <= rx_sel_live[4*rx_fetch +: 4];
    end
  end

  assign tgt_carries = walk_active && !on_list && (tgt_count < 8'(DATA_LANES));
  assign cur_carries = walk_active && (walk_rx ? ((cur_count < 8'(DATA_LANES)) && (cur_diff == {4'h0, rx_select}))
                                               : (tx_select != SEL_IDLE));
  assign lead_after  = lead + 9'(cur_carries) - 9'(tgt_carries);

  logic below_here;
  logic above_here;
  logic locate_here;
  logic below_step;
  logic above_step;

  assign below_here  = cur_carries && (lead_after > 0);
  assign above_here  = tgt_carries && !above_found && (lead_after < 0);
  assign locate_here = above_found && !above_located && cur_carries && (cur_count[6:0] == above_position);
  assign below_step  = below_found && !below_open;
  assign above_step  = above_found && above_located;

  // RECEIVED ANSWERS AND MARKS
  lc_record_t rx;
  logic       answer_ack;
  logic       answer_nak;
  logic       mark_here;
  logic       mark_repeat;
  logic       mark_match;
  logic [5:0] window_start;
  logic       window_late;

  assign rx = lc_record_t'({16'h0, rx_record});

  assign answer_ack = rx_control && (((rx.kind == KIND_ACK) && (rx.step == step_number))
                    || ((rx.state_step == step_number) && (rx.state_result == RESULT_ACK)));
  assign answer_nak = rx_control && !answer_ack && (((rx.kind == KIND_NAK) && (rx.step == step_number))
                    || ((rx.state_step == step_number) && (rx.state_result == RESULT_NAK)));

  assign mark_here   = rx_control && (rx.kind == KIND_MARK);
  assign mark_repeat = mark_here && (rx.step == state_step) && (state_result != RESULT_NONE);
  assign mark_match  = mark_here && !mark_repeat && (state == S_REQ)
                    && (rx.step == step_number) && (rx.position == step_position)
                    && (rx.old_bond == step_old) && (rx.new_bond == step_new)
                    && (rx.old_failed == step_old_failed);

  // The slot in R1 is the R2 slot plus one plus the lag. The differences are small, so six bits
  // carry them. window_start is the window count of the next cycle.
  assign window_start = rx_flit_slot + 6'(rx_lag) + 6'd2 - rx_slot - 6'(rx.offset);
  assign window_late  = !window_start[5] && (window_start != 6'd0);

  // STEP FIELDS
  lc_record_t request;
  logic [3:0] old_select;
  logic [3:0] new_select;

  always_comb begin
    request            = '0;
    request.kind       = step_rx ? KIND_REQ : KIND_MARK;
    request.step       = step_number;
    request.position   = step_position;
    request.old_failed = step_old_failed;
    request.old_bond   = step_old;
    request.new_bond   = step_new;
    request.offset     = step_rx ? 4'd0 : 4'(DUP_OFFSET);
  end

  assign step_record  = request[RECORD_BODY-1:0];
  assign step_request = request_pending && (step_rx || duplicate_on || (prbs_slots == 5'(PRBS_WAIT)));
  assign old_select   = 4'(step_old - {1'b0, step_position});
  assign new_select   = 4'(step_new - {1'b0, step_position});

  // STEP EVENTS
  logic attempt_left;
  logic answer_timeout;
  logic mark_timeout;
  logic req_timeout;
  logic duplicate_due;
  logic write_ack;
  logic write_nak;
  logic read_outcome;
  logic read_ack;
  logic switch_now;

  assign attempt_left  = (tries <= 3'(STEP_RETRIES));
  assign answer_timeout = timing && (timer == 6'(MARK_TIMEOUT - 1));
  assign duplicate_due = (state == S_MARK) && timing && !duplicate_on && (timer == 6'(DUP_OFFSET - 1));
  assign write_ack     = (state == S_MARK) && duplicate_on && answer_ack;
  assign write_nak     = (state == S_MARK) && duplicate_on && answer_nak;
  assign mark_timeout  = (state == S_MARK) && answer_timeout && !write_ack && !write_nak;
  assign req_timeout   = (state == S_REQ) && answer_timeout && !mark_match;
  assign retrain       = (mark_timeout || req_timeout) && (silent == 2'(SILENT_TRIES - 1));

  always_comb begin
    read_outcome = 1'b0;
    read_ack     = 1'b0;
    switch_now   = 1'b0;
    if (mark_match && step_old_failed) begin
      read_outcome = 1'b1;
      read_ack     = new_bond_clean;
      switch_now   = new_bond_clean;
    end else if (mark_match && (window_late || !new_bond_clean)) begin
      read_outcome = 1'b1;
    end
    if (state == S_WINDOW) begin
      if (holdoff || (window == 6'(QUALIFY_SLOTS - 1) && qualify_failed)) begin
        read_outcome = 1'b1;
      end else if (window == 6'(QUALIFY_SLOTS + GUARD_SLOTS + 1)) begin
        read_outcome = 1'b1;
        read_ack     = 1'b1;
      end else if (window == 6'(QUALIFY_SLOTS - 1)) begin
        switch_now = 1'b1;
      end
    end
  end

  assign answer_request   = read_outcome || mark_repeat;
  assign idle_run_request = write_nak;
  assign step_busy        = (state == S_MARK) || (state == S_REQ) || (state == S_WINDOW);
  assign step_done        = write_ack || (read_outcome && read_ack);
  assign step_failed      = ((write_nak || (read_outcome && !read_ack)) && !attempt_left) || retrain;

  // CONTROL
  logic walk_start;

  assign walk_start = remap_run && live && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || train_reset) begin
      state          <= S_IDLE;
      remap_run      <= 1'b0;
      walk_rx        <= 1'b0;
      bond           <= '0;
      at_target      <= 1'b0;
      jump_done      <= 1'b0;
      last_step      <= '0;
      last_result    <= RESULT_NONE;
      tx_number      <= '0;
      rx_number      <= '0;
      step_number    <= '0;
      step_rx        <= 1'b0;
      state_step     <= '0;
      state_result   <= RESULT_NONE;
      request_pending <= 1'b0;
      timing         <= 1'b0;
      timer          <= '0;
      duplicate_on   <= 1'b0;
      tries          <= '0;
      silent         <= '0;
      window         <= '0;
      qualify_failed <= 1'b0;
    end else begin
      if (list_write) begin
        at_target <= 1'b0;
        jump_done <= 1'b0;
      end
      if (commit && live) begin
        remap_run <= 1'b1;
        at_target <= 1'b0;
      end

      if (timing) begin
        timer <= timer + 6'd1;
      end
      if (step_sent) begin
        request_pending <= 1'b0;
        timing       <= 1'b1;
        timer        <= '0;
      end

      if (read_outcome) begin
        state_step   <= step_number;
        state_result <= read_ack ? RESULT_ACK : RESULT_NAK;
      end

      unique case (state)
        S_IDLE: begin
          if (jump_start) begin
            state   <= S_JUMP;
            walk_rx <= 1'b0;
            bond    <= 8'hFF;
          end else if (walk_start) begin
            state   <= S_WALK;
            walk_rx <= 1'b0;
            bond    <= 8'hFF;
          end
        end

        S_WALK: begin
          if (!live || hold) begin
            state <= S_IDLE;
          end else if (commit || list_write) begin
            walk_rx <= 1'b0;
            bond    <= 8'hFF;
          end else if (!walk_end) begin
            bond <= bond_ahead;
          end else if (below_step || above_step) begin
            step_rx        <= walk_rx;
            step_number    <= walk_rx ? rx_number + 4'd1 : tx_number + 4'd1;
            tries          <= 3'd1;
            silent         <= '0;
            request_pending <= 1'b1;
            timing         <= 1'b0;
            duplicate_on   <= 1'b0;
            qualify_failed <= 1'b0;
            if (walk_rx) begin
              rx_number <= rx_number + 4'd1;
              state     <= S_REQ;
            end else begin
              tx_number <= tx_number + 4'd1;
              state     <= S_MARK;
            end
          end else if (!walk_rx) begin
            walk_rx <= 1'b1;
            bond    <= 8'hFF;
          end else begin
            state     <= S_IDLE;
            remap_run <= 1'b0;
            at_target <= 1'b1;
          end
        end

        S_JUMP: begin
          if (jump_start || list_write) begin
            walk_rx <= 1'b0;
            bond    <= 8'hFF;
          end else if (!walk_end) begin
            bond <= bond_ahead;
          end else if (!walk_rx) begin
            walk_rx <= 1'b1;
            bond    <= 8'hFF;
          end else begin
            state     <= S_IDLE;
            jump_done <= 1'b1;
            at_target <= 1'b1;
          end
        end

        // Write direction: our MARK and duplicate, the partner compares and answers.
        S_MARK: begin
          if (!live) begin
            state        <= S_IDLE;
            request_pending <= 1'b0;
            timing       <= 1'b0;
          end else if (write_ack) begin
            state       <= S_IDLE;
            timing      <= 1'b0;
            last_step   <= step_number;
            last_result <= RESULT_DONE;
          end else if (mark_timeout) begin
            timing          <= 1'b0;
            silent          <= silent + 2'd1;
            request_pending <= !retrain;
          end else if (write_nak) begin
            timing <= 1'b0;
            silent <= '0;
            if (attempt_left) begin
              tries           <= tries + 3'd1;
              request_pending <= 1'b1;
              duplicate_on    <= 1'b0;
              tx_number       <= tx_number + 4'd1;
              step_number     <= tx_number + 4'd1;
            end else begin
              state        <= S_IDLE;
              remap_run    <= 1'b0;
              duplicate_on <= 1'b0;
              last_step    <= step_number;
              last_result  <= RESULT_FAILED;
            end
          end else if (duplicate_due) begin
            duplicate_on <= 1'b1;
          end
        end

        // Read direction: our REQ, the partner's MARK, then our compare window.
        S_REQ: begin
          if (!live) begin
            state        <= S_IDLE;
            request_pending <= 1'b0;
            timing       <= 1'b0;
          end else if (mark_match) begin
            timing         <= 1'b0;
            request_pending <= 1'b0;
            window         <= window_start;
            qualify_failed <= 1'b0;
            if (!read_outcome) begin
              state <= S_WINDOW;
            end
          end else if (req_timeout) begin
            timing          <= 1'b0;
            silent          <= silent + 2'd1;
            request_pending <= !retrain;
          end
        end

        S_WINDOW: begin
          window <= window + 6'd1;
          if (!live) begin
            state <= S_IDLE;
          end else if (cmp_mismatch && window >= 6'd1 && window <= 6'(QUALIFY_SLOTS - 2)) begin
            qualify_failed <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // A read-direction step ends on its answer, or is tried again under a new number.
      if (read_outcome) begin
        if (read_ack) begin
          state       <= S_IDLE;
          last_step   <= step_number;
          last_result <= RESULT_DONE;
        end else if (attempt_left) begin
          state        <= S_REQ;
          tries        <= tries + 3'd1;
          silent       <= '0;
          rx_number    <= rx_number + 4'd1;
          step_number  <= rx_number + 4'd1;
          request_pending <= 1'b1;
          timing       <= 1'b0;
        end else begin
          state       <= S_IDLE;
          remap_run   <= 1'b0;
          last_step   <= step_number;
          last_result <= RESULT_FAILED;
        end
      end
    end
  end

  // PRBS AGE OF THE IDLE BONDS
  // Any bond that the transmit map returns to PRBS restarts the count, so a MARK waits for the
  // youngest idle bond. Only a retry after NAK waits in practice, because a walk takes longer.
  always_ff @(posedge clk) begin
    if (!rst_n || !live || tx_sel_identity || (tx_sel_write && tx_sel_value == SEL_IDLE)) begin
      prbs_slots <= '0;
    end else if (prbs_slots != 5'(PRBS_WAIT)) begin
      prbs_slots <= prbs_slots + 5'd1;
    end
  end

  // WALK REGISTERS
  logic walk_restart;

  assign walk_restart = (state == S_IDLE) || ((state == S_WALK || state == S_JUMP)
                     && (walk_end || commit || list_write || jump_start));

  always_ff @(posedge clk) begin
    if (walk_restart) begin
      cur_count     <= '0;
      cur_diff      <= '0;
      tgt_count     <= '0;
      tgt_diff      <= '0;
      lead          <= '0;
      last_good     <= '0;
      below_found   <= 1'b0;
      below_open    <= 1'b0;
      above_found   <= 1'b0;
      above_located <= 1'b0;
    end else if (walk_active) begin
      cur_count <= cur_count + 8'(cur_carries);
      cur_diff  <= cur_diff + 8'd1 - 8'(cur_carries);
      tgt_count <= tgt_count + 8'(tgt_carries);
      tgt_diff  <= tgt_diff + 8'd1 - 8'(tgt_carries);
      lead      <= lead_after;
      if (!on_list) begin
        last_good <= bond;
      end
      if (below_here) begin
        below_found    <= 1'b1;
        below_open     <= 1'b1;
        below_position <= cur_count[6:0];
        below_bond     <= bond;
        below_failed   <= on_list;
      end else if (below_open && !on_list) begin
        below_open <= 1'b0;
        below_new  <= bond;
      end
      if (above_here) begin
        above_found    <= 1'b1;
        above_position <= tgt_count[6:0];
      end
      if (locate_here) begin
        above_located <= 1'b1;
        above_bond    <= bond;
        above_new     <= last_good;
        above_failed  <= on_list;
      end
    end
  end

  // Chosen step, latched from the walk's candidates at its end.
  always_ff @(posedge clk) begin
    if (state == S_WALK && walk_end) begin
      if (below_step) begin
        step_position   <= below_position;
        step_old        <= below_bond;
        step_new        <= below_new;
        step_old_failed <= below_failed;
      end else begin
        step_position   <= above_position;
        step_old        <= above_bond;
        step_new        <= above_new;
        step_old_failed <= above_failed;
      end
    end
  end

  // SELECT WRITES
  // The duplicate select is written three cycles after MARK leaves T3, so that b2 carries p from
  // the fourth slot after MARK.
  always_comb begin
    rx_sel_write    = 1'b0;
    rx_sel_position = step_position;
    rx_sel_value    = new_select;
    tx_sel_write    = 1'b0;
    tx_sel_bond     = step_new;
    tx_sel_value    = new_select;
    if (state == S_JUMP && walk_active) begin
      if (walk_rx) begin
        rx_sel_write    = tgt_carries;
        rx_sel_position = tgt_count[6:0];
        rx_sel_value    = tgt_diff[3:0];
      end else begin
        tx_sel_write = 1'b1;
        tx_sel_bond  = bond;
        tx_sel_value = tgt_carries ? tgt_diff[3:0] : SEL_IDLE;
      end
    end
    if (switch_now) begin
      rx_sel_write = 1'b1;
    end
    if (duplicate_due) begin
      tx_sel_write = 1'b1;
    end
    if (write_ack) begin
      tx_sel_write = 1'b1;
      tx_sel_bond  = step_old;
      tx_sel_value = SEL_IDLE;
    end
    if (write_nak) begin
      tx_sel_write = 1'b1;
      tx_sel_value = SEL_IDLE;
    end
  end

  assign rx_sel_identity = train_reset;
  assign tx_sel_identity = train_reset;

  // COMPARE AND FREEZE
  // Slots 0 to 5 of the window qualify before the switch. Slots 6 and 7 are armed like the guard
  // window, because their compare results arrive after the select has been written. The arm
  // applies to the registered mismatch, one cycle after the slot was in R1.
  assign cmp_old_bond    = step_old;
  assign cmp_new_bond    = step_new;
  assign freeze_position = step_position;
  assign freeze_select   = old_select;
  assign cmp_enable      = (state == S_WINDOW) && !window[5] && (window < 6'(QUALIFY_SLOTS + GUARD_SLOTS));
  assign freeze_arm      = (state == S_WINDOW) && !window[5] && !qualify_failed
                        && (window >= 6'(QUALIFY_SLOTS - 1)) && (window <= 6'(QUALIFY_SLOTS + GUARD_SLOTS));

endmodule
