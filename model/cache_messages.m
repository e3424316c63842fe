-- CONSTANTS

const
  WAYS: 2;
  LOOKUPS: 2;           -- lines of this set one window can need
  RECORDS: 2;           -- lookahead records, the one being walked included
  SEQS: 4;              -- 2-bit window sequence number
  POINTERS: 8;          -- window pointers carry a wrap bit
  FILLS: 3;             -- ways plus one
  QUEUE: 2;             -- refill queue depth
  READS: 2;             -- reads outstanding, each holding one tile slot
  SCRUB_GUARD: true;    -- false removes the walker's wait for a scrub pass

-- TYPES

type
  way_t: scalarset(WAYS);
  tile_t: 0..2;         -- tiles 0 and 1 are reference 0, tile 2 is reference 1
  ref_t: 0..1;
  frame_t: 0..1;        -- frame parity of a reference
  seq_t: 0..SEQS-1;
  pointer_t: 0..POINTERS-1;
  fill_t: 0..FILLS-1;
  slot_t: 0..LOOKUPS-1;
  count_t: 0..LOOKUPS;
  record_t: 0..RECORDS-1;
  depth_t: 0..RECORDS;

  line_t: record
    valid: boolean;
    tile: tile_t;       -- tag, undefined while invalid
    pinned: boolean;
    seq: seq_t;         -- undefined while unpinned
    pending: boolean;   -- fill allocated, not yet drained
    fill: fill_t;       -- undefined unless pending
  end;

  data_t: record
    tile: tile_t;
    frame: frame_t;
  end;

  window_t: record
    state: enum { walking, waiting, streaming };
    frame: frame_t;
    lines: count_t;
    tile: array[slot_t] of tile_t;
    way: array[slot_t] of way_t;
    walked: count_t;
    need: fill_t;       -- fill number when the walk ended
    read: count_t;
  end;

  fill_entry_t: record
    status: enum { queued, reading, returned, drained };
    way: way_t;
    tile: tile_t;
    frame: frame_t;
  end;

-- STATE

var
  line: array[way_t] of line_t;
  bank: array[way_t] of data_t;     -- undefined where nothing valid was drained
  frame: array[ref_t] of frame_t;
  window: array[record_t] of window_t;   -- window[0] is the oldest live one
  walk_ptr: pointer_t;              -- windows begun
  retire_ptr: pointer_t;            -- windows retired
  scrub_ptr: pointer_t;             -- windows retired before the last full pass
  fill: array[fill_t] of fill_entry_t;   -- defined from done to fill_next
  fill_next: fill_t;
  read_next: fill_t;
  done: fill_t;

-- Every fill from done to fill_next holds its own pinned line. A line is a
-- victim again only after its window retires, and that window started only
-- once the fill was done. FILLS therefore needs to exceed the lines of the
-- cache, not the fills that the lookahead windows can issue.

-- HELPERS

function reference(t: tile_t): ref_t;
begin
  if t = 2 then return 1; else return 0; endif;
end;

function live(): depth_t;
begin
  return (walk_ptr + POINTERS - retire_ptr) % POINTERS;
end;

function walker_busy(): boolean;
begin
  return live() > 0 & window[live() - 1].state = walking;
end;

function seq_of(k: record_t): seq_t;
begin
  return (retire_ptr + k) % SEQS;
end;

function seq_live(s: seq_t): boolean;
begin
  return (s + SEQS - retire_ptr % SEQS) % SEQS < live();
end;

function reads(): 0..FILLS;
var n: 0..FILLS;
begin
  n := 0;
  for f: fill_t do
    if !isundefined(fill[f].status) & (fill[f].status = reading | fill[f].status = returned) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Done has passed n once every fill numbered below n is complete. Both are
-- measured back from fill_next, so the compare survives the wrap.
function passed(n: fill_t): boolean;
begin
  return (fill_next + FILLS - done) % FILLS <= (fill_next + FILLS - n) % FILLS;
