-- CONSTANTS

const
  VERDICT_ENTRIES: 2;
  CANCEL_ENTRIES: 3;
  ITEMS: 3;                      -- messages and kills between accept and write-back

-- TYPES

type
  Firm: scalarset(2);
  Ahead: 0..VERDICT_ENTRIES;
  -- A stale response, an access in the core and a new request can coexist.
  RequestId: scalarset(3);
  Due: 0..VERDICT_ENTRIES + 1;

  -- Accept, kill and purge owe no cancel, so they share one outcome.
  Outcome: enum { UNDECIDED, NO_CANCEL, OWES_CANCEL };
  ItemKind: enum { MESSAGE, KILL_SLOT };
  Item: record
    kind: ItemKind;
    firm: Firm;                  -- only while undecided
    outcome: Outcome;
  end;

  Cause: enum { BREACH, KILL };
  Cancel: record
    ahead: Ahead;                -- queued verdicts that leave first
    cause: Cause;
  end;
  Owed: record
    due: Due;                    -- verdicts still due ahead
    cause: Cause;
  end;

  KillOp: enum { FIRM_SET, FIRM_CLEAR, GLOBAL_SET };
  Request: record
    id: RequestId;
    op: KillOp;
    firm: Firm;
  end;

  Master: enum { MASTER_IDLE, MASTER_REQUEST, MASTER_RELEASE };

-- STATE

var
  -- core
  core_ready: boolean;                          -- out of reset and init sweep
  items: array [0..ITEMS - 1] of Item;
  item_count: 0..ITEMS;
  verdict_count: 0..VERDICT_ENTRIES;
  cancels: array [0..CANCEL_ENTRIES - 1] of Cancel;
  cancel_count: 0..CANCEL_ENTRIES;
  kill_firm: array [Firm] of boolean;
  kill_all: boolean;

  -- core side of the register crossing
  core_request: boolean;                        -- synchronized request level
  busy: boolean;
  access: Request;
  core_ack: boolean;
  response_valid: boolean;                      -- survives a core reset
  response: RequestId;

  -- register port
  port_request: boolean;                        -- request level to the core
  port_access: Request;
  rp_ack: boolean;
  ack_sync: array [0..1] of boolean;
  ready_sync: array [0..1] of boolean;
  idle_sync: array [0..1] of boolean;

  -- software and the receivers
  master: Master;
  master_request: Request;
  acknowledged: boolean;                        -- rp_ack has risen for master_request
  pending: array [0..CANCEL_ENTRIES] of Owed;
  pending_count: 0..CANCEL_ENTRIES + 1;
  vd_shown: boolean;
  cx_shown: boolean;
  resets_over: boolean;                         -- no reset from here on

-- HELPERS

function MessagesInFlight(): 0..ITEMS;
var n: 0..ITEMS;
begin
  n := 0;
  for i := 0 to ITEMS - 1 do
    if i < item_count then
      if items[i].kind = MESSAGE then n := n + 1; end;
    end;
  end;
  return n;
end;

function KillsInFlight(): 0..ITEMS;
begin
  return item_count - MessagesInFlight();
end;

-- Verdicts not yet transferred that belong ahead of a new cancel.
function VerdictsDue(through: 0..ITEMS): Due;
var n: 0..ITEMS + VERDICT_ENTRIES;
begin
  n := verdict_count;
  for i := 0 to ITEMS - 1 do
    if i < through then
      if items[i].kind = MESSAGE then n := n + 1; end;
    end;
  end;
  assert n <= VERDICT_ENTRIES + 1 "verdicts due out of range";
  return n;
end;

function LimitsInFlight(): 0..ITEMS;
var n: 0..ITEMS;
begin
  n := 0;
  for i := 0 to ITEMS - 1 do
    if i < item_count then
      if items[i].kind = MESSAGE then
        if items[i].outcome = OWES_CANCEL then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function CancelDue(): boolean;
begin
  return cancel_count > 0 & cancels[0].ahead = 0;
end;

-- The core reacts to a change of the request level well within one rp_clk
-- cycle, so rp_clk events wait until it has.
function CoreSettled(): boolean;
begin
  return core_request = port_request & !(core_request & core_ready & !busy & !core_ack);
end;

function CoreIdle(): boolean;
begin
  return !core_request & !busy & !core_ack;
end;

-- ADMISSION
-- Every message in flight holds one verdict entry and one cancel entry, and
-- every kill between its slot and its write-back holds one cancel entry.

