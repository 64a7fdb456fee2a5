-- ==========================================================================
-- sf_messages.m: coherence messages of one slice and two pairs
-- ==========================================================================
--
-- The slice is atomic per lookup. Three lines share one set of one way, so
-- every allocation replaces, the victim buffer has one entry and the pending
-- table two. A value is one bit that says whether it equals the last write.
--
-- Cut to finish in five minutes: at most two requests are outstanding in
-- both pairs together, a pair holds or requests at most two lines, the
-- data-array queue holds one command, and a copy is dropped only by Evict.
-- Left out: ages and the replacement bias (one way), the replay buffer
-- limit, ports and the mesh (every channel is unordered except the
-- data-array queue), reserved opcodes and dropped acks (an ack that matches
-- nothing is an error here), the alarm and reset. A lookup reserves exactly
-- the table entries that it opens.

const
  TABLE_SIZE : 2;
  DAC_DEPTH  : 1;
  OUTSTANDING: 2;
  CAPACITY   : 2;

  -- rejected readings, selected by the bad cases
  SNOOP_WAITS_FOR_OWN_REQUEST : false;
  FORWARD_IS_CLEAN            : false;
  EVICT_DROPS_UNIQUE_DATA     : false;
  SPILL_IGNORES_GRANT         : false;
  DATA_KEPT_UNTIL_ANSWER      : false;
  GRANT_OMITS_SNOOPED         : false;
  DIRTY_ACK_SKIPS_COMMIT      : false;

type
  Pair  : scalarset(2);
  Line  : scalarset(3);
  Value : boolean;
  Owed  : -3..3;

  CacheState : enum { CI, CS, CE, CM };
  Txn        : enum { T_NONE, T_RS, T_RU, T_CU, T_EV, T_WB };
  DirState   : enum { DI, DS, DU };
  RspKind    : enum { GRANT_SHARED, GRANT_SHARED_FWD, GRANT_UNIQUE,
                      GRANT_UNIQUE_FWD, GRANT_UPGRADE, COMP, COMP_STALE };
  SnpKind    : enum { SNP_SHARED, SNP_UNIQUE, SNP_INVALIDATE, SNP_BACKINV };
  AckKind    : enum { COMP_ACK, INV_ACK, INV_ACK_DIRTY };
  DacOp      : enum { DA_READ, DA_FILL, DA_WRITE, DA_READMEM, DA_WRITEMEM,
                      DA_REPLACE };
  PendKind   : enum { P_NONE, P_GRANT, P_BACKINV };
  PairSet    : array [Pair] of boolean;

  -- core pair, one line
  PairLine : record
    cs        : CacheState;
    val       : Value;
    tx        : Txn;
    got_rsp   : boolean;
    rsp_kind  : RspKind;
    snooped   : PairSet;
    answered  : PairSet;
    got_data  : boolean;
    data_val  : Value;
    from_pair : boolean;
    dirty_in  : boolean;
    hold      : boolean;
    hold_val  : Value;
    owed      : Owed;
    crossed   : boolean;
  end;

  -- channel slots, at most one message per pair and line
  RspSlot : record
    valid   : boolean;
    kind    : RspKind;
    snooped : PairSet;
  end;
  SnpSlot : record
    valid     : boolean;
    kind      : SnpKind;
    requester : Pair;
  end;
  AnsSlot : record
    valid    : boolean;
    has_data : boolean;
    val      : Value;
    dirty    : boolean;
  end;
  AckSlot : record
    valid : boolean;
    kind  : AckKind;
  end;

  -- slice
  Entry : record
    valid  : boolean;
    line   : Line;
    st     : DirState;
    pres   : PairSet;
    cached : boolean;
  end;
  Pend : record
    kind      : PendKind;
    requester : Pair;
    vec       : PairSet;
  end;
  DacCmd : record
    op     : DacOp;
    line   : Line;
    victim : Line;
    pair   : Pair;
  end;

