-- APB to core clock-domain handshake

const
  ACCESS_COUNT: 3;
  RESET_BUDGET: 4;

  -- raise the request only while the core is seen out of reset
  RAISE_ONLY_OUT_OF_RESET: true;

  -- keep the core-in-reset synchronizer out of presetn
  FLAG_HELD_IN_APB_RESET: true;

  -- hold presetn until an accepted access has ended and its acknowledge has crossed
  APB_RESET_WAITS_FOR_ACK: true;

type
  AccessId: 0..ACCESS_COUNT - 1;
  HeldId: 0..ACCESS_COUNT + 1;
  ApbState: enum { ApbIdle, ApbWaitAckLow, ApbRequest, ApbResetWait };
  CoreState: enum { CoreIdle, CorePending, CoreInFlight };
  Outcome: enum { Unused, Open, AnsweredOkay, AnsweredError, Abandoned };
  Fate: enum { NotAccepted, Accepted, Dropped, TimedOut, Committed };
  Budget: 0..RESET_BUDGET;

var
  -- APB side
  apb_reset: boolean;
  apb_state: ApbState;
  current: AccessId;
  req: boolean;
  held_id: HeldId;
  ack_sync: boolean;
  flag_sync: boolean;

  -- core side
  core_reset: boolean;
  req_sync: boolean;
  req_edge: boolean;
  core_state: CoreState;
  core_id: HeldId;
  ack: boolean;
  error_flag: boolean;
  result_id: HeldId;

  -- crossing progress
  request_lag: 0..2;
  ack_lag: 0..1;
  reset_seen: boolean;

  -- ghost state
  outcome: array [AccessId] of Outcome;
  fate: array [AccessId] of Fate;
  core_resets_left: Budget;
  apb_resets_left: Budget;

-- Held registers cleared by presetn read as an access to address 0 (SNAPSHOT read, no side effect).
function Cleared(): HeldId;
begin
  return ACCESS_COUNT;
end;

-- A held result of an earlier access whose number has been given out again
function Stale(): HeldId;
begin
  return ACCESS_COUNT + 1;
end;

-- A request level lasts at least one pclk cycle, five clk cycles, so the core side
-- sees every level before the APB side changes it again.
function RequestSeen(): boolean;
begin
  return req_sync = req & req_edge = req;
end;

-- Number of request synchronizer stages that still hold an older level
function RequestLag(): 0..2;
begin
  if req_sync != req then
    return 2;
  elsif req_edge != req_sync then
    return 1;
  else
    return 0;
  end;
end;

procedure Answer(slave_error: boolean);
begin
  assert outcome[current] = Open "access answered twice";
  if slave_error then
    assert fate[current] != Committed "pslverr for an access that took effect";
    outcome[current] := AnsweredError;
  else
    assert fate[current] = Committed "OKAY for an access that took no effect";
    outcome[current] := AnsweredOkay;
  end;
  req := false;
  apb_state := ApbIdle;
end;

procedure AnswerFromCore();
begin
  assert result_id = current "answer carries another access's result";
  Answer(error_flag);
end;

-- The APB side acts on every level of its synchronizer output, so the level cannot
-- change again before the state that must respond to it has done so.
function ApbMustRespond(): boolean;
begin
  if apb_reset then
    return false;
  elsif flag_sync then
    return apb_state = ApbRequest | (apb_state = ApbWaitAckLow & RAISE_ONLY_OUT_OF_RESET);
  else
    return apb_state = ApbResetWait;
  end;
end;

procedure EndCoreAccess(ending: Fate);
begin
  if core_id < ACCESS_COUNT then
    fate[core_id] := ending;
  end;
  core_state := CoreIdle;
  undefine core_id;
end;

startstate
  apb_reset := false;
  apb_state := ApbIdle;
  current := ACCESS_COUNT - 1;
  req := false;
  held_id := Cleared();
  ack_sync := false;
  flag_sync := false;

  core_reset := false;
  req_sync := false;
  req_edge := false;
  core_state := CoreIdle;
  undefine core_id;
  ack := false;
  error_flag := false;
  result_id := Cleared();

  request_lag := 0;
  ack_lag := 0;
  reset_seen := false;

  for id: AccessId do
    outcome[id] := Unused;
    fate[id] := NotAccepted;
  end;
  core_resets_left := RESET_BUDGET;
  apb_resets_left := RESET_BUDGET;
end;

-- APB side

rule "access phase begins"
  !apb_reset & apb_state = ApbIdle
==>
var
  id: AccessId;
begin
  id := (current + 1) % ACCESS_COUNT;
  assert outcome[id] != Open & !(core_state != CoreIdle & core_id = id) "access number reused while in use";
  if result_id = id then
    result_id := Stale();
  end;
  if held_id = id then
    held_id := Stale();
  end;
  current := id;
  outcome[id] := Open;
  fate[id] := NotAccepted;

  if flag_sync then
    Answer(true);
  else
    apb_state := ApbWaitAckLow;
  end;
end;

rule "core reset seen before the request"
  !apb_reset & apb_state = ApbWaitAckLow & flag_sync & RAISE_ONLY_OUT_OF_RESET
==>
begin
  Answer(true);
end;

