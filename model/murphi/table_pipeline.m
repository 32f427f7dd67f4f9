-- ============================================================
-- table_pipeline.m    Timing table and shadow pipeline, by cycle
-- ============================================================

-- ------------------------------------------------------------
-- Sizes and scaled timing parameters
-- ------------------------------------------------------------

-- Two device clocks per core cycle stand for eight, so a BL16 burst (2)
-- fills one cycle and a BL32 burst (4) two, as in the engine.

const
  CYCLE      : 2;
  STAMP_MAX  : 1;

  T_RCD      : 2;
  T_RP       : 2;
  T_RPAB     : 3;
  T_RAS      : 3;
  T_RRD      : 3;
  T_FAW      : 8;
  T_CCD      : 0;
  T_RTW      : 1;
  T_WTR      : 0;
  T_RTP      : 0;
  T_WR       : 1;
  T_RFCAB    : 4;
  T_RFCPB    : 3;
  T_PBR2PBR  : 2;
  BT16       : 2;
  BT32       : 4;

  -- longest rule distance, and the entry range that it needs
  SPAN       : 8;
  ENTRY_MAX  : STAMP_MAX + SPAN - CYCLE;

  -- reference clock, moved back by REBASE whenever it reaches NOW_LIMIT,
  -- late enough that every remembered time stays positive
  REBASE     : 2;
  NOW_LIMIT  : SPAN + REBASE;
  TIME_MAX   : NOW_LIMIT + SPAN;

type
  bank_t     : scalarset(2);
  half_t     : 0..1;
  stamp_t    : 0..STAMP_MAX;
  remaining_t: 0..ENTRY_MAX;
  time_t     : 0..TIME_MAX;
  data_t     : 0..1;
  rule_t     : 0..19;
  command_t  : enum { ACT, RD, WR, MWR, PRE, PREA, REFPB, REFAB };
  kind_t     : enum { K_ACT, K_RD, K_WR, K_PRE, K_REFPB };
  length_t   : enum { BL16, BL32 };

  -- command as sampled, with its write data and the reference outcome
  request_t : record
    command      : command_t;
    bank         : bank_t;
    stamp        : stamp_t;
    length       : length_t;
    burst        : half_t;
    data         : array [half_t] of data_t;
    expect_legal : boolean;
    expect_code  : rule_t;
    expect_valid : array [half_t] of boolean;
    expect_data  : array [half_t] of data_t;
  end;

  entry_t : record
    remaining : remaining_t;
    code      : rule_t;
  end;

  -- loop stage output, as registered for the verdict stage
  captured_t : record
    entry      : remaining_t;
    code       : rule_t;
    state_rule : rule_t;
  end;

  -- a command on its way to the shadow
  slot_t : record
    busy    : boolean;
    request : request_t;
  end;

  burst_state_t : record
    valid : boolean;
    data  : data_t;
  end;

  -- times of the latest commands of each class, undefined once no rule
  -- can reach from them
  history_t : record
    act   : time_t;
    pre   : time_t;
    prea  : time_t;
    rd    : array [length_t] of time_t;
    wr    : array [length_t] of time_t;
    refpb : time_t;
  end;

var
  -- pipeline
  table      : array [bank_t] of array [kind_t] of entry_t;
  refab_entry: entry_t;
  window     : array [1..3] of remaining_t;
  open       : array [bank_t] of boolean;
  judged     : slot_t;
  waiting    : slot_t;
  second     : slot_t;
  shadow     : array [bank_t] of array [half_t] of burst_state_t;

  -- reference
  now        : time_t;
  history    : array [bank_t] of history_t;
  refab      : time_t;
  acts       : array [1..4] of time_t;
  ref_open   : array [bank_t] of boolean;
  ref_shadow : array [bank_t] of array [half_t] of burst_state_t;

-- ------------------------------------------------------------
-- Common functions
-- ------------------------------------------------------------