var
  pl        : array [Pair] of array [Line] of PairLine;
  req       : array [Pair] of array [Line] of boolean;
  rsp       : array [Pair] of array [Line] of RspSlot;
  snp       : array [Pair] of array [Line] of SnpSlot;
  ans       : array [Pair] of array [Pair] of array [Line] of AnsSlot;
  ack       : array [Pair] of array [Line] of AckSlot;
  way       : Entry;
  vb        : Entry;
  pend      : array [Line] of Pend;
  dac       : array [0..DAC_DEPTH-1] of DacCmd;
  dac_count : 0..DAC_DEPTH;
  da_valid  : boolean;
  da_line   : Line;
  da_val    : Value;
  mem       : array [Line] of Value;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function Empty(s: PairSet): boolean;
begin
  return forall q: Pair do !s[q] end;
end;

function OpenCount(): 0..3;
var n: 0..3;
begin
  n := 0;
  for l: Line do
    if pend[l].kind != P_NONE then n := n + 1; end;
  end;
  return n;
end;

function IsGrant(k: RspKind): boolean;
begin
  return k != COMP & k != COMP_STALE;
end;

procedure ClearTxn(p: Pair; l: Line);
begin
  alias s: pl[p][l] do
    s.tx := T_NONE;
    s.got_rsp := false;
    undefine s.rsp_kind;
    undefine s.snooped;
    for q: Pair do s.answered[q] := false; end;
    s.got_data := false;
    undefine s.data_val;
    undefine s.from_pair;
    undefine s.dirty_in;
    s.crossed := false;
  end;
end;

-- release the pair's line buffer once nothing will pull it
procedure Settle(p: Pair; l: Line);
begin
  alias s: pl[p][l] do
    if s.hold & s.owed = 0 & s.tx != T_WB & s.tx != T_EV then
      s.hold := false;
      undefine s.hold_val;
    end;
  end;
end;

procedure SetHold(p: Pair; l: Line; v: Value);
begin
  pl[p][l].hold := true;
  pl[p][l].hold_val := v;
end;

-- A value is true while it equals the last one written to its line. A write
-- makes every other copy of the line stale, in flight or stored.
procedure Write(p: Pair; l: Line);
begin
  for q: Pair do
    if pl[q][l].hold then pl[q][l].hold_val := false; end;
    if pl[q][l].got_data then pl[q][l].data_val := false; end;
    for r: Pair do
      if ans[q][r][l].valid & ans[q][r][l].has_data then
        ans[q][r][l].val := false;
      end;
    end;
  end;
  mem[l] := false;
  if da_valid & da_line = l then da_val := false; end;
  pl[p][l].val := true;
  pl[p][l].cs := CM;
end;

-- ==========================================================================
-- Slice outputs
-- ==========================================================================

procedure SendRsp(p: Pair; l: Line; k: RspKind; sn: PairSet);
begin
  assert !rsp[p][l].valid "second response in flight to one pair and line";
  rsp[p][l].valid := true;
  rsp[p][l].kind := k;
  rsp[p][l].snooped := sn;
end;

procedure SendSnp(q: Pair; l: Line; k: SnpKind; r: Pair);
begin
  assert !snp[q][l].valid "second snoop in flight to one pair and line";
  assert pend[l].kind != P_GRANT | pend[l].requester = r
         "snoop of a line with an open grant";
  snp[q][l].valid := true;
  snp[q][l].kind := k;
  snp[q][l].requester := r;
end;

procedure SendBackInv(q: Pair; l: Line);
begin
  assert !snp[q][l].valid "second snoop in flight to one pair and line";
  snp[q][l].valid := true;
  snp[q][l].kind := SNP_BACKINV;
  undefine snp[q][l].requester;
end;

procedure PushDac(op: DacOp; l: Line; q: Pair);
begin
  assert dac_count < DAC_DEPTH "data-array queue overflow";
  undefine dac[dac_count];
  dac[dac_count].op := op;
  dac[dac_count].line := l;
  dac[dac_count].pair := q;
  dac_count := dac_count + 1;
end;

