-- ==========================================================================
-- sf_pipeline.m: slice lookup pipeline, cycle by cycle
-- ==========================================================================
--
-- Two banks of one set and one way (a one-entry word), two lines per bank, a
-- one-entry victim buffer, and an atomic reference directory updated in each
-- lookup's S3. The pending table has 4 entries, the fewest at which two
-- lookups can be in flight under the reservation rule.
--
-- Cut to finish in five minutes: one core pair, and at most two requests in
-- the slice at once. Left out: the second entry of a word and the other sets
-- (the bypass match on bank, set and SRAM reduces to the bank), requests
-- other than ReadShared and Evict (they change the same fields), the second
-- request input (one input buffer head stands for both), output queue
-- credits (every output drains), ages (one way, one victim-buffer entry),
-- the alarm and reset. Acks may arrive as soon as their entry is written.

const
  PAIRS       : 1;
  TABLE_SIZE  : 4;
  REPLAY_SIZE : 2;
  COMMIT_SIZE : 2;
  MAX_REQ     : 2;

  -- rejected readings, selected by the bad cases
  NO_HELD_BYPASS      : false;
  HELD_BEFORE_S4      : false;
  NO_FORWARD          : false;
  NO_BANK_SLOTS       : false;
  WAKE_ON_CLOSE_EVENT : false;
  WAKE_AFTER_PARKING  : false;
  COMMIT_RESERVES     : false;

type
  Bank     : 0..1;
  Line     : 0..3;
  Pair     : scalarset(PAIRS);
  Slot     : 0..REPLAY_SIZE-1;
  Op       : enum { RS, EV };
  PendKind : enum { P_NONE, P_GRANT, P_BACKINV };
  Reason   : enum { R_PEND, R_VICTIM };
  PairSet  : array [Pair] of boolean;

  -- one directory entry, the whole SRAM word here
  Word : record
    valid  : boolean;
    line   : Line;
    pres   : PairSet;
    cached : boolean;
  end;

  Rec : record
    valid      : boolean;
    commit     : boolean;
    pair       : Pair;
    line       : Line;
    op         : Op;
    replay     : boolean;
    slot       : Slot;
    word       : Word;
    open       : boolean;
    in_vb      : boolean;
    locked     : boolean;
    woke       : boolean;
    writes     : boolean;
    spill      : boolean;
    spill_line : Line;
  end;

  Pend : record
    kind       : PendKind;
    vec        : PairSet;
    committing : PairSet;
  end;

  Parked : record
    valid    : boolean;
    inflight : boolean;
    pair     : Pair;
    line     : Line;
    op       : Op;
    reason   : Reason;
    woke     : boolean;
  end;

  Commit : record
    line : Line;
    pair : Pair;
  end;

var
  toggle     : Bank;
  stage      : array [1..5] of Rec;
  sram       : array [Bank] of Word;
  held_valid : boolean;
  held_bank  : Bank;
  held_word  : Word;
  ref        : array [Bank] of Word;
  vb_valid   : boolean;
  vb_line    : Line;
  vb_pres    : PairSet;
  table      : array [Line] of Pend;
  replay     : array [Slot] of Parked;
  replay_old : Slot;
  commits    : array [0..COMMIT_SIZE-1] of Commit;
  commit_n   : 0..COMMIT_SIZE;
  in_valid   : boolean;
  in_pair    : Pair;
  in_line    : Line;
  in_op      : Op;
  acks       : 0..2;
  quiet      : boolean;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function BankOf(x: Line): Bank;
begin
  return x / 2;
end;

function Empty(s: PairSet): boolean;
begin
  return forall q: Pair do !s[q] end;
end;

