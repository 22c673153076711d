-- =============================================================================
-- cache_messages.m : metadata cache message protocol on one set
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  SLOT_COUNT  : 2;
  LINE_COUNT  : 3;
  VALUE_COUNT : 3;

  -- 0 leaves out tag parity errors, to keep the three-slot run short
  PARITY_ERRORS : 1;

type
  slot_t  : scalarset(SLOT_COUNT);
  way_t   : 0..1;
  line_t  : scalarset(LINE_COUNT);
  value_t : 0..VALUE_COUNT-1;

  -- tag macro word and way macro line of one way
  way_entry : record
    valid      : boolean;
    tag        : line_t;
    bytes      : value_t;
    parity_bad : boolean;
  end;

  tracker_state : record
    busy      : boolean;
    way       : way_t;
    tag       : line_t;
    cancelled : boolean;
  end;

  read_phase  : enum { read_idle, read_wait_code };
  read_miss   : enum { miss_allocated, miss_on_pending, miss_no_way };
  write_phase : enum { write_idle, write_wait_update };

  -- data holds the check bytes that match the burst read by the data RD
  read_bundle : record
    phase : read_phase;
    miss  : read_miss;
    line  : line_t;
    data  : value_t;
  end;

  write_bundle : record
    phase : write_phase;
    line  : line_t;
    way   : way_t;
  end;

  bytes_message : record
    valid : boolean;
    bytes : value_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  dram       : array [line_t] of value_t;
  ways       : array [way_t] of way_entry;
  pending    : array [way_t] of boolean;
  lru        : way_t;
  trackers   : array [slot_t] of tracker_state;
  reads      : array [slot_t] of read_bundle;
  writes     : array [slot_t] of write_bundle;
  code_words : array [slot_t] of bytes_message;
  fills      : array [slot_t] of bytes_message;
  invalidate : array [way_t] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function other(w : way_t) : way_t;
begin
  if w = 0 then return 1; else return 0; endif;
end;

function next_value(v : value_t) : value_t;
begin
  if v = VALUE_COUNT-1 then return 0; else return v + 1; endif;
end;

function hittable(w : way_t; l : line_t) : boolean;
begin
  return ways[w].valid & !ways[w].parity_bad & !pending[w] & ways[w].tag = l;
end;

function pending_for(l : line_t) : boolean;
begin
  return exists t : slot_t do trackers[t].busy & trackers[t].tag = l endexists;
end;

function write_in_flight() : boolean;
begin
  return exists t : slot_t do writes[t].phase = write_wait_update endexists;
end;

function invalidation_waiting() : boolean;
begin
  return exists w : way_t do invalidate[w] endexists;
end;

-- A lookup reads both tag words. Bad parity on a valid word is a miss for
-- that way and queues its invalidation for the next cycle 0 mod 4.
procedure check_parity();
begin
  for w : way_t do
    if ways[w].valid & ways[w].parity_bad then
      invalidate[w] := true;
    endif;
  endfor;
end;

procedure clear_way(w : way_t);
begin
  ways[w].valid := false;
  ways[w].parity_bad := false;
  undefine ways[w].tag;
  undefine ways[w].bytes;
end;

procedure free_tracker(s : slot_t);
begin
  trackers[s].busy := false;
  undefine trackers[s].way;
  undefine trackers[s].tag;
  undefine trackers[s].cancelled;
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate "after tag sweep"
begin
  for l : line_t do dram[l] := 0; endfor;
  for w : way_t do
    clear_way(w);
    pending[w] := false;
    invalidate[w] := false;
  endfor;
  lru := 0;
  for s : slot_t do
    free_tracker(s);
    reads[s].phase := read_idle;
    undefine reads[s].miss;
    undefine reads[s].line;
    undefine reads[s].data;
    writes[s].phase := write_idle;
    undefine writes[s].line;
    undefine writes[s].way;
    code_words[s].valid := false;
    undefine code_words[s].bytes;
    fills[s].valid := false;
    undefine fills[s].bytes;
  endfor;