function Burst(length : length_t) : time_t;
begin
  if length = BL16 then
    return BT16;
  end;
  return BT32;
end;

function IsColumn(c : command_t) : boolean;
begin
  return c = RD | c = WR | c = MWR;
end;

function Kind(c : command_t) : kind_t;
begin
  switch c
  case RD:         return K_RD;
  case WR, MWR:    return K_WR;
  case PRE, PREA:  return K_PRE;
  case REFPB:      return K_REFPB;
  endswitch;
  return K_ACT;
end;

-- bursts of a column command in access order
function Touched(r : request_t; access : half_t) : half_t;
begin
  if access = 0 then
    return r.burst;
  end;
  return 1 - r.burst;
end;

-- Data that has settled in both the shadow and the reference is left
-- undefined, so a written value only has to differ from the one before it.
function Fresh(b : burst_state_t) : data_t;
begin
  if b.valid then
    if !isundefined(b.data) then
      return 1 - b.data;
    end;
  end;
  return 0;
end;

function Same(var found : data_t; var expected : data_t) : boolean;
begin
  if isundefined(found) | isundefined(expected) then
    return isundefined(found) & isundefined(expected);
  end;
  return found = expected;
end;

-- ------------------------------------------------------------
-- Reference: rules over absolute times of earlier commands
-- ------------------------------------------------------------

-- The binding rule of one entry is the one that ends latest. On a tie the
-- rule written first is kept, and a command writes its rules in increasing
-- code order.
procedure Bind(since : time_t; distance : time_t; setter : time_t; code : rule_t;
               var late : time_t; var first : time_t; var binding : rule_t);
begin
  if !isundefined(since) then
    if since + distance > late then
      late := since + distance;
      first := setter;
      binding := code;
    elsif since + distance = late then
      if setter < first | (setter = first & code < binding) then
        first := setter;
        binding := code;
      end;
    end;
  end;
end;

procedure Closed(b : bank_t; var late : time_t; var first : time_t; var binding : rule_t);
begin
  Bind(history[b].pre, T_RP, history[b].pre, 9, late, first, binding);
  Bind(history[b].prea, T_RPAB, history[b].prea, 9, late, first, binding);
  Bind(history[b].refpb, T_RFCPB, history[b].refpb, 17, late, first, binding);
  Bind(refab, T_RFCAB, refab, 18, late, first, binding);
end;

procedure Precharge(b : bank_t; var late : time_t; var first : time_t; var binding : rule_t);
begin
  Bind(history[b].act, T_RAS, history[b].act, 11, late, first, binding);
  for l : length_t do
    Bind(history[b].rd[l], Burst(l) + T_RTP, history[b].rd[l], 15, late, first, binding);
    Bind(history[b].wr[l], Burst(l) + T_WR, history[b].wr[l], 16, late, first, binding);
  end;
  Bind(history[b].refpb, T_RFCPB, history[b].refpb, 17, late, first, binding);
  Bind(refab, T_RFCAB, refab, 18, late, first, binding);
end;

-- PREA takes the latest of the banks that it closes, the lower code on a tie
procedure Merge(late : time_t; binding : rule_t; var worst : time_t; var code : rule_t);
begin
  if late > worst then
    worst := late;
    code := binding;
  elsif late = worst & late > 0 then
    if binding < code then
      code := binding;
    end;
  end;
end;

procedure Judge(var r : request_t);
var
  t       : time_t;
  state   : rule_t;
  late    : time_t;
  first   : time_t;
  binding : rule_t;
  worst   : time_t;
  code    : rule_t;
