const
  ENTRIES: 2;
  QUADS: 2;
  QUAD_OUTPUTS: 2;
  OUTPUTS: 4;
  ALLOC_DEPTH: 2;
  DOWN_DEPTH: 2;                       -- releases and readouts on their way to the quadrants
  MASKS: 4;
  FAULT: 0;                            -- 0 is the protocol, 1 to 4 are deliberate faults

type
  entry_t: 0..ENTRIES-1;
  quad_t: 0..QUADS-1;
  out_t: 0..OUTPUTS-1;
  out_mask_t: array [out_t] of boolean;

  ghost_t: enum { G_WAIT, G_HELD, G_FIRED, G_SENT };

  alloc_msg_t: record
    entry: entry_t;
    phase: boolean;
    mask: out_mask_t;
  end;

  down_kind_t: enum { REL_PARTIAL, REL_LAST, READOUT };

  down_msg_t: record
    kind: down_kind_t;
    entry: entry_t;
    current: boolean;                  -- for the entry's latest allocation, checking only
  end;

  status_t: record
    done: boolean;
    held: boolean;
    phase: boolean;
    current: boolean;
  end;

  row_t: record
    phase: boolean;
    current: boolean;
    pending: out_mask_t;
    fired: out_mask_t;
  end;

  top_state_t: enum { T_IDLE, T_ACTIVE, T_LAST };

  top_entry_t: record
    state: top_state_t;
    phase: boolean;
    mask: out_mask_t;
  end;

var
  -- FRONT END
  fe_free: array [entry_t] of boolean;
  fe_phase: array [entry_t] of boolean;

  -- MESSAGES IN FLIGHT
  alloc_queue: record count: 0..ALLOC_DEPTH; slot: array [0..ALLOC_DEPTH-1] of alloc_msg_t; end;
  down_queue: record count: 0..DOWN_DEPTH; slot: array [0..DOWN_DEPTH-1] of down_msg_t; end;
  side_readout: record valid: boolean; msg: down_msg_t; end;
  free_queue: record count: 0..ENTRIES; slot: array [0..ENTRIES-1] of entry_t; end;

  -- QUADRANTS
  row: array [entry_t] of row_t;
  holder: array [out_t] of entry_t;

  -- TOP
  top: array [entry_t] of top_entry_t;
  view: array [quad_t] of array [entry_t] of status_t;
  last_bit: array [entry_t] of boolean;
  partial_bit: array [entry_t] of boolean;
  readout: record valid: boolean; entry: entry_t; last: boolean; end;

  -- CHECKING
  ghost: array [entry_t] of array [out_t] of ghost_t;
  empty_partial: boolean;

-- HELPERS

function quad_of(o: out_t): quad_t;
begin
  return o / QUAD_OUTPUTS;
end;

function status_now(q: quad_t; e: entry_t): status_t;
var s: status_t;
begin
  s.done := true;
  s.held := false;
  for o: out_t do
    if quad_of(o) = q then
      if row[e].pending[o] then s.done := false; endif;
      if !isundefined(holder[o]) then
        if holder[o] = e then s.held := true; endif;
      endif;
    endif;
  endfor;
  s.phase := row[e].phase;
  s.current := row[e].current;
  return s;
end;

-- empty, both outputs of quadrant 0, one output in each quadrant, and
-- outputs 1 and 2 (which meet both others on one output)
function mask_of(shape: 0..MASKS-1): out_mask_t;
var m: out_mask_t;
begin
  for o: out_t do m[o] := false; endfor;
  switch shape
  case 1: m[0] := true; m[1] := true;
  case 2: m[0] := true; m[2] := true;
  case 3: m[1] := true; m[2] := true;
  endswitch;
  return m;
end;

function status_counts(q: quad_t; e: entry_t): boolean;
begin
  if FAULT = 1 then
    return true;
  endif;
  return view[q][e].phase = top[e].phase;
end;

function all_done(e: entry_t): boolean;
begin
  return forall q: quad_t do status_counts(q, e) & view[q][e].done endforall;
end;

procedure send_down(k: down_kind_t; e: entry_t);
begin
  assert down_queue.count < DOWN_DEPTH "release queue overflow";
  down_queue.slot[down_queue.count].kind := k;
  down_queue.slot[down_queue.count].entry := e;
  down_queue.slot[down_queue.count].current := true;
  down_queue.count := down_queue.count + 1;
end;

procedure send_free(e: entry_t);
begin
  assert free_queue.count < ENTRIES "free queue overflow";
  free_queue.slot[free_queue.count] := e;
  free_queue.count := free_queue.count + 1;
end;

