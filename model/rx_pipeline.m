-- The partner drives the stepping position p into our bond_rx register (R1)
-- directly, so a raw slot enters R1 at every edge.  Bond numbers are the bonds
-- that p visits: it starts on bond 0 and every acknowledged step moves it one
-- bond up.  Other positions are not stepping and cannot fail a slot.

const
  REPLAY_DEPTH : 4;                  -- raw slots held, R1 included
  OFFSET : 4;                        -- duplicate starts this many slots after MARK
  QWIN : 8;                          -- qualification window
  GWIN : 8;                          -- guard window
  HIST : 16;                         -- clean PRBS slots for a failed old bond
  SETTLE : 4;                        -- slots before a vacated bond shows clean PRBS
  RUN : 5;                           -- IDLE flits sent after NAK
  NBOND : 4;
  NSEQ : 16;
  MARKS : 3;                         -- MARKs that the partner sends
  GLITCHES : 2;                      -- slots in which the new bond mismatches
  LOSSES : 1;                        -- IDLE flits of a run corrupted beyond repair

  QFIRST : OFFSET;                   -- first compared slot, counted from MARK
  QLAST : OFFSET + QWIN - 1;
  GLAST : QLAST + GWIN;
  ACKPOS : GLAST + 2;                -- freeze pipeline empty

  -- RULES
  -- Each switch is a rule that the model needed where the specification is open
  -- or fails.  Setting one to false gives the text as written.
  KILL_ONCE : true;                  -- only the first hold-off cycle of a step kills R2 and R3
  NAK_WHEN_LAGGED : true;            -- a MARK decoded with a lag is answered NAK at once
  LAG_FLAG : true;                   -- link state shows a lag, the partner sends an IDLE run

type
  bond_t : 0..NBOND-1;
  seq_t : 0..NSEQ-1;
  lag_t : 0..REPLAY_DEPTH+1;
  kind_t : enum { K_DATA, K_MARK, K_IDLE, K_LOST };
  tphase_t : enum { T_NONE, T_MARKED, T_DUP };
  rphase_t : enum { R_NONE, R_RUN, R_DONE };
  result_t : enum { RES_NONE, RES_ACK, RES_NAK };

  raw_t : record
    kind : kind_t;
    seq : seq_t;                     -- DATA, the ghost number
    skip : 0..RUN-1;                 -- IDLE
    b : bond_t;                      -- MARK
    oldf : boolean;
    carry : array [bond_t] of boolean;  -- bonds that carry p
    glitch : boolean;                -- bond gb is corrupted in this slot
    gb : bond_t;
    seen : boolean;                  -- compared while in R1
  end;

  stage_t : record
    valid : boolean;
    kind : kind_t;
    seq : seq_t;
    skip : 0..RUN-1;
    b : bond_t;
    oldf : boolean;
    good : boolean;                  -- p read from a bond that carries it, uncorrupted
    excused : boolean;               -- corrupted by a glitch that no compare saw
  end;

var
  -- partner transmitter
  tph : tphase_t;
  tb : bond_t;                       -- bond of p
  tcount : 0..OFFSET;                -- slots since MARK
  tidle : array [bond_t] of 0..HIST+SETTLE;
  tseq : seq_t;
  run : 0..RUN;                      -- IDLE flits of the run still to send
  marks : 0..MARKS;
  glitches : 0..GLITCHES;
  losses : 0..LOSSES;
  answer : result_t;                 -- answer on its way to the partner

  -- receive pipeline
  buf : array [0..REPLAY_DEPTH-1] of raw_t;   -- buf[0] is R1
  r2 : stage_t;
  r3 : stage_t;
  r4 : stage_t;
  lag : lag_t;
  cur : bond_t;                      -- select of p outside a step
  selnew : boolean;                  -- select register moved to b2
  cmp1 : boolean;                    -- registered masked mismatch
  hold : boolean;                    -- registered hold-off
  hist : array [bond_t] of 0..HIST;

  -- step at the receiver
  rph : rphase_t;
  rb : bond_t;
  roldf : boolean;
  pos : 0..ACKPOS;                   -- R1 holds raw slot MARK + pos
  failed : boolean;
  acked : boolean;                   -- ghost: ACK sent for the current bond
  expect : seq_t;

-- HELPERS

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function in_window(q : 0..ACKPOS) : boolean;
begin
  return rph = R_RUN & !roldf & !failed & q >= QFIRST & q <= GLAST;