begin
  t := now + r.stamp;
  state := 0;
  late := 0;
  first := 0;
  binding := 0;
  worst := 0;
  code := 0;

  switch r.command
  case ACT:
    if ref_open[r.bank] then state := 2; end;
    for o : bank_t do
      if o != r.bank then
        Bind(history[o].act, T_RRD, history[o].act, 7, late, first, binding);
        Bind(history[o].refpb, T_RRD, history[o].refpb, 7, late, first, binding);
      end;
    end;
    Bind(acts[4], T_FAW, acts[1], 8, late, first, binding);
    Closed(r.bank, late, first, binding);
    worst := late;
    code := binding;

  case RD, WR, MWR:
    if !ref_open[r.bank] then state := 3; end;
    Bind(history[r.bank].act, T_RCD, history[r.bank].act, 10, late, first, binding);
    for o : bank_t do
      for l : length_t do
        if r.command = RD then
          Bind(history[o].rd[l], Burst(l) + T_CCD, history[o].rd[l], 12, late, first, binding);
          Bind(history[o].wr[l], Burst(l) + T_WTR, history[o].wr[l], 14, late, first, binding);
        else
          Bind(history[o].wr[l], Burst(l) + T_CCD, history[o].wr[l], 12, late, first, binding);
          Bind(history[o].rd[l], Burst(l) + T_RTW, history[o].rd[l], 13, late, first, binding);
        end;
      end;
    end;
    Bind(history[r.bank].refpb, T_RFCPB, history[r.bank].refpb, 17, late, first, binding);
    Bind(refab, T_RFCAB, refab, 18, late, first, binding);
    worst := late;
    code := binding;

  case PRE:
    if ref_open[r.bank] then
      Precharge(r.bank, late, first, binding);
    end;
    worst := late;
    code := binding;

  case PREA:
    for o : bank_t do
      if ref_open[o] then
        late := 0;
        Precharge(o, late, first, binding);
        Merge(late, binding, worst, code);
      end;
    end;

  case REFPB:
    if ref_open[r.bank] then state := 4; end;
    for o : bank_t do
      if o != r.bank then
        Bind(history[o].act, T_RRD, history[o].act, 7, late, first, binding);
      end;
    end;
    Bind(acts[4], T_FAW, acts[1], 8, late, first, binding);
    Closed(r.bank, late, first, binding);
    for o : bank_t do
      Bind(history[o].refpb, T_PBR2PBR, history[o].refpb, 19, late, first, binding);
    end;
    worst := late;
    code := binding;

  case REFAB:
    if exists o : bank_t do ref_open[o] endexists then state := 5; end;
    for o : bank_t do
      Closed(o, late, first, binding);
    end;
    worst := late;
    code := binding;
  endswitch;

  if state != 0 then
    r.expect_legal := false;
    r.expect_code := state;
  elsif worst > t then
    r.expect_legal := false;
    r.expect_code := code;
  else
    r.expect_legal := true;
  end;
end;

procedure Activated(t : time_t);
begin
  for i := 4 to 2 by -1 do
    if isundefined(acts[i - 1]) then
      undefine acts[i];
    else
      acts[i] := acts[i - 1];
    end;
  end;
  acts[1] := t;
end;

procedure Remember(r : request_t);
var
  t : time_t;
begin
  t := now + r.stamp;
  switch r.command
  case ACT:
    history[r.bank].act := t;
    Activated(t);
    ref_open[r.bank] := true;
  case RD:
    history[r.bank].rd[r.length] := t;
  case WR, MWR:
    history[r.bank].wr[r.length] := t;
  case PRE:
    if ref_open[r.bank] then
      history[r.bank].pre := t;
      ref_open[r.bank] := false;
    end;
  case PREA:
    for o : bank_t do
      if ref_open[o] then
        history[o].prea := t;
        ref_open[o] := false;
      end;
    end;
  case REFPB:
    history[r.bank].refpb := t;
    Activated(t);
  case REFAB:
    refab := t;
  endswitch;
end;

-- Reads and writes take effect in the order sampled, both halves of a BL32
-- burst at once.
procedure Shadow(var r : request_t);
var
  bursts : half_t;
  x      : half_t;