end;

function hit_way(t: tile_t; w: way_t): boolean;
begin
  return line[w].valid & line[w].tile = t;
end;

function hits(t: tile_t): boolean;
begin
  return exists w: way_t do hit_way(t, w) endexists;
end;

procedure tidy(w: way_t);
begin
  if !line[w].valid then
    undefine line[w].tile;
    if !line[w].pinned then
      undefine bank[w];
    endif;
  endif;
end;

procedure end_walk(k: record_t);
begin
  if window[k].walked = window[k].lines then
    window[k].state := waiting;
    window[k].need := fill_next;
  endif;
end;

procedure retire();
begin
  for k: record_t do
    if k < RECORDS - 1 then
      window[k] := window[k + 1];
    endif;
  endfor;
  undefine window[RECORDS - 1];
  retire_ptr := (retire_ptr + 1) % POINTERS;
end;

-- START

startstate
begin
  for w: way_t do
    line[w].valid := false;
    undefine line[w].tile;
    line[w].pinned := false;
    undefine line[w].seq;
    line[w].pending := false;
    undefine line[w].fill;
    undefine bank[w];
  endfor;
  for r: ref_t do frame[r] := 0; endfor;
  undefine window;
  walk_ptr := 0;
  retire_ptr := 0;
  scrub_ptr := 0;
  undefine fill;
  fill_next := 0;
  read_next := 0;
  done := 0;
end;

-- WALKER

-- A window names 0, 1 or 2 tiles of this set, all of one reference.
-- A window number is reused only after a scrub pass that began once its
-- previous holder had retired. A stale pin would otherwise read as the new
-- window's own, and the walker would wait for itself.
ruleset first: tile_t; second: tile_t; lines: count_t do
  rule "begin window"
    !walker_busy() & live() < RECORDS
    & (!SCRUB_GUARD | (walk_ptr + POINTERS - scrub_ptr) % POINTERS < SEQS)
    & (lines = 0 -> first = 0 & second = 0)
    & (lines = 1 -> second = first)
    & (lines = 2 -> second != first & reference(first) = reference(second))
  ==>
  var k: record_t;
  begin
    k := live();
    window[k].state := walking;
    window[k].frame := frame[reference(first)];
    window[k].lines := lines;
    if lines > 0 then window[k].tile[0] := first; endif;
    if lines > 1 then window[k].tile[1] := second; endif;
    window[k].walked := 0;
    window[k].read := 0;
    walk_ptr := (walk_ptr + 1) % POINTERS;
    end_walk(k);
  end;
endruleset;

-- Frame start sweeps between windows. Pins stay, so an older window still
-- streaming keeps its lines.
ruleset r: ref_t do
  rule "frame start"
    !walker_busy()
  ==>
  begin
    frame[r] := 1 - frame[r];
    for w: way_t do
      if line[w].valid & reference(line[w].tile) = r then
        line[w].valid := false;
        tidy(w);
      endif;
    endfor;
  end;
endruleset;

ruleset w: way_t do
  rule "lookup hit"
    walker_busy() & hit_way(window[live() - 1].tile[window[live() - 1].walked], w)
  ==>
  var k: record_t; i: slot_t;
  begin
    k := live() - 1;
    i := window[k].walked;
    line[w].pinned := true;
    line[w].seq := seq_of(k);
    window[k].way[i] := w;
    window[k].walked := i + 1;
    end_walk(k);
  end;

  -- Any unpinned way may be the victim, valid or not.
  rule "lookup miss"
    walker_busy() & !hits(window[live() - 1].tile[window[live() - 1].walked])
    & !line[w].pinned
    & (fill_next + FILLS - read_next) % FILLS < QUEUE
  ==>
  var k: record_t; i: slot_t; t: tile_t;
  begin
    k := live() - 1;
    i := window[k].walked;
    t := window[k].tile[i];
    assert !line[w].pending "victim has a fill in flight";
    assert isundefined(fill[fill_next].status) "fill number wrapped";

    line[w].valid := true;
    line[w].tile := t;
    line[w].pinned := true;
    line[w].seq := seq_of(k);
    line[w].pending := true;
    line[w].fill := fill_next;
    undefine bank[w];

    fill[fill_next].status := queued;
    fill[fill_next].way := w;
    fill[fill_next].tile := t;
    fill[fill_next].frame := window[k].frame;
    fill_next := (fill_next + 1) % FILLS;

    window[k].way[i] := w;
    window[k].walked := i + 1;
    end_walk(k);
  end;