function GatewayReady(): boolean;
var flight: 0..ITEMS;
begin
  flight := MessagesInFlight();
  return core_ready
       & !busy
       & item_count < ITEMS
       & flight + verdict_count + 1 <= VERDICT_ENTRIES
       & flight + KillsInFlight() + cancel_count + 1 <= CANCEL_ENTRIES;
end;

function KillEntryFree(): boolean;
begin
  return item_count < ITEMS
       & MessagesInFlight() + KillsInFlight() + cancel_count + 1 <= CANCEL_ENTRIES;
end;

-- OBSERVERS

-- Owed cancels are kept sorted by the verdicts still due ahead of them,
-- since a kill's cancel can be owed before that of an older breach. Behind
-- the same verdict a breach's cancel comes before a kill's.
procedure NewPending(due: Due; cause: Cause);
var c: 0..CANCEL_ENTRIES;
begin
  assert pending_count <= CANCEL_ENTRIES "more cancels owed than cancel entries";
  c := pending_count;
  while c > 0 & (pending[c - 1].due > due
                 | (pending[c - 1].due = due & pending[c - 1].cause = KILL & cause = BREACH)) do
    pending[c] := pending[c - 1];
    c := c - 1;
  end;
  pending[c].due := due;
  pending[c].cause := cause;
  pending_count := pending_count + 1;
end;

-- A valid output holds until its transfer.
procedure CheckOutputs();
var vd_valid: boolean; cx_valid: boolean;
begin
  vd_valid := verdict_count > 0 & !CancelDue();
  cx_valid := CancelDue();
  if vd_shown then
    assert vd_valid "verdict dropped before its transfer";
  end;
  if cx_shown then
    assert cx_valid "cancel dropped before its transfer";
  end;
  vd_shown := vd_valid;
  cx_shown := cx_valid;
end;

-- CORE STATE
-- What the init sweep and a core reset both leave behind

procedure clear_core();
begin
  undefine items;
  item_count := 0;
  verdict_count := 0;
  undefine cancels;
  cancel_count := 0;
  for f: Firm do kill_firm[f] := false; end;
  kill_all := false;
  core_request := false;
  busy := false;
  undefine access;
  core_ack := false;
end;

-- START

startstate "after init"
  core_ready := true;
  clear_core();
  response_valid := false;
  undefine response;

  port_request := false;
  undefine port_access;
  rp_ack := false;
  for i := 0 to 1 do
    ack_sync[i] := false;
    ready_sync[i] := true;
    idle_sync[i] := true;
  end;

  master := MASTER_IDLE;
  undefine master_request;
  acknowledged := false;
  undefine pending;
  pending_count := 0;
  vd_shown := false;
  cx_shown := false;
  resets_over := false;
end;

-- GATEWAY

ruleset f: Firm do
  rule "gateway message"
    GatewayReady()
  ==>
  begin
    items[item_count].kind := MESSAGE;
    if kill_all | kill_firm[f] then
      items[item_count].outcome := NO_CANCEL;
    else
      items[item_count].outcome := UNDECIDED;
      items[item_count].firm := f;
    end;
    item_count := item_count + 1;
    CheckOutputs();
  end;
end;

-- CHECK AND COMMIT
-- Messages are decided in slot order. A breach rejects every younger
-- message of its key that is still in flight, and owes one cancel.

function FirstUndecided(): 0..ITEMS;
begin
  for i := 0 to ITEMS - 1 do
    if i < item_count then
      if items[i].kind = MESSAGE & items[i].outcome = UNDECIDED then return i; end;
    end;
  end;
  return ITEMS;
end;

rule "message passes"
  FirstUndecided() < item_count
==>
var i: 0..ITEMS;
begin
  i := FirstUndecided();
  items[i].outcome := NO_CANCEL;
  undefine items[i].firm;
  CheckOutputs();
end;

rule "message breaches"
  FirstUndecided() < item_count
==>
var i: 0..ITEMS;
begin
  i := FirstUndecided();
  for j := 0 to ITEMS - 1 do
    if j > i & j < item_count then
      if items[j].kind = MESSAGE & items[j].outcome = UNDECIDED then
        if items[j].firm = items[i].firm then
          items[j].outcome := NO_CANCEL;
          undefine items[j].firm;
        end;
      end;
    end;
  end;
  items[i].outcome := OWES_CANCEL;
  undefine items[i].firm;
  NewPending(VerdictsDue(i + 1), BREACH);
  CheckOutputs();
