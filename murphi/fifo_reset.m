const
  MAX_REQUESTS : 3;    -- request pulses, both sides together
  MAX_STOPS    : 1;    -- stops of the write clock
  RATIO        : 2;    -- edges of the faster clock at most between two of the slower one
  QUIET_EDGES  : 17;   -- edges of the slower clock after the last request by which both sides are open
  WRITE        : 0;
  READ         : 1;

  -- CHECKS
  -- The third stage of a pointer can take the other side's cleared pointer on
  -- the edge before the side's own reset arrives (late request sample, early
  -- pointer sample). Set to false to check everything else.
  CHECK_JUMP_BEFORE_RESET : true;
  -- A side can open while the other side is back in reset for a few edges,
  -- after a request that starts just as the same side's previous hold ended.
  -- Set to false to check everything else.
  CHECK_OPEN_IN_PEER_RESET : true;
  -- A request that starts after the same side's hold has ended but before
  -- the other side has seen that end can be answered by the other side's
  -- view of the earlier request. Set to true to keep such requests out.
  SPACED_REQUESTS : false;
  -- The reopen bound counts edges, which multiplies the states. Runs that
  -- check it have fewer requests.
  CHECK_REOPEN : true;

  -- DELIBERATE FAULTS, all on the write side
  FAULT_NO_ANSWER_CHECK        : false;   -- waiting ends without the read side's answer
  FAULT_PEER_REQUEST_ASYNC     : false;   -- the read side's request resets the write side at once
  FAULT_OPEN_NOT_CLEARED       : false;   -- open cleared by the own request only
  FAULT_OPEN_WITHOUT_HANDSHAKE : false;   -- open does not wait for the read side to be active

type
  side_t    : 0..1;
  stage_t   : 0..2;
  request_t : 0..MAX_REQUESTS;
  stop_t    : 0..MAX_STOPS;
  run_t     : 0..RATIO;
  count_t   : 0..5;
  quiet_t   : 0..QUIET_EDGES;

  -- A pointer as the other side can see it: still cleared, or stepped since
  -- the sender's reset, in one of two alternating sessions. The read side
  -- steps only after it has seen the write side step.
  pointer_t : enum { POINTER_CLEARED, POINTER_SESSION_A, POINTER_SESSION_B };

  -- The peer synchronizer carries {peer own, peer in_request, peer active}
  -- as {in_request, answer, peer_active}.
  side_state_t : record
    request       : boolean;
    chain         : array[stage_t] of boolean;
    waiting       : array[stage_t] of boolean;
    peer_first    : array[stage_t] of boolean;
    peer_second   : array[stage_t] of boolean;
    active        : boolean;
    open_first    : boolean;
    open_second   : boolean;
    running       : boolean;

    -- pointer model
    pointer       : pointer_t;   -- this side's own, as it crosses
    session_b     : boolean;     -- the session of its next step
    seen_first    : pointer_t;   -- the other side's, in this side's clock
    seen_second   : pointer_t;
    seen          : pointer_t;   -- third stage, cleared by this side's reset

    -- inputs as the last edge sampled them, so that a late sample is
    -- possible only for an input that changed since
    request_since_edge : boolean;
    peer_input_before  : array[stage_t] of boolean;
    open_input_before  : boolean;
    pointer_before     : pointer_t;

    -- ghosts for the checks
    reset_before  : boolean;     -- reset as the last edge of this side saw it
    pending       : boolean;     -- not in reset since the last request
    edges_pending : count_t;
    edges_since_request    : count_t;
    edges_since_peer_reset : count_t;
    jump_held     : boolean;     -- a backward step seen on the last edge
    run           : run_t;       -- edges since the other clock's last edge
  end;

var
  side     : array[side_t] of side_state_t;
  faster   : side_t;             -- the clock that may run up to RATIO times as fast
  quiet    : quiet_t;            -- edges of the slower clock since both requests ended
  requests : request_t;
  stops    : stop_t;

-- OUTPUTS
function held(s : side_t) : boolean;
begin
  return side[s].chain[2];
end;

function own(s : side_t) : boolean;
begin
  return side[s].chain[2] | side[s].waiting[2];
end;

function in_request(s : side_t) : boolean;
begin
  return side[s].peer_second[0];
end;

function answer(s : side_t) : boolean;
begin
  return side[s].peer_second[1];
end;

function peer_active(s : side_t) : boolean;
begin
  return side[s].peer_second[2];
end;

