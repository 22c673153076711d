-- =============================================================================
-- cache_pipeline.m : metadata cache bundle pipeline, cycle by cycle
-- =============================================================================

-- =============================================================================
-- Sizes
-- =============================================================================

const
  FRAME_CYCLES : 96;
  LINE_COUNT   : 3;
  VALUE_COUNT  : 3;
  RDLAT_MIN    : 12;
  RDLAT_MAX    : 40;

  -- real slot numbers of the two modelled slots
  FIRST_SLOT   : 0;
  SECOND_SLOT  : 1;

  -- 0 leaves out tag parity errors
  PARITY_ERRORS : 1;

type
  slot_t   : 0..1;
  way_t    : 0..1;
  line_t   : 0..LINE_COUNT-1;
  value_t  : 0..VALUE_COUNT-1;
  cycle_t  : 0..FRAME_CYCLES-1;
  rdlat_t  : RDLAT_MIN..RDLAT_MAX;
  local_t  : 0..2*FRAME_CYCLES-1;

  frame_kind : enum { read_frame, write_frame };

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

  -- code is the code word read by the RD, data the bytes that match the
  -- data burst read by the data RD
  read_bundle : record
    active    : boolean;
    previous  : boolean;
    line      : line_t;
    hit       : boolean;
    allocated : boolean;
    bytes     : value_t;
    code      : value_t;
    data      : value_t;
  end;

  write_bundle : record
    active   : boolean;
    previous : boolean;
    line     : line_t;
    hit      : boolean;
    way      : way_t;
    bytes    : value_t;
    updated  : boolean;
  end;

  queue_entry : record
    valid : boolean;
    bytes : value_t;
  end;

  fill_entry : record
    valid : boolean;
    slot  : slot_t;
    bytes : value_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  cycle      : cycle_t;
  kind       : frame_kind;
  rdlat      : rdlat_t;
  dram_code  : array [line_t] of value_t;
  dram_data  : array [line_t] of value_t;
  ways       : array [way_t] of way_entry;
  pending    : array [way_t] of boolean;
  lru        : way_t;
  invalidate : array [way_t] of boolean;
  trackers   : array [slot_t] of tracker_state;
  reads      : array [slot_t] of read_bundle;
  writes     : array [slot_t] of write_bundle;
  queue      : array [slot_t] of queue_entry;
  fill       : fill_entry;

-- =============================================================================
-- Helpers
-- =============================================================================

function slot_number(s : slot_t) : 0..7;
begin
  if s = 0 then return FIRST_SLOT; else return SECOND_SLOT; endif;
end;

-- A code-word line belongs to one requestor: line 2 to the second slot,
-- lines 0 and 1 to the first.
function owner(l : line_t) : slot_t;
begin
  if l = LINE_COUNT-1 then return 1; else return 0; endif;
end;

function other(w : way_t) : way_t;
begin
  if w = 0 then return 1; else return 0; endif;
end;

function next_value(v : value_t) : value_t;
begin
  if v = VALUE_COUNT-1 then return 0; else return v + 1; endif;
end;

function read_time(s : slot_t) : local_t;
begin
  if reads[s].previous then return cycle + FRAME_CYCLES; else return cycle; endif;
end;

function write_time(s : slot_t) : local_t;
begin
  if writes[s].previous then return cycle + FRAME_CYCLES; else return cycle; endif;
end;

function hittable(w : way_t; l : line_t) : boolean;
begin
  return ways[w].valid & !ways[w].parity_bad & !pending[w] & ways[w].tag = l;
end;

function pending_for(l : line_t) : boolean;
begin
  return exists t : slot_t do trackers[t].busy & trackers[t].tag = l endexists;
end;

function lookup_here(s : slot_t) : boolean;
begin
  if kind = read_frame then
    return cycle = 37 + 8 * slot_number(s);
  else
    return cycle = 12 * slot_number(s) + 1;
  endif;
end;

function update_waiting() : boolean;
begin
  return exists t : slot_t do writes[t].active & writes[t].hit & !writes[t].updated endexists;
end;

function any_lookup_here() : boolean;
begin
  return exists s : slot_t do lookup_here(s) endexists;
end;

-- Bytes that a valid line may hold: DRAM's, or those of its owner's write
-- between the update and the MWR.
function line_current(l : line_t; v : value_t) : boolean;
begin
  return v = dram_code[l] |
         (writes[owner(l)].active & writes[owner(l)].line = l &
          writes[owner(l)].updated & writes[owner(l)].bytes = v);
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

procedure clear_read(s : slot_t);
begin
  reads[s].active := false;
  reads[s].previous := false;
  undefine reads[s].line;
  undefine reads[s].hit;
  undefine reads[s].allocated;
  undefine reads[s].bytes;
  undefine reads[s].code;
  undefine reads[s].data;
end;

procedure clear_write(s : slot_t);
begin
  writes[s].active := false;
  writes[s].previous := false;
  undefine writes[s].line;
  undefine writes[s].hit;
  undefine writes[s].way;
  undefine writes[s].bytes;
  undefine writes[s].updated;