procedure PushReplace(l: Line; victim: Line; q: Pair);
begin
  assert dac_count < DAC_DEPTH "data-array queue overflow";
  undefine dac[dac_count];
  dac[dac_count].op := DA_REPLACE;
  dac[dac_count].line := l;
  dac[dac_count].victim := victim;
  dac[dac_count].pair := q;
  dac_count := dac_count + 1;
end;

-- grant: response and pending entry
procedure Grant(p: Pair; l: Line; k: RspKind; sn: PairSet);
var named: PairSet;
begin
  assert pend[l].kind = P_NONE | SPILL_IGNORES_GRANT "grant on an open entry";
  for q: Pair do
    named[q] := sn[q] & !(GRANT_OMITS_SNOOPED & (k = GRANT_UNIQUE | k = GRANT_UPGRADE));
  end;
  SendRsp(p, l, k, named);
  pend[l].kind := P_GRANT;
  pend[l].requester := p;
  undefine pend[l].vec;
end;

procedure SendData(p: Pair; l: Line; var e: Entry; in_way: boolean);
begin
  if in_way then
    if e.cached then
      PushDac(DA_READ, l, p);
    else
      PushDac(DA_FILL, l, p);
      e.cached := true;
    end;
  else
    PushDac(DA_READMEM, l, p);
  end;
end;

-- note 1 of the outcome table
procedure Remove(p: Pair; var e: Entry; in_way: boolean);
begin
  e.pres[p] := false;
  if Empty(e.pres) then
    e.st := DI;
    if !in_way | !e.cached then
      undefine e;
      e.valid := false;
    end;
  else
    e.st := DS;
  end;
end;

-- ==========================================================================
-- Replacement
-- ==========================================================================

function CanAllocate(): boolean;
begin
  if !way.valid then return true; end;
  if pend[way.line].kind != P_NONE then return false; end;
  if way.st = DI then return true; end;
  if !vb.valid then return true; end;
  return pend[vb.line].kind = P_NONE | SPILL_IGNORES_GRANT;
end;

function SpillNeeded(): boolean;
begin
  return way.valid & way.st != DI & vb.valid;
end;

procedure Spill();
var z: Line;
begin
  z := vb.line;
  if pend[z].kind = P_NONE then
    pend[z].kind := P_BACKINV;
    undefine pend[z].requester;
    pend[z].vec := vb.pres;
  end;
  for q: Pair do
    if vb.pres[q] then SendBackInv(q, z); end;
  end;
  undefine vb;
  vb.valid := false;
end;

procedure Allocate(p: Pair; l: Line; st: DirState);
begin
  if !way.valid then
    PushDac(DA_FILL, l, p);
  elsif way.st = DI then
    PushReplace(l, way.line, p);
  else
    if vb.valid then Spill(); end;
    vb.valid := true;
    vb.line := way.line;
    vb.st := way.st;
    vb.pres := way.pres;
    undefine vb.cached;
    if way.cached then
      PushReplace(l, way.line, p);
    else
      PushDac(DA_FILL, l, p);
    end;
  end;
  way.valid := true;
  way.line := l;
  way.st := st;
  for q: Pair do way.pres[q] := (q = p); end;
  way.cached := true;
end;

-- ==========================================================================
-- Lookup
-- ==========================================================================

function Found(l: Line): boolean;
begin
  return (way.valid & way.line = l) | (vb.valid & vb.line = l);
end;

function CanLookup(p: Pair; l: Line): boolean;
var need: 0..2;
begin
  if dac_count = DAC_DEPTH then return false; end;
  if pl[p][l].tx = T_EV | pl[p][l].tx = T_WB then return true; end;
  need := 1;
  if !Found(l) then
    if !CanAllocate() then return false; end;
    if SpillNeeded() then need := 2; end;
  end;
  return OpenCount() + need <= TABLE_SIZE;
end;

procedure LookupFound(p: Pair; l: Line; var e: Entry; in_way: boolean);
var none: PairSet;
    others: PairSet;
    owner: Pair;