begin
  if r.command = ACT then
    for h : half_t do
      ref_shadow[r.bank][h].valid := false;
      undefine ref_shadow[r.bank][h].data;
    end;
  elsif IsColumn(r.command) & r.expect_legal then
    bursts := (r.length = BL32) ? 1 : 0;
    for a := 0 to bursts do
      x := Touched(r, a);
      switch r.command
      case RD:
        r.expect_valid[a] := ref_shadow[r.bank][x].valid;
        if ref_shadow[r.bank][x].valid & !isundefined(ref_shadow[r.bank][x].data) then
          r.expect_data[a] := ref_shadow[r.bank][x].data;
        end;
      case WR:
        r.data[a] := Fresh(ref_shadow[r.bank][x]);
        ref_shadow[r.bank][x].valid := true;
        ref_shadow[r.bank][x].data := r.data[a];
      case MWR:
        r.expect_valid[a] := ref_shadow[r.bank][x].valid;
        if ref_shadow[r.bank][x].valid then
          r.data[a] := Fresh(ref_shadow[r.bank][x]);
          ref_shadow[r.bank][x].data := r.data[a];
        end;
      endswitch;
    end;
  end;
end;

-- The clock advances by one cycle. Times that no rule reaches any more are
-- forgotten, which changes no verdict.
procedure Forget(var since : time_t; distance : time_t);
begin
  if !isundefined(since) then
    if since + distance <= now then
      undefine since;
    elsif now >= NOW_LIMIT then
      since := since - REBASE;
    end;
  end;
end;

-- Each time is kept for the longest distance read from it (t_ras for ACT,
-- t_rtw and t_wr beyond the burst, t_rfcpb for REFPB). Both t_ras and
-- t_rfcpb must stay at or above t_rrd.
procedure Tick();
begin
  now := now + CYCLE;
  for b : bank_t do
    Forget(history[b].act, T_RAS);
    Forget(history[b].pre, T_RP);
    Forget(history[b].prea, T_RPAB);
    for l : length_t do
      Forget(history[b].rd[l], Burst(l) + T_RTW);
      Forget(history[b].wr[l], Burst(l) + T_WR);
    end;
    Forget(history[b].refpb, T_RFCPB);
  end;
  Forget(refab, T_RFCAB);
  for i : 1..4 do
    Forget(acts[i], T_FAW);
  end;
  if now >= NOW_LIMIT then
    now := now - REBASE;
  end;
end;

-- ------------------------------------------------------------
-- Pipeline stage 1: table loop
-- ------------------------------------------------------------

-- Entries hold device clocks remaining from the start of the cycle in which
-- they are read. The loop reads them for the check, moves them to the next
-- cycle start, stopping at zero, and raises them from the command's stamp.

function Reduce(reach : time_t) : remaining_t;
begin
  if reach > CYCLE then
    return reach - CYCLE;
  end;
  return 0;
end;

procedure Raise(var e : entry_t; reach : time_t; code : rule_t);
begin
  if Reduce(reach) > e.remaining then
    e.remaining := Reduce(reach);
    e.code := code;
  end;
end;

procedure Pick(e : entry_t; var latest : remaining_t; var code : rule_t);
begin
  if e.remaining > latest then
    latest := e.remaining;
    code := e.code;
  elsif e.remaining = latest & e.remaining > 0 then
    if e.code < code then
      code := e.code;
    end;
  end;
end;

procedure Age();
begin
  for b : bank_t do
    for k : kind_t do
      if table[b][k].remaining > CYCLE then
        table[b][k].remaining := table[b][k].remaining - CYCLE;
      elsif table[b][k].remaining > 0 then
        table[b][k].remaining := 0;
        undefine table[b][k].code;
      end;
    end;
  end;
  if refab_entry.remaining > CYCLE then
    refab_entry.remaining := refab_entry.remaining - CYCLE;
  elsif refab_entry.remaining > 0 then
    refab_entry.remaining := 0;
    undefine refab_entry.code;
  end;
  for i : 1..3 do
    if window[i] > 0 then
      window[i] := Reduce(window[i]);
    end;
  end;