end;

-- Compare of the new bond with the old one on the raw slot in R1.
function mismatch(var r : raw_t) : boolean;
begin
  if !(r.carry[rb] & r.carry[rb + 1]) then return true; end;
  return r.glitch & (r.gb = rb | r.gb = rb + 1);
end;

function may_start() : boolean;
begin
  if marks = 0 | tph != T_NONE | run > 0 | answer != RES_NONE | tb + 1 >= NBOND then
    return false;
  end;
  return tidle[tb + 1] = HIST + SETTLE;
end;

procedure finish(res : result_t);
begin
  assert answer = RES_NONE "answer sent while another is on its way";
  answer := res;
  rph := R_DONE;
  if res = RES_ACK then
    cur := rb + 1;
    acked := true;
  end;
  selnew := false;
end;

-- STARTSTATE

startstate
begin
  tph := T_NONE;
  tb := 0;
  undefine tcount;
  for j : bond_t do tidle[j] := HIST + SETTLE; hist[j] := HIST; end;
  tidle[0] := 0;
  hist[0] := 0;
  tseq := 0;
  run := 0;
  marks := MARKS;
  glitches := GLITCHES;
  losses := LOSSES;
  answer := RES_NONE;

  for i : 0..REPLAY_DEPTH-1 do
    undefine buf[i];
    buf[i].kind := K_DATA;
    buf[i].seq := (NSEQ - 1 - i) % NSEQ;
    for j : bond_t do buf[i].carry[j] := j = 0; end;
    buf[i].glitch := false;
    buf[i].seen := false;
  end;
  clear_stage(r2);
  clear_stage(r3);
  clear_stage(r4);
  lag := 0;
  cur := 0;
  selnew := false;
  cmp1 := false;
  hold := false;
  rph := R_NONE;
  undefine rb;
  undefine roldf;
  undefine pos;
  failed := false;
  acked := false;
  expect := NSEQ - 1;
end;

-- ONE EDGE