end;

-- =============================================================================
-- Read lookup
-- =============================================================================

-- A slot reads only in a read frame, so no write is between its lookup and
-- its update. The fill of a slot lands before its next read lookup, so the
-- slot's own tracker is free. The parity invalidation takes the cycle 0 mod 4
-- before the next lookup.
ruleset s : slot_t; l : line_t do
rule "read lookup"
  reads[s].phase = read_idle & !trackers[s].busy & !code_words[s].valid &
  !fills[s].valid & !write_in_flight() & !invalidation_waiting()
==>
var
  victim_found : boolean;
  victim       : way_t;
begin
  check_parity();
  reads[s].line := l;
  reads[s].data := dram[l];

  if pending_for(l) then
    -- own code word, no allocation
    reads[s].miss := miss_on_pending;
    code_words[s].valid := true;
    code_words[s].bytes := dram[l];
    reads[s].phase := read_wait_code;

  elsif hittable(0, l) | hittable(1, l) then
    for w : way_t do
      if hittable(w, l) then
        assert ways[w].bytes = reads[s].data "read hit decodes with foreign check bytes";
        lru := other(w);
      endif;
    endfor;
    reads[s].phase := read_idle;
    undefine reads[s].miss;
    undefine reads[s].line;
    undefine reads[s].data;

  else
    victim_found := true;
    if !pending[lru] then
      victim := lru;
    elsif !pending[other(lru)] then
      victim := other(lru);
    else
      victim_found := false;
    endif;

    reads[s].miss := miss_no_way;
    if victim_found then
      reads[s].miss := miss_allocated;
      pending[victim] := true;
      trackers[s].busy := true;
      trackers[s].way := victim;
      trackers[s].tag := l;
      trackers[s].cancelled := false;
      lru := other(victim);
    endif;

    code_words[s].valid := true;
    code_words[s].bytes := dram[l];
    reads[s].phase := read_wait_code;
  endif;
end;
endruleset;

-- =============================================================================
-- Code word and fill
-- =============================================================================

ruleset s : slot_t do
rule "code word returns"
  code_words[s].valid & reads[s].phase = read_wait_code
==>
begin
  assert code_words[s].bytes = reads[s].data "miss decodes with foreign check bytes";
  if trackers[s].busy then
    fills[s].valid := true;
    fills[s].bytes := code_words[s].bytes;
  endif;
  code_words[s].valid := false;
  undefine code_words[s].bytes;
  reads[s].phase := read_idle;
  undefine reads[s].miss;
  undefine reads[s].line;
  undefine reads[s].data;
end;

rule "code word unexpected"
  code_words[s].valid & reads[s].phase != read_wait_code
==>
begin
  error "code word arrives at a slot that is not waiting for one";
end;

rule "fill"
  fills[s].valid & trackers[s].busy & pending[trackers[s].way]
==>
var
  w : way_t;
begin
  w := trackers[s].way;
  if trackers[s].cancelled then
    -- The tag word still holds the evicted line, and writes to that line
    -- missed while the way was pending, so it is written invalid here.
    clear_way(w);
    pending[w] := false;
  else
    assert fills[s].bytes = dram[trackers[s].tag] "fill overwrites a newer write";
    ways[w].valid := true;
    ways[w].tag := trackers[s].tag;
    ways[w].bytes := fills[s].bytes;
    ways[w].parity_bad := false;
    pending[w] := false;
  endif;
  free_tracker(s);
  fills[s].valid := false;
  undefine fills[s].bytes;
end;

rule "fill unexpected"
  fills[s].valid & !(trackers[s].busy & pending[trackers[s].way])
==>
begin
  error "fill arrives for a way that is not pending";
end;
endruleset;

-- =============================================================================
-- Write lookup and update
-- =============================================================================

ruleset s : slot_t; l : line_t do
rule "write lookup"
  writes[s].phase = write_idle & !invalidation_waiting()