end;

procedure Close(b : bank_t; reach : time_t);
begin
  Raise(table[b][K_ACT], reach, 9);
  Raise(table[b][K_REFPB], reach, 9);
  Raise(refab_entry, reach, 9);
  open[b] := false;
end;

-- An activation, ACT or REFPB, holds the next activation of another bank by
-- t_rrd, except a REFPB after a REFPB, and every bank by the window.
procedure Activate(b : bank_t; s : stamp_t; faw : remaining_t; refresh : boolean);
begin
  for o : bank_t do
    if o != b then
      Raise(table[o][K_ACT], s + T_RRD, 7);
      if !refresh then
        Raise(table[o][K_REFPB], s + T_RRD, 7);
      end;
    end;
  end;
  for o : bank_t do
    Raise(table[o][K_ACT], faw, 8);
    Raise(table[o][K_REFPB], faw, 8);
  end;
  window[1] := window[2];
  window[2] := window[3];
  window[3] := Reduce(s + T_FAW);
end;

procedure Loop(var r : request_t; var captured : captured_t);
var
  s      : stamp_t;
  latest : remaining_t;
  code   : rule_t;
  faw    : remaining_t;
begin
  s := r.stamp;

  -- read before the own update
  captured.state_rule := 0;
  latest := 0;
  code := 0;
  switch r.command
  case ACT:
    if open[r.bank] then captured.state_rule := 2; end;
    Pick(table[r.bank][K_ACT], latest, code);
  case RD, WR, MWR:
    if !open[r.bank] then captured.state_rule := 3; end;
    Pick(table[r.bank][Kind(r.command)], latest, code);
  case PRE:
    if open[r.bank] then
      Pick(table[r.bank][K_PRE], latest, code);
    end;
  case PREA:
    for o : bank_t do
      if open[o] then
        Pick(table[o][K_PRE], latest, code);
      end;
    end;
  case REFPB:
    if open[r.bank] then captured.state_rule := 4; end;
    Pick(table[r.bank][K_REFPB], latest, code);
  case REFAB:
    if exists o : bank_t do open[o] endexists then captured.state_rule := 5; end;
    Pick(refab_entry, latest, code);
  endswitch;
  captured.entry := latest;
  if latest > 0 then
    captured.code := code;
  end;

  -- keep-the-later update
  faw := window[1];
  Age();

  switch r.command
  case ACT:
    Activate(r.bank, s, faw, false);
    Raise(table[r.bank][K_RD], s + T_RCD, 10);
    Raise(table[r.bank][K_WR], s + T_RCD, 10);
    Raise(table[r.bank][K_PRE], s + T_RAS, 11);
    open[r.bank] := true;
  case RD:
    for o : bank_t do
      Raise(table[o][K_RD], s + Burst(r.length) + T_CCD, 12);
      Raise(table[o][K_WR], s + Burst(r.length) + T_RTW, 13);
    end;
    Raise(table[r.bank][K_PRE], s + Burst(r.length) + T_RTP, 15);
  case WR, MWR:
    for o : bank_t do
      Raise(table[o][K_WR], s + Burst(r.length) + T_CCD, 12);
      Raise(table[o][K_RD], s + Burst(r.length) + T_WTR, 14);
    end;
    Raise(table[r.bank][K_PRE], s + Burst(r.length) + T_WR, 16);
  case PRE:
    if open[r.bank] then
      Close(r.bank, s + T_RP);
    end;
  case PREA:
    for o : bank_t do
      if open[o] then
        Close(o, s + T_RPAB);
      end;
    end;
  case REFPB:
    Activate(r.bank, s, faw, true);
    for k : kind_t do
      Raise(table[r.bank][k], s + T_RFCPB, 17);
    end;
    Raise(refab_entry, s + T_RFCPB, 17);
    for o : bank_t do
      Raise(table[o][K_REFPB], s + T_PBR2PBR, 19);
    end;
  case REFAB:
    for o : bank_t do
      for k : kind_t do
        Raise(table[o][k], s + T_RFCAB, 18);
      end;
    end;
    Raise(refab_entry, s + T_RFCAB, 18);
  endswitch;
