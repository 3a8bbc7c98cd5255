-- Direction d is the stream that end d transmits: 0 is our write direction,
-- 1 our read direction.  Every rule is one core_clk slot on both directions.

const
  NPOS : 2;                          -- data positions
  NBOND : 4;                         -- bonds per direction, two of them spares
  NONE : NBOND;                      -- no bond
  MAXFAIL : 2;                       -- list entries per direction
  NWORD : 2 * MAXFAIL;               -- LIST words, both directions
  LAT : 2;                           -- slots on the wire per direction
  HIST : 2;                          -- clean PRBS slots asked of a new bond
  TRAIN_SEEN : 2;                    -- consecutive train slots to accept train
  TRAIN_LEN : TRAIN_SEEN + 2 * LAT + 1;  -- train slots sent in all
  NSTEP : 4;                         -- step numbers
  NSEQ : 4;                          -- data sequence numbers
  ATTEMPTS : 4;                      -- a step and its three retries
  FIFO_DEPTH : 2 * LAT + 1;          -- first flit, round trip, one spare

  NCFG : 6;                          -- start configurations

  -- RULES
  -- Each switch is a rule that the model needed where the specification is open
  -- or fails.  Setting one to false gives the text as written, and the checker
  -- then finds the counterexample named in the model notes.
  WAIT_PRBS : true;                  -- MARK waits until b2 has carried PRBS for HIST slots
  HIST_ALWAYS : true;                -- b2 must pass its PRBS history on every step
  ZERO_RUN : true;                   -- a lane with seven equal bits in a row fails its PRBS check
  TRAIN_CLEARS : true;               -- accepting train clears step numbers and step state
  STOP_TWICE : true;                 -- STOP is sent in two slots
  JUMP_REPEAT : true;                -- JUMP is sent until the partner is seen live
  JUMP_BY_LC : true;                 -- a link-control flit of the live partner counts as JUMPED
  TRAIN_FORMS : true;                -- train before and after acceptance differ, restore ignores the second
  LISTS_KEPT : true;                 -- the failed-bond lists survive a core reset of our tile
  RETRAIN : true;                    -- our tile retrains when a step gets no answer
  RESTORE_LATCH : true;              -- restore sends the lists held when it began

type
  pos_t : 0..NPOS-1;
  bond_t : 0..NBOND-1;
  bondx_t : 0..NBOND;
  end_t : 0..1;
  step_t : 0..NSTEP-1;
  seq_t : 0..NSEQ-1;
  word_t : 0..NWORD-1;
  entry_t : 0..MAXFAIL-1;
  hist_t : 0..HIST;
  map_t : array [pos_t] of bond_t;
  set_t : array [bond_t] of boolean;

  result_t : enum { RES_NONE, RES_ACK, RES_NAK };
  mode_t : enum { M_RESET, M_TRAIN, M_RESTORE, M_LIVE };
  rphase_t : enum { R_NONE, R_WAIT, R_GUARD };
  class_t : enum { C_NONE, C_DATA, C_CONTROL, C_BAD };
  kind_t : enum { K_IDLE, K_DATA, K_MARK, K_ACK, K_NAK, K_REQ, K_STOP, K_GO,
                  K_ZERO, K_TRAIN1, K_TRAIN2, K_LIST, K_ECHO, K_JUMP, K_JUMPED };
  event_t : enum { E_NONE, E_LOSS0, E_LOSS1, E_FLAKE0, E_FLAKE1, E_ZERO0, E_ZERO1,
                   E_RESET0, E_RESET1, E_BREAK, E_COMMIT, E_TIMEOUT0, E_TIMEOUT1, E_RETRAIN };

  slot_t : record
    kind : kind_t;
    bad : boolean;                   -- corrupted beyond what the receiver repairs
    step : step_t;                   -- MARK, ACK, NAK, REQ
    p : pos_t;                       -- MARK, REQ
    b : bond_t;
    b2 : bond_t;
    oldf : boolean;
    sstop : boolean;                 -- link state of every link-control flit
    sstep : step_t;
    sres : result_t;
    seq : seq_t;                     -- DATA
    word : word_t;                   -- LIST, ECHO
    val : bondx_t;
    main : map_t;                    -- bond of each position at the transmitter
    dup : bondx_t;                   -- second bond of the stepping position
    duppos : pos_t;
  end;

  node_t : record
    mode : mode_t;
    tseen : 0..TRAIN_SEEN;
    tsent : 0..TRAIN_LEN;
    accepted : boolean;
    fabok : boolean;                 -- fabric ports ready
    jumped : boolean;                -- partner: JUMPED still to send

    tmain : map_t;                   -- transmit map of our direction
    tdup : bondx_t;
    tidle : array [bond_t] of hist_t;
    tbusy : boolean;
    tstep : step_t;
    tp : pos_t;
    tb : bond_t;
    tb2 : bond_t;
    toldf : boolean;
    held : boolean;                  -- held by the partner's STOP
    seq : seq_t;

    rsel : map_t;                    -- receive map of the other direction
    rph : rphase_t;
    rstep : step_t;
    rp : pos_t;
    rb : bond_t;
    rb2 : bond_t;
    roldf : boolean;
    rstuck : boolean;                -- ghost: b2 was stuck when MARK arrived
    lstep : step_t;                  -- state_step
    lres : result_t;                 -- state_result
    hist : array [bond_t] of hist_t;
    fifo : 0..FIFO_DEPTH;
    stopreq : boolean;               -- state_stop
    expect : seq_t;
    insync : boolean;

    pans : boolean;
    pstopgo : 0..2;
    pmark : boolean;
    preq : boolean;
  end;

  control_t : record
    busy : boolean;                  -- read-direction step asked for by REQ
    step : step_t;
    tries : 0..ATTEMPTS;
    failed : boolean;
    p : pos_t;
    b : bond_t;
    b2 : bond_t;
    oldf : boolean;
  end;

