const
  ENTRIES: 2;
  QUADS: 2;
  QUAD_OUTPUTS: 2;
  OUTPUTS: 4;
  MASKS: 4;
  CLASSES: 1;                          -- two classes take the run past five minutes
  HOLD_TIME: 8;                        -- the smallest value the register keeps
  IGNORE_CYCLES: 5;                    -- held status ignored after a release
  ACCEPT_GAP: 2;                       -- shortest time between two accepts of one output
  FREE_CYCLE: 5;                       -- an output of a complete entry accepts again by this cycle
  FAULT: 0;                            -- 0 is the protocol, 1 to 4 are deliberate faults

type
  entry_t: 0..ENTRIES-1;
  quad_t: 0..QUADS-1;
  out_t: 0..OUTPUTS-1;
  class_t: 0..CLASSES-1;
  out_mask_t: array [out_t] of boolean;
  entry_mask_t: array [entry_t] of boolean;

  ghost_t: enum { G_WAIT, G_HELD, G_FIRED, G_SENT };

  alloc_reg_t: record
    valid: boolean;
    entry: entry_t;
    phase: boolean;
    class: class_t;
    mask: out_mask_t;
  end;

  row_t: record
    phase: boolean;
    class: class_t;
    pending: out_mask_t;
    current: boolean;                  -- row of the entry's latest allocation, checking only
  end;

  status_t: record
    done: boolean;
    held: boolean;
    phase: boolean;
    current: boolean;
  end;

  top_state_t: enum { T_IDLE, T_ACTIVE, T_LAST };

  top_entry_t: record
    state: top_state_t;
    phase: boolean;
    timer: 1..HOLD_TIME;               -- undefined while stopped
    ignore: 1..IGNORE_CYCLES;          -- undefined when held status counts
  end;

  free_t: record
    valid: boolean;
    entry: entry_t;
  end;

  readout_t: record
    valid: boolean;
    entry: entry_t;
    last: boolean;
    mask: out_mask_t;                  -- undefined until the quadrants answer
  end;

var
  -- FRONT END
  fe_free: entry_mask_t;
  fe_phase: array [entry_t] of boolean;
  alloc: alloc_reg_t;                  -- alloc_* at E(a)

  -- QUADRANTS
  lookup_input: alloc_reg_t;           -- allocation at the quadrant's input
  lookup_data: alloc_reg_t;            -- macro data registered
  row: array [entry_t] of row_t;
  holder: array [out_t] of entry_t;    -- undefined while the output is free
  freed: out_mask_t;
  pointer: array [out_t] of entry_t;
  fired: array [entry_t] of out_mask_t;
  stat: array [quad_t] of array [entry_t] of status_t;
  rel_input: record fire: entry_mask_t; last: entry_mask_t; end;

  -- TOP
  stat_input: array [quad_t] of array [entry_t] of status_t;
  top: array [entry_t] of top_entry_t;
  rel: record fire: entry_mask_t; last: entry_mask_t; end;
  last_bit: entry_mask_t;
  partial_bit: entry_mask_t;
  last_pointer: entry_t;
  partial_pointer: entry_t;

  -- FIRED MASK READOUT
  read_request: readout_t;             -- fire_* at the top's output
  read_input: readout_t;               -- at the quadrant's input
  read_answer: readout_t;              -- fire_mask at the quadrant's output
  read_return: readout_t;              -- fire_mask at the top's input
  disp: readout_t;                     -- disp_*
  free_out: free_t;

  -- CHECKING
  ghost: array [entry_t] of array [out_t] of ghost_t;
  complete_age: array [entry_t] of 0..FREE_CYCLE;
  accept_age: array [out_t] of 1..ACCEPT_GAP;
  passed: array [entry_t] of array [out_t] of boolean;
  empty_partial: boolean;
  partial_and_last: boolean;

-- HELPERS

function quad_of(o: out_t): quad_t;
begin
  return o / QUAD_OUTPUTS;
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

-- At most one output lacks credit in a cycle, and OUTPUTS means none.
function credit_bit(missing: 0..OUTPUTS; o: out_t): boolean;
begin
  return missing != o;
