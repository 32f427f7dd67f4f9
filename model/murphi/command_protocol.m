-- ============================================================
-- command_protocol.m    Command rules against the timing checker
-- ============================================================

-- ------------------------------------------------------------
-- Sizes and scaled timing parameters
-- ------------------------------------------------------------

-- Times are in device clocks. A burst time of 2 stands for BL16 (8 clocks)
-- and 4 for BL32 (16 clocks).

const
  BANK_COUNT : 2;

  T_RCD      : 2;
  T_RP       : 2;
  T_RPAB     : 3;
  T_RAS      : 3;
  T_RRD      : 2;
  T_FAW      : 7;
  T_CCD      : 0;
  T_RTW      : 1;
  T_WTR      : 1;
  T_RTP      : 0;
  T_WR       : 1;
  T_RFCAB    : 4;
  T_RFCPB    : 3;
  T_PBR2PBR  : 2;
  BT16       : 2;
  BT32       : 4;

  -- longest distance of any rule, and the age beyond which no rule looks back
  SPAN       : 7;

type
  bank_t     : scalarset(BANK_COUNT);
  clocks_t   : 0..SPAN;
  rule_t     : 0..19;
  command_t  : enum { ACT, RD, WR, MWR, PRE, PREA, REFPB, REFAB, BADCODE };
  kind_t     : enum { K_ACT, K_RD, K_WR, K_PRE, K_REFPB };
  length_t   : enum { BL16, BL32 };
  stage_t    : enum { BUS_IDLE, BUS_ISSUED, BUS_CHECKED };
  rule_set_t : array [rule_t] of boolean;

  -- one command on its way from the pattern generator to the device
  message_t : record
    stage   : stage_t;
    command : command_t;
    bank    : bank_t;
    length  : length_t;
    aligned : boolean;
    flagged : boolean;
    code    : rule_t;
  end;

  -- checker entry, its rule undefined while nothing is pending
  entry_t : record
    remaining : clocks_t;
    code      : rule_t;
  end;

  -- device view of one bank, ages in clocks since each kind of command
  device_bank_t : record
    open        : boolean;
    since_act   : clocks_t;
    since_pre   : clocks_t;
    since_prea  : clocks_t;
    since_rd    : array [length_t] of clocks_t;
    since_wr    : array [length_t] of clocks_t;
    since_refpb : clocks_t;
  end;

var
  bus         : message_t;
  issued      : boolean;

  -- checker
  table       : array [bank_t] of array [kind_t] of entry_t;
  refab_entry : entry_t;
  window      : array [1..3] of clocks_t;
  open        : array [bank_t] of boolean;

  -- device
  device         : array [bank_t] of device_bank_t;
  since_refab    : clocks_t;
  activation_age : array [1..4] of clocks_t;

-- ------------------------------------------------------------
-- Common functions
-- ------------------------------------------------------------

function Burst(length : length_t) : clocks_t;
begin
  if length = BL16 then
    return BT16;
  end;
  return BT32;
end;

function Older(age : clocks_t; limit : clocks_t) : clocks_t;
begin
  if age < limit then
    return age + 1;
  end;
  return limit;
end;

function Sooner(remaining : clocks_t) : clocks_t;
begin
  if remaining > 0 then
    return remaining - 1;
  end;
  return 0;
end;

-- ------------------------------------------------------------
-- Checker: entries of earliest legal time
-- ------------------------------------------------------------

-- A command applies its rules in increasing code order, and an entry takes a
-- new rule only when the new time is strictly later, so the lower code wins
-- a tie.
procedure Raise(var e : entry_t; distance : clocks_t; code : rule_t);
begin
  if distance > e.remaining then
    e.remaining := distance;
    e.code := code;
  end;
end;

procedure Flag(var flagged : boolean; var reported : rule_t; code : rule_t);
begin
  if !flagged then
    flagged := true;
    reported := code;
  end;
end;

