const
  ENTRIES: 3;                          -- three, so that a flow holds a chain of two predecessors
  OUTPUTS: 2;                          -- one output in each of two quadrants
  FLOWS: 2;                            -- flow f takes VL f at every output
  DOWN_DEPTH: 3;                       -- releases and readouts on their way to the quadrants
  FAULT: 0;                            -- 0 is the design, 1 to 5 are deliberate faults

type
  entry_t: 0..ENTRIES-1;
  out_t: 0..OUTPUTS-1;
  flow_t: 0..FLOWS-1;
  out_mask_t: array [out_t] of boolean;

  top_state_t: enum { T_IDLE, T_ACTIVE, T_LAST, T_TAKEN };
  down_kind_t: enum { REL_PARTIAL, REL_LAST, READ_PARTIAL, READ_LAST };

  down_msg_t: record
    kind: down_kind_t;
    entry: entry_t;
  end;

  accept_t: record
    entry: entry_t;
    vl: flow_t;
  end;

  -- Unpaired accepts in the order the output took them. The link itself needs
  -- only the VL of each entry number, the order is kept for checking.
  link_t: record
    count: 0..ENTRIES;
    slot: array [0..ENTRIES-1] of accept_t;
  end;

var
  -- FRONT END
  free: array [entry_t] of boolean;
  tail: array [entry_t] of boolean;    -- newest held entry of its flow
  flow: array [entry_t] of flow_t;     -- undefined while the entry is free

  -- QUADRANTS
  pending: array [entry_t] of out_mask_t;
  waiting: array [entry_t] of out_mask_t;   -- wait bit in the quadrant of each output
  quad_pred: array [entry_t] of entry_t;    -- undefined while no wait bit is set
  holder: array [out_t] of entry_t;         -- undefined while the output is free
  fired: array [entry_t] of out_mask_t;

  -- TOP
  state: array [entry_t] of top_state_t;
  wait_partial: array [entry_t] of boolean;
  wait_last: array [entry_t] of boolean;
  pred_valid: array [entry_t] of boolean;
  pred: array [entry_t] of entry_t;         -- undefined while not kept

  -- MESSAGES IN FLIGHT
  down: record
    count: 0..DOWN_DEPTH;
    slot: array [0..DOWN_DEPTH-1] of down_msg_t;
  end;

  -- OUTPUT LINKS
  link: array [out_t] of link_t;

  -- CHECKING
  reset_done: boolean;

-- HELPERS

-- Flow 0 asks for both outputs and flow 1 for output 1, so the flows meet on output 1.
function mask_of(f: flow_t): out_mask_t;
var m: out_mask_t;
begin
  m[0] := f = 0;
  m[1] := true;
  return m;
end;

function released(e: entry_t): boolean;
begin
  return wait_partial[e] | wait_last[e];
end;

function blocked(e: entry_t): boolean;
begin
  if !released(e) | !pred_valid[e] then return false; endif;
  return released(pred[e]);
end;

function forced(e: entry_t): boolean;
begin
  return exists f: entry_t do blocked(f) & pred[f] = e endexists;
end;

-- Aging is left free: a waiting partial release may be aged at any time, so
-- apart from a forced release any waiting entry that is not blocked can go.
function may_take(e: entry_t): boolean;
begin
  if !released(e) then return false; endif;
  if FAULT = 2 then return true; endif;
  if blocked(e) then return false; endif;
  if forced(e) then return true; endif;
  return !exists f: entry_t do forced(f) & !blocked(f) endexists;
end;

function release_in_flight(e: entry_t): boolean;
begin
  return exists i: 0..DOWN_DEPTH-1 do
    i < down.count & down.slot[i].entry = e & (down.slot[i].kind = REL_PARTIAL | down.slot[i].kind = REL_LAST)
  endexists;
end;

function linked(o: out_t; e: entry_t): boolean;
begin
  return exists i: 0..ENTRIES-1 do i < link[o].count & link[o].slot[i].entry = e endexists;
end;

procedure send_down(k: down_kind_t; e: entry_t);
begin
  assert down.count < DOWN_DEPTH "release queue overflow";
  down.slot[down.count].kind := k;
  down.slot[down.count].entry := e;
  down.count := down.count + 1;
end;