end;

procedure write_queue(s : slot_t; v : value_t);
begin
  assert !queue[s].valid "check-byte queue entry overwritten before R2";
  queue[s].valid := true;
  queue[s].bytes := v;
end;

-- Both tag words are read. Bad parity on a valid word is a miss for that way
-- and is invalidated in the next cycle 0 mod 4.
procedure check_parity();
begin
  assert !invalidate[0] & !invalidate[1] "lookup before the last parity invalidation";
  for w : way_t do
    if ways[w].valid & ways[w].parity_bad then
      invalidate[w] := true;
    endif;
  endfor;
end;

-- =============================================================================
-- Port cycles
-- =============================================================================

-- cycle 3 mod 4
procedure fill_port();
var
  w : way_t;
  s : slot_t;
begin
  if fill.valid then
    s := fill.slot;
    assert trackers[s].busy & pending[trackers[s].way] "fill for a way that is not pending";
    w := trackers[s].way;
    if trackers[s].cancelled then
      clear_way(w);
    else
      assert fill.bytes = dram_code[trackers[s].tag] "fill overwrites a newer write";
      assert !(writes[s].active & writes[s].line = trackers[s].tag) "fill lands inside a write of its line";
      ways[w].valid := true;
      ways[w].tag := trackers[s].tag;
      ways[w].bytes := fill.bytes;
      ways[w].parity_bad := false;
    endif;
    pending[w] := false;
    free_tracker(s);
    fill.valid := false;
    undefine fill.slot;
    undefine fill.bytes;
  endif;
end;

-- cycle 0 mod 4
procedure invalidation_port();
begin
  for w : way_t do
    if invalidate[w] then
      clear_way(w);
      invalidate[w] := false;
    endif;
  endfor;
end;

-- cycle 2 mod 4, 12s + 14 of a write frame
procedure update_port(s : slot_t);
var
  w : way_t;
begin
  w := writes[s].way;
  assert !pending[w] & (!ways[w].valid | ways[w].tag = writes[s].line)
    "write update into a way that holds another line";
  if ways[w].valid then
    ways[w].bytes := writes[s].bytes;
  endif;
  writes[s].updated := true;
end;

-- =============================================================================
-- Lookups
-- =============================================================================

-- A slot's own fill lands before its next lookup for every RDLAT, so the
-- pending-line branches below are not reached here. They follow the RTL and
-- are covered by the message model.
procedure read_lookup(s : slot_t; l : line_t);
var
  victim_found : boolean;
  victim       : way_t;
begin
  assert !reads[s].active "read bundle starts before the previous one ended";
  assert !trackers[s].busy "read lookup while the slot's own fill is pending";
  assert !update_waiting() "read lookup while a write waits for its update";
  check_parity();
  reads[s].active := true;
  reads[s].previous := false;
  reads[s].line := l;
  reads[s].allocated := false;

  if pending_for(l) then
    reads[s].hit := false;

  elsif hittable(0, l) | hittable(1, l) then
    reads[s].hit := true;
    for w : way_t do
      if hittable(w, l) then
        reads[s].bytes := ways[w].bytes;
        lru := other(w);
      endif;
    endfor;

  else
    reads[s].hit := false;
    victim_found := true;
    if !pending[lru] then
      victim := lru;
    elsif !pending[other(lru)] then
      victim := other(lru);
    else
      victim_found := false;
    endif;
    if victim_found then
      pending[victim] := true;
      trackers[s].busy := true;
      trackers[s].way := victim;
      trackers[s].tag := l;
      trackers[s].cancelled := false;
      reads[s].allocated := true;
      lru := other(victim);
    endif;
  endif;
end;

procedure write_lookup(s : slot_t; l : line_t);
begin
  assert !writes[s].active "write bundle starts before the previous one ended";
  assert !trackers[s].busy "write lookup while the slot's own fill is pending";
  check_parity();
  writes[s].active := true;
  writes[s].previous := false;
  writes[s].line := l;
  writes[s].bytes := next_value(dram_code[l]);
  writes[s].updated := false;
  writes[s].hit := false;

  if pending_for(l) then
    for t : slot_t do
      if trackers[t].busy & trackers[t].tag = l then
        trackers[t].cancelled := true;
      endif;
    endfor;

  elsif hittable(0, l) | hittable(1, l) then
    writes[s].hit := true;
    for w : way_t do
      if hittable(w, l) then
        writes[s].way := w;
        lru := other(w);
      endif;
    endfor;
  endif;
end;

-- =============================================================================
-- Bundle steps after the lookup
-- =============================================================================

procedure read_steps(s : slot_t);
var
  t : local_t;
  n : 0..7;