end;

-- WRITE BACK
-- Items leave in slot order. A message writes its verdict and, after a
-- breach, its cancel. A kill writes its cancel here, not at its slot, so
-- that the cancel of an older message that breaches is queued ahead of it.

rule "write back"
  item_count > 0 & (items[0].kind = KILL_SLOT | items[0].outcome != UNDECIDED)
==>
begin
  if items[0].kind = MESSAGE then
    assert verdict_count < VERDICT_ENTRIES "verdict queue overflow";
    verdict_count := verdict_count + 1;
  end;
  if items[0].kind = KILL_SLOT | items[0].outcome = OWES_CANCEL then
    assert cancel_count < CANCEL_ENTRIES "cancel queue overflow";
    cancels[cancel_count].ahead := verdict_count;
    cancels[cancel_count].cause := (items[0].kind = KILL_SLOT ? KILL : BREACH);
    cancel_count := cancel_count + 1;
  end;
  for i := 0 to ITEMS - 2 do
    if i + 1 < item_count then items[i] := items[i + 1]; else undefine items[i]; end;
  end;
  undefine items[ITEMS - 1];
  item_count := item_count - 1;
  CheckOutputs();
end;

-- OUTPUTS
-- A verdict waits while the cancel at the head of the cancel queue is due,
-- and a cancel waits for every verdict queued ahead of it. A transfer may
-- happen at any step while valid is high, which covers every pattern of
-- vd_ready and cx_ready.

rule "verdict transfer"
  verdict_count > 0 & !CancelDue()
==>
begin
  for c := 0 to CANCEL_ENTRIES do
    if c < pending_count then
      assert pending[c].due > 0 "verdict overtook a mass cancel";
      pending[c].due := pending[c].due - 1;
    end;
  end;
  for c := 0 to CANCEL_ENTRIES - 1 do
    if c < cancel_count then cancels[c].ahead := cancels[c].ahead - 1; end;
  end;
  verdict_count := verdict_count - 1;
  vd_shown := false;
  CheckOutputs();
end;

rule "cancel transfer"
  CancelDue()
==>
begin
  assert pending_count > 0 "mass cancel that nothing owes";
  assert pending[0].due = 0 "mass cancel overtook an older verdict";
  assert pending[0].cause = cancels[0].cause "mass cancel of the wrong kind";
  for c := 0 to CANCEL_ENTRIES - 1 do
    if c + 1 < pending_count then pending[c] := pending[c + 1]; else undefine pending[c]; end;
  end;
  undefine pending[CANCEL_ENTRIES];
  pending_count := pending_count - 1;
  for i := 0 to CANCEL_ENTRIES - 2 do
    if i + 1 < cancel_count then cancels[i] := cancels[i + 1]; else undefine cancels[i]; end;
  end;
  undefine cancels[CANCEL_ENTRIES - 1];
  cancel_count := cancel_count - 1;
  cx_shown := false;
  CheckOutputs();
end;

-- CORE SIDE OF THE REGISTER PORT
-- The core sees the request level within one rp_clk cycle, which the rp_clk
-- edge rule waits for. Its acknowledge and levels reach rg_regport through
-- two-flop synchronizers.

rule "core sees the request level"
  core_request != port_request
==>
begin
  core_request := port_request;
end;

rule "core takes the access"
  core_ready & core_request & !busy & !core_ack
==>
begin
  busy := true;
  access := port_access;
end;

rule "core executes the access"
  busy & ((access.op != FIRM_SET & access.op != GLOBAL_SET) | KillEntryFree())
==>
begin
  if master != MASTER_IDLE & acknowledged then
    assert access.id != master_request.id "acknowledged request executed again";
  end;
  switch access.op
  case FIRM_SET:
    kill_firm[access.firm] := true;
  case FIRM_CLEAR:
    kill_firm[access.firm] := false;
  case GLOBAL_SET:
    kill_all := true;
  end;
  if access.op = FIRM_SET | access.op = GLOBAL_SET then
    items[item_count].kind := KILL_SLOT;
    item_count := item_count + 1;
    NewPending(VerdictsDue(item_count), KILL);
  end;
  response_valid := true;
  response := access.id;
  undefine access;
  busy := false;
  core_ack := true;
  CheckOutputs();
end;

rule "core drops its acknowledge"
  core_ack & !core_request
==>
begin
  core_ack := false;
  response_valid := false;
  undefine response;