rule "raise request"
  !apb_reset & apb_state = ApbWaitAckLow & !ack_sync & (!flag_sync | !RAISE_ONLY_OUT_OF_RESET)
  & RequestSeen()
==>
begin
  held_id := current;
  req := true;
  apb_state := ApbRequest;
end;

rule "answer from acknowledge"
  !apb_reset & apb_state = ApbRequest & ack_sync & RequestSeen()
==>
begin
  AnswerFromCore();
end;

rule "core reset seen with request high"
  !apb_reset & apb_state = ApbRequest & flag_sync
==>
begin
  apb_state := ApbResetWait;
end;

rule "answer after core reset"
  !apb_reset & apb_state = ApbResetWait & !flag_sync & RequestSeen()
==>
begin
  if ack_sync then
    AnswerFromCore();
  else
    Answer(true);
  end;
end;

-- APB reset

rule "presetn asserts"
  !apb_reset & apb_resets_left > 0 & (!req | RequestSeen())
==>
begin
  apb_reset := true;
  apb_resets_left := apb_resets_left - 1;
  if apb_state != ApbIdle then
    outcome[current] := Abandoned;
  end;
  apb_state := ApbIdle;
  req := false;
  held_id := Cleared();
  if !FLAG_HELD_IN_APB_RESET then
    flag_sync := false;
  end;
  request_lag := RequestLag();
end;

-- The minimum presetn length lets the core side see the request low.  With the
-- longer length, an accepted access has also finished and its acknowledge has crossed.
rule "presetn releases"
  apb_reset & request_lag = 0
  & (!APB_RESET_WAITS_FOR_ACK | (core_state = CoreIdle & ack_sync = ack))
==>
begin
  apb_reset := false;
end;

-- Core side

rule "request synchronizer samples"
  req_sync != req | request_lag = 2
==>
begin
  req_sync := req;
  if request_lag = 2 then
    request_lag := 1;
  end;
end;

rule "edge register samples"
  req_edge != req_sync | request_lag = 1
==>
var
  rising: boolean;
  falling: boolean;
begin
  rising := !req_edge & req_sync;
  falling := req_edge & !req_sync;
  req_edge := req_sync;
  if request_lag = 1 then
    request_lag := 0;
  end;

  if !core_reset & rising then
    assert core_state = CoreIdle "request rises while the core side holds an access";
    assert !ack "request rises while the acknowledge is high";
    core_state := CorePending;
    core_id := held_id;
    assert held_id != Stale() "request accepted with the registers of an ended access";
    if held_id != Cleared() then
      assert fate[held_id] = NotAccepted "access accepted twice";
      fate[held_id] := Accepted;
    end;
  end;

  -- Drop a request that falls before injection. An injected access completes.
  if !core_reset & falling & core_state = CorePending then
    EndCoreAccess(Dropped);
  end;
end;

rule "inject in a free slot"
  !core_reset & core_state = CorePending
==>
begin
  core_state := CoreInFlight;
end;

rule "no free slot within the bound"
  !core_reset & core_state = CorePending
==>
begin
  assert !ack "error while the acknowledge is high";
  ack := true;
  error_flag := true;
  result_id := core_id;
  EndCoreAccess(TimedOut);
end;

rule "commit"
  !core_reset & core_state = CoreInFlight
==>
begin
  assert !ack "commit while the acknowledge is high";
  if core_id < ACCESS_COUNT then
    assert fate[core_id] = Accepted "access took effect twice or after it was dropped";
    assert outcome[core_id] != AnsweredError "access took effect after pslverr";
  end;
  ack := true;
  error_flag := false;
  result_id := core_id;
  EndCoreAccess(Committed);
end;

rule "acknowledge falls"
  ack & !req_edge
==>
begin
  ack := false;
end;

-- Core reset

rule "rst_n asserts"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  if core_state != CoreIdle then
    EndCoreAccess(Dropped);
  end;
  ack_lag := (ack_sync != ack) ? 1 : 0;
  reset_seen := flag_sync;
  if flag_sync then
    request_lag := RequestLag();
  end;
end;

-- The minimum rst_n length covers the APB side seeing the reset, every request level
-- it drove before that, and the acknowledge held at the start of the reset.
rule "rst_n releases"
  core_reset & reset_seen & request_lag = 0 & ack_lag = 0
==>
begin
  core_reset := false;
end;

-- Crossings into the APB side

rule "core-in-reset synchronizer samples"
  flag_sync != core_reset & (!apb_reset | FLAG_HELD_IN_APB_RESET) & !ApbMustRespond()
==>
begin
  flag_sync := core_reset;
  if core_reset & !reset_seen then
    reset_seen := true;
    request_lag := RequestLag();
  end;
end;

rule "acknowledge synchronizer samples"
  ack_sync != ack | ack_lag = 1
==>
begin
  if !apb_reset & !ack_sync & ack then
    assert apb_state = ApbRequest | apb_state = ApbResetWait "acknowledge rises with no request";
  end;
  if !apb_reset & ack_sync & !ack then
    assert apb_state = ApbIdle | apb_state = ApbWaitAckLow "acknowledge falls while the request is high";
  end;
  ack_sync := ack;
  ack_lag := 0;
end;

liveness "every access can end"
  apb_state = ApbIdle;