-- Every quadrant fires its outputs that hold the entry.
procedure take_release(m: down_msg_t);
begin
  if !m.current then
    error "release arrives after its entry was allocated again";
  endif;
  if !row[m.entry].current then
    -- not looked up yet, so nothing may hold the entry
    for o: out_t do
      if !isundefined(holder[o]) then
        if holder[o] = m.entry then error "release reaches an output held by an older allocation"; endif;
      endif;
    endfor;
  else
    if m.kind = REL_LAST then
      for o: out_t do
        if row[m.entry].pending[o] then error "last release while an output still waits"; endif;
      endfor;
    endif;
    for o: out_t do
      if !isundefined(holder[o]) then
        if holder[o] = m.entry then
          assert ghost[m.entry][o] = G_HELD "output fired without a matching accept";
          ghost[m.entry][o] := G_FIRED;
          row[m.entry].fired[o] := true;
          undefine holder[o];
        endif;
      endif;
    endfor;
  endif;
end;

-- The fired masks of all quadrants come back to the top.
procedure take_answer(e: entry_t; mask: out_mask_t);
var any: boolean;
begin
  if !readout.valid then error "readout answer with no readout outstanding"; endif;
  if e != readout.entry then error "readout answer for another entry"; endif;
  any := exists o: out_t do mask[o] endexists;

  if !readout.last & !any then
    empty_partial := true;
    if FAULT = 3 then error "partial dispatch with an empty mask"; endif;
  else
    -- dispatch
    for o: out_t do
      if mask[o] then
        if ghost[e][o] != G_FIRED then error "dispatch names an output that has not fired for it"; endif;
        ghost[e][o] := G_SENT;
      endif;
    endfor;
    if readout.last then
      for o: out_t do
        if top[e].mask[o] & ghost[e][o] != G_SENT then error "last dispatch leaves an accepted output out"; endif;
      endfor;
      top[e].state := T_IDLE;
      if FAULT != 4 then send_free(e); endif;
    endif;
  endif;

  readout.valid := false;
  undefine readout.entry;
  undefine readout.last;
end;


procedure take_readout(m: down_msg_t);
begin
  if !m.current then
    error "readout arrives after its entry was allocated again";
  endif;
  take_answer(m.entry, row[m.entry].fired);
  for o: out_t do row[m.entry].fired[o] := false; endfor;
end;

-- START

startstate "reset"
begin
  for e: entry_t do
    fe_free[e] := true;
    fe_phase[e] := false;
    top[e].state := T_IDLE;
    top[e].phase := false;
    row[e].phase := false;
    row[e].current := false;
    for o: out_t do
      top[e].mask[o] := false;
      ghost[e][o] := G_WAIT;
      row[e].pending[o] := false;
      row[e].fired[o] := false;
    endfor;
    last_bit[e] := false;
    partial_bit[e] := false;
    for q: quad_t do view[q][e] := status_now(q, e); endfor;
  endfor;

  alloc_queue.count := 0;
  undefine alloc_queue.slot;
  down_queue.count := 0;
  undefine down_queue.slot;
  side_readout.valid := false;
  undefine side_readout.msg;
  free_queue.count := 0;
  undefine free_queue.slot;
  undefine holder;

  readout.valid := false;
  undefine readout.entry;
  undefine readout.last;
  empty_partial := false;
end;

-- FRONT END

-- The lowest free entry is allocated with one of the masks below. The top
-- takes the allocation at once, because it registers it before any quadrant
-- can report on it.
ruleset shape: 0..MASKS-1 do
rule "allocate"
  exists e: entry_t do fe_free[e] endexists
==>
var e: entry_t;
var msg: alloc_msg_t;
begin
  e := ENTRIES - 1;
  for i := ENTRIES - 1 to 0 by -1 do
    if fe_free[i] then e := i; endif;
  endfor;

  fe_free[e] := false;
  fe_phase[e] := !fe_phase[e];
  msg.entry := e;
  msg.phase := fe_phase[e];
  msg.mask := mask_of(shape);
  assert alloc_queue.count < ALLOC_DEPTH "allocation queue overflow";
  alloc_queue.slot[alloc_queue.count] := msg;
  alloc_queue.count := alloc_queue.count + 1;

  if top[e].state != T_IDLE then error "allocation of an entry the top still holds"; endif;
  top[e].state := T_ACTIVE;
  top[e].phase := msg.phase;
  top[e].mask := msg.mask;

  -- checking state of the new allocation
  for o: out_t do ghost[e][o] := G_WAIT; endfor;
  row[e].current := false;
  for q: quad_t do view[q][e].current := false; endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_queue.count then
      if down_queue.slot[i].entry = e then down_queue.slot[i].current := false; endif;
    endif;
  endfor;
  if side_readout.valid then
    if side_readout.msg.entry = e then side_readout.msg.current := false; endif;
  endif;
end;
end;

rule "front end takes free"
  free_queue.count > 0
==>
var e: entry_t;
begin
  e := free_queue.slot[0];
  if fe_free[e] then error "free of an entry that is already free"; endif;
  fe_free[e] := true;
  for i: 1..ENTRIES-1 do
    if i < free_queue.count then free_queue.slot[i-1] := free_queue.slot[i]; endif;
  endfor;
  undefine free_queue.slot[free_queue.count - 1];
  free_queue.count := free_queue.count - 1;
end;

-- QUADRANTS

rule "quadrants look up"
  alloc_queue.count > 0