begin
  t := read_time(s);
  n := slot_number(s);

  if reads[s].hit & t = 39 + 8*n then
    write_queue(s, reads[s].bytes);
  endif;

  if !reads[s].hit & t = 49 + 8*n then
    reads[s].code := dram_code[reads[s].line];
  endif;

  if t = 51 + 8*n then
    reads[s].data := dram_data[reads[s].line];
  endif;

  -- first code-word beat captured, second at the DFI
  if !reads[s].hit & t = 50 + 8*n + rdlat then
    write_queue(s, reads[s].code);
    if reads[s].allocated then
      assert !fill.valid "fill buffer overrun";
      fill.valid := true;
      fill.slot := s;
      fill.bytes := reads[s].code;
    endif;
  endif;

  -- R2
  if t = 52 + 8*n + rdlat then
    assert queue[s].valid "R2 finds no check bytes";
    assert queue[s].bytes = reads[s].data "read decodes with foreign check bytes";
    queue[s].valid := false;
    undefine queue[s].bytes;
    clear_read(s);
  endif;
end;

procedure write_steps(s : slot_t);
var
  t : local_t;
  n : 0..7;
begin
  t := write_time(s);
  n := slot_number(s);

  if writes[s].hit & t = 12*n + 14 then
    update_port(s);
  endif;

  if t = 12*n + 29 then
    dram_code[writes[s].line] := writes[s].bytes;
  endif;

  if t = 12*n + 35 then
    dram_data[writes[s].line] := writes[s].bytes;
    clear_write(s);
  endif;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset r : rdlat_t; k : frame_kind do
startstate "after tag sweep"
begin
  cycle := 0;
  kind := k;
  rdlat := r;
  for l : line_t do
    dram_code[l] := 0;
    dram_data[l] := 0;
  endfor;
  for w : way_t do
    clear_way(w);
    pending[w] := false;
    invalidate[w] := false;
  endfor;
  lru := 0;
  for s : slot_t do
    free_tracker(s);
    clear_read(s);
    clear_write(s);
    queue[s].valid := false;
    undefine queue[s].bytes;
  endfor;
  fill.valid := false;
  undefine fill.slot;
  undefine fill.bytes;
end;
endruleset;

-- =============================================================================
-- Clock
-- =============================================================================

-- choice LINE_COUNT leaves the bundle idle; flip 1 or 2 sets bad parity on
-- way flip-1 just before a lookup reads it
ruleset choice : 0..LINE_COUNT; flip : 0..2; next_kind : frame_kind do
rule "clock"
  (any_lookup_here() | (choice = 0 & flip = 0)) &
  (cycle = FRAME_CYCLES-1 | next_kind = read_frame) &
  (flip = 0 | (PARITY_ERRORS = 1 & any_lookup_here() &
               ways[flip-1].valid & !ways[flip-1].parity_bad)) &
  (!any_lookup_here() | choice = LINE_COUNT |
   exists s : slot_t do lookup_here(s) & owner(choice) = s endexists)
==>
begin
  if cycle % 4 = 3 then fill_port(); endif;
  if cycle % 4 = 0 then invalidation_port(); endif;

  -- steps of bundles already running
  for s : slot_t do
    if writes[s].active then write_steps(s); endif;
    if reads[s].active then read_steps(s); endif;
  endfor;

  -- lookups
  if flip != 0 then
    ways[flip-1].parity_bad := true;
  endif;
  for s : slot_t do
    if lookup_here(s) & choice != LINE_COUNT & owner(choice) = s then
      if kind = read_frame then
        read_lookup(s, choice);
      else
        write_lookup(s, choice);
      endif;
    endif;
  endfor;

  -- next cycle
  if cycle = FRAME_CYCLES-1 then
    for s : slot_t do
      if reads[s].active then
        assert !reads[s].previous "read bundle spans three frames";
        reads[s].previous := true;
      endif;
      if writes[s].active then
        assert !writes[s].previous "write bundle spans three frames";
        writes[s].previous := true;
      endif;
    endfor;
    kind := next_kind;
    cycle := 0;
  else
    cycle := cycle + 1;
  endif;
end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "cached check bytes equal DRAM"
  forall w : way_t do
    (ways[w].valid & !ways[w].parity_bad & !pending[w])
      -> line_current(ways[w].tag, ways[w].bytes)
  endforall;

invariant "pending bit matches its tracker"
  forall w : way_t do
    pending[w] = exists t : slot_t do trackers[t].busy & trackers[t].way = w endexists
  endforall;

invariant "line pending for at most one tracker"
  (trackers[0].busy & trackers[1].busy)
    -> (trackers[0].tag != trackers[1].tag & trackers[0].way != trackers[1].way);

invariant "hittable line is not pending"
  forall l : line_t do
    (hittable(0, l) | hittable(1, l)) -> !pending_for(l)
  endforall;

liveness "every bundle ends and every fill lands"
  forall s : slot_t do
    !reads[s].active & !writes[s].active & !trackers[s].busy
  endforall & !fill.valid;

-- =============================================================================
-- Coverage
-- =============================================================================

cover "read bundle ends in the next frame"
  exists s : slot_t do reads[s].active & reads[s].previous endexists;
cover "write hit waits for its update"
  update_waiting();
cover "both ways pending"
  pending[0] & pending[1];
cover "parity invalidation waiting"
  PARITY_ERRORS = 0 | invalidate[0] | invalidate[1];