-- Output link o pairs a dispatch of entry e with the accept that it keeps for
-- e. With fault 3 it takes its oldest unpaired accept instead.
procedure pair(o: out_t; e: entry_t);
var position: 0..ENTRIES-1;
var found: boolean;
begin
  found := false;
  for i := ENTRIES - 1 to 0 by -1 do
    if i < link[o].count then
      if link[o].slot[i].entry = e | (FAULT = 3 & i = 0) then
        position := i;
        found := true;
      endif;
    endif;
  endfor;
  if !found then error "a dispatch names an output whose link holds no accept of its entry"; endif;

  if link[o].slot[position].vl != flow[e] then error "a dispatch pairs with the wrong VL"; endif;
  if link[o].slot[position].entry != e then error "a dispatch pairs with an accept of another descriptor"; endif;

  -- The VL stands for the flow here, since each flow has its own.
  for i := 0 to ENTRIES - 1 do
    if i < position then
      if link[o].slot[i].vl = flow[e] then error "an output's dispatches of one flow leave its accept order"; endif;
    endif;
  endfor;

  for i := 0 to ENTRIES - 2 do
    if i >= position & i + 1 < link[o].count then link[o].slot[i] := link[o].slot[i + 1]; endif;
  endfor;
  undefine link[o].slot[link[o].count - 1];
  link[o].count := link[o].count - 1;
end;

-- The readout answer leaves as a dispatch, and the last one returns the entry.
procedure dispatch(e: entry_t; last: boolean);
var mask: out_mask_t;
begin
  mask := fired[e];
  for o: out_t do fired[e][o] := false; endfor;
  if !last & !exists o: out_t do mask[o] endexists then
    return;
  endif;

  for o: out_t do
    if mask[o] then pair(o, e); endif;
  endfor;

  if last then
    for o: out_t do
      if pending[e][o] | linked(o, e) then error "last dispatch leaves an accepted output out"; endif;
      if !isundefined(holder[o]) then
        if holder[o] = e then error "last dispatch leaves an accepted output out"; endif;
      endif;
    endfor;
    state[e] := T_IDLE;
    pred_valid[e] := false;
    undefine pred[e];
  endif;
end;

procedure reset_slice();
begin
  for e: entry_t do
    free[e] := true;
    tail[e] := false;
    state[e] := T_IDLE;
    wait_partial[e] := false;
    wait_last[e] := false;
    pred_valid[e] := false;
    for o: out_t do
      pending[e][o] := false;
      waiting[e][o] := false;
      fired[e][o] := false;
    endfor;
  endfor;
  undefine flow;
  undefine quad_pred;
  undefine pred;
  undefine holder;
  down.count := 0;
  undefine down.slot;
end;

-- START

startstate "reset"
begin
  reset_slice();
  for o: out_t do
    link[o].count := 0;
    undefine link[o].slot;
  endfor;
  reset_done := false;
end;

-- A core reset in mid-traffic loses every held descriptor, and at its end the
-- links drop the accepts that no dispatch has named. With fault 4 they keep
-- them. One reset is enough: the states after it repeat those after the start
-- without a way out through a reset, so the liveness checks still mean
-- something there.
rule "core reset"
  !reset_done & exists e: entry_t do !free[e] endexists
==>
begin
  reset_slice();
  if FAULT != 4 then
    for o: out_t do
      link[o].count := 0;
      undefine link[o].slot;
    endfor;
  endif;
  reset_done := true;
end;

-- FRONT END

-- The lowest free entry is allocated and follows the newest held entry of its
-- flow. The quadrants and the top take the allocation and its predecessor at
-- once.
ruleset f: flow_t do
rule "allocate"
  exists i: entry_t do free[i] endexists
==>
var e: entry_t;
var p: entry_t;
var follows: boolean;
var taken: boolean;
begin
  for i := ENTRIES - 1 to 0 by -1 do
    if free[i] then e := i; endif;
  endfor;
  follows := false;
  for i: entry_t do
    if tail[i] then
      if flow[i] = f then
        p := i;
        follows := true;
      endif;
    endif;
  endfor;

  if state[e] != T_IDLE then error "an entry is allocated again before its last dispatch"; endif;
  for o: out_t do
    if linked(o, e) then error "an entry is allocated again while a link holds its accept"; endif;
  endfor;

  free[e] := false;
  flow[e] := f;
  tail[e] := true;
  pending[e] := mask_of(f);

  -- quadrant wait bits
  if follows then
    tail[p] := false;
    for o: out_t do
      waiting[e][o] := pending[e][o] & pending[p][o];
    endfor;
    if exists o: out_t do waiting[e][o] endexists then quad_pred[e] := p; endif;
  endif;

  -- A predecessor whose last release was already taken is not kept. It counts
  -- as taken until it is allocated again, because the front end names it until
  -- its return arrives. With fault 1 it is kept, and with fault 5 it counts as
  -- taken only up to its last dispatch.
  state[e] := T_ACTIVE;
  if follows then
    taken := state[p] = T_TAKEN | (state[p] = T_IDLE & FAULT != 5);
    if !taken | FAULT = 1 then
      pred_valid[e] := true;
      pred[e] := p;
    endif;
  endif;
end;
end;

-- The return reaches the front end some time after the last dispatch, and
-- until then the entry stays the newest of its flow.
ruleset e: entry_t do
rule "front end takes return"
  !free[e] & state[e] = T_IDLE
==>
begin
  free[e] := true;
  tail[e] := false;
  undefine flow[e];
end;
end;

-- QUADRANTS