-- PREA reads the entry of every bank that it closes and reports the latest,
-- the lower code on a tie. The RTL takes the lowest early bank instead, which
-- a model with symmetric banks cannot express; the device accepts either.
procedure Latest(e : entry_t; var latest : clocks_t; var reported : rule_t);
begin
  if e.remaining > latest then
    latest := e.remaining;
    reported := e.code;
  elsif e.remaining = latest & e.remaining > 0 then
    if e.code < reported then
      reported := e.code;
    end;
  end;
end;

-- An activation, ACT or REFPB, holds the next activation of another bank by
-- t_rrd, except a REFPB after a REFPB, and every bank by the window.
procedure Activate(b : bank_t; refresh : boolean);
begin
  for o : bank_t do
    if o != b then
      Raise(table[o][K_ACT], T_RRD, 7);
      if !refresh then
        Raise(table[o][K_REFPB], T_RRD, 7);
      end;
    end;
  end;
  if window[1] > 0 then
    for o : bank_t do
      Raise(table[o][K_ACT], window[1], 8);
      Raise(table[o][K_REFPB], window[1], 8);
    end;
  end;
  window[1] := window[2];
  window[2] := window[3];
  window[3] := T_FAW;
end;

procedure Close(b : bank_t; distance : clocks_t);
begin
  Raise(table[b][K_ACT], distance, 9);
  Raise(table[b][K_REFPB], distance, 9);
  Raise(refab_entry, distance, 9);
  open[b] := false;
end;

procedure Check();
var
  flagged  : boolean;
  reported : rule_t;
  latest   : clocks_t;
  column   : kind_t;
begin
  flagged := false;
  reported := 0;
  latest := 0;

  switch bus.command

  case ACT:
    if open[bus.bank] then
      Flag(flagged, reported, 2);
    elsif table[bus.bank][K_ACT].remaining > 0 then
      Flag(flagged, reported, table[bus.bank][K_ACT].code);
    end;
    Activate(bus.bank, false);
    Raise(table[bus.bank][K_RD], T_RCD, 10);
    Raise(table[bus.bank][K_WR], T_RCD, 10);
    Raise(table[bus.bank][K_PRE], T_RAS, 11);
    open[bus.bank] := true;

  case RD, WR, MWR:
    column := (bus.command = RD) ? K_RD : K_WR;
    if !open[bus.bank] then
      Flag(flagged, reported, 3);
    elsif !bus.aligned then
      Flag(flagged, reported, 6);
    elsif table[bus.bank][column].remaining > 0 then
      Flag(flagged, reported, table[bus.bank][column].code);
    end;
    for o : bank_t do
      if bus.command = RD then
        Raise(table[o][K_RD], Burst(bus.length) + T_CCD, 12);
        Raise(table[o][K_WR], Burst(bus.length) + T_RTW, 13);
      else
        Raise(table[o][K_WR], Burst(bus.length) + T_CCD, 12);
        Raise(table[o][K_RD], Burst(bus.length) + T_WTR, 14);
      end;
    end;
    if bus.command = RD then
      Raise(table[bus.bank][K_PRE], Burst(bus.length) + T_RTP, 15);
    else
      Raise(table[bus.bank][K_PRE], Burst(bus.length) + T_WR, 16);
    end;

  -- a precharge of a closed bank is no operation
  case PRE:
    if open[bus.bank] then
      if table[bus.bank][K_PRE].remaining > 0 then
        Flag(flagged, reported, table[bus.bank][K_PRE].code);
      end;
      Close(bus.bank, T_RP);
    end;

  case PREA:
    for o : bank_t do
      if open[o] then
        Latest(table[o][K_PRE], latest, reported);
      end;
    end;
    flagged := latest > 0;
    for o : bank_t do
      if open[o] then
        Close(o, T_RPAB);
      end;
    end;

  case REFPB:
    if open[bus.bank] then
      Flag(flagged, reported, 4);
    elsif table[bus.bank][K_REFPB].remaining > 0 then
      Flag(flagged, reported, table[bus.bank][K_REFPB].code);
    end;
    Activate(bus.bank, true);
    for k : kind_t do
      Raise(table[bus.bank][k], T_RFCPB, 17);
    end;
    Raise(refab_entry, T_RFCPB, 17);
    for o : bank_t do
      Raise(table[o][K_REFPB], T_PBR2PBR, 19);
    end;

  -- one entry serves REFAB for the whole channel
  case REFAB:
    if exists o : bank_t do open[o] endexists then
      Flag(flagged, reported, 5);
    elsif refab_entry.remaining > 0 then
      Flag(flagged, reported, refab_entry.code);
    end;
    for o : bank_t do
      for k : kind_t do
        Raise(table[o][k], T_RFCAB, 18);
      end;
    end;
    Raise(refab_entry, T_RFCAB, 18);

  case BADCODE:
    Flag(flagged, reported, 1);

  endswitch;

  bus.flagged := flagged;
  if flagged then
    bus.code := reported;
  end;
