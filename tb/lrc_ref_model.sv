package lrc_ref_model;
  import lrc_bench_pkg::*;

  // ERRORS
  int    errors;
  string first_error;

  function automatic void fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 40) $display("[%0d] ERROR %s", cycle, message);
  endfunction

  // WRITE STREAM
  // Flits that a reset may have cut off wait in the uncertain queue: any of them may be lost,
  // and those that arrive come in order and before every newer flit.
  typedef struct {
    body_t           body;
    longint unsigned taken;   // cycle of the transfer at fab_wr
  } write_entry_t;

  write_entry_t write_expect    [CHANNELS][$];
  write_entry_t write_uncertain [CHANNELS][$];
  int           writes_sent     [CHANNELS];
  int           writes_received [CHANNELS];

  // A cut stays open from a reset of one end until the partner knows of it: flits sent in
  // between may be lost.
  bit write_cut_open [CHANNELS];
  bit read_cut_open  [CHANNELS];

  function automatic void write_sent(input int c, input body_t body);
    write_entry_t entry;
    entry.body = body;
    entry.taken = cycle;
    if (write_cut_open[c]) write_uncertain[c].push_back(entry);
    else write_expect[c].push_back(entry);
    writes_sent[c]++;
  endfunction

  function automatic void write_received(input int c, input body_t body);
    int found;
    writes_received[c]++;
    found = -1;
    for (int i = 0; i < write_uncertain[c].size() && found < 0; i++) if (write_uncertain[c][i].body == body) found = i;
    if (found >= 0) begin
      for (int i = 0; i <= found; i++) void'(write_uncertain[c].pop_front());
      return;
    end
    write_uncertain[c].delete();
    if (write_expect[c].size() == 0) begin
      fail($sformatf("channel %0d: write flit %h arrived at the partner but none is outstanding", c, body));
      return;
    end
    if (write_expect[c][0].body != body) begin
      for (int i = 0; i < write_expect[c].size() && found < 0; i++) if (write_expect[c][i].body == body) found = i;
      if (found > 0)
        fail($sformatf("channel %0d: %0d write flits lost before flit %h, the first taken at cycle %0d",
                       c, found, body, write_expect[c][0].taken));
      else
        fail($sformatf("channel %0d: write flit %h arrived, expected %h taken at cycle %0d",
                       c, body, write_expect[c][0].body, write_expect[c][0].taken));
      if (found > 0) for (int i = 0; i <= found; i++) void'(write_expect[c].pop_front());
      return;
    end
    void'(write_expect[c].pop_front());
  endfunction

  // READ STREAM
  typedef struct {
    body_t           body;
    bit              drop;    // sent broken: the tile must drop it
    longint unsigned stamp;   // cycle at which it entered the partner's transmit register
  } read_entry_t;

  read_entry_t read_expect    [CHANNELS][$];
  read_entry_t read_uncertain [CHANNELS][$];
  int          reads_sent     [CHANNELS];
  int          reads_received [CHANNELS];
  int          reads_dropped  [CHANNELS];
  int          read_latency_worst;
  bit          latency_on;
  bit          latency_watch;                 // record the least and most latency of each channel
  int          latency_least [CHANNELS];
  int          latency_most  [CHANNELS];

  function automatic void read_sent(input int c, input body_t body, input bit drop, input longint unsigned stamp);
    read_entry_t entry;
    entry.body = body;
    entry.drop = drop;
    entry.stamp = stamp;
    if (read_cut_open[c]) read_uncertain[c].push_back(entry);
    else read_expect[c].push_back(entry);
    reads_sent[c]++;
  endfunction

  // seen is the cycle of the edge that takes the transfer; the flit was on the port after the
  // edge before, and entered bond_rx two edges after the partner's transmit register.
  // A transfer in the first cycles of a core reset may be a flit in flight or, from a random
  // start, no flit at all, so it is only matched against the uncertain flits.
  function automatic void read_received(input int c, input body_t body, input longint unsigned seen, input bit in_reset);
    reads_received[c]++;
    begin
      int found;
      found = -1;
      for (int i = 0; i < read_uncertain[c].size() && found < 0; i++)
        if (!read_uncertain[c][i].drop && read_uncertain[c][i].body == body) found = i;
      if (found >= 0) begin
        for (int i = 0; i <= found; i++) void'(read_uncertain[c].pop_front());
        return;
      end
      if (in_reset) return;
      read_uncertain[c].delete();
    end
    // A broken flit never arrives with its own body, so the drops at the head are skipped.
    while (read_expect[c].size() > 0 && read_expect[c][0].drop) begin
      void'(read_expect[c].pop_front());
      reads_dropped[c]++;
    end
    if (read_expect[c].size() == 0) begin
      fail($sformatf("channel %0d: read flit %h left fab_rd but none is outstanding", c, body));
      return;
    end
    if (read_expect[c][0].body != body) begin
      int found;
      found = -1;
      for (int i = 0; i < read_expect[c].size(); i++) if (read_expect[c][i].body == body && found < 0) found = i;
      if (found > 0)
        fail($sformatf("channel %0d: %0d read flits lost before flit %h, the first sent at cycle %0d",
                       c, found, body, read_expect[c][0].stamp));
      else
        fail($sformatf("channel %0d: read flit %h left fab_rd, expected %h", c, body, read_expect[c][0].body));
      if (found > 0) for (int i = 0; i <= found; i++) void'(read_expect[c].pop_front());
      return;
    end
    if (latency_on || latency_watch) begin
      int latency;
      latency = int'(seen - 1 - (read_expect[c][0].stamp + 2));
      if (latency_on && latency > read_latency_worst) read_latency_worst = latency;
      if (latency_watch && (latency < latency_least[c] || latency_least[c] < 0)) latency_least[c] = latency;
      if (latency_watch && latency > latency_most[c]) latency_most[c] = latency;
    end
    void'(read_expect[c].pop_front());
  endfunction

  function automatic bit reads_outstanding(input int c);
    foreach (read_expect[c][i]) if (!read_expect[c][i].drop) return 1;
    return 0;
  endfunction

  // A reset of either end: the flits in flight may or may not arrive.
  function automatic void reset_cut(input int c, input bit writes_open, input bit reads_open);
    if (writes_open) write_cut_open[c] = 1;
    if (reads_open) read_cut_open[c] = 1;
    for (int i = 0; i < write_expect[c].size(); i++) write_uncertain[c].push_back(write_expect[c][i]);
    write_expect[c].delete();
    for (int i = 0; i < read_expect[c].size(); i++) read_uncertain[c].push_back(read_expect[c][i]);
    read_expect[c].delete();
  endfunction

  // Outstanding flits after the streams have drained.
  function automatic void check_drained(input int c);
    while (read_expect[c].size() > 0 && read_expect[c][0].drop) begin
      void'(read_expect[c].pop_front());
      reads_dropped[c]++;
    end
    if (write_expect[c].size() != 0)
      fail($sformatf("channel %0d: %0d write flits never reached the partner", c, write_expect[c].size()));
    if (read_expect[c].size() != 0)
      fail($sformatf("channel %0d: %0d read flits never left fab_rd", c, read_expect[c].size()));
  endfunction

  // REMAP STEPS
  // The model keeps each direction's live map (bond of each position), the list that the
  // bench committed and the open step, and checks every step against the rule of the remap
  // controller. Direction 0 is our write direction, 1 our read direction.
  logic [7:0] step_list [CHANNELS][2][8];
  int         step_map  [CHANNELS][2][POSITIONS];
  bit         step_open [CHANNELS][2];
  bit         step_check_on [CHANNELS][2];
  int         step_number [CHANNELS][2];
  int         step_position [CHANNELS][2];
  int         step_new_bond [CHANNELS][2];
  bit         step_numbered [CHANNELS][2];
  int         steps_done   [CHANNELS][2];
  int         steps_naked  [CHANNELS][2];
  int         step_retries [CHANNELS][2];
  int         last_nak_position [CHANNELS][2];
  int         last_nak_bond [CHANNELS][2];
  longint unsigned step_starts [CHANNELS][$];
  bit              step_is_retry [CHANNELS][$];   // the step repeats a NAKed one

  // Train and reset return the step numbers to 0, so the next step of each direction is 1.
  function automatic void maps_identity(input int c);
    for (int d = 0; d < 2; d++) begin
      for (int p = 0; p < POSITIONS; p++) step_map[c][d][p] = p;
      step_open[c][d] = 0;
      step_number[c][d] = 0;
      step_numbered[c][d] = 1;
      last_nak_position[c][d] = -1;
    end
  endfunction

  // Restore keeps the lists that it began with. Lists committed during restore become the
  // committed lists once the partner is live, and steps take the maps there.
  logic [7:0] restore_commit    [CHANNELS][2][8];
  bit         restore_commit_on [CHANNELS];

  function automatic void commit_during_restore(input int c, input logic [7:0] tx [8], input logic [7:0] rx [8]);
    for (int e = 0; e < 8; e++) begin
      restore_commit[c][0][e] = tx[e];
      restore_commit[c][1][e] = rx[e];
    end
    restore_commit_on[c] = 1;
  endfunction

  function automatic void maps_target(input int c);
    for (int d = 0; d < 2; d++) begin
      target_bonds(step_list[c][d], step_map[c][d]);
      step_open[c][d] = 0;
      last_nak_position[c][d] = -1;
    end
    if (restore_commit_on[c]) begin
      for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) step_list[c][d][e] = restore_commit[c][d][e];
      restore_commit_on[c] = 0;
    end
  endfunction

  // A commit that may reach the tile before or after its restore begins: the partner may go live
  // on either the lists before it or the committed ones, and steps go on from there.
  logic [7:0] list_before      [CHANNELS][2][8];
  bit         list_change_open [CHANNELS];

  function automatic void commit_any_state(input int c);
    for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) list_before[c][d][e] = step_list[c][d][e];
    list_change_open[c] = 1;
  endfunction

  function automatic bit lists_match(input logic [7:0] a [2][8], input logic [7:0] b [2][8]);
    for (int d = 0; d < 2; d++) for (int e = 0; e < 8; e++) if (a[d][e] != b[d][e]) return 0;
    return 1;
  endfunction

  function automatic void maps_target_of(input int c, input logic [7:0] lists [2][8]);
    for (int d = 0; d < 2; d++) begin
      target_bonds(lists[d], step_map[c][d]);
      step_open[c][d] = 0;
      last_nak_position[c][d] = -1;
    end
  endfunction

  // LINK RULES
  // Bonds toward the tile that were failed while a train was accepted. Each of them must count in
  // LANE_ERR, and no other lane may.
  lane_mask_t train_failed [CHANNELS];

  function automatic void train_seen(input int c, input lane_mask_t failed);
    train_failed[c] |= failed;
  endfunction

  // Link control toward the tile is lost when failed bonds off the list sit under two or more
  // record copies of the live receive map. A train then follows within 128 slots.
  function automatic bit control_lost(input int c, input lane_mask_t failed);
    int copies;
    copies = 0;
    for (int copy = 0; copy < 3; copy++) begin
      bit hit;
      hit = 0;
      for (int p = 36 * copy; p < 36 * copy + 36; p++) begin
        int j;
        j = step_map[c][1][p];
        if (failed[j] && !on_list(step_list[c][1], j)) hit = 1;
      end
      if (hit) copies++;
    end
    return copies >= 2;
  endfunction

  // BTEST after a test: done, with bit 2 set when the partner's BTEST never arrived.
  function automatic logic [31:0] btest_after(input bit answer_seen);
    return answer_seen ? 32'h2 : 32'h6;
  endfunction

  function automatic bit bond_used(input int c, input int d, input int j);
    for (int p = 0; p < POSITIONS; p++) if (step_map[c][d][p] == j) return 1;
    return 0;
  endfunction

  // The step that the controller must take next, or position -1 when the map is at target.
  function automatic void next_step(input int c, input int d, output int position, output int old_bond, output int new_bond);
    int target [POSITIONS];
    target_bonds(step_list[c][d], target);
    position = -1;
    old_bond = -1;
    new_bond = -1;
    for (int p = POSITIONS - 1; p >= 0; p--) begin
      if (step_map[c][d][p] < target[p]) begin
        position = p;
        old_bond = step_map[c][d][p];
        new_bond = old_bond + 1;
        while (on_list(step_list[c][d], new_bond)) new_bond++;
        return;
      end
    end
    for (int p = 0; p < POSITIONS; p++) begin
      if (step_map[c][d][p] > target[p]) begin
        position = p;
        old_bond = step_map[c][d][p];
        new_bond = old_bond - 1;
        while (on_list(step_list[c][d], new_bond)) new_bond--;
        return;
      end
    end
  endfunction

  function automatic bit at_target(input int c, input int d);
    int position, old_bond, new_bond;
    next_step(c, d, position, old_bond, new_bond);
    return position < 0;
  endfunction

  function automatic void step_start(input int c, input int d, input fields_t f);
    int position, old_bond, new_bond;
    bit retry;
    retry = last_nak_position[c][d] == int'(f.position) && last_nak_bond[c][d] == int'(f.new_bond);
    if (retry) step_retries[c][d]++;
    last_nak_position[c][d] = -1;
    step_starts[c].push_back(cycle);
    step_is_retry[c].push_back(retry);
    if (step_numbered[c][d] && f.step != 4'(step_number[c][d] + 1))
      fail($sformatf("channel %0d direction %0d: step number %0d follows %0d", c, d, f.step, step_number[c][d]));
    step_number[c][d] = f.step;
    step_numbered[c][d] = 1;
    step_open[c][d] = 1;
    step_position[c][d] = f.position;
    step_new_bond[c][d] = f.new_bond;
    if (!step_check_on[c][d]) return;
    next_step(c, d, position, old_bond, new_bond);
    if (position < 0) begin
      fail($sformatf("channel %0d direction %0d: step %0d of position %0d with the map at target", c, d, f.step, f.position));
      return;
    end
    if (f.position != 7'(position) || f.old_bond != 8'(old_bond) || f.new_bond != 8'(new_bond) ||
        f.old_failed != on_list(step_list[c][d], old_bond))
      fail($sformatf("channel %0d direction %0d: step %0d moves position %0d from bond %0d to %0d (old failed %0d), expected position %0d from %0d to %0d",
                     c, d, f.step, f.position, f.old_bond, f.new_bond, f.old_failed, position, old_bond, new_bond));
  endfunction

  function automatic void step_end(input int c, input int d, input int number, input logic [1:0] result);
    if (!step_open[c][d] || number != step_number[c][d]) return;
    step_open[c][d] = 0;
    if (result == RESULT_ACK) begin
      step_map[c][d][step_position[c][d]] = step_new_bond[c][d];
      steps_done[c][d]++;
    end else begin
      steps_naked[c][d]++;
      last_nak_position[c][d] = step_position[c][d];
      last_nak_bond[c][d] = step_new_bond[c][d];
    end
  endfunction

  // INITIAL STATE
  function automatic void init();
    errors = 0;
    first_error = "";
    read_latency_worst = 0;
    latency_on = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      write_expect[c].delete();
      write_uncertain[c].delete();
      write_cut_open[c] = 0;
      read_cut_open[c] = 0;
      restore_commit_on[c] = 0;
      list_change_open[c] = 0;
      train_failed[c] = '0;
      read_expect[c].delete();
      read_uncertain[c].delete();
      step_starts[c].delete();
      step_is_retry[c].delete();
      writes_sent[c] = 0;
      writes_received[c] = 0;
      reads_sent[c] = 0;
      reads_received[c] = 0;
      reads_dropped[c] = 0;
      for (int d = 0; d < 2; d++) begin
        for (int e = 0; e < 8; e++) step_list[c][d][e] = 8'hFF;
        step_check_on[c][d] = 1;
        steps_done[c][d] = 0;
        steps_naked[c][d] = 0;
        step_retries[c][d] = 0;
        step_number[c][d] = 0;
      end
      maps_identity(c);
    end
  endfunction

endpackage