end;

-- REGISTER PORT
-- The port raises the request level only while the core shows ready and
-- idle, so an old acknowledge can never answer a new request, and after its
-- own reset it waits for both. It lowers the level with rp_ack, and when the
-- core shows a reset, after which it raises the level again for the same
-- request.

rule "rp_clk edge"
  CoreSettled()
==>
var ack_seen: boolean; ready_seen: boolean; idle_seen: boolean;
begin
  ack_seen := ack_sync[1];
  ready_seen := ready_sync[1];
  idle_seen := idle_sync[1];
  ack_sync[1] := ack_sync[0];
  ack_sync[0] := core_ack;
  ready_sync[1] := ready_sync[0];
  ready_sync[0] := core_ready;
  idle_sync[1] := idle_sync[0];
  idle_sync[0] := CoreIdle();

  if port_request then
    if ack_seen & ready_seen then
      assert response_valid "acknowledge without a response";
      assert response = port_access.id "acknowledge for another request";
      assert master = MASTER_REQUEST & !acknowledged "rp_ack that software does not expect";
      rp_ack := true;
      acknowledged := true;
      port_request := false;
      undefine port_access;
    elsif !ready_seen then
      port_request := false;
      undefine port_access;
    end;
  else
    if !rp_ack & master = MASTER_REQUEST & ready_seen & idle_seen then
      port_request := true;
      port_access := master_request;
    end;
    if rp_ack & master != MASTER_REQUEST & !ack_seen then
      rp_ack := false;
    end;
  end;
end;

-- SOFTWARE

-- A new request takes a number that no response or access in the core
-- holds, so an acknowledge for any other request is caught.
ruleset op: KillOp; f: Firm; id: RequestId do
  rule "software raises rp_req"
    master = MASTER_IDLE & !rp_ack
    & !(response_valid & response = id) & !(busy & access.id = id)
  ==>
  begin
    master := MASTER_REQUEST;
    acknowledged := false;
    master_request.id := id;
    master_request.op := op;
    if op = FIRM_SET | op = FIRM_CLEAR then master_request.firm := f; end;
  end;
end;

rule "software lowers rp_req"
  master = MASTER_REQUEST & rp_ack
==>
begin
  master := MASTER_RELEASE;
end;

rule "software sees rp_ack fall"
  master = MASTER_RELEASE & !rp_ack
==>
begin
  master := MASTER_IDLE;
  undefine master_request;
  acknowledged := false;
end;

-- RESETS
-- A core reset drops every message in flight and every queued verdict and
-- cancel. Messages accepted before it get no verdict.

rule "core reset"
  !resets_over
==>
begin
  core_ready := false;
  clear_core();

  undefine pending;
  pending_count := 0;
  vd_shown := false;
  cx_shown := false;
end;

-- The sweep takes 256 cycles of clk, far longer than the port needs to see
-- the reset and lower the level.
rule "init sweep ends"
  !core_ready & !ready_sync[1] & !port_request & !core_request
==>
begin
  core_ready := true;
end;

-- Software is reset with the port and forgets its request.
rule "register port reset"
  !resets_over & CoreSettled()
==>
begin
  port_request := false;
  undefine port_access;
  rp_ack := false;
  for i := 0 to 1 do
    ack_sync[i] := false;
    ready_sync[i] := false;
    idle_sync[i] := false;
  end;
  master := MASTER_IDLE;
  undefine master_request;
  acknowledged := false;
end;

-- A reset empties every queue and drops every request, which would meet
-- any progress goal. Every state can therefore declare that no reset
-- follows, and the goals are checked from there without resets.
rule "resets end"
  !resets_over
==>
begin
  resets_over := true;
end;

-- PROPERTIES

invariant "verdict entries reserved"
  MessagesInFlight() + verdict_count <= VERDICT_ENTRIES;

invariant "cancel entries reserved"
  MessagesInFlight() + KillsInFlight() + cancel_count <= CANCEL_ENTRIES;

invariant "one cancel per breach and per kill"
  pending_count = cancel_count + KillsInFlight() + LimitsInFlight();

invariant "quiet outputs owe nothing"
  (item_count = 0 & verdict_count = 0 & cancel_count = 0) -> pending_count = 0;

liveness "verdicts and cancels drain"
  !resets_over | (item_count = 0 & verdict_count = 0 & cancel_count = 0);

liveness "register requests complete"
  !resets_over | (master = MASTER_IDLE & !busy);
