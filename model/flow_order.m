const
  ENTRIES: 3;                          -- three, so that a flow has a chain of two predecessors
  OUTPUTS: 2;                          -- outputs of one quadrant
  FLOWS: 2;
  CLASSES: 2;
  FAULT: 0;                            -- 0 is the design, 1 and 2 are deliberate faults

type
  entry_t: 0..ENTRIES-1;
  out_t: 0..OUTPUTS-1;
  flow_t: 0..FLOWS-1;
  class_t: 0..CLASSES-1;
  out_mask_t: array [out_t] of boolean;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    flow: flow_t;
    class: class_t;
    pred: entry_t;                     -- undefined when the entry follows no one
  end;

  row_t: record
    live: boolean;                     -- written by the lookup and not yet returned
    class: class_t;                    -- undefined while the row is not live
    pending: out_mask_t;
    waiting: boolean;
    pred: entry_t;                     -- undefined while the entry does not wait
  end;

var
  -- FRONT END
  free: array [entry_t] of boolean;
  tail: array [entry_t] of boolean;    -- newest held entry of its flow
  flow: array [entry_t] of flow_t;     -- undefined until the compare writes it
  alloc: stage_t;                      -- alloc_*
  lookup_input: stage_t;               -- quadrant's input registers, with alloc_pred
  lookup_data: stage_t;                -- lookup registers, with the predecessor register

  -- QUADRANT
  row: array [entry_t] of row_t;
  pointer: array [out_t] of entry_t;

  -- CHECKING
  taken_flow: array [entry_t] of flow_t;
  ahead: array [entry_t] of array [entry_t] of boolean;   -- [e][i]: i came before e in e's flow
  waited: boolean;
  reused: boolean;

-- HELPERS

-- Flow 0 asks for both outputs and flow 1 for output 1, so the flows meet on one output.
function mask_of(f: flow_t): out_mask_t;
var m: out_mask_t;
begin
  m[0] := f = 0;
  m[1] := true;
  return m;
end;

-- Bit o of the cycle's input: the output can accept.
function opened(open: 0..3; o: out_t): boolean;
begin
  if o = 0 then return open % 2 = 1; endif;
  return open >= 2;
end;

function busy(e: entry_t): boolean;
begin
  return exists o: out_t do row[e].pending[o] endexists;
end;

-- Only an entry that every output has accepted can be returned.
function can_return(ret: 0..ENTRIES): boolean;
begin
  if ret = ENTRIES then return true; endif;
  return !free[ret] & row[ret].live & !busy(ret);
end;

-- With fault 2 an entry waits while its predecessor's number is held in the
-- front end, which a younger allocation can take over.
function holds_back(p: entry_t): boolean;
begin
  if FAULT = 2 then return !free[p]; endif;
  return busy(p);
end;

function requests(e: entry_t; o: out_t): boolean;
begin
  return row[e].live & row[e].pending[o] & (!row[e].waiting | FAULT = 1);
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.entry;
  undefine s.flow;
  undefine s.class;
  undefine s.pred;
end;

-- START

startstate "reset"
begin
  for e: entry_t do
    free[e] := true;
    tail[e] := false;
    undefine flow[e];
    undefine taken_flow[e];
    row[e].live := false;
    undefine row[e].class;
    row[e].waiting := false;
    undefine row[e].pred;
    for o: out_t do row[e].pending[o] := false; endfor;
    for i: entry_t do ahead[e][i] := false; endfor;
  endfor;
  for o: out_t do pointer[o] := 0; endfor;
  clear_stage(alloc);
  clear_stage(lookup_input);
  clear_stage(lookup_data);
  waited := false;
  reused := false;
end;

-- ONE CYCLE
-- The inputs of a cycle are the outputs that may accept (credit and a free
-- output), the next descriptor (none, or a flow and a class) and the entry
-- whose return arrives (none, or one that every output has accepted; its
-- other quadrants and the dispatch take any time). The selection writes
-- alloc_* on its own edge, a cycle earlier than in the front end, which only
-- brings reuse closer.

ruleset open: 0..3; descriptor: 0..FLOWS*CLASSES; ret: 0..ENTRIES do
rule "cycle"
  (descriptor = FLOWS * CLASSES | exists i: entry_t do free[i] endexists)
  & can_return(ret)