==>
begin
  check_parity();

  if pending_for(l) then
    for t : slot_t do
      if trackers[t].busy & trackers[t].tag = l then
        trackers[t].cancelled := true;
      endif;
    endfor;
    dram[l] := next_value(dram[l]);

  elsif hittable(0, l) | hittable(1, l) then
    for w : way_t do
      if hittable(w, l) then
        writes[s].phase := write_wait_update;
        writes[s].line := l;
        writes[s].way := w;
        lru := other(w);
      endif;
    endfor;

  else
    dram[l] := next_value(dram[l]);
  endif;
end;
endruleset;

-- The update and the MWR are one step: the owner's next lookup of the line
-- is a frame later, so nothing can look at the line between them. A parity
-- invalidation of the hit way may come first, and the update then writes
-- into a way whose tag word is invalid, which is harmless.
function update_expected(s : slot_t) : boolean;
begin
  return !pending[writes[s].way] &
         (!ways[writes[s].way].valid | ways[writes[s].way].tag = writes[s].line);
end;

ruleset s : slot_t do
rule "write update"
  writes[s].phase = write_wait_update & update_expected(s)
==>
var
  l : line_t;
  w : way_t;
begin
  l := writes[s].line;
  w := writes[s].way;
  dram[l] := next_value(dram[l]);
  if ways[w].valid then
    ways[w].bytes := dram[l];
  endif;
  writes[s].phase := write_idle;
  undefine writes[s].line;
  undefine writes[s].way;
end;

rule "write update unexpected"
  writes[s].phase = write_wait_update & !update_expected(s)
==>
begin
  error "write update finds its way holding another line";
end;
endruleset;

-- =============================================================================
-- Tag parity
-- =============================================================================

ruleset w : way_t do
rule "tag parity error"
  PARITY_ERRORS = 1 & ways[w].valid & !ways[w].parity_bad
==>
begin
  ways[w].parity_bad := true;
end;

rule "parity invalidation"
  invalidate[w]
==>
begin
  clear_way(w);
  invalidate[w] := false;
end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "cached check bytes equal DRAM"
  forall w : way_t do
    (ways[w].valid & !ways[w].parity_bad & !pending[w])
      -> ways[w].bytes = dram[ways[w].tag]
  endforall;

invariant "pending bit matches its tracker"
  forall w : way_t do
    pending[w] = exists t : slot_t do trackers[t].busy & trackers[t].way = w endexists
  endforall;

invariant "line pending for at most one tracker"
  forall t : slot_t do forall u : slot_t do
    (t != u & trackers[t].busy & trackers[u].busy)
      -> (trackers[t].tag != trackers[u].tag & trackers[t].way != trackers[u].way)
  endforall endforall;

invariant "hittable line is not pending"
  forall l : line_t do
    (hittable(0, l) | hittable(1, l)) -> !pending_for(l)
  endforall;

liveness "every slot finishes its bundles"
  forall s : slot_t do
    reads[s].phase = read_idle & writes[s].phase = write_idle &
    !trackers[s].busy & !code_words[s].valid & !fills[s].valid
  endforall;

-- =============================================================================
-- Coverage
-- =============================================================================

cover "both ways pending"
  pending[0] & pending[1];
cover "read of a pending line fetches its own code word"
  exists s : slot_t do reads[s].phase = read_wait_code & reads[s].miss = miss_on_pending endexists;
-- needs a third slot, since each slot holds at most one tracker
cover "read miss with both ways pending allocates nothing"
  SLOT_COUNT < 3 | exists s : slot_t do reads[s].phase = read_wait_code & reads[s].miss = miss_no_way endexists;
cover "cancelled fill waiting"
  exists s : slot_t do fills[s].valid & trackers[s].cancelled endexists;
cover "write waits for its update"
  write_in_flight();
cover "parity invalidation waiting"
  PARITY_ERRORS = 0 | invalidation_waiting();
cover "pending way holds an older valid line"
  exists w : way_t do pending[w] & ways[w].valid endexists;