var
  wire : array [end_t] of array [0..LAT-1] of slot_t;
  node : array [end_t] of node_t;
  ctl : array [end_t] of control_t;
  lists : array [end_t] of set_t;    -- TX_LIST and RX_LIST of our tile
  broken : array [end_t] of set_t;   -- bonds stuck at 0
  goal : array [end_t] of map_t;     -- target maps of the stuck bonds
  tgt : array [end_t] of map_t;      -- target maps of our lists
  flow : boolean;                    -- fabric read side may stall
  late_dir : end_t;
  late_bond : bondx_t;
  rlist : array [end_t] of set_t;    -- lists that our tile restores
  echo : array [word_t] of boolean;  -- our tile in restore
  lidx : word_t;
  jumpsent : boolean;
  plist : array [word_t] of bondx_t; -- partner in restore
  pecho : bondx_t;                   -- word to echo, NONE before the first
  losses : 0..1;                     -- slots still to corrupt beyond repair
  flakes : 0..1;                     -- transient mismatches still to put on a new bond
  resets : 0..1;                     -- core resets still to apply to either end
  breaks : 0..1;                     -- bonds still to fail while the link runs
  commits : 0..2;                    -- list commits still to come from software
  retrains : 0..1;                   -- retrains of our tile after a step that gets no answer

-- MAPS AND LISTS

function crossbar_kind(k : kind_t) : boolean;
begin
  return k = K_IDLE | k = K_DATA | k = K_MARK | k = K_ACK | k = K_NAK
       | k = K_REQ | k = K_STOP | k = K_GO;
end;

function carries(var s : slot_t; j : bond_t; p : pos_t) : boolean;
begin
  if s.main[p] = j then return true; end;
  if s.dup != NONE then
    if s.duppos = p & s.dup = j then return true; end;
  end;
  return false;
end;

function idle_on(var s : slot_t; j : bond_t) : boolean;
begin
  for p : pos_t do
    if carries(s, j, p) then return false; end;
  end;
  return true;
end;

function target(l : set_t; p : pos_t) : bond_t;
var n : 0..NBOND;
begin
  n := 0;
  for j : bond_t do
    if !l[j] then
      if n = p then return j; end;
      n := n + 1;
    end;
  end;
  error "list leaves no target bond";
  return 0;
end;

function target_map(l : set_t) : map_t;
var m : map_t;
begin
  for p : pos_t do m[p] := target(l, p); end;
  return m;
end;

function identity_map() : map_t;
var m : map_t;
begin
  for p : pos_t do m[p] := p; end;
  return m;
end;

function entry(l : set_t; e : entry_t) : bondx_t;
var n : 0..MAXFAIL;
begin
  n := 0;
  for j : bond_t do
    if l[j] then
      if n = e then return j; end;
      if n < MAXFAIL then n := n + 1; end;
    end;
  end;
  return NONE;
end;

function word_value(w : word_t) : bondx_t;
begin
  if !RESTORE_LATCH then return entry(lists[w / MAXFAIL], w % MAXFAIL); end;
  return entry(rlist[w / MAXFAIL], w % MAXFAIL);
end;

function partner_list(d : end_t) : set_t;
var l : set_t;
begin
  for j : bond_t do l[j] := false; end;
  for e : entry_t do
    if plist[d * MAXFAIL + e] != NONE then l[plist[d * MAXFAIL + e]] := true; end;
  end;
  return l;
end;

function tx_idle(e : end_t; j : bond_t) : boolean;
begin
  if node[e].tdup = j then return false; end;
  for p : pos_t do
    if node[e].tmain[p] = j then return false; end;
  end;
  return true;
end;

-- STEP STATE