function side_reset(s : side_t) : boolean;
begin
  if FAULT_PEER_REQUEST_ASYNC & s = WRITE then
    return own(s) | in_request(s) | own(1 - s);
  end;
  return own(s) | in_request(s);
end;

function side_open(s : side_t) : boolean;
begin
  return side[s].open_second;
end;

-- Synchronizer input bit b of side s, taken from the other side
function peer_input(s : side_t; b : stage_t) : boolean;
var p : side_t;
begin
  p := 1 - s;
  switch b
    case 0: return own(p);
    case 1: return in_request(p);
    else    return side[p].active;
  end;
end;

function open_input(s : side_t) : boolean;
begin
  if FAULT_OPEN_WITHOUT_HANDSHAKE & s = WRITE then
    return true;
  end;
  return side[1 - s].active;
end;

function open_clear(s : side_t) : boolean;
begin
  if FAULT_OPEN_NOT_CLEARED & s = WRITE then
    return own(s);
  end;
  return side_reset(s);
end;

-- ASYNCHRONOUS HOLD
-- Held resets every synchronizer of the side at once, and keeps them reset
-- on every edge until it falls.
procedure reset_synchronizers(s : side_t);
begin
  side[s].peer_first[0]  := true;
  side[s].peer_first[1]  := false;
  side[s].peer_first[2]  := true;
  side[s].peer_second[0] := true;
  side[s].peer_second[1] := false;
  side[s].peer_second[2] := true;
  side[s].open_first     := false;
  side[s].open_second    := false;
  side[s].seen_first     := POINTER_CLEARED;
  side[s].seen_second    := POINTER_CLEARED;
end;

-- The own request sets the chain and the waiting register too.
procedure apply_request(s : side_t);
begin
  for b : stage_t do
    side[s].chain[b]   := true;
    side[s].waiting[b] := true;
  end;
  side[s].request_since_edge := true;
  reset_synchronizers(s);
end;

-- CHECKS OF A STEP
-- A step is one edge of one clock or one request move. Outputs of a side
-- change only on its own edges, or as its own request rises.
procedure check_outputs(s : side_t; before_reset, before_held, before_open : boolean;
                        own_edge, own_request_rise : boolean);
begin
  if own_edge then
    return;
  end;
  if own_request_rise then
    if !(side_reset(s) & held(s) & !side_open(s)) then
      error "own request did not close the side at once";
    end;
    return;
  end;
  if before_reset != side_reset(s) | before_held != held(s) | before_open != side_open(s) then
    error "a side's output changed between its edges";
  end;
end;

procedure note_peer_reset(s : side_t; before_peer_reset : boolean);
begin
  if !before_peer_reset & side_reset(1 - s) then
    side[s].edges_since_peer_reset := 0;
  end;
end;

procedure note_request_change(rise : boolean);
begin
  quiet := 0;
  for s : side_t do
    if rise then
      side[s].pending := true;
      side[s].edges_pending := 0;
      side[s].edges_since_request := 0;
    end;
  end;
end;

function count_up(c : count_t) : count_t;
begin
  if c < 5 then return c + 1; end;
  return c;
end;

-- REQUESTS
ruleset s : side_t do
  rule "request rises"
    !side[s].request & requests < MAX_REQUESTS
    & (!SPACED_REQUESTS | own(s) | held(1 - s)
       | (!side[1 - s].peer_first[0] & !side[1 - s].peer_second[0]))
  ==>
  var
    before_reset, before_held, before_open : array[side_t] of boolean;
  begin
    for t : side_t do
      before_reset[t] := side_reset(t);
      before_held[t]  := held(t);
      before_open[t]  := side_open(t);
    end;

    side[s].request := true;
    requests := requests + 1;
    apply_request(s);

    note_request_change(true);
    for t : side_t do
      note_peer_reset(t, before_reset[1 - t]);
      check_outputs(t, before_reset[t], before_held[t], before_open[t], false, t = s);
    end;
  end;

  rule "request falls"
    side[s].request
  ==>
  var
    before_reset, before_held, before_open : array[side_t] of boolean;
  begin
    for t : side_t do
      before_reset[t] := side_reset(t);
      before_held[t]  := held(t);
      before_open[t]  := side_open(t);
    end;

    side[s].request := false;

    note_request_change(false);
    for t : side_t do
      check_outputs(t, before_reset[t], before_held[t], before_open[t], false, false);
    end;
  end;
end;

-- STOPPED WRITE CLOCK
rule "write clock stops"
  side[WRITE].running & stops < MAX_STOPS