endruleset;

-- REFILL ENGINE

rule "issue read"
  read_next != fill_next & reads() < READS
==>
begin
  assert fill[read_next].status = queued "refill queue out of order";
  fill[read_next].status := reading;
  read_next := (read_next + 1) % FILLS;
end;

-- Returns come back in any order.
ruleset f: fill_t do
  rule "read return"
    !isundefined(fill[f].status) & fill[f].status = reading
  ==>
  begin
    fill[f].status := returned;
  end;

  rule "drain"
    !isundefined(fill[f].status) & fill[f].status = returned
  ==>
  var w: way_t;
  begin
    w := fill[f].way;
    assert line[w].pending & line[w].fill = f "drain into a line that awaits another fill";
    for k: record_t do
      if k < live() then
        for i: slot_t do
          if i < window[k].walked & window[k].way[i] = w then
            assert window[k].tile[i] = fill[f].tile & window[k].frame = fill[f].frame
              "line overwritten under a live window";
          endif;
        endfor;
      endif;
    endfor;

    bank[w].tile := fill[f].tile;
    bank[w].frame := fill[f].frame;
    line[w].pending := false;
    undefine line[w].fill;
    fill[f].status := drained;
  end;
endruleset;

rule "advance done"
  done != fill_next & fill[done].status = drained
==>
begin
  undefine fill[done];
  done := (done + 1) % FILLS;
end;

-- SEQUENCER

rule "start window"
  live() > 0 & window[0].state = waiting & passed(window[0].need)
==>
begin
  window[0].state := streaming;
  if window[0].lines = 0 then
    retire();
  endif;
end;

rule "read line"
  live() > 0 & window[0].state = streaming
==>
var i: slot_t; w: way_t;
begin
  i := window[0].read;
  w := window[0].way[i];
  assert line[w].pinned "streamed line lost its pin";
  assert !line[w].pending "streamed line not drained";
  assert !isundefined(bank[w].tile) & bank[w].tile = window[0].tile[i]
    & bank[w].frame = window[0].frame "streamed the wrong tile";
  window[0].read := i + 1;
  if i + 1 = window[0].lines then
    retire();
  endif;
end;

-- SCRUBBER

-- One set, so a pass is one visit and ends at once.
rule "scrub visit"
  true
==>
begin
  for w: way_t do
    if line[w].pinned & !seq_live(line[w].seq) then
      line[w].pinned := false;
      undefine line[w].seq;
      tidy(w);
    endif;
  endfor;
  scrub_ptr := retire_ptr;
end;

-- CHECKS

invariant "one valid way per tile"
  forall a: way_t do forall b: way_t do
    (a != b & line[a].valid & line[b].valid) -> line[a].tile != line[b].tile
  endforall endforall;

invariant "live pins are set"
  forall k: record_t do forall i: slot_t do
    (k < live() & i < window[k].walked) -> line[window[k].way[i]].pinned
  endforall endforall;

invariant "windows in order"
  forall k: record_t do
    (k < live() & k > 0 -> window[k].state != streaming)
    & (k + 1 < live() -> window[k].state != walking)
  endforall;

invariant "fill numbers in flight never wrap"
  forall f: fill_t do
    isundefined(fill[f].status) = ((f + FILLS - done) % FILLS >= (fill_next + FILLS - done) % FILLS)
  endforall;

liveness "every window can complete"
  live() = 0;