procedure clear_tx_step(e : end_t);
begin
  node[e].tbusy := false;
  node[e].tdup := NONE;
  node[e].pmark := false;
  undefine node[e].tp;
  undefine node[e].tb;
  undefine node[e].tb2;
  undefine node[e].toldf;
end;

procedure clear_rx_step(e : end_t);
begin
  node[e].rph := R_NONE;
  undefine node[e].rstep;
  undefine node[e].rp;
  undefine node[e].rb;
  undefine node[e].rb2;
  undefine node[e].roldf;
  undefine node[e].rstuck;
end;

procedure clear_request();
begin
  ctl[1].busy := false;
  node[0].preq := false;
  undefine ctl[1].p;
  undefine ctl[1].b;
  undefine ctl[1].b2;
  undefine ctl[1].oldf;
end;

procedure step_done(d : end_t; res : result_t; b2 : bond_t);
begin
  if res = RES_ACK then
    ctl[d].tries := 0;
  else
    ctl[d].tries := ctl[d].tries + 1;
    if ctl[d].tries = ATTEMPTS then
      assert broken[d][b2] "a step failed on a good new bond";
      ctl[d].failed := true;
      ctl[d].tries := 0;
    end;
  end;
end;

-- Transmitter of direction e applies the answer to its step.
procedure tx_result(e : end_t; res : result_t);
var b2 : bond_t;
begin
  b2 := node[e].tb2;
  if res = RES_ACK then
    node[e].tmain[node[e].tp] := node[e].tb2;
  end;
  clear_tx_step(e);
  if e = 0 then step_done(0, res, b2); end;
end;

-- Receiver at end e finishes the step of direction 1-e.
procedure rx_finish(e : end_t; res : result_t);
begin
  if res = RES_ACK then
    assert !node[e].rstuck "a step was acknowledged onto a stuck bond";
  end;
  node[e].lstep := node[e].rstep;
  node[e].lres := res;
  node[e].pans := true;
  if e = 0 then
    assert ctl[1].busy & ctl[1].step = node[0].rstep "read-direction step that our tile did not ask for";
    step_done(1, res, node[0].rb2);
    clear_request();
  end;
  clear_rx_step(e);
end;

-- RESET AND TRAIN

procedure clear_steps(e : end_t);
begin
  clear_tx_step(e);
  clear_rx_step(e);
  node[e].tstep := 0;
  node[e].lstep := 0;
  node[e].lres := RES_NONE;
  node[e].pans := false;
  node[e].preq := false;
  if e = 0 then
    for d : end_t do
      ctl[d].step := 0;
      ctl[d].tries := 0;
      ctl[d].failed := false;
    end;
    clear_request();
  end;
end;

procedure reset_node(e : end_t);
begin
  node[e].mode := M_RESET;
  node[e].tseen := 0;
  node[e].tsent := 0;
  node[e].accepted := false;
  node[e].fabok := false;
  node[e].jumped := false;
  node[e].tmain := identity_map();
  for j : bond_t do node[e].tidle[j] := 0; node[e].hist[j] := 0; end;
  node[e].held := false;
  node[e].rsel := identity_map();
  node[e].fifo := 0;
  node[e].stopreq := false;
  node[e].insync := false;
  undefine node[e].expect;
  node[e].pstopgo := 0;
  clear_steps(e);
  if e = 0 then
    if !LISTS_KEPT then
      for d : end_t do
        for j : bond_t do lists[d][j] := false; end;
        tgt[d] := identity_map();
      end;
    end;
    for w : word_t do echo[w] := false; end;
    lidx := 0;
    jumpsent := false;
    undefine rlist;
  else
    for w : word_t do plist[w] := NONE; end;
    pecho := NONE;
  end;
end;

procedure accept_train(e : end_t);
begin
  if node[e].mode != M_TRAIN then node[e].tsent := 0; end;
  node[e].mode := M_TRAIN;
  node[e].accepted := true;
  node[e].tseen := 0;
  node[e].fabok := false;
  node[e].jumped := false;
  node[e].tmain := identity_map();
  node[e].tdup := NONE;
  node[e].rsel := identity_map();
  node[e].insync := false;
  undefine node[e].expect;
  if TRAIN_CLEARS then
    clear_steps(e);
    node[e].held := false;
  end;
  if e = 0 then
    for w : word_t do echo[w] := false; end;
    lidx := 0;
    jumpsent := false;
    undefine rlist;
  else
    for w : word_t do plist[w] := NONE; end;
    pecho := NONE;
  end;
end;

function train_armed(e : end_t; k : kind_t) : boolean;
begin
  if !TRAIN_FORMS then
    return !(node[e].mode = M_TRAIN & node[e].accepted);
  end;
  if node[e].mode = M_TRAIN & !node[e].accepted then return true; end;
  if node[e].mode = M_TRAIN then return false; end;
  return k = K_TRAIN1;
end;