end;

-- ------------------------------------------------------------
-- Device: the rules as pairwise distances over the whole history
-- ------------------------------------------------------------

-- Every earlier command counts, legal or not. A rule is broken when the age
-- of its earlier command is below its distance, and it binds when no other
-- broken rule ends later.
procedure Need(age : clocks_t; distance : clocks_t; code : rule_t;
               var late : clocks_t; var binding : rule_set_t);
begin
  if age < distance then
    if distance - age > late then
      late := distance - age;
      for r : rule_t do
        binding[r] := false;
      end;
      binding[code] := true;
    elsif distance - age = late then
      binding[code] := true;
    end;
  end;
end;

procedure NeedPrecharge(b : bank_t; var late : clocks_t; var binding : rule_set_t);
begin
  Need(device[b].since_act, T_RAS, 11, late, binding);
  for l : length_t do
    Need(device[b].since_rd[l], Burst(l) + T_RTP, 15, late, binding);
    Need(device[b].since_wr[l], Burst(l) + T_WR, 16, late, binding);
  end;
  Need(device[b].since_refpb, T_RFCPB, 17, late, binding);
  Need(since_refab, T_RFCAB, 18, late, binding);
end;

procedure NeedRefresh(b : bank_t; var late : clocks_t; var binding : rule_set_t);
begin
  Need(device[b].since_pre, T_RP, 9, late, binding);
  Need(device[b].since_prea, T_RPAB, 9, late, binding);
  Need(device[b].since_refpb, T_RFCPB, 17, late, binding);
  Need(since_refab, T_RFCAB, 18, late, binding);
end;

procedure Judge(var state_rule : rule_t; var late : clocks_t; var binding : rule_set_t);
var
  bank_late    : clocks_t;
  bank_binding : rule_set_t;