end;

-- ------------------------------------------------------------
-- Pipeline stage 2: verdict
-- ------------------------------------------------------------

-- The verdict stage reads only what the loop registered and never feeds the
-- loop, so it is evaluated in the same step. Only an ACT and a legal column
-- command go on to the shadow, two cycles behind the loop.
procedure Verdict(var r : request_t; var captured : captured_t);
var
  legal : boolean;
  code  : rule_t;
begin
  if captured.state_rule != 0 then
    legal := false;
    code := captured.state_rule;
  elsif r.stamp < captured.entry then
    legal := false;
    code := captured.code;
  else
    legal := true;
  end;

  if legal != r.expect_legal then
    error "verdict differs from the reference";
  end;
  if !legal then
    if code != r.expect_code then
      error "reported rule differs from the reference";
    end;
  end;

  undefine judged;
  judged.busy := false;
  if r.command = ACT | (legal & IsColumn(r.command)) then
    judged.busy := true;
    judged.request := r;
    undefine judged.request.stamp;
    undefine judged.request.expect_legal;
    undefine judged.request.expect_code;
  end;
end;

-- ------------------------------------------------------------
-- Pipeline stage 3: shadow access
-- ------------------------------------------------------------

-- A read must find the valid bit and data that the reference saw when the
-- read was sampled, and a masked write the valid bit.
procedure Touch(var r : request_t; a : half_t);
var
  x : half_t;
begin
  x := Touched(r, a);
  switch r.command
  case RD:
    if shadow[r.bank][x].valid != r.expect_valid[a] then
      error "read sees another valid bit than the reference";
    end;
    if r.expect_valid[a] then
      if !Same(shadow[r.bank][x].data, r.expect_data[a]) then
        error "read sees other data than the reference";
      end;
    end;
  case WR:
    shadow[r.bank][x].valid := true;
    shadow[r.bank][x].data := r.data[a];
  case MWR:
    if shadow[r.bank][x].valid != r.expect_valid[a] then
      error "masked write sees another valid bit than the reference";
    end;
    if r.expect_valid[a] then
      shadow[r.bank][x].data := r.data[a];
    end;
  endswitch;
end;

procedure Access();
var
  older : boolean;
begin
  -- second half of the BL32 command one cycle older
  older := second.busy;
  if second.busy then
    Touch(second.request, 1);
  end;
  undefine second;
  second.busy := false;

  if waiting.busy then
    if IsColumn(waiting.request.command) then
      if older then
        error "two shadow accesses in one cycle";
      end;
      Touch(waiting.request, 0);
      if waiting.request.length = BL32 then
        second.busy := true;
        second.request := waiting.request;
      end;
    end;

    -- an ACT, legal or not, clears its bank after the older second half
    if waiting.request.command = ACT then
      for h : half_t do
        shadow[waiting.request.bank][h].valid := false;
        undefine shadow[waiting.request.bank][h].data;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------
-- Settled data
-- ------------------------------------------------------------

function Covers(var r : request_t; b : bank_t; x : half_t) : boolean;
begin
  if r.bank != b then
    return false;
  end;
  return r.length = BL32 | r.burst = x;
end;

-- a legal column command that has still to reach the burst
function Pending(b : bank_t; x : half_t) : boolean;
begin
  if judged.busy then
    if IsColumn(judged.request.command) then
      if Covers(judged.request, b, x) then return true; end;
    end;
  end;
  if waiting.busy then
    if IsColumn(waiting.request.command) then
      if Covers(waiting.request, b, x) then return true; end;
    end;
  end;
  if second.busy then
    if second.request.bank = b & Touched(second.request, 1) = x then return true; end;
  end;
  return false;