function WordEq(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.line = b.line & a.cached = b.cached &
         forall q: Pair do a.pres[q] = b.pres[q] end;
end;

function OpenCount(): 0..4;
var n: 0..4;
begin
  n := 0;
  for x: Line do
    if table[x].kind != P_NONE then n := n + 1; end;
  end;
  return n;
end;

function ReplayFree(): 0..REPLAY_SIZE;
var n: 0..REPLAY_SIZE;
begin
  n := 0;
  for e: Slot do
    if !replay[e].valid then n := n + 1; end;
  end;
  return n;
end;

function Requests(): 0..8;
var n: 0..8;
begin
  n := 0;
  if in_valid then n := n + 1; end;
  for i: 1..3 do
    if stage[i].valid & !stage[i].commit then n := n + 1; end;
  end;
  for e: Slot do
    if replay[e].valid & !replay[e].inflight then n := n + 1; end;
  end;
  return n;
end;

function HasRequest(p: Pair; x: Line): boolean;
begin
  if in_valid & in_pair = p & in_line = x then return true; end;
  for i: 1..3 do
    if stage[i].valid & !stage[i].commit & stage[i].pair = p &
       stage[i].line = x then
      return true;
    end;
  end;
  for e: Slot do
    if replay[e].valid & replay[e].pair = p & replay[e].line = x then
      return true;
    end;
  end;
  return false;
end;

procedure ClearRec(var r: Rec);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearPend(x: Line);
begin
  undefine table[x];
  table[x].kind := P_NONE;
end;

-- a closed entry wakes the requests that wait for it
procedure CloseEvent(x: Line; grant: boolean);
begin
  for e: Slot do
    if replay[e].valid & !replay[e].inflight then
      if (replay[e].reason = R_PEND & replay[e].line = x) |
         (replay[e].reason = R_VICTIM & grant) then
        replay[e].woke := true;
      end;
    end;
  end;
  if grant & !WAKE_AFTER_PARKING & stage[3].valid & !stage[3].commit then
    stage[3].woke := true;
  end;
end;

-- ==========================================================================
-- S0: arbitration, slot and reservation
-- ==========================================================================

function Eligible(e: Slot; b: Bank): boolean;
begin
  alias r: replay[e] do
    if !r.valid | r.inflight then return false; end;
    if BankOf(r.line) != b & !NO_BANK_SLOTS then return false; end;
    if r.reason = R_PEND & !WAKE_ON_CLOSE_EVENT then
      return table[r.line].kind = P_NONE;
    end;
    return r.woke;
  end;
end;

-- every lookup in flight before its S3 may still open a grant and a spill
function TableRoom(): boolean;
var n: 0..4;
begin
  n := 1;
  for i: 1..3 do
    if stage[i].valid & (!stage[i].commit | COMMIT_RESERVES) then
      n := n + 1;
    end;
  end;
  return TABLE_SIZE - OpenCount() >= 2 * n;
end;

function ReplayRoom(): boolean;
var n: 0..4;
begin
  n := 1;
  for i: 1..3 do
    if stage[i].valid & !stage[i].commit & !stage[i].replay then
      n := n + 1;
    end;
  end;
  return ReplayFree() >= n;
end;

procedure Arbitrate(var r: Rec);
var b: Bank;
    pick: boolean;
    e: Slot;
begin
  ClearRec(r);
  b := toggle;

  -- commit queue head
  if commit_n > 0 & (BankOf(commits[0].line) = b | NO_BANK_SLOTS) &
     (!COMMIT_RESERVES | TableRoom()) then
    r.valid := true;
    r.commit := true;
    r.line := commits[0].line;
    r.pair := commits[0].pair;
    for i: 0..COMMIT_SIZE-1 do
      if i < COMMIT_SIZE-1 then commits[i] := commits[i+1]; end;
    end;
    undefine commits[COMMIT_SIZE-1];
    commit_n := commit_n - 1;
    return;
  end;

  if !TableRoom() then return; end;

  -- oldest eligible parked request
  pick := false;
  if Eligible(replay_old, b) then
    e := replay_old;
    pick := true;
  else
    for i: Slot do
      if !pick & Eligible(i, b) then
        e := i;
        pick := true;
      end;
    end;
  end;
  if pick then
    r.valid := true;
    r.commit := false;
    r.pair := replay[e].pair;
    r.line := replay[e].line;
    r.op := replay[e].op;
    r.replay := true;
    r.slot := e;
    replay[e].inflight := true;
    replay[e].woke := false;
    return;
  end;

  -- input buffer head
  if in_valid & (BankOf(in_line) = b | NO_BANK_SLOTS) & ReplayRoom() then
    r.valid := true;
    r.commit := false;
    r.pair := in_pair;
    r.line := in_line;
    r.op := in_op;
    r.replay := false;
    in_valid := false;
    undefine in_pair;
    undefine in_line;
    undefine in_op;
  end;
end;

-- ==========================================================================
-- S2: bypass and searches
-- ==========================================================================

procedure Stage2(var r: Rec);
var b: Bank;
    s4: boolean;
    hold: boolean;
    read: Word;
begin
  b := BankOf(r.line);
  read := r.word;
  s4 := stage[4].valid & !stage[4].commit & BankOf(stage[4].line) = b;
  hold := held_valid & held_bank = b & !NO_HELD_BYPASS;

  if HELD_BEFORE_S4 & hold then
    r.word := held_word;
  elsif s4 then
    r.word := stage[4].word;
  elsif hold then
    r.word := held_word;
  end;

  cover "held word replaces a stale read"
    hold & !s4 & !WordEq(held_word, read);
  cover "S4 word wins over the held word"
    s4 & hold & !WordEq(stage[4].word, held_word);

  r.open := table[r.line].kind != P_NONE;
  r.in_vb := vb_valid & vb_line = r.line;
  r.locked := r.word.valid & table[r.word.line].kind = P_GRANT;
  r.woke := false;
end;

-- ==========================================================================
-- S3: forward, checks against the reference, coherence decision
-- ==========================================================================

procedure OpenGrant(x: Line; p: Pair);
begin
  assert table[x].kind = P_NONE "grant on an open entry";
  undefine table[x];
  table[x].kind := P_GRANT;
  for q: Pair do
    table[x].vec[q] := (q = p);
    table[x].committing[q] := false;
  end;
end;

procedure Park(var r: Rec; why: Reason);
var e: Slot;
    found: boolean;
begin
  if r.replay then
    e := r.slot;
  else
    found := false;
    for i: Slot do
      if !found & !replay[i].valid then
        e := i;
        found := true;
      end;
    end;
    assert found "no replay entry for a parked request";
    if replay[1 - e].valid then replay_old := 1 - e; else replay_old := e; end;
  end;
  replay[e].valid := true;
  replay[e].inflight := false;
  replay[e].pair := r.pair;
  replay[e].line := r.line;
  replay[e].op := r.op;
  replay[e].reason := why;
  replay[e].woke := (why = R_VICTIM) & r.woke;
end;

procedure Answer(var r: Rec);
begin
  if r.replay then
    undefine replay[r.slot];
    replay[r.slot].valid := false;
    if replay[1 - r.slot].valid then replay_old := 1 - r.slot; else replay_old := 0; end;
  end;
end;

procedure Stage3(var r: Rec);
var x: Line;
    p: Pair;
    b: Bank;
    w: Word;
begin
  x := r.line;
  p := r.pair;
  b := BankOf(x);

  -- forward from the lookup one cycle ahead
  if !NO_FORWARD & stage[4].valid & stage[4].spill & stage[4].spill_line = x then
    r.open := true;
    r.in_vb := false;
    cover "lookup parked on the spill one cycle ahead" true;
  end;

  assert WordEq(r.word, ref[b]) "lookup reads a stale word";
  assert r.in_vb = (vb_valid & vb_line = x) "victim-buffer search missed a change";
  assert table[x].kind != P_NONE -> r.open "table search missed an open entry";
  assert (ref[b].valid & table[ref[b].line].kind = P_GRANT) -> r.locked
         "way-pending mask missed a grant";
  cover "entry closed in the cycle of the table search"
    r.open & table[x].kind = P_NONE;
  cover "grant closed in the cycle of the way-pending mask"
    r.locked & !r.open & !r.in_vb & r.woke;

  w := r.word;
  r.spill := false;
  undefine r.spill_line;

  if r.open then
    Park(r, R_PEND);
  elsif w.valid & w.line = x then
    if r.op = RS then
      w.pres[p] := true;
      OpenGrant(x, p);
    else
      w.pres[p] := false;
    end;
    Answer(r);
  elsif r.in_vb then
    if r.op = RS then
      vb_pres[p] := true;
      OpenGrant(x, p);
    else
      vb_pres[p] := false;
      if Empty(vb_pres) then
        vb_valid := false;
        undefine vb_line;
        undefine vb_pres;
      end;
    end;
    Answer(r);
  elsif r.op = EV then
    Answer(r);
  elsif !w.valid then
    w.valid := true;
    w.line := x;
    for q: Pair do w.pres[q] := (q = p); end;
    w.cached := true;
    OpenGrant(x, p);
    Answer(r);
  elsif r.locked then
    Park(r, R_VICTIM);
  elsif Empty(w.pres) then
    w.line := x;
    for q: Pair do w.pres[q] := (q = p); end;
    OpenGrant(x, p);
    Answer(r);
  elsif vb_valid & table[vb_line].kind = P_GRANT then
    Park(r, R_VICTIM);
  else
    if vb_valid then
      undefine table[vb_line];
      table[vb_line].kind := P_BACKINV;
      table[vb_line].vec := vb_pres;
      for q: Pair do table[vb_line].committing[q] := false; end;
      r.spill := true;
      r.spill_line := vb_line;
    end;
    vb_valid := true;
    vb_line := w.line;
    vb_pres := w.pres;
    w.line := x;
    for q: Pair do w.pres[q] := (q = p); end;
    OpenGrant(x, p);
    Answer(r);
  end;

  r.writes := !WordEq(w, r.word);
  r.word := w;
  ref[b] := w;
  assert OpenCount() <= TABLE_SIZE "pending table overflow";

  undefine r.open;
  undefine r.in_vb;
  undefine r.locked;
  undefine r.woke;
  undefine r.replay;
  undefine r.slot;
  undefine r.pair;
  undefine r.op;
end;

procedure CommitStage3(var r: Rec);
begin
  alias e: table[r.line] do
    assert e.kind = P_BACKINV & e.vec[r.pair] & e.committing[r.pair]
           "commit without its back-invalidation bit";
    e.vec[r.pair] := false;
    e.committing[r.pair] := false;
    if Empty(e.vec) then
      ClearPend(r.line);
      CloseEvent(r.line, false);
    end;
  end;
  ClearRec(r);
end;

-- ==========================================================================
-- Clock edge
-- ==========================================================================

procedure Clock();
var next1: Rec;
    next3: Rec;
    next4: Rec;
    wbank: Bank;
    writes: boolean;
begin
  -- S0 reads the state at the start of the cycle
  Arbitrate(next1);

  next3 := stage[2];
  if next3.valid & !next3.commit then Stage2(next3); end;

  next4 := stage[3];
  if next4.valid then
    if next4.commit then
      CommitStage3(next4);
    else
      Stage3(next4);
    end;
  end;

  -- S5 write at this edge, and the S1 read of the new lookup
  writes := stage[5].valid & stage[5].writes;
  if writes then wbank := BankOf(stage[5].line); end;
  if next1.valid & !next1.commit then
    assert !(writes & wbank = BankOf(next1.line)) "read meets write on one bank";
    next1.word := sram[BankOf(next1.line)];
  end;
  if writes then
    sram[wbank] := stage[5].word;
    held_valid := true;
    held_bank := wbank;
    held_word := stage[5].word;
  else
    held_valid := false;
    undefine held_bank;
    undefine held_word;
  end;

  stage[5] := stage[4];
  stage[4] := next4;
  stage[3] := next3;
  stage[2] := stage[1];
  stage[1] := next1;
  toggle := 1 - toggle;
  acks := 0;
end;

rule "clock"
  true
==>
begin
  Clock();
end;

-- ==========================================================================
-- Environment: requests and acks between edges
-- ==========================================================================

-- once traffic stops, every request in the slice must still be answered
rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

-- a request reaches the input buffer head in the cycle before an edge
ruleset p: Pair; x: Line; op: Op do
  rule "request and clock"
    !quiet & !in_valid & Requests() < MAX_REQ & !HasRequest(p, x)
  ==>
  begin
    in_valid := true;
    in_pair := p;
    in_line := x;
    in_op := op;
    Clock();
  end;
end;

ruleset x: Line; p: Pair do

  rule "CompAck"
    acks < 2 & table[x].kind = P_GRANT & table[x].vec[p]
  ==>
  begin
    ClearPend(x);
    CloseEvent(x, true);
    acks := acks + 1;
  end;

  rule "InvAck"
    acks < 2 & table[x].kind = P_BACKINV & table[x].vec[p] &
    !table[x].committing[p]
  ==>
  begin
    table[x].vec[p] := false;
    if Empty(table[x].vec) then
      ClearPend(x);
      CloseEvent(x, false);
    end;
    acks := acks + 1;
  end;

  rule "InvAckDirty"
    acks < 2 & table[x].kind = P_BACKINV & table[x].vec[p] &
    !table[x].committing[p] & commit_n < COMMIT_SIZE
  ==>
  begin
    table[x].committing[p] := true;
    commits[commit_n].line := x;
    commits[commit_n].pair := p;
    commit_n := commit_n + 1;
    acks := acks + 1;
  end;

end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  toggle := 0;
  for i: 1..5 do ClearRec(stage[i]); end;
  for b: Bank do
    undefine sram[b];
    sram[b].valid := false;
    undefine ref[b];
    ref[b].valid := false;
  end;
  held_valid := false;
  undefine held_bank;
  undefine held_word;
  vb_valid := false;
  undefine vb_line;
  undefine vb_pres;
  for x: Line do ClearPend(x); end;
  for e: Slot do
    undefine replay[e];
    replay[e].valid := false;
  end;
  replay_old := 0;
  undefine commits;
  commit_n := 0;
  in_valid := false;
  undefine in_pair;
  undefine in_line;
  undefine in_op;
  acks := 0;
  quiet := false;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "reference and victim buffer agree on one place per line"
  forall b: Bank do
    !(ref[b].valid & vb_valid & ref[b].line = vb_line)
  end;

cover "two acks in one cycle"
  acks = 2;

cover "commit issued"
  stage[1].valid & stage[1].commit;

cover "back-invalidation open"
  exists x: Line do table[x].kind = P_BACKINV end;

liveness "every request is answered"
  Requests() = 0;
