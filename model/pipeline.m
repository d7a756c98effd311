-- CONSTANTS

const
  LIMIT: 2;               -- open-order and position limit of every key
  DEPTH: 2;               -- THROTTLE_DEPTH of every session, with no refill
  MAX_MESSAGES: 3;

-- TYPES

type
  Trader: scalarset(2);
  Firm: scalarset(2);
  Group: scalarset(2);
  Session: scalarset(2);
  Count: 0..3;
  Tokens: 0..DEPTH;
  Layout: 0..4;
  Stage: 0..8;            -- edges since the token entered IN
  Lane: 0..4;             -- slots since the token entered IN
  Owner: -1..4;

  Kind: enum { NEW_ORDER, ORDER_CANCEL, REGISTER_WRITE, REGISTER_READ, KILL_WRITE };
  Target: enum { TRADER_ENTRY, POSITION_ENTRY, SESSION_ENTRY };
  Verdict: enum { ACCEPTED, KILL, THROTTLE, PURGE, OPEN_ORDERS, POSITION };

  GroupSet: array [Group] of boolean;
  GroupCount: array [Group] of Count;

  Token: record
    kind: Kind;
    session: Session;
    trader: Trader;
    firm: Firm;
    first: GroupSet;            -- legs checked in the first slot
    second: GroupSet;           -- legs checked in the second slot
    two_slots: boolean;
    throttled: boolean;         -- IS flag
    target: Target;             -- of a register access
    group: Group;               -- register target group
    value: Count;               -- write data, or expected read data
    global: boolean;
    set: boolean;

    read_session: Tokens;       -- DC to IS, then a register read's result
    session_next: Tokens;       -- IS to the session forward load

    rejected: boolean;
    reason: Verdict;
    trader_breach: boolean;
    group_breach: GroupSet;
    committed: boolean;
    owns_trader: boolean;
    owns_group: GroupSet;
    read_trader: Count;
    read_group: GroupCount;

    expected_throttled: boolean;
    expected: Verdict;          -- sequential reference
    expected_live: boolean;
    expected_trader: Count;
    expected_group: GroupCount;
  end;

  TraderForward: record
    valid: boolean;
    key: Trader;
    value: Count;
  end;

  PositionForward: record
    valid: boolean;
    key: Firm;
    value: Count;
  end;

  SessionForward: record
    valid: boolean;
    key: Session;
    value: Tokens;
  end;

  Forwards: record
    session: SessionForward;
    trader: TraderForward;
    position: array [Group] of PositionForward;
  end;

  Squash: record
    valid: boolean;
    source: Stage;
    trader_on: boolean;
    trader: Trader;
    firm: Firm;
    mask: GroupSet;
  end;

  Window: record
    valid: boolean;
    trader_on: boolean;
    trader: Trader;
    firm: Firm;
    mask: GroupSet;
  end;

-- STATE
-- Tokens sit in lanes by slot. After an even edge lane k holds stage 2k,
-- after an odd edge stage 2k + 1.

var
  started: boolean;
  even: boolean;                                -- next edge is a slot boundary
  slot_free: boolean;                           -- no second slot due at the next boundary
  pipe: array [Lane] of Token;
  forward: Forwards;
  squash: Squash;
  session_bank: array [Session] of Tokens;
  trader_bank: array [Trader] of Count;
  position_bank: array [Group] of array [Firm] of Count;
  kill_firm: array [Firm] of boolean;
  kill_all: boolean;

  reference_session: array [Session] of Tokens;
  reference_trader: array [Trader] of Count;
  reference_position: array [Group] of array [Firm] of Count;
  window: array [0..1] of Window;

  messages_left: 0..MAX_MESSAGES;
  writes_left: 0..1;
  reads_left: 0..1;
  kills_left: 0..2;
  resets_left: 0..1;

-- HELPERS

function IsMessage(var token: Token): boolean;
begin
  return token.kind = NEW_ORDER | token.kind = ORDER_CANCEL;
end;

function AccessesSession(var token: Token): boolean;
begin
  if IsMessage(token) then return true; end;
  if token.kind = REGISTER_WRITE | token.kind = REGISTER_READ then
    return token.target = SESSION_ENTRY;
  end;
  return false;
end;

function Uses(var token: Token; g: Group): boolean;
begin
  return token.first[g] | token.second[g];
end;

-- A new order saturates at 3, which only a breaching candidate reaches.
function Step(kind: Kind; value: Count): Count;
begin
  if kind = NEW_ORDER then
    if value = 3 then return 3; end;
    return value + 1;
  end;
  if value = 0 then return 0; end;
  return value - 1;