begin
  for q: Pair do
    none[q] := false;
    others[q] := e.pres[q] & q != p;
    if e.pres[q] then owner := q; end;
  end;

  switch pl[p][l].tx
  case T_RS:
    if e.pres[p] then
      if e.st = DU then
        Grant(p, l, GRANT_UNIQUE, none);
      else
        Grant(p, l, GRANT_SHARED, none);
      end;
      SendData(p, l, e, in_way);
    elsif e.st = DU then
      Grant(p, l, GRANT_SHARED_FWD, others);
      SendSnp(owner, l, SNP_SHARED, p);
      if in_way then
        PushDac(DA_WRITE, l, owner);
        e.cached := true;
      else
        PushDac(DA_WRITEMEM, l, owner);
      end;
      e.st := DS;
      e.pres[p] := true;
    else
      Grant(p, l, GRANT_SHARED, none);
      SendData(p, l, e, in_way);
      e.st := DS;
      e.pres[p] := true;
    end;

  case T_RU, T_CU:
    if pl[p][l].tx = T_CU & e.pres[p] & e.st = DS then
      for q: Pair do
        if others[q] then
          cover "clean unique snoops a shared copy" pl[q][l].cs = CS;
          SendSnp(q, l, SNP_INVALIDATE, p);
        end;
      end;
      Grant(p, l, GRANT_UPGRADE, others);
      e.st := DU;
      e.pres := none;
      e.pres[p] := true;
    elsif pl[p][l].tx = T_CU & e.pres[p] & e.st = DU then
      Grant(p, l, GRANT_UPGRADE, none);
    elsif e.pres[p] & e.st = DU then
      Grant(p, l, GRANT_UNIQUE, none);
      SendData(p, l, e, in_way);
    elsif e.st = DU then
      Grant(p, l, GRANT_UNIQUE_FWD, others);
      SendSnp(owner, l, SNP_UNIQUE, p);
      e.pres := none;
      e.pres[p] := true;
    else
      for q: Pair do
        if others[q] then
          cover "read unique snoops a shared copy" pl[q][l].cs = CS;
          SendSnp(q, l, SNP_INVALIDATE, p);
        end;
      end;
      Grant(p, l, GRANT_UNIQUE, others);
      SendData(p, l, e, in_way);
      e.st := DU;
      e.pres := none;
      e.pres[p] := true;
    end;

  case T_EV:
    if e.pres[p] then Remove(p, e, in_way); end;
    SendRsp(p, l, COMP, none);

  case T_WB:
    if e.pres[p] then
      if in_way then
        PushDac(DA_WRITE, l, p);
        e.cached := true;
      else
        PushDac(DA_WRITEMEM, l, p);
      end;
      Remove(p, e, in_way);
      SendRsp(p, l, COMP, none);
    else
      SendRsp(p, l, COMP_STALE, none);
    end;
  else
    error "lookup without a request";
  end;
end;

procedure LookupMiss(p: Pair; l: Line);
var none: PairSet;
begin
  for q: Pair do none[q] := false; end;
  switch pl[p][l].tx
  case T_RS:
    Allocate(p, l, DS);
    Grant(p, l, GRANT_SHARED, none);
  case T_RU, T_CU:
    Allocate(p, l, DU);
    Grant(p, l, GRANT_UNIQUE, none);
  case T_EV:
    SendRsp(p, l, COMP, none);
  case T_WB:
    SendRsp(p, l, COMP_STALE, none);
  else
    error "lookup without a request";
  end;
end;

-- ==========================================================================
-- Pair actions
-- ==========================================================================

function CanIssue(): boolean;
var n: 0..6;
begin
  n := 0;
  for q: Pair do
    for m: Line do
      if pl[q][m].tx != T_NONE then n := n + 1; end;
    end;
  end;
  return n < OUTSTANDING;
end;

-- a pair caches at most CAPACITY lines, counting those with a request
function HasRoom(p: Pair; l: Line): boolean;
var n: 0..3;
begin
  n := 1;
  for m: Line do
    if m != l & (pl[p][m].cs != CI | pl[p][m].tx != T_NONE | pl[p][m].hold) then
      n := n + 1;
    end;
  end;
  return n <= CAPACITY;
end;