begin
  state_rule := 0;
  late := 0;
  for r : rule_t do
    binding[r] := false;
  end;

  switch bus.command

  case ACT:
    if device[bus.bank].open then
      state_rule := 2;
    end;
    for o : bank_t do
      if o != bus.bank then
        Need(device[o].since_act, T_RRD, 7, late, binding);
        Need(device[o].since_refpb, T_RRD, 7, late, binding);
      end;
    end;
    Need(activation_age[4], T_FAW, 8, late, binding);
    Need(device[bus.bank].since_pre, T_RP, 9, late, binding);
    Need(device[bus.bank].since_prea, T_RPAB, 9, late, binding);
    Need(device[bus.bank].since_refpb, T_RFCPB, 17, late, binding);
    Need(since_refab, T_RFCAB, 18, late, binding);

  case RD, WR, MWR:
    if !device[bus.bank].open then
      state_rule := 3;
    elsif !bus.aligned then
      state_rule := 6;
    end;
    Need(device[bus.bank].since_act, T_RCD, 10, late, binding);
    for o : bank_t do
      for l : length_t do
        if bus.command = RD then
          Need(device[o].since_rd[l], Burst(l) + T_CCD, 12, late, binding);
          Need(device[o].since_wr[l], Burst(l) + T_WTR, 14, late, binding);
        else
          Need(device[o].since_wr[l], Burst(l) + T_CCD, 12, late, binding);
          Need(device[o].since_rd[l], Burst(l) + T_RTW, 13, late, binding);
        end;
      end;
    end;
    Need(device[bus.bank].since_refpb, T_RFCPB, 17, late, binding);
    Need(since_refab, T_RFCAB, 18, late, binding);

  case PRE:
    if device[bus.bank].open then
      NeedPrecharge(bus.bank, late, binding);
    end;

  -- a rule that binds on any closed bank may be reported
  case PREA:
    for o : bank_t do
      if device[o].open then
        bank_late := 0;
        for r : rule_t do
          bank_binding[r] := false;
        end;
        NeedPrecharge(o, bank_late, bank_binding);
        if bank_late > late then
          late := bank_late;
        end;
        for r : rule_t do
          binding[r] := binding[r] | bank_binding[r];
        end;
      end;
    end;

  case REFPB:
    if device[bus.bank].open then
      state_rule := 4;
    end;
    for o : bank_t do
      if o != bus.bank then
        Need(device[o].since_act, T_RRD, 7, late, binding);
      end;
    end;
    Need(activation_age[4], T_FAW, 8, late, binding);
    NeedRefresh(bus.bank, late, binding);
    for o : bank_t do
      Need(device[o].since_refpb, T_PBR2PBR, 19, late, binding);
    end;

  case REFAB:
    if exists o : bank_t do device[o].open endexists then
      state_rule := 5;
    end;
    for o : bank_t do
      NeedRefresh(o, late, binding);
    end;

  case BADCODE:
    state_rule := 1;

  endswitch;
end;

procedure Activated();
begin
  activation_age[4] := activation_age[3];
  activation_age[3] := activation_age[2];
  activation_age[2] := activation_age[1];
  activation_age[1] := 0;
end;

procedure Perform();
begin
  switch bus.command

  case ACT:
    device[bus.bank].open := true;
    device[bus.bank].since_act := 0;
    Activated();

  case RD:
    device[bus.bank].since_rd[bus.length] := 0;

  case WR, MWR:
    device[bus.bank].since_wr[bus.length] := 0;

  case PRE:
    if device[bus.bank].open then
      device[bus.bank].open := false;
      device[bus.bank].since_pre := 0;
    end;

  case PREA:
    for o : bank_t do
      if device[o].open then
        device[o].open := false;
        device[o].since_prea := 0;
      end;
    end;

  case REFPB:
    device[bus.bank].since_refpb := 0;
    Activated();

  case REFAB:
    since_refab := 0;

  case BADCODE:

  endswitch;
end;

-- ------------------------------------------------------------
-- Start
-- ------------------------------------------------------------

startstate "reset"
begin
  undefine bus;
  bus.stage := BUS_IDLE;
  issued := false;

  for b : bank_t do
    for k : kind_t do
      table[b][k].remaining := 0;
      undefine table[b][k].code;
    end;
    open[b] := false;
  end;
  refab_entry.remaining := 0;
  undefine refab_entry.code;
  for i : 1..3 do
    window[i] := 0;
  end;

  for b : bank_t do
    device[b].open := false;
    device[b].since_act := SPAN;
    device[b].since_pre := SPAN;
    device[b].since_prea := SPAN;
    for l : length_t do
      device[b].since_rd[l] := SPAN;
      device[b].since_wr[l] := SPAN;
    end;
    device[b].since_refpb := SPAN;
  end;
  since_refab := SPAN;
  for i : 1..4 do
    activation_age[i] := SPAN;
  end;
end;

-- ------------------------------------------------------------
-- Pattern generator
-- ------------------------------------------------------------