end;

function AnyBreach(var token: Token): boolean;
begin
  return token.trader_breach | exists g: Group do token.group_breach[g] end;
end;

function CommitStage(var token: Token): Stage;
begin
  if IsMessage(token) & token.two_slots then return 7; end;
  return 5;
end;

function TraderOwner(): Owner;
begin
  for k: Lane do
    if !isundefined(pipe[k].kind) then
      if pipe[k].owns_trader then return k; end;
    end;
  end;
  return -1;
end;

function PositionOwner(g: Group): Owner;
begin
  for k: Lane do
    if !isundefined(pipe[k].kind) then
      if pipe[k].owns_group[g] then return k; end;
    end;
  end;
  return -1;
end;

-- FORWARD MUX
-- A forward entry is taken only when its message has committed, or when it
-- is an earlier slot of the same message. Anything else is a stale forward.

function TraderInput(self: Lane; t: Trader; bank_value: Count): Count;
var owner: Owner;
begin
  if forward.trader.valid then
    if forward.trader.key = t then
      owner := TraderOwner();
      assert owner != -1 "forward entry without a pending write";
      if owner = self then return forward.trader.value; end;
      assert !isundefined(pipe[owner].committed) "forward from an undecided message";
      assert pipe[owner].committed "forward from an aborted message";
      return forward.trader.value;
    end;
  end;
  return bank_value;
end;

function PositionInput(self: Lane; g: Group; f: Firm; bank_value: Count): Count;
var owner: Owner;
begin
  if forward.position[g].valid then
    if forward.position[g].key = f then
      owner := PositionOwner(g);
      assert owner != -1 "forward entry without a pending write";
      if owner = self then return forward.position[g].value; end;
      assert !isundefined(pipe[owner].committed) "forward from an undecided message";
      assert pipe[owner].committed "forward from an aborted message";
      return forward.position[g].value;
    end;
  end;
  return bank_value;
end;

-- SQUASH MATCH

function SquashHits(var token: Token; old_stage: Stage): boolean;
begin
  if !squash.valid then return false; end;
  if !IsMessage(token) then return false; end;
  if old_stage >= squash.source then return false; end;
  if squash.trader_on then
    if squash.trader = token.trader then return true; end;
  end;
  return exists g: Group do
    squash.mask[g] & Uses(token, g) & squash.firm = token.firm
  end;
end;

function WindowHits(var w: Window; var token: Token): boolean;
begin
  if !w.valid then return false; end;
  if w.trader_on then
    if w.trader = token.trader then return true; end;
  end;
  return exists g: Group do
    w.mask[g] & Uses(token, g) & w.firm = token.firm
  end;
end;

-- SEQUENTIAL REFERENCE
-- Slots are taken in issue order. A message is checked against the state
-- left by every older committed message and by its own first slot. It is
-- purged when its first slot falls in the two slots after the last slot of
-- an older live message with a breach on a matching key.

procedure ReferenceLegs(var token: Token; legs: GroupSet; first_slot: boolean);
var base: Count;
begin
  if first_slot then
    token.expected_trader := Step(token.kind, reference_trader[token.trader]);
  end;
  for g: Group do
    if legs[g] then
      if !first_slot & token.first[g] then
        base := token.expected_group[g];
      else
        base := reference_position[g][token.firm];
      end;
      token.expected_group[g] := Step(token.kind, base);
    end;
  end;
end;

procedure ReferenceFinish(var token: Token; var breach_window: Window);
var trader_breach: boolean; group_breach: GroupSet; breach: boolean;
begin
  trader_breach := token.kind = NEW_ORDER & token.expected_trader > LIMIT;
  breach := trader_breach;
  for g: Group do
    group_breach[g] := token.kind = NEW_ORDER & Uses(token, g) & token.expected_group[g] > LIMIT;
    breach := breach | group_breach[g];
  end;
  if breach then
    breach_window.valid := true;
    breach_window.trader_on := trader_breach;
    if trader_breach then breach_window.trader := token.trader; end;
    breach_window.firm := token.firm;
    breach_window.mask := group_breach;
    if trader_breach then
      token.expected := OPEN_ORDERS;
    else
      token.expected := POSITION;
    end;
  else
    token.expected := ACCEPTED;
    reference_trader[token.trader] := token.expected_trader;
    for g: Group do
      if Uses(token, g) then
        reference_position[g][token.firm] := token.expected_group[g];
      end;
    end;
  end;
end;