-- Any output can take any entry that requests it, which covers every arbiter
-- order and credit pattern.
ruleset o: out_t; e: entry_t do
rule "output accepts"
  isundefined(holder[o]) & pending[e][o] & !waiting[e][o]
==>
begin
  holder[o] := e;
  pending[e][o] := false;

  if linked(o, e) then error "an output accepts an entry whose previous accept is not yet paired"; endif;
  link[o].slot[link[o].count].entry := e;
  link[o].slot[link[o].count].vl := flow[e];
  link[o].count := link[o].count + 1;

  -- Each quadrant has one output here, so followers stop waiting in it.
  for i: entry_t do
    if waiting[i][o] then
      if quad_pred[i] = e then
        waiting[i][o] := false;
        if !exists q: out_t do waiting[i][q] endexists then undefine quad_pred[i]; endif;
      endif;
    endif;
  endfor;
end;
end;

rule "quadrants take release or readout"
  down.count > 0
==>
var m: down_msg_t;
begin
  m := down.slot[0];
  switch m.kind
  case REL_PARTIAL, REL_LAST:
    for o: out_t do
      if m.kind = REL_LAST & pending[m.entry][o] then error "last release while an output still waits"; endif;
      if !isundefined(holder[o]) then
        if holder[o] = m.entry then
          fired[m.entry][o] := true;
          undefine holder[o];
        endif;
      endif;
    endfor;
  case READ_PARTIAL:
    dispatch(m.entry, false);
  case READ_LAST:
    dispatch(m.entry, true);
  endswitch;

  for i := 0 to DOWN_DEPTH - 2 do
    if i + 1 < down.count then down.slot[i] := down.slot[i + 1]; endif;
  endfor;
  undefine down.slot[down.count - 1];
  down.count := down.count - 1;
end;

-- TOP

ruleset e: entry_t do

rule "last release"
  state[e] = T_ACTIVE
  & !exists o: out_t do pending[e][o] endexists
  & down.count < DOWN_DEPTH
==>
begin
  send_down(REL_LAST, e);
  state[e] := T_LAST;
  wait_last[e] := true;
end;

-- The hold timer can expire whenever an output holds the entry. The timer
-- restarts at each partial release and runs at least eight cycles, so the
-- previous release of the entry has reached the quadrants by then.
rule "partial release"
  state[e] = T_ACTIVE
  & exists o: out_t do pending[e][o] endexists
  & exists o: out_t do !isundefined(holder[o]) & holder[o] = e endexists
  & !release_in_flight(e)
  & down.count < DOWN_DEPTH
==>
begin
  send_down(REL_PARTIAL, e);
  wait_partial[e] := true;
end;

-- One entry is taken a cycle and its readout follows its releases down. Taking
-- a last release drops the entry as a predecessor of every other.
rule "dispatch takes entry"
  may_take(e) & down.count < DOWN_DEPTH
==>
begin
  if wait_last[e] then
    send_down(READ_LAST, e);
    state[e] := T_TAKEN;
    for i: entry_t do
      if pred_valid[i] & pred[i] = e then
        pred_valid[i] := false;
        undefine pred[i];
      endif;
    endfor;
  else
    send_down(READ_PARTIAL, e);
  endif;
  wait_partial[e] := false;
  wait_last[e] := false;
end;

end;

-- PROPERTIES

invariant "an output is held by a live allocation only"
  forall o: out_t do
    isundefined(holder[o]) | (!free[holder[o]] & state[holder[o]] != T_IDLE)
  endforall;

invariant "an entry is reused only after its last dispatch"
  forall e: entry_t do
    !free[e]
    | (state[e] = T_IDLE & !released(e)
       & !exists i: 0..DOWN_DEPTH-1 do i < down.count & down.slot[i].entry = e endexists
       & forall o: out_t do !pending[e][o] & !fired[e][o] endforall)
  endforall;

invariant "a link holds accepts of held entries only"
  forall e: entry_t do
    !free[e] | forall o: out_t do !linked(o, e) endforall
  endforall;

ruleset e: entry_t do
  liveness "every waiting release is dispatched" !released(e);
  liveness "every entry is returned" free[e];
end;

cover "an entry is blocked by its predecessor"
  exists e: entry_t do blocked(e) endexists;

cover "a forced release is a last release"
  exists e: entry_t do forced(e) & wait_last[e] endexists;

cover "a taken entry is still the newest of its flow"
  exists e: entry_t do tail[e] & state[e] = T_TAKEN endexists;

cover "a dispatched entry is still the newest of its flow"
  exists e: entry_t do tail[e] & state[e] = T_IDLE endexists;

cover "a link holds accepts of both flows"
  exists o: out_t do link[o].count = 2 & link[o].slot[0].vl != link[o].slot[1].vl endexists;

cover "a partial and a last release of one entry wait together"
  exists e: entry_t do wait_partial[e] & wait_last[e] endexists;