ruleset b : bank_t; c : command_t do
  rule "issue a bank command"
    bus.stage = BUS_IDLE & !issued & (c = ACT | c = PRE | c = REFPB)
  ==>
  begin
    bus.stage := BUS_ISSUED;
    bus.command := c;
    bus.bank := b;
    issued := true;
  end;
end;

ruleset b : bank_t; c : command_t; l : length_t; aligned : boolean do
  rule "issue a column command"
    bus.stage = BUS_IDLE & !issued & (c = RD | c = WR | c = MWR)
  ==>
  begin
    bus.stage := BUS_ISSUED;
    bus.command := c;
    bus.bank := b;
    bus.length := l;
    bus.aligned := aligned;
    issued := true;
  end;
end;

ruleset c : command_t do
  rule "issue a channel command"
    bus.stage = BUS_IDLE & !issued & (c = PREA | c = REFAB | c = BADCODE)
  ==>
  begin
    bus.stage := BUS_ISSUED;
    bus.command := c;
    issued := true;
  end;
end;

-- ------------------------------------------------------------
-- Checker and device
-- ------------------------------------------------------------

rule "checker judges the command"
  bus.stage = BUS_ISSUED
==>
begin
  Check();
  bus.stage := BUS_CHECKED;
end;

rule "device receives the command and the verdict"
  bus.stage = BUS_CHECKED
==>
var
  state_rule : rule_t;
  late       : clocks_t;
  binding    : rule_set_t;
begin
  Judge(state_rule, late, binding);

  if state_rule = 0 & late = 0 then
    if bus.flagged then
      error "checker flagged a command that every rule allows";
    end;
  else
    if !bus.flagged then
      error "checker accepted a command that a rule forbids";
    end;
    if state_rule != 0 then
      if bus.code != state_rule then
        error "checker reported other than the lowest broken state rule";
      end;
    elsif !binding[bus.code] then
      error "checker reported a timing rule that does not bind";
    end;
  end;

  Perform();
  undefine bus;
  bus.stage := BUS_IDLE;
end;

-- ------------------------------------------------------------
-- Device clock
-- ------------------------------------------------------------

rule "device clock"
  bus.stage = BUS_IDLE
==>
begin
  for b : bank_t do
    for k : kind_t do
      table[b][k].remaining := Sooner(table[b][k].remaining);
      if table[b][k].remaining = 0 then
        undefine table[b][k].code;
      end;
    end;
  end;
  refab_entry.remaining := Sooner(refab_entry.remaining);
  if refab_entry.remaining = 0 then
    undefine refab_entry.code;
  end;
  for i : 1..3 do
    window[i] := Sooner(window[i]);
  end;

  -- Each age stops at the longest distance read from it (t_ras for ACT,
  -- t_rtw and t_wr beyond the burst, t_rfcpb for REFPB). Both t_ras and
  -- t_rfcpb must stay at or above t_rrd.
  for b : bank_t do
    device[b].since_act := Older(device[b].since_act, T_RAS);
    device[b].since_pre := Older(device[b].since_pre, T_RP);
    device[b].since_prea := Older(device[b].since_prea, T_RPAB);
    for l : length_t do
      device[b].since_rd[l] := Older(device[b].since_rd[l], Burst(l) + T_RTW);
      device[b].since_wr[l] := Older(device[b].since_wr[l], Burst(l) + T_WR);
    end;
    device[b].since_refpb := Older(device[b].since_refpb, T_RFCPB);
  end;
  since_refab := Older(since_refab, T_RFCAB);
  for i : 1..4 do
    activation_age[i] := Older(activation_age[i], T_FAW);
  end;

  issued := false;
end;

-- ------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------

invariant "checker and device agree on the bank state"
  bus.stage != BUS_IDLE | forall b : bank_t do open[b] = device[b].open endforall;

liveness "the channel can always fall quiet"
  bus.stage = BUS_IDLE & forall b : bank_t do !open[b] endforall;