procedure go_live(e : end_t; l0 : set_t; l1 : set_t);
begin
  node[e].mode := M_LIVE;
  if e = 0 then
    if RESTORE_LATCH then
      node[0].tmain := target_map(rlist[0]);
      node[0].rsel := target_map(rlist[1]);
    else
      node[0].tmain := tgt[0];
      node[0].rsel := tgt[1];
    end;
    undefine rlist;
  else
    node[1].tmain := target_map(l1);
    node[1].rsel := target_map(l0);
    node[1].jumped := true;
  end;
  for j : bond_t do node[e].tidle[j] := 0; node[e].hist[j] := 0; end;
end;

-- RECEIVE

function mismatch(d : end_t; var s : slot_t; b : bond_t; b2 : bond_t; p : pos_t;
                  flake : boolean; zero : boolean) : boolean;
begin
  if s.bad then return true; end;
  if s.kind = K_ZERO then return flake; end;
  if !crossbar_kind(s.kind) then return true; end;
  if !(carries(s, b, p) & carries(s, b2, p)) then return true; end;
  if broken[d][b] | broken[d][b2] then return !zero; end;
  return flake;
end;

function classify(e : end_t; var s : slot_t; sel : map_t) : class_t;
var corrupt : 0..NPOS;
begin
  if s.bad then return C_BAD; end;
  corrupt := 0;
  for p : pos_t do
    if broken[1-e][sel[p]] | !carries(s, sel[p], p) then corrupt := corrupt + 1; end;
  end;
  if s.kind = K_DATA then
    if corrupt = 0 then return C_DATA; end;
    return C_BAD;
  end;
  if corrupt <= 1 then return C_CONTROL; end;
  return C_BAD;
end;

procedure tx_request(var s : slot_t);
begin
  if node[1].tbusy then
    assert s.step = node[1].tstep "REQ of a new step while a read-direction step runs";
    if node[1].tdup != NONE then node[1].pmark := true; end;
  elsif s.step != node[1].tstep then
    assert node[1].tmain[s.p] = s.b "REQ names a bond that the partner does not drive";
    assert tx_idle(1, s.b2) "REQ names a new bond that is not idle";
    node[1].tbusy := true;
    node[1].tstep := s.step;
    node[1].tp := s.p;
    node[1].tb := s.b;
    node[1].tb2 := s.b2;
    node[1].toldf := s.oldf;
    node[1].tdup := NONE;
    node[1].pmark := true;
  end;
end;

procedure control_flit(e : end_t; var s : slot_t);
var d : end_t;
begin
  d := 1 - e;
  node[e].fabok := true;
  node[e].held := s.sstop;
  if node[e].tbusy & s.sstep = node[e].tstep & s.sres != RES_NONE then
    tx_result(e, s.sres);
  end;

  switch s.kind
  case K_ACK, K_NAK:
    if node[e].tbusy & s.step = node[e].tstep then
      if s.kind = K_ACK then tx_result(e, RES_ACK); else tx_result(e, RES_NAK); end;
    else
      -- a MARK sent again is answered again, so the last step can be answered late
      assert s.step = node[e].tstep | (s.step + 1) % NSTEP = node[e].tstep
        "answer to a step that the transmitter did not start";
    end;
  case K_STOP:
    node[e].held := true;
  case K_GO:
    node[e].held := false;
  case K_MARK:
    if node[e].rph != R_NONE then
      assert s.step = node[e].rstep "MARK of another step while a step runs";
    elsif s.step = node[e].lstep then
      node[e].pans := true;
    else
      assert node[e].rsel[s.p] = s.b "MARK names a bond that the receiver does not read";
      node[e].rph := R_WAIT;
      node[e].rstep := s.step;
      node[e].rp := s.p;
      node[e].rb := s.b;
      node[e].rb2 := s.b2;
      node[e].roldf := s.oldf;
      node[e].rstuck := broken[d][s.b2];
    end;
  case K_REQ:
    assert e = 1 "REQ received by our tile";
    tx_request(s);
  case K_IDLE:
  else
    error "unexpected link-control kind";
  end;
end;

procedure live_receive(e : end_t; var s : slot_t; ready : boolean; flake : boolean; zero : boolean);
var d : end_t;
    histok : boolean;
    after : boolean;
    cls : class_t;
    out : boolean;