procedure Issue(p: Pair; l: Line; t: Txn);
begin
  ClearTxn(p, l);
  pl[p][l].tx := t;
  req[p][l] := true;
end;

procedure SendAck(p: Pair; l: Line; k: AckKind);
begin
  assert !ack[p][l].valid "second ack in flight from one pair and line";
  ack[p][l].valid := true;
  ack[p][l].kind := k;
end;

procedure SendAnswer(p: Pair; r: Pair; l: Line; has_data: boolean;
                     v: Value; dirty: boolean);
begin
  assert !ans[p][r][l].valid "second snoop answer in flight";
  ans[p][r][l].valid := true;
  ans[p][r][l].has_data := has_data;
  if has_data then
    ans[p][r][l].val := v;
    ans[p][r][l].dirty := dirty;
  else
    undefine ans[p][r][l].val;
    undefine ans[p][r][l].dirty;
  end;
end;

procedure TryComplete(p: Pair; l: Line);
begin
  alias s: pl[p][l] do
    if s.got_rsp & forall q: Pair do s.snooped[q] -> s.answered[q] end then
      switch s.rsp_kind
      case GRANT_SHARED, GRANT_UNIQUE:
        if s.got_data then
          assert !s.from_pair "grant data came from a pair";
          s.val := s.data_val;
          s.cs := (s.rsp_kind = GRANT_SHARED) ? CS : CE;
        end;
      case GRANT_SHARED_FWD:
        if s.got_data then
          assert s.from_pair "forwarded grant data came from the data array";
          s.val := s.data_val;
          s.cs := CS;
        end;
      -- the owner's answer says whether the line it passed on was dirty
      case GRANT_UNIQUE_FWD:
        if s.got_data then
          assert s.from_pair "forwarded grant data came from the data array";
          s.val := s.data_val;
          s.cs := (s.dirty_in & !FORWARD_IS_CLEAN) ? CM : CE;
        end;
      case GRANT_UPGRADE:
        assert !s.got_data "data for an upgrade";
        assert s.cs = CS "upgrade granted without a shared copy";
        s.cs := CE;
      end;
      if s.rsp_kind = GRANT_UPGRADE | s.got_data then
        assert s.val "read returns a stale value";
        cover "grant completes after a snoop answer"
          exists q: Pair do s.snooped[q] end;
        SendAck(p, l, COMP_ACK);
        ClearTxn(p, l);
      end;
    end;
  end;
end;

-- ==========================================================================
-- Rules: core pairs
-- ==========================================================================