-- Called after an even edge, when lane 1 is at IS and a two-slot message in
-- lane 2 issues its second slot.
procedure ReferenceSlot();
var breach_window: Window;
begin
  undefine breach_window;
  breach_window.valid := false;

  if !isundefined(pipe[1].kind) then
    switch pipe[1].kind
    case NEW_ORDER, ORDER_CANCEL:
      pipe[1].expected_throttled := reference_session[pipe[1].session] = 0;
      if !pipe[1].expected_throttled then
        reference_session[pipe[1].session] := reference_session[pipe[1].session] - 1;
      end;
      pipe[1].expected_live := false;
      if kill_all | kill_firm[pipe[1].firm] then
        pipe[1].expected := KILL;
      elsif pipe[1].expected_throttled then
        pipe[1].expected := THROTTLE;
      elsif WindowHits(window[0], pipe[1]) | WindowHits(window[1], pipe[1]) then
        pipe[1].expected := PURGE;
      else
        pipe[1].expected_live := true;
        ReferenceLegs(pipe[1], pipe[1].first, true);
        if !pipe[1].two_slots then
          ReferenceFinish(pipe[1], breach_window);
        end;
      end;
    case REGISTER_WRITE:
      switch pipe[1].target
      case TRADER_ENTRY:
        reference_trader[pipe[1].trader] := pipe[1].value;
      case POSITION_ENTRY:
        reference_position[pipe[1].group][pipe[1].firm] := pipe[1].value;
      case SESSION_ENTRY:
        reference_session[pipe[1].session] := pipe[1].value;
      end;
    case REGISTER_READ:
      switch pipe[1].target
      case TRADER_ENTRY:
        pipe[1].value := reference_trader[pipe[1].trader];
      case POSITION_ENTRY:
        pipe[1].value := reference_position[pipe[1].group][pipe[1].firm];
      case SESSION_ENTRY:
        pipe[1].value := reference_session[pipe[1].session];
      end;
    else
    end;
  elsif !isundefined(pipe[2].kind) then
    if IsMessage(pipe[2]) & pipe[2].two_slots & pipe[2].expected_live then
      ReferenceLegs(pipe[2], pipe[2].second, false);
      ReferenceFinish(pipe[2], breach_window);
    end;
  end;

  window[1] := window[0];
  window[0] := breach_window;
end;

-- CHECK STAGE

procedure TakeTrader(var forwards: Forwards; k: Lane; t: Trader; value: Count);
begin
  forwards.trader.valid := true;
  forwards.trader.key := t;
  forwards.trader.value := value;
  for j: Lane do
    if !isundefined(pipe[j].kind) & j != k then
      pipe[j].owns_trader := false;
    end;
  end;
  pipe[k].owns_trader := true;
end;

procedure TakePosition(var forwards: Forwards; k: Lane; g: Group; f: Firm; value: Count);
begin
  forwards.position[g].valid := true;
  forwards.position[g].key := f;
  forwards.position[g].value := value;
  for j: Lane do
    if !isundefined(pipe[j].kind) & j != k then
      pipe[j].owns_group[g] := false;
    end;
  end;
  pipe[k].owns_group[g] := true;
end;

procedure CheckSlot(var forwards: Forwards; k: Lane; legs: GroupSet; first_slot: boolean;
                    trader_input: Count; group_input: GroupCount);
var candidate: Count;
begin
  assert pipe[k].expected_live = !pipe[k].rejected "pipeline and reference disagree on liveness";
  if !pipe[k].rejected then
    if first_slot then
      candidate := Step(pipe[k].kind, trader_input);
      assert candidate = pipe[k].expected_trader "trader check saw a wrong entry";
      if pipe[k].kind = NEW_ORDER & candidate > LIMIT then
        pipe[k].trader_breach := true;
      end;
      TakeTrader(forwards, k, pipe[k].trader, candidate);
    end;
    for g: Group do
      if legs[g] then
        candidate := Step(pipe[k].kind, group_input[g]);
        assert candidate = pipe[k].expected_group[g] "position check saw a wrong entry";
        if pipe[k].kind = NEW_ORDER & candidate > LIMIT then
          pipe[k].group_breach[g] := true;
        end;
        TakePosition(forwards, k, g, pipe[k].firm, candidate);
      end;
    end;
  end;
  undefine pipe[k].read_trader;
  undefine pipe[k].read_group;
  if !first_slot | !pipe[k].two_slots then
    undefine pipe[k].expected_trader;
    undefine pipe[k].expected_group;
    undefine pipe[k].expected_live;
  end;
end;

-- FORWARD OWNERSHIP
-- A valid forward entry belongs to exactly one token whose write is pending.