begin
  d := 1 - e;
  after := false;

  -- step compare of direction d
  if node[e].rph = R_WAIT then
    histok := node[e].hist[node[e].rb2] = HIST;
    if node[e].roldf then
      if histok then
        node[e].rsel[node[e].rp] := node[e].rb2;
        rx_finish(e, RES_ACK);
      else
        rx_finish(e, RES_NAK);
      end;
    elsif HIST_ALWAYS & !histok then
      rx_finish(e, RES_NAK);
    elsif mismatch(d, s, node[e].rb, node[e].rb2, node[e].rp, flake, zero) then
      rx_finish(e, RES_NAK);
    else
      after := true;
    end;
  elsif node[e].rph = R_GUARD then
    if mismatch(d, s, node[e].rb, node[e].rb2, node[e].rp, flake, zero) then
      node[e].rsel[node[e].rp] := node[e].rb;
      rx_finish(e, RES_NAK);
    else
      rx_finish(e, RES_ACK);
    end;
  end;

  -- read the slot through the receive map
  cls := C_NONE;
  if crossbar_kind(s.kind) then
    if !s.bad then
      for p : pos_t do
        assert carries(s, node[e].rsel[p], p) "position read from a bond that does not carry it";
      end;
    end;
    cls := classify(e, s, node[e].rsel);
  elsif !s.bad & s.kind != K_ZERO & s.kind != K_TRAIN1 & s.kind != K_TRAIN2 & s.kind != K_JUMP then
    error "restore word received by a live end";
  end;

  if after then
    node[e].rsel[node[e].rp] := node[e].rb2;
    node[e].rph := R_GUARD;
  end;

  -- lane PRBS history
  -- A bond stuck at 0 meets the PRBS-7 recurrence, so only a run check sees it.
  for j : bond_t do
    if crossbar_kind(s.kind) & !s.bad & (!broken[d][j] | !ZERO_RUN) & idle_on(s, j) then
      if node[e].hist[j] < HIST then node[e].hist[j] := node[e].hist[j] + 1; end;
    else
      node[e].hist[j] := 0;
    end;
  end;

  if cls = C_CONTROL then control_flit(e, s); end;

  -- receive FIFO of our tile
  if e = 1 then return; end;
  out := false;
  if ready & node[e].fifo > 0 then
    node[e].fifo := node[e].fifo - 1;
    out := true;
  end;
  if cls = C_DATA then
    if node[e].insync then
      assert s.seq = node[e].expect "data flit lost, duplicated or reordered";
    end;
    node[e].expect := (s.seq + 1) % NSEQ;
    node[e].insync := true;
    if !(ready & !out) then
      assert node[e].fifo < FIFO_DEPTH "receive FIFO overflow";
      node[e].fifo := node[e].fifo + 1;
    end;
  elsif s.kind = K_DATA then
    node[e].insync := false;
    undefine node[e].expect;
  end;

  if (node[e].fifo > 0) != node[e].stopreq then
    node[e].stopreq := node[e].fifo > 0;
    if node[e].stopreq & STOP_TWICE then
      node[e].pstopgo := 2;
    else
      node[e].pstopgo := 1;
    end;
  end;
end;

procedure restore_receive(e : end_t; var s : slot_t);
var l0, l1 : set_t;
begin
  if s.bad then return; end;
  if e = 0 then
    if s.kind = K_ECHO then
      echo[s.word] := s.val = word_value(s.word);
    elsif s.kind = K_JUMPED then
      go_live(0, rlist[0], rlist[1]);
    elsif JUMP_BY_LC & jumpsent & crossbar_kind(s.kind) then
      if classify(0, s, node[0].rsel) = C_CONTROL & RESTORE_LATCH
         | classify(0, s, tgt[1]) = C_CONTROL & !RESTORE_LATCH then
        go_live(0, rlist[0], rlist[1]);
        for p : pos_t do
          assert carries(s, node[0].rsel[p], p) "position read from a bond that does not carry it";
        end;
        control_flit(0, s);
      end;
    elsif s.kind = K_LIST | s.kind = K_JUMP then
      error "our tile received a word of our own";
    end;
  else
    if s.kind = K_LIST then
      plist[s.word] := s.val;
      pecho := s.word;
    elsif s.kind = K_JUMP then
      l0 := partner_list(0);
      l1 := partner_list(1);
      go_live(1, l0, l1);
    elsif s.kind = K_ECHO | s.kind = K_JUMPED then
      error "partner received a word of its own";
    elsif crossbar_kind(s.kind) then
      error "link-control or data flit reached the partner in restore";
    end;
  end;
end;

procedure receive(e : end_t; var s : slot_t; ready : boolean; flake : boolean; zero : boolean);
begin
  if node[e].mode = M_RESET then return; end;

  if !s.bad & (s.kind = K_TRAIN1 | s.kind = K_TRAIN2) then
    if node[e].tseen < TRAIN_SEEN then node[e].tseen := node[e].tseen + 1; end;
  else
    node[e].tseen := 0;
  end;
  if node[e].tseen = TRAIN_SEEN & train_armed(e, s.kind) then
    accept_train(e);
    return;
  end;

  switch node[e].mode
  case M_RESTORE:
    restore_receive(e, s);
  case M_LIVE:
    live_receive(e, s, ready, flake, zero);
  else
  end;
end;

-- TRANSMIT

function all_echoed() : boolean;
begin
  for w : word_t do
    if !echo[w] then return false; end;
  end;
  return true;