ruleset p: Pair; l: Line do

  rule "read shared"
    pl[p][l].tx = T_NONE & pl[p][l].cs = CI & CanIssue() & HasRoom(p, l)
  ==>
  begin
    Issue(p, l, T_RS);
  end;

  rule "read unique"
    pl[p][l].tx = T_NONE & pl[p][l].cs = CI & CanIssue() & HasRoom(p, l)
  ==>
  begin
    Issue(p, l, T_RU);
  end;

  rule "clean unique"
    pl[p][l].tx = T_NONE & pl[p][l].cs = CS & CanIssue()
  ==>
  begin
    Issue(p, l, T_CU);
  end;

  -- an evicted writable copy is kept to answer a snoop that crosses it
  rule "evict"
    pl[p][l].tx = T_NONE & (pl[p][l].cs = CS | pl[p][l].cs = CE) & CanIssue()
  ==>
  begin
    if pl[p][l].cs = CE & !EVICT_DROPS_UNIQUE_DATA then
      SetHold(p, l, pl[p][l].val);
    end;
    Issue(p, l, T_EV);
    pl[p][l].cs := CI;
    undefine pl[p][l].val;
  end;

  -- a second write changes no state, so only the first is modelled
  rule "write"
    pl[p][l].tx = T_NONE & pl[p][l].cs = CE
  ==>
  begin
    Write(p, l);
  end;

  rule "write back"
    pl[p][l].tx = T_NONE & pl[p][l].cs = CM & CanIssue()
  ==>
  begin
    SetHold(p, l, pl[p][l].val);
    Issue(p, l, T_WB);
    pl[p][l].cs := CI;
    undefine pl[p][l].val;
  end;

  rule "receive response"
    rsp[p][l].valid
  ==>
  var k: RspKind;
      ok: boolean;
  begin
    k := rsp[p][l].kind;
    alias s: pl[p][l] do
      switch s.tx
      case T_RS: ok := k = GRANT_SHARED | k = GRANT_SHARED_FWD | k = GRANT_UNIQUE;
      case T_RU: ok := k = GRANT_UNIQUE | k = GRANT_UNIQUE_FWD;
      case T_CU: ok := k = GRANT_UPGRADE | k = GRANT_UNIQUE | k = GRANT_UNIQUE_FWD;
      case T_EV: ok := k = COMP;
      case T_WB: ok := k = COMP | k = COMP_STALE;
      else ok := false;
      end;
      if !ok | s.got_rsp then error "unexpected response"; end;

      if s.tx = T_EV | s.tx = T_WB then
        if k = COMP & s.tx = T_WB then s.owed := s.owed + 1; end;
        cover "crossing write back gets CompStale" k = COMP_STALE & s.crossed;
        ClearTxn(p, l);
        if DATA_KEPT_UNTIL_ANSWER & s.hold then
          s.hold := false;
          undefine s.hold_val;
          s.owed := 0;
        end;
        Settle(p, l);
      else
        for q: Pair do
          if s.answered[q] & !rsp[p][l].snooped[q] then
            error "snoop answer from a pair not in snooped";
          end;
        end;
        s.got_rsp := true;
        s.rsp_kind := k;
        s.snooped := rsp[p][l].snooped;
      end;
    end;
    undefine rsp[p][l];
    rsp[p][l].valid := false;
    TryComplete(p, l);
  end;

  rule "receive snoop"
    snp[p][l].valid &
    !(SNOOP_WAITS_FOR_OWN_REQUEST & pl[p][l].tx != T_NONE)
  ==>
  var k: SnpKind;
      r: Pair;
      has: boolean;
      v: Value;
      dirty: boolean;
  begin
    k := snp[p][l].kind;
    if k != SNP_BACKINV then r := snp[p][l].requester; end;
    if rsp[p][l].valid & IsGrant(rsp[p][l].kind) then
      error "snoop overtook the grant of its line";
    end;
    alias s: pl[p][l] do
      if s.got_rsp then error "snoop during an incomplete granted transaction"; end;

      has := s.cs = CE | s.cs = CM | s.hold;
      if s.cs = CE | s.cs = CM then v := s.val;
      elsif s.hold then v := s.hold_val;
      end;
      dirty := s.cs = CM | s.tx = T_WB;

      switch k
      case SNP_SHARED:
        if !has | s.cs = CS then error "SnpShared to a pair without the line"; end;
        SendAnswer(p, r, l, true, v, false);
        SetHold(p, l, v);
        s.owed := s.owed + 1;
        if s.cs != CI then s.cs := CS; end;
      case SNP_UNIQUE:
        if !has | s.cs = CS then error "SnpUnique to a pair without the line"; end;
        SendAnswer(p, r, l, true, v, dirty);
        s.cs := CI;
        undefine s.val;
      case SNP_INVALIDATE:
        if s.cs = CE | s.cs = CM then error "SnpInvalidate to the owner"; end;
        SendAnswer(p, r, l, false, false, false);
        s.cs := CI;
        undefine s.val;
      case SNP_BACKINV:
        if dirty then
          SetHold(p, l, v);
          s.owed := s.owed + 1;
          SendAck(p, l, INV_ACK_DIRTY);
          if s.tx = T_WB then s.crossed := true; end;
        else
          SendAck(p, l, INV_ACK);
        end;
        s.cs := CI;
        undefine s.val;
      end;
    end;
    undefine snp[p][l];
    snp[p][l].valid := false;
    Settle(p, l);
  end;

end;