end;

-- A missing credit flag matters only at an output that could accept.
function contested(o: out_t): boolean;
begin
  return (isundefined(holder[o]) | freed[o])
         & exists e: entry_t do row[e].pending[o] endexists;
end;

function holds(o: out_t; e: entry_t): boolean;
begin
  if isundefined(holder[o]) then return false; endif;
  return holder[o] = e;
end;

function status_of(q: quad_t; e: entry_t): status_t;
var s: status_t;
begin
  s.done := true;
  s.held := false;
  for o: out_t do
    if quad_of(o) = q then
      if row[e].pending[o] then s.done := false; endif;
      if holds(o, e) then s.held := true; endif;
    endif;
  endfor;
  s.phase := row[e].phase;
  s.current := row[e].current;
  return s;
end;

function counts(q: quad_t; e: entry_t): boolean;
begin
  if FAULT = 1 then return true; endif;
  return stat_input[q][e].phase = top[e].phase;
end;

function hold_limit(): 1..HOLD_TIME;
begin
  if FAULT = 4 then return 3; endif;
  return HOLD_TIME;
end;

function any_held(e: entry_t): boolean;
begin
  return isundefined(top[e].ignore)
         & exists q: quad_t do counts(q, e) & stat_input[q][e].held endexists;
end;

function complete(e: entry_t): boolean;
begin
  return row[e].current & forall o: out_t do !row[e].pending[o] endforall;
end;

procedure clear_readout(var r: readout_t);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.last;
  undefine r.mask;
end;

-- START

startstate "reset"
begin
  for e: entry_t do
    fe_free[e] := true;
    fe_phase[e] := false;
    row[e].phase := false;
    row[e].class := 0;
    row[e].current := false;
    for o: out_t do
      row[e].pending[o] := false;
      fired[e][o] := false;
      ghost[e][o] := G_WAIT;
      passed[e][o] := false;
    endfor;
    top[e].state := T_IDLE;
    top[e].phase := false;
    undefine top[e].timer;
    undefine top[e].ignore;
    rel.fire[e] := false;
    rel.last[e] := false;
    rel_input.fire[e] := false;
    rel_input.last[e] := false;
    last_bit[e] := false;
    partial_bit[e] := false;
    undefine complete_age[e];
  endfor;
  for q: quad_t do
    for e: entry_t do
      stat[q][e] := status_of(q, e);
      stat_input[q][e] := stat[q][e];
    endfor;
  endfor;
  for o: out_t do
    freed[o] := false;
    pointer[o] := 0;
    undefine accept_age[o];
  endfor;
  undefine holder;

  alloc.valid := false;
  undefine alloc.entry; undefine alloc.phase; undefine alloc.class; undefine alloc.mask;
  lookup_input := alloc;
  lookup_data := alloc;
  last_pointer := 0;
  partial_pointer := 0;
  clear_readout(read_request);
  clear_readout(read_input);
  clear_readout(read_answer);
  clear_readout(read_return);
  clear_readout(disp);
  free_out.valid := false;
  undefine free_out.entry;
  empty_partial := false;
  partial_and_last := false;
end;

-- ONE CYCLE
-- Every register's next value is worked out from the values during the
-- cycle, then all are written. The inputs of the cycle are the output whose
-- registered credit flag is 0 (or none) and the front end's next descriptor
-- (none, or a mask shape and a class).

ruleset credit_in: 0..OUTPUTS; descriptor: 0..MASKS*CLASSES do
rule "cycle"
  (credit_in = OUTPUTS | contested(credit_in))
  & (descriptor = MASKS * CLASSES | exists i: entry_t do fe_free[i] endexists)