ruleset glitch : boolean; lose : boolean; react : boolean; start : boolean; oldf : boolean;
        refill : boolean do
  rule "edge"
    (!glitch | glitches > 0 & tph = T_DUP & !react)
    & (!lose | losses > 0 & (run > 0 | react & answer = RES_NAK | refill))
    & (!react | answer != RES_NONE)
    & (!start | may_start() & !react)
    & (!oldf | start)
    & (!refill | LAG_FLAG & lag > 0 & tph = T_NONE & run = 0 & answer = RES_NONE & !start)
  ==>
  var raw : raw_t;
      src : raw_t;
      next2 : stage_t;
      nextlag : lag_t;
      bond : bond_t;
      killed : boolean;
  begin
    -- PARTNER TRANSMITTER
    if react then
      if answer = RES_ACK then
        assert tph = T_DUP "ACK before the duplicate";
        tb := tb + 1;
      else
        run := RUN;
      end;
      tph := T_NONE;
      undefine tcount;
      answer := RES_NONE;
    end;

    if refill then run := RUN; end;

    undefine raw;
    raw.glitch := false;
    raw.seen := false;
    if run > 0 then
      raw.kind := K_IDLE;
      raw.skip := run - 1;
      run := run - 1;
      if lose then
        raw.kind := K_LOST;
        losses := losses - 1;
      end;
    elsif start then
      raw.kind := K_MARK;
      raw.b := tb;
      raw.oldf := oldf;
      marks := marks - 1;
      tph := T_MARKED;
      tcount := 0;
    else
      raw.kind := K_DATA;
      raw.seq := tseq;
      tseq := (tseq + 1) % NSEQ;
    end;
    if tph = T_MARKED then
      if tcount = OFFSET then
        tph := T_DUP;
        undefine tcount;
      else
        tcount := tcount + 1;
      end;
    end;
    for j : bond_t do
      raw.carry[j] := j = tb | (tph = T_DUP & j = tb + 1);
    end;
    if glitch then
      raw.glitch := true;
      raw.gb := tb + 1;
      glitches := glitches - 1;
    end;
    for j : bond_t do
      if raw.carry[j] then
        tidle[j] := 0;
      elsif tidle[j] < HIST + SETTLE then
        tidle[j] := tidle[j] + 1;
      end;
    end;

    -- CROSSBAR READ
    if rph = R_RUN then
      if in_window(pos) then buf[0].seen := true; end;
    end;
    killed := hold & (!KILL_ONCE | !failed);
    nextlag := lag;
    if killed then
      nextlag := lag + 2;
    elsif r4.valid & r4.good & r4.kind = K_IDLE & lag > 0 & r4.skip >= lag + 2 then
      for k := 1 to lag do
        assert buf[k].kind = K_IDLE | buf[k].kind = K_LOST "IDLE skip left out a flit";
      end;
      nextlag := 0;
    end;
    assert nextlag < REPLAY_DEPTH "replay buffer overrun";
    src := buf[nextlag];

    if rph = R_RUN & !hold & selnew then
      bond := rb + 1;
    elsif rph = R_RUN then
      bond := rb;
    else
      bond := cur;
    end;
    assert src.carry[bond] "position read from a bond that does not carry it";
    undefine next2;
    next2.valid := true;
    next2.kind := src.kind;
    if src.kind = K_DATA then next2.seq := src.seq; end;
    if src.kind = K_IDLE then next2.skip := src.skip; end;
    if src.kind = K_MARK then next2.b := src.b; next2.oldf := src.oldf; end;
    next2.good := src.carry[bond] & !(src.glitch & bond = src.gb);
    -- a bond error that no compare saw is an ordinary CRC error
    next2.excused := !next2.good & !src.seen;

    -- DECODE AT R4
    if r4.valid then
      switch r4.kind
      case K_DATA:
        assert r4.good | r4.excused "data flit lost";
        assert r4.seq = expect "data flit lost, duplicated or reordered";
        expect := (expect + 1) % NSEQ;
      case K_MARK:
        assert r4.good "MARK corrupted by the step";
        if rph = R_DONE then
          error "MARK while the last answer is on its way";
        end;
        assert r4.b = cur "MARK names a bond that the receiver does not read";
        rph := R_RUN;
        rb := r4.b;
        roldf := r4.oldf;
        pos := 3 + lag;
        failed := false;
        acked := false;
        selnew := false;
        if NAK_WHEN_LAGGED & lag > 0 then
          finish(RES_NAK);
        end;
      case K_IDLE:
      case K_LOST:
      end;
    end;

    -- COMPARE, FREEZE AND SWITCH
    if rph = R_RUN then
      if hold & !failed then
        failed := true;
        selnew := false;
      end;
      if roldf then
        if pos = OFFSET - 1 & hist[rb + 1] = HIST then
          finish(RES_ACK);
        else
          finish(RES_NAK);
        end;
      elsif failed & (KILL_ONCE | !hold & !cmp1) then
        finish(RES_NAK);
      elsif !failed & pos = QLAST then
        selnew := true;
      elsif !failed & pos = ACKPOS then
        finish(RES_ACK);
      end;
    end;
    if rph = R_DONE & answer = RES_NONE then
      rph := R_NONE;
      undefine rb;
      undefine roldf;
      undefine pos;
    end;

    hold := cmp1 & (rph = R_RUN | !KILL_ONCE & rph = R_DONE & !acked);
    cmp1 := false;
    if rph = R_RUN then
      if in_window(pos) then
        cmp1 := mismatch(buf[0]);
        buf[0].seen := true;
      end;
      if pos < ACKPOS then pos := pos + 1; end;
    end;
    if acked then
      assert !hold "hold-off after ACK";
    end;

    -- lane PRBS history
    for j : bond_t do
      if buf[0].carry[j] then
        hist[j] := 0;
      elsif hist[j] < HIST then
        hist[j] := hist[j] + 1;
      end;
    end;

    -- REGISTERS
    if killed then
      clear_stage(r4);
      clear_stage(r3);
    else
      r4 := r3;
      r3 := r2;
    end;
    r2 := next2;
    lag := nextlag;
    for i := REPLAY_DEPTH-1 to 1 by -1 do
      buf[i] := buf[i-1];
    end;
    buf[0] := raw;
  end;
end;

-- PROPERTIES

invariant "lag within the replay buffer"
  lag < REPLAY_DEPTH;

invariant "both ends agree on the bond of p"
  tph = T_NONE & rph = R_NONE -> cur = tb;

liveness "every MARK answered and the lag taken back"
  rph = R_NONE & lag = 0 & tph = T_NONE & run = 0;