procedure ForwardOwnership();
var owners: 0..5;
begin
  owners := 0;
  for k: Lane do
    if !isundefined(pipe[k].kind) then
      if pipe[k].owns_trader then
        owners := owners + 1;
        assert isundefined(pipe[k].committed) | pipe[k].committed "aborted token owns a forward entry";
      end;
    end;
  end;
  assert owners = (forward.trader.valid ? 1 : 0) "trader forward entry without one owner";
  for g: Group do
    owners := 0;
    for k: Lane do
      if !isundefined(pipe[k].kind) then
        if pipe[k].owns_group[g] then
          owners := owners + 1;
          assert isundefined(pipe[k].committed) | pipe[k].committed "aborted token owns a forward entry";
        end;
      end;
    end;
    assert owners = (forward.position[g].valid ? 1 : 0) "position forward entry without one owner";
  end;
end;

-- ONE CLOCK EDGE
-- Forward inputs are taken from the state before the edge. Forward entries
-- are cleared before they are loaded, so a CK load wins over the write or
-- abort of the previous owner at the same edge.

procedure ClearSession(var forwards: Forwards);
begin
  forwards.session.valid := false;
  undefine forwards.session.key;
  undefine forwards.session.value;
end;

procedure ClearTrader(var forwards: Forwards);
begin
  forwards.trader.valid := false;
  undefine forwards.trader.key;
  undefine forwards.trader.value;
end;

procedure ClearPosition(var forwards: Forwards; g: Group);
begin
  forwards.position[g].valid := false;
  undefine forwards.position[g].key;
  undefine forwards.position[g].value;
end;

procedure Edge(incoming: Token);
var
  a: Stage;
  forwards: Forwards;
  next_squash: Squash;
  trader_input: Count;
  group_input: GroupCount;
  trader_writes: array [Trader] of 0..2;
  position_writes: array [Group] of 0..2;
  position_reads: array [Group] of 0..2;
  trader_reads: 0..2;
  session_reads: 0..2;
  session_writes: 0..2;
  session_input: Tokens;
  verdict: Verdict;
  new_session_bank: array [Session] of Tokens;
  new_trader_bank: array [Trader] of Count;
  new_position_bank: array [Group] of array [Firm] of Count;