end;

procedure transmit(e : end_t; offer : boolean; var s : slot_t);
begin
  undefine s;
  s.bad := false;

  switch node[e].mode
  case M_RESET:
    s.kind := K_ZERO;
    node[e].mode := M_TRAIN;
  case M_TRAIN:
    if TRAIN_FORMS & node[e].accepted then s.kind := K_TRAIN2; else s.kind := K_TRAIN1; end;
    if node[e].tsent < TRAIN_LEN then node[e].tsent := node[e].tsent + 1; end;
    if node[e].accepted & node[e].tsent = TRAIN_LEN then
      node[e].mode := M_RESTORE;
      if e = 0 then rlist := lists; end;
    end;
  case M_RESTORE:
    if e = 0 then
      if all_echoed() & (JUMP_REPEAT | !jumpsent) then
        s.kind := K_JUMP;
        jumpsent := true;
      elsif all_echoed() then
        s.kind := K_ZERO;
      else
        s.kind := K_LIST;
        s.word := lidx;
        s.val := word_value(lidx);
        lidx := (lidx + 1) % NWORD;
      end;
    elsif pecho = NONE then
      s.kind := K_ZERO;
    else
      s.kind := K_ECHO;
      s.word := pecho;
      s.val := plist[pecho];
    end;
  case M_LIVE:
    if node[e].jumped then
      s.kind := K_JUMPED;
      node[e].jumped := false;
    else
      if node[e].pans then
        if node[e].lres = RES_ACK then s.kind := K_ACK; else s.kind := K_NAK; end;
        s.step := node[e].lstep;
        node[e].pans := false;
      elsif node[e].pstopgo > 0 then
        if node[e].stopreq then s.kind := K_STOP; else s.kind := K_GO; end;
        node[e].pstopgo := node[e].pstopgo - 1;
      elsif node[e].pmark & (node[e].tdup != NONE | !WAIT_PRBS | node[e].tidle[node[e].tb2] = HIST) then
        s.kind := K_MARK;
        s.step := node[e].tstep;
        s.p := node[e].tp;
        s.b := node[e].tb;
        s.b2 := node[e].tb2;
        s.oldf := node[e].toldf;
        node[e].pmark := false;
      elsif node[e].preq then
        s.kind := K_REQ;
        s.step := ctl[1].step;
        s.p := ctl[1].p;
        s.b := ctl[1].b;
        s.b2 := ctl[1].b2;
        s.oldf := ctl[1].oldf;
        node[e].preq := false;
      elsif offer & node[e].fabok & !node[e].held then
        s.kind := K_DATA;
        if e = 1 then
          s.seq := node[e].seq;
          node[e].seq := (node[e].seq + 1) % NSEQ;
        end;
      else
        s.kind := K_IDLE;
      end;
      if s.kind != K_DATA then
        s.sstop := node[e].stopreq;
        s.sstep := node[e].lstep;
        s.sres := node[e].lres;
      end;
      s.main := node[e].tmain;
      s.dup := node[e].tdup;
      if node[e].tdup != NONE then s.duppos := node[e].tp; end;
      if s.kind = K_MARK then node[e].tdup := node[e].tb2; end;
    end;
  end;

  for j : bond_t do
    if node[e].mode = M_LIVE & tx_idle(e, j) then
      if node[e].tidle[j] < HIST then node[e].tidle[j] := node[e].tidle[j] + 1; end;
    else
      node[e].tidle[j] := 0;
    end;
  end;
end;

-- REMAP CONTROLLER OF OUR TILE

procedure start_step(d : end_t);
var m : map_t;
    t : map_t;
    found : boolean;
    p : pos_t;
    b : bond_t;
    b2 : bondx_t;
begin
  if d = 0 then m := node[0].tmain; else m := node[0].rsel; end;
  t := tgt[d];
  found := false;
  for q := NPOS-1 to 0 by -1 do
    if !found & m[q] < t[q] then
      found := true;
      p := q;
      b := m[q];
      b2 := NONE;
      for j : bond_t do
        if b2 = NONE & j > b & !lists[d][j] then b2 := j; end;
      end;
    end;
  end;
  for q : pos_t do
    if !found & m[q] > t[q] then
      found := true;
      p := q;
      b := m[q];
      b2 := NONE;
      for j : bond_t do
        if j < b & !lists[d][j] then b2 := j; end;
      end;
    end;
  end;
  if !found then return; end;
  assert b2 != NONE "no new bond for the step";

  ctl[d].step := (ctl[d].step + 1) % NSTEP;
  if d = 0 then
    assert tx_idle(0, b2) "new bond of a write step is not idle";
    node[0].tbusy := true;
    node[0].tstep := ctl[0].step;
    node[0].tp := p;
    node[0].tb := b;
    node[0].tb2 := b2;
    node[0].toldf := lists[0][b];
    node[0].tdup := NONE;
    node[0].pmark := true;
  else
    ctl[1].busy := true;
    ctl[1].p := p;
    ctl[1].b := b;
    ctl[1].b2 := b2;
    ctl[1].oldf := lists[1][b];
    node[0].preq := true;
  end;