ruleset q: Pair; p: Pair; l: Line do
  rule "receive snoop answer"
    ans[q][p][l].valid
  ==>
  begin
    alias s: pl[p][l] do
      if (s.tx != T_RS & s.tx != T_RU & s.tx != T_CU) | s.answered[q] then
        error "unexpected snoop answer";
      end;
      if s.got_rsp & !s.snooped[q] then
        error "snoop answer from a pair not in snooped";
      end;
      s.answered[q] := true;
      if ans[q][p][l].has_data then
        if s.got_data then error "second data for one grant"; end;
        s.got_data := true;
        s.data_val := ans[q][p][l].val;
        s.from_pair := true;
        s.dirty_in := ans[q][p][l].dirty;
      end;
    end;
    undefine ans[q][p][l];
    ans[q][p][l].valid := false;
    TryComplete(p, l);
  end;
end;

-- ==========================================================================
-- Rules: slice
-- ==========================================================================

ruleset p: Pair; l: Line do

  -- a request whose line has an open entry stays parked
  rule "lookup"
    req[p][l] & pend[l].kind = P_NONE & CanLookup(p, l)
  ==>
  begin
    req[p][l] := false;
    if way.valid & way.line = l then
      LookupFound(p, l, way, true);
    elsif vb.valid & vb.line = l then
      LookupFound(p, l, vb, false);
    else
      LookupMiss(p, l);
    end;
  end;

  rule "take ack"
    ack[p][l].valid &
    (ack[p][l].kind != INV_ACK_DIRTY | dac_count < DAC_DEPTH)
  ==>
  begin
    switch ack[p][l].kind
    case COMP_ACK:
      if pend[l].kind != P_GRANT | pend[l].requester != p then
        error "CompAck matches no grant";
      end;
      undefine pend[l];
      pend[l].kind := P_NONE;
    case INV_ACK, INV_ACK_DIRTY:
      if pend[l].kind != P_BACKINV | !pend[l].vec[p] then
        error "InvAck matches no back-invalidation";
      end;
      if ack[p][l].kind = INV_ACK_DIRTY & !DIRTY_ACK_SKIPS_COMMIT then
        PushDac(DA_WRITEMEM, l, p);
      end;
      pend[l].vec[p] := false;
      if Empty(pend[l].vec) then
        undefine pend[l];
        pend[l].kind := P_NONE;
      end;
    end;
    undefine ack[p][l];
    ack[p][l].valid := false;
  end;

end;

-- ==========================================================================
-- Rules: data array and memory
-- ==========================================================================

function DacReady(): boolean;
begin
  if dac_count = 0 then return false; end;
  if dac[0].op = DA_WRITE | dac[0].op = DA_WRITEMEM then
    return pl[dac[0].pair][dac[0].line].hold;
  end;
  return true;
end;

-- data from the data array is taken by the pair as the command executes
procedure SendDat(p: Pair; l: Line; v: Value);
begin
  alias s: pl[p][l] do
    if (s.tx != T_RS & s.tx != T_RU & s.tx != T_CU) | s.got_data then
      error "unexpected data from the data array";
    end;
    s.got_data := true;
    s.data_val := v;
    s.from_pair := false;
    s.dirty_in := false;
  end;
  TryComplete(p, l);
end;

procedure Pull(p: Pair; l: Line; var v: Value);
begin
  v := pl[p][l].hold_val;
  pl[p][l].owed := pl[p][l].owed - 1;
  Settle(p, l);
end;

procedure CoverCommittedRead(p: Pair; l: Line);
begin
  cover "read shared reaches memory after a crossing write back"
    pl[p][l].tx = T_RS & exists q: Pair do pl[q][l].crossed end;
end;

rule "data array"
  DacReady()
==>
var c: DacCmd;
    v: Value;