==>
begin
  side[WRITE].running := false;
  stops := stops + 1;
end;

-- Inputs that changed while the clock was stopped have settled by its first
-- edge, so that edge samples them cleanly.
rule "write clock starts"
  !side[WRITE].running
==>
begin
  side[WRITE].running := true;
  side[WRITE].request_since_edge := side[WRITE].request;
  for b : stage_t do
    side[WRITE].peer_input_before[b] := peer_input(WRITE, b);
  end;
  side[WRITE].open_input_before := open_input(WRITE);
  side[WRITE].pointer_before    := side[READ].pointer;
  quiet := 0;
  for t : side_t do
    side[t].run := 0;
  end;
end;

-- CLOCK EDGES
-- Every flop of the side takes the values from before the edge. Each late
-- choice gives a first-stage bit whose input changed since the last edge the
-- input's old value, so the new value arrives one edge later. The release of
-- the own chain can be late on the first edge after the request fell.
ruleset s : side_t; late_release : boolean; late_own : boolean; late_in_request : boolean;
        late_active : boolean; late_open : boolean; late_pointer : boolean; step : boolean do
  rule "clock edge"
    side[s].running
    & (!side[1 - s].running | (s = faster & side[s].run < RATIO) | (s != faster & side[s].run < 1))
    & (!late_release | (!side[s].request & side[s].request_since_edge & side[s].chain[0]))
    & (!late_own        | (!held(s) & peer_input(s, 0) != side[s].peer_input_before[0]))
    & (!late_in_request | (!held(s) & peer_input(s, 1) != side[s].peer_input_before[1]))
    & (!late_active     | (!held(s) & peer_input(s, 2) != side[s].peer_input_before[2]))
    & (!late_open    | (!held(s) & open_input(s) != side[s].open_input_before))
    & (!late_pointer | (!held(s) & side[1 - s].pointer != side[s].pointer_before))
    & (!step | (side_open(s) & !side_reset(s) & side[s].pointer = POINTER_CLEARED
                & (s = WRITE | side[s].seen != POINTER_CLEARED)))
  ==>
  var
    p : side_t;
    was_held, was_reset, was_open : boolean;
    before_reset, before_held, before_open : array[side_t] of boolean;
    input : array[stage_t] of boolean;
    open_in, do_shift, open_cleared : boolean;
    pointer_in, next_seen : pointer_t;
    late : array[stage_t] of boolean;
  begin
    p := 1 - s;
    for t : side_t do
      before_reset[t] := side_reset(t);
      before_held[t]  := held(t);
      before_open[t]  := side_open(t);
    end;
    was_held  := held(s);
    was_reset := side_reset(s);
    was_open  := side_open(s);
    for b : stage_t do
      input[b] := peer_input(s, b);
    end;
    open_in    := open_input(s);
    next_seen  := side[s].seen_second;
    open_cleared := open_clear(s);
    pointer_in := side[p].pointer;
    late[0] := late_own;
    late[1] := late_in_request;
    late[2] := late_active;
    if FAULT_NO_ANSWER_CHECK & s = WRITE then
      do_shift := !peer_active(s);
    else
      do_shift := answer(s) & !peer_active(s);
    end;

    -- checks on the values before the edge
    -- The counters stay at zero while they do not matter, and saturate at
    -- the value their check needs, so that they add few states.
    if side_reset(p) then
      side[s].edges_since_peer_reset := count_up(side[s].edges_since_peer_reset);
    else
      side[s].edges_since_peer_reset := 0;
    end;
    if side[s].edges_since_request < 4 then
      side[s].edges_since_request := side[s].edges_since_request + 1;
    end;
    if side[s].pending then
      side[s].edges_pending := count_up(side[s].edges_pending);
      if was_reset then
        side[s].pending := false;
        side[s].edges_pending := 0;
      elsif side[s].edges_pending >= 5 then
        error "side not reset within four edges of a request";
      end;
    end;
    if was_open & side[s].reset_before then
      error "open on an edge after one that saw reset";
    end;
    if CHECK_OPEN_IN_PEER_RESET & was_open & side_reset(p) & side[s].edges_since_peer_reset >= 5 then
      error "open five edges into the other side's reset";
    end;
    if side[s].jump_held then
      if was_reset then
        if CHECK_JUMP_BEFORE_RESET then
          error "pointer jump on the edge before the side's reset";
        end;
      else
        error "pointer jump out of reset";
      end;
      side[s].jump_held := false;
    end;
    side[s].reset_before := was_reset;

    -- OWN REQUEST CHAIN
    if side[s].request then
      for b : stage_t do side[s].chain[b] := true; end;
    else
      side[s].chain[2] := side[s].chain[1];
      side[s].chain[1] := side[s].chain[0];
      side[s].chain[0] := late_release;
    end;
    side[s].request_since_edge := side[s].request;

    -- WAITING
    if was_held then
      for b : stage_t do side[s].waiting[b] := true; end;
    elsif do_shift then
      side[s].waiting[2] := side[s].waiting[1];
      side[s].waiting[1] := side[s].waiting[0];
      side[s].waiting[0] := false;
    end;

    -- SYNCHRONIZERS
    if was_held then
      reset_synchronizers(s);
    else
      for b : stage_t do
        side[s].peer_second[b] := side[s].peer_first[b];
        if late[b] then
          side[s].peer_first[b] := side[s].peer_input_before[b];
        else
          side[s].peer_first[b] := input[b];
        end;
      end;

      if open_cleared then
        side[s].open_second := false;
      else
        side[s].open_second := side[s].open_first;
      end;
      if late_open then
        side[s].open_first := side[s].open_input_before;
      else
        side[s].open_first := open_in;
      end;

      side[s].seen_second := side[s].seen_first;
      if late_pointer then
        side[s].seen_first := side[s].pointer_before;
      else
        side[s].seen_first := pointer_in;
      end;
    end;
    for b : stage_t do
      side[s].peer_input_before[b] := input[b];
    end;
    side[s].open_input_before := open_in;
    side[s].pointer_before    := pointer_in;

    side[s].active := !was_reset;

    -- POINTERS
    -- The third stage out of reset may only stay or step from cleared to
    -- the sender's session, never go back to cleared or change session.
    if was_reset then
      side[s].seen := POINTER_CLEARED;
    else
      if next_seen != side[s].seen & side[s].seen != POINTER_CLEARED then
        side[s].jump_held := true;
      end;
      side[s].seen := next_seen;
    end;

    if was_reset then
      if side[s].pointer != POINTER_CLEARED then
        side[s].session_b := !side[s].session_b;
      end;
      side[s].pointer := POINTER_CLEARED;
    elsif step then
      if side[s].session_b then
        side[s].pointer := POINTER_SESSION_B;
      else
        side[s].pointer := POINTER_SESSION_A;
      end;
    end;

    -- BOOKKEEPING AND CHECKS AFTER THE EDGE
    if !side[s].running | !side[p].running then
      side[s].run := 0;
    elsif side[s].run < RATIO then
      side[s].run := side[s].run + 1;
    end;
    side[p].run := 0;

    if CHECK_REOPEN & s != faster & !side[WRITE].request & !side[READ].request
       & side[WRITE].running & side[READ].running & quiet < QUIET_EDGES then
      quiet := quiet + 1;
    end;

    if !was_open & side_open(s) & (side[s].pending | side[p].pending)
       & side[s].edges_since_request >= 4 then
      error "side opened before both sides were reset";
    end;

    note_peer_reset(s, before_reset[p]);
    note_peer_reset(p, before_reset[s]);
    check_outputs(p, before_reset[p], before_held[p], before_open[p], false, false);
  end;
end;

-- START
-- Both sides start held by their requests, as at power-up. Either clock can
-- be the faster one, up to RATIO times the other's rate and at any rate
-- between from edge to edge.
ruleset fast : side_t do
startstate
begin
  faster := fast;
  quiet := 0;
  requests := 0;
  stops := 0;
  for s : side_t do
    side[s].request := false;
    apply_request(s);
    side[s].request_since_edge := false;
    for b : stage_t do
      side[s].peer_input_before[b] := false;
    end;
    side[s].open_input_before := false;
    side[s].pointer_before    := POINTER_CLEARED;
    side[s].active       := false;
    side[s].running      := true;
    side[s].pointer      := POINTER_CLEARED;
    side[s].session_b    := false;
    side[s].seen         := POINTER_CLEARED;
    side[s].reset_before := true;
    side[s].pending      := false;
    side[s].edges_pending := 0;
    side[s].edges_since_request    := 4;
    side[s].edges_since_peer_reset := 0;
    side[s].jump_held    := false;
    side[s].run          := 0;
  end;
end;
end;

-- NO DEADLOCK
invariant "both sides open by the 17th edge of the slower clock after the last request"
  quiet < QUIET_EDGES | (side_open(WRITE) & side_open(READ));