end;

procedure control_step();
begin
  if node[0].mode != M_LIVE | !node[0].fabok then return; end;
  if !node[0].tbusy & !ctl[0].failed then start_step(0); end;
  if !ctl[1].busy & !ctl[1].failed then start_step(1); end;
end;

-- START STATES

procedure set_list(d : end_t; a : bondx_t; b : bondx_t; known : boolean);
begin
  for j : bond_t do
    broken[d][j] := j = a | j = b;
    lists[d][j] := known & broken[d][j];
  end;
end;

procedure start(cfg : 0..NCFG-1);
var m : map_t;
begin
  for e : end_t do
    reset_node(e);
    node[e].mode := M_LIVE;
    node[e].fabok := true;
    if e = 1 then node[e].seq := 0; end;
    for j : bond_t do node[e].tidle[j] := HIST; node[e].hist[j] := HIST; end;
    ctl[e].step := 0;
    ctl[e].tries := 0;
    ctl[e].failed := false;
  end;
  clear_request();
  late_bond := NONE;
  late_dir := 0;

  switch cfg
  case 0:
    -- bond 0 of our write direction stuck, not yet listed
    set_list(0, 0, NONE, false);
    set_list(1, NONE, NONE, false);
  case 1:
    -- bond 0 of our read direction stuck, not yet listed
    set_list(0, NONE, NONE, false);
    set_list(1, 0, NONE, false);
  case 2:
    -- one stuck bond each way, both directions step at once, and a new bond that may fail
    set_list(0, 0, NONE, false);
    set_list(1, 0, NONE, false);
    late_dir := 0;
    late_bond := 2;
  case 3:
    -- two repaired bonds on the write direction, one on the read direction
    set_list(0, 0, 1, true);
    set_list(1, 1, NONE, true);
  case 4:
    -- one repaired bond each way after one step each, and a later failure
    set_list(0, 1, NONE, true);
    set_list(1, 0, NONE, true);
    late_dir := 0;
    late_bond := 0;
  case 5:
    -- flow control alone on repaired maps
    set_list(0, 2, NONE, true);
    set_list(1, 1, NONE, true);
  end;
  for d : end_t do
    goal[d] := target_map(broken[d]);
    tgt[d] := target_map(lists[d]);
  end;

  if cfg >= 3 then
    node[0].tmain := target_map(lists[0]);
    node[1].rsel := target_map(lists[0]);
    node[1].tmain := target_map(lists[1]);
    node[0].rsel := target_map(lists[1]);
    for e : end_t do
      for j : bond_t do
        if !tx_idle(e, j) then node[e].tidle[j] := 0; end;
      end;
    end;
    for j : bond_t do
      node[1].hist[j] := node[0].tidle[j];
      node[0].hist[j] := node[1].tidle[j];
    end;
  end;
  if cfg = 4 then
    ctl[0].step := 1;
    node[0].tstep := 1;
    node[1].lstep := 1;
    node[1].lres := RES_ACK;
    ctl[1].step := 2;
    node[1].tstep := 2;
    node[0].lstep := 2;
    node[0].lres := RES_ACK;
  end;

  for d : end_t do
    for i : 0..LAT-1 do
      undefine wire[d][i];
      wire[d][i].kind := K_IDLE;
      wire[d][i].bad := false;
      wire[d][i].sstop := false;
      wire[d][i].sstep := node[d].lstep;
      wire[d][i].sres := node[d].lres;
      wire[d][i].main := node[d].tmain;
      wire[d][i].dup := NONE;
    end;
  end;
  for w : word_t do echo[w] := false; plist[w] := NONE; end;
  undefine rlist;
  lidx := 0;
  jumpsent := false;
  pecho := NONE;
  losses := 1;
  flakes := 0;
  resets := 0;
  breaks := 0;
  commits := 0;
  retrains := 0;
  flow := false;
  switch cfg
  case 0:
    flakes := 1;
    commits := 1;
  case 1:
    flakes := 1;
    commits := 1;
    flow := true;
  case 2:
    losses := 0;
    breaks := 1;
    commits := 2;
    retrains := 1;
  case 3:
    resets := 1;
    commits := 1;
    flow := true;
  case 4:
    losses := 0;
    resets := 1;
    breaks := 1;
    commits := 2;
  case 5:
    flow := true;
  end;
end;

ruleset cfg : 0..NCFG-1 do
  startstate "configuration"
    start(cfg);
  end;
end;

-- ONE SLOT

function comparing(e : end_t) : boolean;
begin
  return node[e].mode = M_LIVE & node[e].rph != R_NONE;