==>
var credit: out_mask_t;
var grant: array [out_t] of entry_t;
var accept: out_mask_t;
var fire: out_mask_t;
var next_freed: out_mask_t;
var release_last: entry_mask_t;
var release_partial: entry_mask_t;
var select_bits: entry_mask_t;
var best: entry_t;
var found: boolean;
var any: boolean;
var e: entry_t;
var next_alloc: alloc_reg_t;
var next_stat: array [quad_t] of array [entry_t] of status_t;
var next_request: readout_t;
var next_answer: readout_t;
var next_disp: readout_t;
var next_free: free_t;
begin
  for o: out_t do credit[o] := credit_bit(credit_in, o); endfor;

  -- ARBITERS
  -- An output takes a new entry while free or while its freed bit is set.
  for o: out_t do
    accept[o] := false;
    undefine grant[o];
    if isundefined(holder[o]) | freed[o] then
      found := false;
      for step := 0 to ENTRIES - 1 do
        e := (pointer[o] + step) % ENTRIES;
        if credit[o] & row[e].pending[o] then
          if !found then
            best := e;
            found := true;
          elsif row[e].class > row[best].class then
            best := e;
          endif;
        endif;
      endfor;
      if found then
        accept[o] := true;
        grant[o] := best;
        if !isundefined(accept_age[o]) then error "output accepts again too soon"; endif;
        for i: entry_t do
          if i != best & credit[o] & row[i].pending[o] & row[i].class = row[best].class then
            if passed[i][o] then error "entry passed over twice at one output"; endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- FIRE
  -- An output fires when its holder's release is at the quadrant's input.
  for o: out_t do
    fire[o] := false;
    if !isundefined(holder[o]) then
      if rel_input.fire[holder[o]] then fire[o] := true; endif;
    endif;
    if freed[o] & !fire[o] then error "output offered while its holder is not released"; endif;
  endfor;
  for i: entry_t do
    if rel_input.fire[i] & !rel_input.last[i] & !exists o: out_t do holds(o, i) endexists then
      error "partial release fires no output";
    endif;
  endfor;

  -- Freed bits come from the release pins and the holders during the
  -- cycle. A holder that fires on this edge is left out, because its output
  -- can take another entry on the same edge.
  for o: out_t do
    next_freed[o] := false;
    if !isundefined(holder[o]) then
      if rel.fire[holder[o]] & (!fire[o] | FAULT = 3) then next_freed[o] := true; endif;
    endif;
  endfor;

  -- RELEASE DECISIONS
  for i: entry_t do
    release_last[i] := false;
    release_partial[i] := false;
    if top[i].state = T_ACTIVE then
      release_last[i] := forall q: quad_t do counts(q, i) & stat_input[q][i].done endforall;
      any := isundefined(top[i].ignore)
             & exists q: quad_t do counts(q, i) & stat_input[q][i].held endexists;
      if !isundefined(top[i].timer) then
        if top[i].timer = hold_limit() & any then
          if release_last[i] then
            partial_and_last := true;
          else
            release_partial[i] := true;
          endif;
        endif;
      endif;
      for q: quad_t do
        if counts(q, i) & (release_last[i] | release_partial[i]) then
          assert stat_input[q][i].current "status taken for the next allocation";
        endif;
      endfor;
    endif;
  endfor;

  -- DISPATCH SELECTION
  -- Last releases first, each kind in round robin. With fault 2 a release
  -- decided in this cycle is already seen here.
  clear_readout(next_request);
  for i: entry_t do
    select_bits[i] := last_bit[i] | (FAULT = 2 & release_last[i]);
  endfor;
  if exists i: entry_t do select_bits[i] endexists then
    for step := ENTRIES - 1 to 0 by -1 do
      e := (last_pointer + step) % ENTRIES;
      if select_bits[e] then next_request.entry := e; endif;
    endfor;
    next_request.valid := true;
    next_request.last := true;
  else
    for i: entry_t do
      select_bits[i] := partial_bit[i] | (FAULT = 2 & release_partial[i]);
    endfor;
    if exists i: entry_t do select_bits[i] endexists then
      for step := ENTRIES - 1 to 0 by -1 do
        e := (partial_pointer + step) % ENTRIES;
        if select_bits[e] then next_request.entry := e; endif;
      endfor;
      next_request.valid := true;
      next_request.last := false;
    endif;
  endif;

  -- READOUT ANSWER AND DISPATCH
  next_answer := read_input;
  if read_input.valid then
    next_answer.mask := fired[read_input.entry];
  endif;

  clear_readout(next_disp);
  next_free.valid := false;
  undefine next_free.entry;
  if read_return.valid then
    e := read_return.entry;
    any := exists o: out_t do read_return.mask[o] endexists;
    if read_return.last | any then
      next_disp := read_return;
      for o: out_t do
        if read_return.mask[o] then
          if ghost[e][o] != G_FIRED then error "dispatch names an output that has not fired for it"; endif;
          ghost[e][o] := G_SENT;
        endif;
      endfor;
      if read_return.last then
        for o: out_t do
          if ghost[e][o] = G_HELD | ghost[e][o] = G_FIRED | row[e].pending[o] then
            error "last dispatch leaves an accepted output out";
          endif;
        endfor;
        if top[e].state != T_LAST then error "last dispatch of an entry not released"; endif;
        top[e].state := T_IDLE;
        next_free.valid := true;
        next_free.entry := e;
      endif;
    else
      empty_partial := true;
    endif;
  endif;

  -- FRONT END
  -- The lowest free entry takes the next descriptor. A returned entry is
  -- free from the edge after free_* arrives.
  next_alloc.valid := false;
  undefine next_alloc.entry; undefine next_alloc.phase; undefine next_alloc.class; undefine next_alloc.mask;
  if descriptor < MASKS * CLASSES & exists i: entry_t do fe_free[i] endexists then
    for i := ENTRIES - 1 to 0 by -1 do
      if fe_free[i] then e := i; endif;
    endfor;
    fe_phase[e] := !fe_phase[e];
    fe_free[e] := false;
    next_alloc.valid := true;
    next_alloc.entry := e;
    next_alloc.phase := fe_phase[e];
    next_alloc.class := descriptor / MASKS;
    next_alloc.mask := mask_of(descriptor % MASKS);
  endif;
  if free_out.valid then
    if fe_free[free_out.entry] then error "free of an entry that is already free"; endif;
    fe_free[free_out.entry] := true;
  endif;

  -- STATUS
  for q: quad_t do
    for i: entry_t do next_stat[q][i] := status_of(q, i); endfor;
  endfor;

  -- TOP ENTRIES
  for i: entry_t do
    if top[i].state = T_ACTIVE then
      if release_last[i] then
        top[i].state := T_LAST;
        undefine top[i].timer;
      elsif release_partial[i] then
        top[i].timer := 1;
      elsif !isundefined(top[i].timer) then
        if top[i].timer = hold_limit() then
          undefine top[i].timer;
        else
          top[i].timer := top[i].timer + 1;
        endif;
      elsif any_held(i) then
        top[i].timer := 1;
      endif;
    endif;

    if (release_last[i] | release_partial[i]) & FAULT != 4 then
      top[i].ignore := IGNORE_CYCLES;
    elsif !isundefined(top[i].ignore) then
      if top[i].ignore = 1 then undefine top[i].ignore; else top[i].ignore := top[i].ignore - 1; endif;
    endif;
  endfor;
  if alloc.valid then
    if top[alloc.entry].state != T_IDLE then error "allocation of an entry the top still holds"; endif;
    top[alloc.entry].state := T_ACTIVE;
    top[alloc.entry].phase := alloc.phase;
    undefine top[alloc.entry].timer;
    undefine top[alloc.entry].ignore;
  endif;

  -- DISPATCH BITS
  if next_request.valid then
    e := next_request.entry;
    if next_request.last then
      last_bit[e] := false;
      partial_bit[e] := false;
      last_pointer := (e + 1) % ENTRIES;
    else
      partial_bit[e] := false;
      partial_pointer := (e + 1) % ENTRIES;
    endif;
  endif;
  for i: entry_t do
    if release_last[i] & !(FAULT = 2 & next_request.valid & next_request.entry = i) then
      last_bit[i] := true;
    endif;
    if release_partial[i] & !(FAULT = 2 & next_request.valid & next_request.entry = i) then
      partial_bit[i] := true;
    endif;
  endfor;

  -- QUADRANT TABLES
  if read_input.valid then
    for o: out_t do fired[read_input.entry][o] := false; endfor;
  endif;
  for o: out_t do
    if fire[o] then
      if ghost[holder[o]][o] != G_HELD then error "output fired without a matching accept"; endif;
      ghost[holder[o]][o] := G_FIRED;
      fired[holder[o]][o] := true;
      undefine holder[o];
    endif;
    if accept[o] then
      e := grant[o];
      if ghost[e][o] != G_WAIT then error "output accepted an entry twice"; endif;
      ghost[e][o] := G_HELD;
      for i: entry_t do
        if i != e & credit[o] & row[i].pending[o] & row[i].class = row[e].class then
          passed[i][o] := true;
        endif;
      endfor;
      passed[e][o] := false;
      row[e].pending[o] := false;
      holder[o] := e;
      pointer[o] := (e + 1) % ENTRIES;
      accept_age[o] := 1;
    elsif !isundefined(accept_age[o]) then
      if accept_age[o] + 1 >= ACCEPT_GAP then
        undefine accept_age[o];
      else
        accept_age[o] := accept_age[o] + 1;
      endif;
    endif;
    freed[o] := next_freed[o];
  endfor;
  if lookup_data.valid then
    e := lookup_data.entry;
    for o: out_t do
      if holds(o, e) | fired[e][o] | row[e].pending[o] then
        error "allocation of an entry that a quadrant still holds";
      endif;
    endfor;
    row[e].phase := lookup_data.phase;
    row[e].class := lookup_data.class;
    row[e].pending := lookup_data.mask;
    row[e].current := true;
  endif;

  -- PIPELINE REGISTERS
  disp := next_disp;
  free_out := next_free;
  read_return := read_answer;
  read_answer := next_answer;
  read_input := read_request;
  read_request := next_request;
  stat_input := stat;
  stat := next_stat;
  rel_input := rel;
  for i: entry_t do
    rel.fire[i] := release_last[i] | release_partial[i];
    rel.last[i] := release_last[i];
  endfor;
  lookup_data := lookup_input;
  lookup_input := alloc;
  alloc := next_alloc;

  -- CHECKING STATE
  -- A new allocation makes every row and status of its entry stale.
  if alloc.valid then
    e := alloc.entry;
    for o: out_t do
      if ghost[e][o] = G_HELD | ghost[e][o] = G_FIRED then error "entry allocated while an output of it is out"; endif;
      ghost[e][o] := G_WAIT;
      passed[e][o] := false;
    endfor;
    row[e].current := false;
    for q: quad_t do
      stat[q][e].current := false;
      stat_input[q][e].current := false;
    endfor;
  endif;
  for i: entry_t do
    if complete(i) & exists o: out_t do holds(o, i) endexists then
      if isundefined(complete_age[i]) then
        complete_age[i] := 0;
      elsif complete_age[i] < FREE_CYCLE then
        complete_age[i] := complete_age[i] + 1;
      endif;
    else
      undefine complete_age[i];
    endif;
  endfor;
end;
end;

-- PROPERTIES

invariant "an output is held by a live allocation only"
  forall o: out_t do
    isundefined(holder[o])
    | (!fe_free[holder[o]] & ghost[holder[o]][o] = G_HELD & row[holder[o]].current)
  endforall;

invariant "an entry is freed only after its last dispatch"
  forall e: entry_t do
    !fe_free[e]
    | (top[e].state = T_IDLE & !last_bit[e] & !partial_bit[e]
       & forall o: out_t do !holds(o, e) & !fired[e][o] endforall)
  endforall;

invariant "an output of a complete entry is free by cycle 5"
  forall e: entry_t do forall o: out_t do
    !holds(o, e) | freed[o] | isundefined(complete_age[e]) | complete_age[e] < FREE_CYCLE - 1
  endforall endforall;

cover "partial and last release decided in one cycle" partial_and_last;
invariant "a partial readout never comes back empty" !empty_partial;
cover "an output accepts two cycles after its previous accept"
  exists o: out_t do !isundefined(accept_age[o]) endexists;