end;

procedure Settle();
begin
  for b : bank_t do
    for x : half_t do
      if shadow[b][x].valid & ref_shadow[b][x].valid & !Pending(b, x) then
        if Same(shadow[b][x].data, ref_shadow[b][x].data) then
          undefine shadow[b][x].data;
          undefine ref_shadow[b][x].data;
        end;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------
-- Core clock edge
-- ------------------------------------------------------------

-- every column command in the cycle after a BL32 one is flagged
function AfterBurst32() : boolean;
begin
  for o : bank_t do
    if !isundefined(history[o].rd[BL32]) then
      if history[o].rd[BL32] + CYCLE >= now then return true; end;
    end;
    if !isundefined(history[o].wr[BL32]) then
      if history[o].wr[BL32] + CYCLE >= now then return true; end;
    end;
  end;
  return false;
end;

procedure Step(var r : request_t);
var
  captured : captured_t;
begin
  Access();
  waiting := judged;

  Judge(r);
  if IsColumn(r.command) & r.expect_legal then
    if AfterBurst32() then
      error "column command legal in the cycle after a BL32 burst";
    end;
  end;
  Shadow(r);
  Remember(r);

  Loop(r, captured);
  Verdict(r, captured);
  Tick();
  Settle();
end;

procedure Idle();
begin
  Access();
  waiting := judged;
  undefine judged;
  judged.busy := false;
  Age();
  Tick();
  Settle();
end;

-- ------------------------------------------------------------
-- Start
-- ------------------------------------------------------------

startstate "reset"
begin
  undefine history;
  undefine refab;
  undefine acts;
  for b : bank_t do
    for k : kind_t do
      table[b][k].remaining := 0;
      undefine table[b][k].code;
    end;
    open[b] := false;
    ref_open[b] := false;
    for h : half_t do
      shadow[b][h].valid := false;
      undefine shadow[b][h].data;
      ref_shadow[b][h].valid := false;
      undefine ref_shadow[b][h].data;
    end;
  end;
  refab_entry.remaining := 0;
  undefine refab_entry.code;
  for i : 1..3 do
    window[i] := 0;
  end;
  undefine waiting;
  waiting.busy := false;
  undefine judged;
  judged.busy := false;
  undefine second;
  second.busy := false;
  now := 0;
end;

-- ------------------------------------------------------------
-- Pattern generator, one command or none per core cycle
-- ------------------------------------------------------------

rule "no command"
  true
==>
begin
  Idle();
end;

ruleset c : command_t; b : bank_t; s : stamp_t do
  rule "bank command"
    c = ACT | c = PRE | c = REFPB
  ==>
  var
    r : request_t;
  begin
    undefine r;
    r.command := c;
    r.bank := b;
    r.stamp := s;
    Step(r);
  end;
end;

ruleset c : command_t; s : stamp_t do
  rule "channel command"
    c = PREA | c = REFAB
  ==>
  var
    r : request_t;
  begin
    undefine r;
    r.command := c;
    r.stamp := s;
    Step(r);
  end;
end;

-- A BL16 command goes to burst 0. A BL32 write starts at burst 0, and a BL32
-- read starts at either burst, so burst 1 is reached through BL32 only. A
-- masked write is BL16 only, to keep the run under five minutes.
ruleset c : command_t; b : bank_t; s : stamp_t; l : length_t; x : half_t do
  rule "column command"
    IsColumn(c) & (x = 0 | (c = RD & l = BL32)) & (c != MWR | l = BL16)
  ==>
  var
    r : request_t;
  begin
    undefine r;
    r.command := c;
    r.bank := b;
    r.stamp := s;
    r.length := l;
    r.burst := x;
    Step(r);
  end;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "pipeline and reference agree on the bank state"
  forall b : bank_t do open[b] = ref_open[b] endforall;