begin
  assert isundefined(pipe[4].kind) "token outlived its last stage";
  forwards := forward;
  undefine next_squash;
  next_squash.valid := false;
  trader_reads := 0;
  session_reads := 0;
  session_writes := 0;
  for t: Trader do trader_writes[t] := 0; end;
  for g: Group do position_writes[g] := 0; position_reads[g] := 0; end;
  new_session_bank := session_bank;
  new_trader_bank := trader_bank;
  new_position_bank := position_bank;

  -- FORWARD MUX, lane 1 at RD and lane 2 at RD of a second slot
  undefine trader_input;
  undefine group_input;
  if even then
    if !isundefined(pipe[1].kind) then
      if IsMessage(pipe[1]) then
        if !pipe[1].rejected then
          trader_input := TraderInput(1, pipe[1].trader, pipe[1].read_trader);
          for g: Group do
            if pipe[1].first[g] then
              group_input[g] := PositionInput(1, g, pipe[1].firm, pipe[1].read_group[g]);
            end;
          end;
        end;
      elsif pipe[1].kind = REGISTER_READ then
        switch pipe[1].target
        case TRADER_ENTRY:
          trader_input := TraderInput(1, pipe[1].trader, pipe[1].read_trader);
        case POSITION_ENTRY:
          group_input[pipe[1].group] := PositionInput(1, pipe[1].group, pipe[1].firm,
                                                      pipe[1].read_group[pipe[1].group]);
        else
        end;
      end;
    end;
    if !isundefined(pipe[2].kind) then
      if IsMessage(pipe[2]) then
        if pipe[2].two_slots & !pipe[2].rejected then
          for g: Group do
            if pipe[2].second[g] then
              group_input[g] := PositionInput(2, g, pipe[2].firm, pipe[2].read_group[g]);
            end;
          end;
        end;
      end;
    end;
  end;

  -- SHIFT AND SQUASH
  if even then
    for k := 3 to 0 by -1 do
      pipe[k + 1] := pipe[k];
    end;
    pipe[0] := incoming;
  end;
  for k: Lane do
    if !isundefined(pipe[k].kind) then
      a := 2 * k + (even ? 0 : 1);
      if a > 0 then
        if SquashHits(pipe[k], a - 1) then
          if !pipe[k].rejected then
            assert !AnyBreach(pipe[k]) "squash after own breach";
            pipe[k].rejected := true;
            pipe[k].reason := PURGE;
          end;
        end;
      end;
    end;
  end;

  -- STAGES
  -- Oldest first, so that write-back clears come before CK loads.
  for k := 4 to 0 by -1 do
    if !isundefined(pipe[k].kind) then
      a := 2 * k + (even ? 0 : 1);

      -- session throttle
      -- The throttle test at IS takes the forward register, loaded at the
      -- older access's RD edge, since the macro still holds the old word.
      if AccessesSession(pipe[k]) then
        if a = 1 then
          assert !even "session read on a write edge";
          pipe[k].read_session := session_bank[pipe[k].session];
          session_reads := session_reads + 1;
        elsif a = 2 then
          session_input := pipe[k].read_session;
          if forward.session.valid then
            if forward.session.key = pipe[k].session then
              session_input := forward.session.value;
            end;
          end;
          undefine pipe[k].read_session;
          switch pipe[k].kind
          case NEW_ORDER, ORDER_CANCEL:
            pipe[k].throttled := session_input = 0;
            pipe[k].session_next := (session_input = 0 ? 0 : session_input - 1);
          case REGISTER_WRITE:
            pipe[k].session_next := pipe[k].value;
          case REGISTER_READ:
            pipe[k].read_session := session_input;
          end;
        elsif a = 3 & pipe[k].kind = REGISTER_READ then
          undefine pipe[k].session;
        elsif a = 3 then
          assert !forwards.session.valid "session forward register still pending";
          forwards.session.valid := true;
          forwards.session.key := pipe[k].session;
          forwards.session.value := pipe[k].session_next;
          undefine pipe[k].session_next;
        elsif a = 4 & pipe[k].kind != REGISTER_READ then
          assert even "session write on a read edge";
          assert forward.session.valid "session write lost its forward entry";
          assert forward.session.key = pipe[k].session "session write lost its forward entry";
          new_session_bank[pipe[k].session] := forward.session.value;
          session_writes := session_writes + 1;
          ClearSession(forwards);
          undefine pipe[k].session;
        end;
      end;

      switch pipe[k].kind
      case NEW_ORDER, ORDER_CANCEL:
        if a = 1 & !pipe[k].rejected & (kill_all | kill_firm[pipe[k].firm]) then
          pipe[k].rejected := true;
          pipe[k].reason := KILL;
        end;

        -- A purge can land on the throttle edge, and the lower code wins.
        if a = 2 & pipe[k].throttled then
          if !pipe[k].rejected | pipe[k].reason = PURGE then
            pipe[k].rejected := true;
            pipe[k].reason := THROTTLE;
          end;
        end;
        if a = 3 then
          assert pipe[k].throttled = pipe[k].expected_throttled "throttle test saw a wrong session entry";
          undefine pipe[k].throttled;
          undefine pipe[k].expected_throttled;
        end;

        -- bank reads
        if (a = 3 | (a = 5 & pipe[k].two_slots)) & !pipe[k].rejected then
          assert !even "bank read on a write edge";
          if a = 3 then
            pipe[k].read_trader := trader_bank[pipe[k].trader];
            trader_reads := trader_reads + 1;
          end;
          for g: Group do
            if (a = 3 & pipe[k].first[g]) | (a = 5 & pipe[k].second[g]) then
              pipe[k].read_group[g] := position_bank[g][pipe[k].firm];
              position_reads[g] := position_reads[g] + 1;
            end;
          end;
        end;

        -- checks
        if a = 4 then
          CheckSlot(forwards, k, pipe[k].first, true, trader_input, group_input);
        elsif a = 6 & pipe[k].two_slots then
          CheckSlot(forwards, k, pipe[k].second, false, trader_input, group_input);
        end;

        -- commit decision and squash bus
        if a = CommitStage(pipe[k]) then
          pipe[k].committed := !pipe[k].rejected & !AnyBreach(pipe[k]);
          if !pipe[k].committed then
            if pipe[k].owns_trader then
              ClearTrader(forwards);
              pipe[k].owns_trader := false;
            end;
            for g: Group do
              if pipe[k].owns_group[g] then
                ClearPosition(forwards, g);
                pipe[k].owns_group[g] := false;
              end;
            end;
          end;
          if AnyBreach(pipe[k]) then
            assert !next_squash.valid "two squashes at one edge";
            next_squash.valid := true;
            next_squash.source := a;
            next_squash.trader_on := pipe[k].trader_breach;
            if pipe[k].trader_breach then next_squash.trader := pipe[k].trader; end;
            next_squash.firm := pipe[k].firm;
            next_squash.mask := pipe[k].group_breach;
          end;
        end;

        -- write back and verdict
        if a = CommitStage(pipe[k]) + 1 then
          if pipe[k].committed then
            assert even "bank write on a read edge";
            assert pipe[k].owns_trader "commit lost its trader entry";
            new_trader_bank[pipe[k].trader] := forward.trader.value;
            trader_writes[pipe[k].trader] := trader_writes[pipe[k].trader] + 1;
            ClearTrader(forwards);
            for g: Group do
              if Uses(pipe[k], g) then
                assert pipe[k].owns_group[g] "commit lost a position entry";
                new_position_bank[g][pipe[k].firm] := forward.position[g].value;
                position_writes[g] := position_writes[g] + 1;
                ClearPosition(forwards, g);
              end;
            end;
            verdict := ACCEPTED;
          elsif pipe[k].rejected then
            verdict := pipe[k].reason;
          elsif pipe[k].trader_breach then
            verdict := OPEN_ORDERS;
          else
            verdict := POSITION;
          end;
          assert verdict = pipe[k].expected "verdict differs from the reference";
          undefine pipe[k];
        end;

      case REGISTER_WRITE:
        -- A session write is done by the session stages above.
        if a = 4 & pipe[k].target = SESSION_ENTRY then
          undefine pipe[k];
        elsif a = 4 then
          if pipe[k].target = TRADER_ENTRY then
            TakeTrader(forwards, k, pipe[k].trader, pipe[k].value);
          else
            TakePosition(forwards, k, pipe[k].group, pipe[k].firm, pipe[k].value);
          end;
        elsif a = 5 then
          pipe[k].committed := true;
        elsif a = 6 then
          assert even "bank write on a read edge";
          if pipe[k].target = TRADER_ENTRY then
            assert pipe[k].owns_trader "register write lost its entry";
            new_trader_bank[pipe[k].trader] := forward.trader.value;
            trader_writes[pipe[k].trader] := trader_writes[pipe[k].trader] + 1;
            ClearTrader(forwards);
          else
            assert pipe[k].owns_group[pipe[k].group] "register write lost its entry";
            new_position_bank[pipe[k].group][pipe[k].firm] := forward.position[pipe[k].group].value;
            position_writes[pipe[k].group] := position_writes[pipe[k].group] + 1;
            ClearPosition(forwards, pipe[k].group);
          end;
          undefine pipe[k];
        end;

      case REGISTER_READ:
        if a = 3 then
          switch pipe[k].target
          case TRADER_ENTRY:
            pipe[k].read_trader := trader_bank[pipe[k].trader];
            trader_reads := trader_reads + 1;
          case POSITION_ENTRY:
            pipe[k].read_group[pipe[k].group] := position_bank[pipe[k].group][pipe[k].firm];
            position_reads[pipe[k].group] := position_reads[pipe[k].group] + 1;
          else
          end;
        end;
        if a = 4 then
          switch pipe[k].target
          case TRADER_ENTRY:
            assert trader_input = pipe[k].value "register read returned a wrong entry";
          case POSITION_ENTRY:
            assert group_input[pipe[k].group] = pipe[k].value "register read returned a wrong entry";
          case SESSION_ENTRY:
            assert pipe[k].read_session = pipe[k].value "register read returned a wrong entry";
          end;
          undefine pipe[k];
        end;

      case KILL_WRITE:
        if a = 1 then
          if pipe[k].global then
            kill_all := pipe[k].set;
          else
            kill_firm[pipe[k].firm] := pipe[k].set;
          end;
          undefine pipe[k];
        end;
      end;
    end;
  end;

  -- BANK PORTS
  assert session_reads + session_writes <= 1 "session macro accessed twice at one edge";
  assert trader_reads <= 1 "two trader reads at one edge";
  for t: Trader do
    assert trader_writes[t] <= 1 "two trader writes at one edge";
  end;
  assert trader_reads = 0 | forall t: Trader do trader_writes[t] = 0 end
    "trader bank read and written at one edge";
  for g: Group do
    assert position_writes[g] <= 1 "two writers of one position bank at one edge";
    assert position_reads[g] <= 1 "two readers of one position bank at one edge";
    assert position_reads[g] = 0 | position_writes[g] = 0 "position bank read and written at one edge";
  end;

  -- REFERENCE
  if even then
    ReferenceSlot();
  end;

  forward := forwards;
  squash := next_squash;
  session_bank := new_session_bank;
  trader_bank := new_trader_bank;
  position_bank := new_position_bank;
  even := !even;
  ForwardOwnership();