end;

function stuck_compare(e : end_t) : boolean;
begin
  if !comparing(e) then return false; end;
  return broken[1-e][node[e].rb] | broken[1-e][node[e].rb2];
end;

function event_enabled(ev : event_t) : boolean;
var same : boolean;
begin
  switch ev
  case E_NONE: return true;
  case E_LOSS0, E_LOSS1: return losses > 0;
  case E_FLAKE0: return flakes > 0 & comparing(1);
  case E_FLAKE1: return flakes > 0 & comparing(0);
  case E_ZERO0: return stuck_compare(1);
  case E_ZERO1: return stuck_compare(0);
  case E_RESET0, E_RESET1: return resets > 0;
  case E_BREAK: return breaks > 0 & late_bond != NONE;
  case E_COMMIT:
    same := true;
    for d : end_t do
      for j : bond_t do
        if lists[d][j] != broken[d][j] then same := false; end;
      end;
    end;
    return commits > 0 & !same;
  case E_TIMEOUT0:
    return node[0].mode = M_LIVE & ((node[0].tbusy & node[0].tdup != NONE) | ctl[1].busy);
  case E_TIMEOUT1:
    return node[1].mode = M_LIVE & node[1].tbusy & node[1].tdup != NONE;
  case E_RETRAIN:
    return RETRAIN & retrains > 0 & node[0].mode = M_LIVE
         & ((node[0].tbusy & node[0].tdup != NONE) | ctl[1].busy);
  end;
  return false;
end;

function can_send(e : end_t) : boolean;
begin
  return node[e].mode = M_LIVE & node[e].fabok & !node[e].held;
end;

function can_drain(e : end_t) : boolean;
begin
  return e = 0 & node[e].mode = M_LIVE & (node[e].fifo > 0 | wire[1-e][0].kind = K_DATA);
end;

ruleset ev : event_t; offer0 : boolean; offer1 : boolean; ready0 : boolean do
  rule "slot"
    (!offer0 | can_send(0)) & (!offer1 | can_send(1))
    & (flow & (!ready0 | can_drain(0)) | !flow & ready0 = can_drain(0))
    & event_enabled(ev)
  ==>
  var in0, in1, out0, out1 : slot_t;
  begin
    in0 := wire[1][0];
    in1 := wire[0][0];

    switch ev
    case E_RESET0:
      reset_node(0);
      resets := resets - 1;
    case E_RESET1:
      reset_node(1);
      resets := resets - 1;
    case E_BREAK:
      broken[late_dir][late_bond] := true;
      goal[late_dir] := target_map(broken[late_dir]);
      breaks := breaks - 1;
    case E_COMMIT:
      lists := broken;
      tgt := goal;
      for d : end_t do
        ctl[d].failed := false;
        ctl[d].tries := 0;
      end;
      commits := commits - 1;
    case E_TIMEOUT0:
      if node[0].tbusy & node[0].tdup != NONE then node[0].pmark := true; end;
      if ctl[1].busy then node[0].preq := true; end;
    case E_TIMEOUT1:
      node[1].pmark := true;
    case E_RETRAIN:
      accept_train(0);
      node[0].accepted := false;
      clear_steps(0);
      retrains := retrains - 1;
    case E_FLAKE0, E_FLAKE1:
      flakes := flakes - 1;
    else
    end;

    receive(0, in0, ready0, ev = E_FLAKE1, ev = E_ZERO1);
    receive(1, in1, false, ev = E_FLAKE0, ev = E_ZERO0);

    control_step();

    transmit(0, offer0, out0);
    transmit(1, offer1, out1);
    if ev = E_LOSS0 then out0.bad := true; losses := losses - 1; end;
    if ev = E_LOSS1 then out1.bad := true; losses := losses - 1; end;

    for i := 0 to LAT-2 do
      wire[0][i] := wire[0][i+1];
      wire[1][i] := wire[1][i+1];
    end;
    wire[0][LAT-1] := out0;
    wire[1][LAT-1] := out1;
  end;
end;

-- PROPERTIES

invariant "our write map legal"
  forall p : 0..NPOS-2 do node[0].tmain[p] < node[0].tmain[p+1] end;

invariant "partner write map legal"
  forall p : 0..NPOS-2 do node[1].tmain[p] < node[1].tmain[p+1] end;

function settled() : boolean;
begin
  if node[0].mode != M_LIVE | node[1].mode != M_LIVE then return false; end;
  if node[0].tbusy | node[1].tbusy | ctl[1].busy then return false; end;
  if node[0].rph != R_NONE | node[1].rph != R_NONE then return false; end;
  if lists != broken then return false; end;
  return node[0].tmain = goal[0] & node[1].rsel = goal[0]
       & node[1].tmain = goal[1] & node[0].rsel = goal[1];
end;

liveness "link settles live at the target maps" settled();