==>
var accept: array [out_t] of boolean;
var grant: array [out_t] of entry_t;
var found: boolean;
var best: entry_t;
var e: entry_t;
var next_waiting: array [entry_t] of boolean;
var next_input: stage_t;
var next_alloc: stage_t;
var match: boolean;
begin
  -- ARBITERS
  for o: out_t do
    accept[o] := false;
    undefine grant[o];
    if opened(open, o) then
      found := false;
      for step := 0 to ENTRIES - 1 do
        e := (pointer[o] + step) % ENTRIES;
        if requests(e, o) then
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
        for i: entry_t do
          if ahead[best][i] & row[i].pending[o] then
            error "an output takes a flow out of order";
          endif;
        endfor;
      endif;
    endif;
  endfor;

  -- WAIT BITS
  for i: entry_t do
    next_waiting[i] := false;
    if row[i].waiting then
      next_waiting[i] := holds_back(row[i].pred);
    endif;
  endfor;


  -- FLOW COMPARE
  -- The newest held entry of the allocation's flow, from alloc_* during the cycle.
  next_input := alloc;
  if alloc.valid then
    match := false;
    for i: entry_t do
      if tail[i] & !isundefined(flow[i]) then
        if flow[i] = alloc.flow then
          if match then error "two newest entries of one flow"; endif;
          match := true;
          next_input.pred := i;
        endif;
      endif;
    endfor;
  endif;

  -- SELECTION
  clear_stage(next_alloc);
  if descriptor < FLOWS * CLASSES then
    for i := ENTRIES - 1 to 0 by -1 do
      if free[i] then e := i; endif;
    endfor;
    next_alloc.valid := true;
    next_alloc.entry := e;
    next_alloc.flow := descriptor / CLASSES;
    next_alloc.class := descriptor % CLASSES;
  endif;

  -- ROWS
  for o: out_t do
    if accept[o] then
      row[grant[o]].pending[o] := false;
      pointer[o] := (grant[o] + 1) % ENTRIES;
    endif;
  endfor;
  for i: entry_t do
    row[i].waiting := next_waiting[i];
    if !next_waiting[i] then undefine row[i].pred; endif;
  endfor;
  if lookup_data.valid then
    e := lookup_data.entry;
    if row[e].live then error "lookup into a live row"; endif;
    row[e].live := true;
    row[e].class := lookup_data.class;
    row[e].pending := mask_of(lookup_data.flow);
    undefine row[e].pred;
    row[e].waiting := false;
    if !isundefined(lookup_data.pred) then
      row[e].waiting := holds_back(lookup_data.pred);
      if row[e].waiting then
        row[e].pred := lookup_data.pred;
        waited := true;
      endif;
      if !row[lookup_data.pred].live then reused := true; endif;
    endif;
  endif;

  -- FRONT END
  if alloc.valid then
    if !isundefined(next_input.pred) then tail[next_input.pred] := false; endif;
    tail[alloc.entry] := true;
    flow[alloc.entry] := alloc.flow;
  endif;
  if ret < ENTRIES then
    free[ret] := true;
    tail[ret] := false;
    undefine flow[ret];
    row[ret].live := false;
    undefine row[ret].class;
    undefine taken_flow[ret];
    for i: entry_t do
      ahead[ret][i] := false;
      ahead[i][ret] := false;
    endfor;
  endif;
  if next_alloc.valid then
    e := next_alloc.entry;
    free[e] := false;
    taken_flow[e] := next_alloc.flow;
    for i: entry_t do
      ahead[e][i] := false;
      if i != e & !free[i] & !isundefined(taken_flow[i]) then
        if taken_flow[i] = next_alloc.flow then ahead[e][i] := true; endif;
      endif;
    endfor;
  endif;

  -- PIPELINE REGISTERS
  lookup_data := lookup_input;
  lookup_input := next_input;
  alloc := next_alloc;
end;
end;

-- PROPERTIES

ruleset e: entry_t do
  liveness "every entry is returned" free[e];
end;

cover "an entry waits for its predecessor" waited;
cover "a predecessor is returned before its follower's lookup" reused;