end;

-- TOKENS

procedure Blank(var token: Token);
begin
  undefine token;
  token.owns_trader := false;
  for g: Group do
    token.owns_group[g] := false;
  end;
end;

-- Layouts by slot, with g the group named:
--   0  g
--   1  both groups
--   2  g, then g
--   3  g, then the other group, as a third group spills at N_CHECKERS = 2
--   4  both groups, then g
procedure NewMessage(var token: Token; kind: Kind; s: Session; t: Trader; f: Firm; g: Group;
                     layout: Layout);
begin
  Blank(token);
  token.kind := kind;
  token.session := s;
  token.trader := t;
  token.firm := f;
  token.two_slots := layout >= 2;
  for h: Group do
    token.first[h] := layout = 1 | layout = 4 | h = g;
    token.second[h] := ((layout = 2 | layout = 4) & h = g) | (layout = 3 & h != g);
    token.group_breach[h] := false;
  end;
  token.rejected := false;
  token.trader_breach := false;
end;

procedure NewRegister(var token: Token; kind: Kind; target: Target; s: Session; t: Trader;
                      f: Firm; g: Group; value: Count);
begin
  Blank(token);
  token.kind := kind;
  token.target := target;
  switch target
  case TRADER_ENTRY:
    token.trader := t;
  case POSITION_ENTRY:
    token.firm := f;
    token.group := g;
  case SESSION_ENTRY:
    token.session := s;
  end;
  if kind = REGISTER_WRITE then
    token.value := value;
  end;