begin
  c := dac[0];
  for i: 0..DAC_DEPTH-1 do
    if i < DAC_DEPTH-1 then dac[i] := dac[i+1]; end;
  end;
  undefine dac[DAC_DEPTH-1];
  dac_count := dac_count - 1;

  switch c.op
  case DA_READ:
    assert da_valid & da_line = c.line "read of a line the way does not hold";
    SendDat(c.pair, c.line, da_val);
  case DA_FILL:
    assert !da_valid "fill over a cached line";
    da_valid := true;
    da_line := c.line;
    da_val := mem[c.line];
    CoverCommittedRead(c.pair, c.line);
    SendDat(c.pair, c.line, da_val);
  case DA_WRITE:
    Pull(c.pair, c.line, v);
    if da_valid then
      assert da_line = c.line "write to a way holding another line";
    end;
    da_valid := true;
    da_line := c.line;
    da_val := v;
  case DA_READMEM:
    CoverCommittedRead(c.pair, c.line);
    SendDat(c.pair, c.line, mem[c.line]);
  case DA_WRITEMEM:
    Pull(c.pair, c.line, v);
    mem[c.line] := v;
  case DA_REPLACE:
    assert da_valid & da_line = c.victim "replace of a line the way does not hold";
    mem[c.victim] := da_val;
    da_line := c.line;
    da_val := mem[c.line];
    CoverCommittedRead(c.pair, c.line);
    SendDat(c.pair, c.line, da_val);
  end;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  for p: Pair do
    for l: Line do
      undefine pl[p][l];
      pl[p][l].cs := CI;
      ClearTxn(p, l);
      pl[p][l].hold := false;
      pl[p][l].owed := 0;
      req[p][l] := false;
      undefine rsp[p][l];
      rsp[p][l].valid := false;
      undefine snp[p][l];
      snp[p][l].valid := false;
      undefine ack[p][l];
      ack[p][l].valid := false;
      for r: Pair do
        undefine ans[p][r][l];
        ans[p][r][l].valid := false;
      end;
    end;
  end;
  undefine way;
  way.valid := false;
  undefine vb;
  vb.valid := false;
  for l: Line do
    undefine pend[l];
    pend[l].kind := P_NONE;
    mem[l] := true;
  end;
  undefine dac;
  dac_count := 0;
  da_valid := false;
  undefine da_line;
  undefine da_val;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "single writer"
  forall l: Line do forall p: Pair do
    (pl[p][l].cs = CE | pl[p][l].cs = CM) ->
      forall q: Pair do q != p -> pl[q][l].cs = CI end
  end end;

invariant "every copy holds the last written value"
  forall l: Line do forall p: Pair do
    pl[p][l].cs != CI -> pl[p][l].val
  end end;

invariant "directory tracks every copy"
  forall l: Line do forall p: Pair do
    pl[p][l].cs != CI ->
      ((way.valid & way.line = l & way.pres[p]) |
       (vb.valid & vb.line = l & vb.pres[p]) |
       pend[l].kind = P_GRANT |
       (pend[l].kind = P_BACKINV & pend[l].vec[p]))
  end end;

invariant "a line is in one place"
  forall l: Line do
    !(way.valid & way.line = l & vb.valid & vb.line = l) &
    (pend[l].kind = P_BACKINV -> !Found(l))
  end;

invariant "pending table within its size"
  OpenCount() <= TABLE_SIZE;

cover "spill waits for a victim-buffer entry with an open grant"
  exists p: Pair do exists l: Line do
    req[p][l] & pend[l].kind = P_NONE & !Found(l) &
    (pl[p][l].tx = T_RS | pl[p][l].tx = T_RU | pl[p][l].tx = T_CU) &
    way.valid & way.st != DI & pend[way.line].kind = P_NONE &
    vb.valid & pend[vb.line].kind = P_GRANT
  end end;

cover "read shared and write back parked on one back-invalidation"
  exists p: Pair do exists q: Pair do exists l: Line do
    pend[l].kind = P_BACKINV & req[p][l] & pl[p][l].tx = T_RS &
    req[q][l] & pl[q][l].tx = T_WB & !pend[l].vec[q]
  end end end;

cover "back-invalidation while another line is granted"
  exists l: Line do exists m: Line do
    pend[l].kind = P_BACKINV & pend[m].kind = P_GRANT
  end end;

liveness "every request completes"
  forall p: Pair do forall l: Line do pl[p][l].tx = T_NONE end end;