==>
var msg: alloc_msg_t;
begin
  msg := alloc_queue.slot[0];
  for o: out_t do
    if row[msg.entry].pending[o] | row[msg.entry].fired[o] then
      error "allocation of an entry that a quadrant still holds";
    endif;
    if !isundefined(holder[o]) then
      if holder[o] = msg.entry then error "allocation of an entry that an output still holds"; endif;
    endif;
  endfor;

  row[msg.entry].phase := msg.phase;
  row[msg.entry].current := true;
  row[msg.entry].pending := msg.mask;

  for i: 1..ALLOC_DEPTH-1 do
    if i < alloc_queue.count then alloc_queue.slot[i-1] := alloc_queue.slot[i]; endif;
  endfor;
  undefine alloc_queue.slot[alloc_queue.count - 1];
  alloc_queue.count := alloc_queue.count - 1;
end;

rule "quadrants take release or readout"
  down_queue.count > 0
==>
var m: down_msg_t;
begin
  m := down_queue.slot[0];
  if m.kind = READOUT then
    take_readout(m);
  else
    take_release(m);
  endif;

  for i: 1..DOWN_DEPTH-1 do
    if i < down_queue.count then down_queue.slot[i-1] := down_queue.slot[i]; endif;
  endfor;
  undefine down_queue.slot[down_queue.count - 1];
  down_queue.count := down_queue.count - 1;
end;

-- Only with fault 2, where a readout can pass the releases ahead of it.
rule "quadrants take side readout"
  side_readout.valid
==>
begin
  take_readout(side_readout.msg);
  side_readout.valid := false;
  undefine side_readout.msg;
end;

-- Any waiting entry can win a free output, which covers every arbiter and credit pattern.
ruleset o: out_t; e: entry_t do
rule "output accepts"
  isundefined(holder[o]) & row[e].pending[o]
==>
begin
  assert ghost[e][o] = G_WAIT "output accepted an entry twice";
  holder[o] := e;
  row[e].pending[o] := false;
  ghost[e][o] := G_HELD;
end;
end;

-- Status is a level, so the top sees some earlier value of it, in order.
-- Every quadrant's status takes the same path, so the top's view of one entry
-- is taken from all quadrants at one time.
ruleset e: entry_t do
rule "status reaches top"
  exists q: quad_t do view[q][e] != status_now(q, e) endexists
==>
begin
  for q: quad_t do view[q][e] := status_now(q, e); endfor;
end;
end;

-- TOP

ruleset e: entry_t do

rule "last release"
  top[e].state = T_ACTIVE & all_done(e) & down_queue.count < DOWN_DEPTH
==>
begin
  for q: quad_t do
    assert view[q][e].current "status taken for the next allocation";
  endfor;
  send_down(REL_LAST, e);
  top[e].state := T_LAST;
  last_bit[e] := true;
  if FAULT = 4 then send_free(e); endif;
end;

-- The hold timer can expire at any time, which covers every hold time. A
-- second partial release waits until the first has been dispatched, to bound
-- the queue.
rule "partial release"
  top[e].state = T_ACTIVE
  & !partial_bit[e]
  & exists q: quad_t do status_counts(q, e) & view[q][e].held endexists
  & !all_done(e)
  & down_queue.count < DOWN_DEPTH
==>
begin
  for q: quad_t do
    if status_counts(q, e) & view[q][e].held then
      assert view[q][e].current "status taken for the next allocation";
    endif;
  endfor;
  send_down(REL_PARTIAL, e);
  partial_bit[e] := true;
end;

-- One readout at a time, last releases first.
rule "dispatch reads fired masks"
  !readout.valid
  & (last_bit[e] | (partial_bit[e] & !exists i: entry_t do last_bit[i] endexists))
  & (down_queue.count < DOWN_DEPTH | FAULT = 2)
==>
begin
  readout.valid := true;
  readout.entry := e;
  readout.last := last_bit[e];
  last_bit[e] := false;
  partial_bit[e] := false;
  if FAULT = 2 then
    side_readout.valid := true;
    side_readout.msg.kind := READOUT;
    side_readout.msg.entry := e;
    side_readout.msg.current := true;
  else
    send_down(READOUT, e);
  endif;
end;

end;

-- PROPERTIES
-- PROPERTIES

invariant "an output is held by a live allocation only"
  forall o: out_t do
    isundefined(holder[o])
    | (!fe_free[holder[o]] & ghost[holder[o]][o] = G_HELD & row[holder[o]].current)
  endforall;

invariant "an entry is freed only after its last dispatch"
  forall e: entry_t do
    !fe_free[e]
    | (top[e].state = T_IDLE & !last_bit[e] & !partial_bit[e] & !(readout.valid & readout.entry = e))
  endforall;

ruleset e: entry_t do
  liveness "every allocation ends" top[e].state = T_IDLE;
end;

cover "last and partial release of one entry waiting together"
  exists e: entry_t do last_bit[e] & partial_bit[e] endexists;

cover "empty partial readout"
  empty_partial;

cover "both entries allocated with a release queued"
  forall e: entry_t do top[e].state != T_IDLE endforall & down_queue.count = DOWN_DEPTH;