end;

procedure Quiet(value: Count);
begin
  slot_free := true;
  undefine pipe;
  undefine forward;
  forward.trader.valid := false;
  for g: Group do forward.position[g].valid := false; end;
  forward.session.valid := false;
  undefine squash;
  squash.valid := false;
  for s: Session do
    session_bank[s] := DEPTH;
    reference_session[s] := DEPTH;
  end;
  for t: Trader do
    trader_bank[t] := value;
    reference_trader[t] := value;
  end;
  for g: Group do
    for f: Firm do
      position_bank[g][f] := value;
      reference_position[g][f] := value;
    end;
  end;
  for f: Firm do kill_firm[f] := false; end;
  kill_all := false;
  undefine window;
  window[0].valid := false;
  window[1].valid := false;
end;

-- START
-- Each budget set pairs a few messages with one kind of other event, which
-- keeps the run within a few minutes.

ruleset budget: 0..4 do
  startstate "idle after init"
    started := false;
    even := true;
    Quiet(1);
    messages_left := 2;
    writes_left := 0;
    reads_left := 0;
    kills_left := 0;
    resets_left := 0;
    switch budget
    case 0:
      messages_left := 3;
    case 1:
      writes_left := 1;
    case 4:
      reads_left := 1;
    case 2:
      kills_left := 2;
    case 3:
      messages_left := 3;
      resets_left := 1;
    end;
  end;
end;

-- PRESETS
-- Counters start at 1 or 2 of the limit 2, so that one order can breach.
-- The reset budget starts at 1 throughout, to keep the run short.

ruleset t: Trader do
  rule "preset trader at the limit"
    !started & resets_left = 0 & trader_bank[t] = 1
  ==>
  begin
    trader_bank[t] := LIMIT;
    reference_trader[t] := LIMIT;
  end;
end;

ruleset g: Group; f: Firm do
  rule "preset position at the limit"
    !started & resets_left = 0 & position_bank[g][f] = 1
  ==>
  begin
    position_bank[g][f] := LIMIT;
    reference_position[g][f] := LIMIT;
  end;
end;

rule "start traffic"
  !started
==>
begin
  started := true;
end;

-- SLOTS
-- One rule covers both edges of a slot. Only the slot boundary takes a new
-- token, so the odd edge has no choice to make.

procedure Slot(incoming: Token);
var idle: Token;
begin
  undefine idle;
  Edge(incoming);
  Edge(idle);
  slot_free := true;
  if !isundefined(pipe[0].kind) then
    slot_free := !(IsMessage(pipe[0]) & pipe[0].two_slots);
  end;
end;

rule "idle slot"
  started
==>
var idle: Token;
begin
  undefine idle;
  Slot(idle);
end;

ruleset s: Session; t: Trader; f: Firm; g: Group; layout: Layout do
  rule "new order"
    started & slot_free & messages_left > 0 & layout != 1
  ==>
  var token: Token;
  begin
    NewMessage(token, NEW_ORDER, s, t, f, g, layout);
    messages_left := messages_left - 1;
    Slot(token);
  end;
end;

ruleset s: Session; t: Trader; f: Firm do
  rule "new order across both groups"
    started & slot_free & messages_left > 0
  ==>
  var token: Token;
  var any: Group;
  begin
    undefine any;
    NewMessage(token, NEW_ORDER, s, t, f, any, 1);
    messages_left := messages_left - 1;
    Slot(token);
  end;
end;

ruleset s: Session; t: Trader; f: Firm; g: Group do
  rule "order cancel"
    started & slot_free & messages_left > 0
  ==>
  var token: Token;
  begin
    NewMessage(token, ORDER_CANCEL, s, t, f, g, 0);
    messages_left := messages_left - 1;
    Slot(token);
  end;
end;

ruleset t: Trader; value: 0..1 do
  rule "trader register write"
    started & slot_free & writes_left > 0
  ==>
  var token: Token;
  var s: Session; var f: Firm; var g: Group;
  begin
    undefine s; undefine f; undefine g;
    NewRegister(token, REGISTER_WRITE, TRADER_ENTRY, s, t, f, g, value * LIMIT);
    writes_left := writes_left - 1;
    Slot(token);
  end;
end;

ruleset f: Firm; g: Group; value: 0..1 do
  rule "position register write"
    started & slot_free & writes_left > 0
  ==>
  var token: Token;
  var s: Session; var t: Trader;
  begin
    undefine s; undefine t;
    NewRegister(token, REGISTER_WRITE, POSITION_ENTRY, s, t, f, g, value * LIMIT);
    writes_left := writes_left - 1;
    Slot(token);
  end;
end;

ruleset s: Session; value: 0..1 do
  rule "session register write"
    started & slot_free & writes_left > 0
  ==>
  var token: Token;
  var t: Trader; var f: Firm; var g: Group;
  begin
    undefine t; undefine f; undefine g;
    NewRegister(token, REGISTER_WRITE, SESSION_ENTRY, s, t, f, g, value * DEPTH);
    writes_left := writes_left - 1;
    Slot(token);
  end;
end;

ruleset t: Trader do
  rule "trader register read"
    started & slot_free & reads_left > 0
  ==>
  var token: Token;
  var s: Session; var f: Firm; var g: Group;
  begin
    undefine s; undefine f; undefine g;
    NewRegister(token, REGISTER_READ, TRADER_ENTRY, s, t, f, g, 0);
    reads_left := reads_left - 1;
    Slot(token);
  end;
end;

ruleset f: Firm; g: Group do
  rule "position register read"
    started & slot_free & reads_left > 0
  ==>
  var token: Token;
  var s: Session; var t: Trader;
  begin
    undefine s; undefine t;
    NewRegister(token, REGISTER_READ, POSITION_ENTRY, s, t, f, g, 0);
    reads_left := reads_left - 1;
    Slot(token);
  end;
end;

ruleset s: Session do
  rule "session register read"
    started & slot_free & reads_left > 0
  ==>
  var token: Token;
  var t: Trader; var f: Firm; var g: Group;
  begin
    undefine t; undefine f; undefine g;
    NewRegister(token, REGISTER_READ, SESSION_ENTRY, s, t, f, g, 0);
    reads_left := reads_left - 1;
    Slot(token);
  end;
end;

-- A write that leaves the kill bits as they are acts as an idle slot here.
ruleset f: Firm; set: boolean do
  rule "firm kill write"
    started & slot_free & kills_left > 0 & kill_firm[f] != set
  ==>
  var token: Token;
  begin
    Blank(token);
    token.kind := KILL_WRITE;
    token.global := false;
    token.firm := f;
    token.set := set;
    kills_left := kills_left - 1;
    Slot(token);
  end;
end;

ruleset set: boolean do
  rule "global kill write"
    started & slot_free & kills_left > 0 & kill_all != set
  ==>
  var token: Token;
  begin
    Blank(token);
    token.kind := KILL_WRITE;
    token.global := true;
    token.set := set;
    kills_left := kills_left - 1;
    Slot(token);
  end;
end;

-- CORE RESET
-- The init sweep is taken as one step that leaves every word zero.

rule "core reset"
  started & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  Quiet(0);
end;

-- PROPERTIES

function PipeEmpty(): boolean;
begin
  return forall k: Lane do isundefined(pipe[k].kind) end;
end;

invariant "quiet banks match the reference"
  PipeEmpty() ->
    (forall t: Trader do trader_bank[t] = reference_trader[t] end
     & forall g: Group do forall f: Firm do
         position_bank[g][f] = reference_position[g][f] end end);

invariant "quiet session banks match the reference"
  PipeEmpty() -> forall s: Session do session_bank[s] = reference_session[s] end;

invariant "quiet forward registers are empty"
  PipeEmpty() -> (!forward.session.valid & !forward.trader.valid
                  & forall g: Group do !forward.position[g].valid end);
