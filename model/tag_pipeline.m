-- CONSTANTS

const
  SETS: 2;
  WAYS: 2;
  TILES: 4;             -- tiles 0, 1, 2 map to set 0, tile 3 to set 1
  LIVE: 2;              -- windows between walk and retire
  SEQS: 2;
  POINTERS: 4;
  QUEUE: 2;             -- refill queue depth
  REPEATS: 2;           -- further lookups of a window's tile, as the edge clamp gives
  BYPASS_LANDED: true;  -- bypass of the write that landed as P1 read
  PIN_FORWARD: true;    -- P2 pins forwarded to P1

-- TYPES

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  tile_t: 0..TILES-1;
  frame_t: 0..1;
  seq_t: 0..SEQS-1;
  pointer_t: 0..POINTERS-1;
  live_t: 0..LIVE-1;
  input_t: 0..TILES+2;
  repeat_t: 0..REPEATS;

  word_t: record        -- one way of the tag array
    valid: boolean;
    tile: tile_t;       -- undefined while the line is invalid and unpinned
    frame: frame_t;     -- frame of reference 0 at the fill, not in silicon
  end;

  pin_t: record
    pinned: boolean;
    seq: seq_t;         -- undefined while unpinned
  end;

  view_t: record        -- what P1 sees of one way
    valid: boolean;
    tile: tile_t;
    pinned: boolean;
  end;

  stage_t: record       -- undefined when the stage holds a bubble
    kind: enum { lookup, sweep };
    set: set_t;
    tile: tile_t;       -- lookup fields
    frame: frame_t;
    seq: seq_t;
    hit: boolean;       -- P1 result, defined from P2 on
    way: way_t;
    mask: array[way_t] of boolean;
  end;

  entry_t: record       -- way map entry
    tile: tile_t;
    way: way_t;
    done: boolean;
  end;

-- STATE

var
  tags: array[set_t] of array[way_t] of word_t;
  pins: array[set_t] of array[way_t] of pin_t;
  frame: frame_t;

  p0: stage_t;
  p1: stage_t;
  view: array[way_t] of view_t;     -- P1 read data, registered with p1
  p2: stage_t;
  landed: stage_t;                  -- P2 write that landed at the last edge

  queue: 0..QUEUE;

  walk_ptr: pointer_t;
  retire_ptr: pointer_t;
  scrub_ptr: pointer_t;
  scrub_mark: pointer_t;
  scrub_pos: set_t;
  map: array[live_t] of entry_t;

  sweeping: boolean;
  sweep_next: set_t;

  open: boolean;                    -- the newest window may look its tile up again
  repeats: repeat_t;

-- HELPERS

function set_of(t: tile_t): set_t;
begin
  if t = 3 then return 1; else return 0; endif;
end;

function reference_zero(t: tile_t): boolean;
begin
  return t != 2;
end;

function live(): 0..LIVE;
begin
  return (walk_ptr + POINTERS - retire_ptr) % POINTERS;
end;

function seq_live(s: seq_t): boolean;
begin
  return (s + SEQS - retire_ptr % SEQS) % SEQS < live();
end;

function index_of(s: seq_t): live_t;
begin
  return (s + SEQS - retire_ptr % SEQS) % SEQS;
end;

function busy(s: stage_t): boolean;
begin
  return !isundefined(s.kind);
end;

-- Apply one write (P2 or landed) to P1's view.
procedure apply(var v: array[way_t] of view_t; s: stage_t; with_pin: boolean);
begin
  if busy(s) & s.set = p1.set then
    if s.kind = lookup then
      if !s.hit then
        v[s.way].valid := true;
        v[s.way].tile := s.tile;
      endif;
      if with_pin then
        v[s.way].pinned := true;
      endif;
    else
      for w: way_t do
        if s.mask[w] then
          v[w].valid := false;
          undefine v[w].tile;
        endif;
      endfor;
    endif;
  endif;
end;

-- P1 view after both bypasses.
function bypassed(): array[way_t] of view_t;
var v: array[way_t] of view_t;
begin
  v := view;
  if !busy(p1) then
    return v;
  endif;
  if BYPASS_LANDED then
    apply(v, landed, true);
  endif;
  apply(v, p2, PIN_FORWARD);
  return v;
end;

function hit_way(v: array[way_t] of view_t; t: tile_t; w: way_t): boolean;
begin
  return v[w].valid & v[w].tile = t;
end;

function hits(v: array[way_t] of view_t; t: tile_t): boolean;
begin
  return exists w: way_t do hit_way(v, t, w) endexists;
end;

function free_way(v: array[way_t] of view_t): boolean;
begin
  return exists w: way_t do !v[w].pinned endexists;
end;

function p1_miss(): boolean;
begin
  return busy(p1) & p1.kind = lookup & !hits(bypassed(), p1.tile);
end;

function p1_stall(): boolean;
var queued: 0..QUEUE+1;
begin
  queued := queue;
  if busy(p2) & p2.kind = lookup & !p2.hit then
    queued := queued + 1;
  endif;
  return p1_miss() & (!free_way(bypassed()) | queued >= QUEUE);
end;

function read_set(s: set_t): array[way_t] of view_t;
var v: array[way_t] of view_t;
begin
  for w: way_t do
    v[w].valid := tags[s][w].valid;
    if tags[s][w].valid then
      v[w].tile := tags[s][w].tile;
    else
      undefine v[w].tile;
    endif;
    v[w].pinned := pins[s][w].pinned;
  endfor;
  return v;
end;

function victim_ok(w: way_t): boolean;
var v: array[way_t] of view_t;
begin
  v := bypassed();
  return !v[w].pinned;
end;

function p0_free(): boolean;
begin
  return !busy(p0) | !p1_stall();
end;

function walking(s: stage_t): boolean;
begin
  return busy(s) & s.kind = lookup & s.seq = retire_ptr % SEQS;
end;

-- The oldest window retires once none of its lookups is left to walk.
function retirable(): boolean;
begin
  return live() > 0 & map[0].done & !(open & live() = 1)
    & !walking(p0) & !walking(p1) & !walking(p2);
end;

procedure tidy(s: set_t; w: way_t);
begin
  if !tags[s][w].valid & !pins[s][w].pinned then
    undefine tags[s][w].tile;
    undefine tags[s][w].frame;
  endif;
end;

-- CLOCK EDGE

procedure edge(victim: way_t; input: input_t; pop: boolean; retire: boolean);
var
  stall: boolean;
  v: array[way_t] of view_t;
  next: stage_t;
  k: live_t;
  mark: pointer_t;
  read: array[way_t] of view_t;
begin
  stall := p1_stall();
  v := bypassed();

  -- Tag and pin read at this edge return the words from before its writes.
  -- The pin table is read one cycle early, with the tag array, to keep the
  -- victim choice off the P1 path.
  undefine read;
  if stall then
    read := read_set(p1.set);
  elsif busy(p0) then
    read := read_set(p0.set);
  endif;

  -- P1 result
  undefine next;
  if busy(p1) & !stall then
    next := p1;
    if p1.kind = lookup then
      next.hit := hits(v, p1.tile);
      if next.hit then
        for w: way_t do
          if hit_way(v, p1.tile, w) then next.way := w; endif;
        endfor;
      else
        next.way := victim;
      endif;
    else
      for w: way_t do
        next.mask[w] := v[w].valid & reference_zero(v[w].tile);
      endfor;
    endif;
  endif;

  -- P2 write, checked against the arrays as they are
  if busy(p2) & p2.kind = lookup then
    if p2.hit then
      assert tags[p2.set][p2.way].valid & tags[p2.set][p2.way].tile = p2.tile
        "hit on a way that does not hold the tile";
      assert tags[p2.set][p2.way].frame = p2.frame "hit on a line of an old frame";
    else
      assert !pins[p2.set][p2.way].pinned "pinned line chosen as victim";
      tags[p2.set][p2.way].valid := true;
      tags[p2.set][p2.way].tile := p2.tile;
      tags[p2.set][p2.way].frame := p2.frame;
      queue := queue + 1;
    endif;
    k := index_of(p2.seq);
    if map[k].done then
      assert map[k].way = p2.way "repeated tile found in a second way";
    endif;
    map[k].way := p2.way;
    map[k].done := true;
  endif;

  -- Scrubber, then P2 pin. P2 wins on a shared line.
  if scrub_pos = 0 then
    mark := retire_ptr;
  else
    mark := scrub_mark;
  endif;
  for w: way_t do
    if pins[scrub_pos][w].pinned & !seq_live(pins[scrub_pos][w].seq) then
      pins[scrub_pos][w].pinned := false;
      undefine pins[scrub_pos][w].seq;
    endif;
  endfor;
  if busy(p2) & p2.kind = lookup then
    pins[p2.set][p2.way].pinned := true;
    pins[p2.set][p2.way].seq := p2.seq;
  endif;
  if busy(p2) & p2.kind = sweep then
    for w: way_t do
      if p2.mask[w] then
        tags[p2.set][w].valid := false;
      endif;
    endfor;
  endif;
  for s: set_t do for w: way_t do tidy(s, w); endfor; endfor;
  if scrub_pos = SETS - 1 then
    scrub_ptr := mark;
    undefine scrub_mark;
  else
    scrub_mark := mark;
  endif;
  scrub_pos := (scrub_pos + 1) % SETS;

  -- Stage registers. A stalled P1 reads its set again.
  landed := p2;
  p2 := next;
  if !stall then
    p1 := p0;
    undefine p0;
  endif;
  view := read;

  -- Refill queue
  if pop & queue > 0 then
    queue := queue - 1;
  endif;

  -- Sequencer
  if retire then
    for i: live_t do
      if i < LIVE - 1 then map[i] := map[i + 1]; endif;
    endfor;
    undefine map[LIVE - 1];
    retire_ptr := (retire_ptr + 1) % POINTERS;
  endif;

  -- Walker into P0. Repeats of a window's tile follow its lookup without a
  -- gap, as the clamp makes them, and anything else closes the window.
  if !busy(p0) then
    if input != TILES + 2 & open then
      open := false;
      repeats := 0;
    endif;
    if sweeping then
      p0.kind := sweep;
      p0.set := sweep_next;
      if sweep_next = SETS - 1 then
        sweeping := false;
        undefine sweep_next;
      else
        sweep_next := sweep_next + 1;
      endif;
    elsif input >= 1 & input <= TILES then
      p0.kind := lookup;
      p0.tile := input - 1;
      p0.set := set_of(input - 1);
      if reference_zero(input - 1) then
        p0.frame := frame;
      else
        p0.frame := 0;
      endif;
      p0.seq := walk_ptr % SEQS;
      map[live()].tile := input - 1;
      map[live()].done := false;
      walk_ptr := (walk_ptr + 1) % POINTERS;
      open := true;
    elsif input = TILES + 2 then
      k := live() - 1;
      p0.kind := lookup;
      p0.tile := map[k].tile;
      p0.set := set_of(map[k].tile);
      if reference_zero(map[k].tile) then
        p0.frame := frame;
      else
        p0.frame := 0;
      endif;
      p0.seq := (walk_ptr + POINTERS - 1) % SEQS;
      repeats := repeats + 1;
    elsif input = TILES + 1 then
      sweeping := true;
      sweep_next := 0;
      frame := 1 - frame;
    endif;
  endif;
end;

-- START

startstate
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].tile;
      undefine tags[s][w].frame;
      pins[s][w].pinned := false;
      undefine pins[s][w].seq;
    endfor;
  endfor;
  frame := 0;
  undefine p0;
  undefine p1;
  undefine view;
  undefine p2;
  undefine landed;
  queue := 0;
  walk_ptr := 0;
  retire_ptr := 0;
  scrub_ptr := 0;
  undefine scrub_mark;
  scrub_pos := 0;
  undefine map;
  sweeping := false;
  undefine sweep_next;
  open := false;
  repeats := 0;
end;

-- CYCLE

-- Input 0 is a bubble, 1 to TILES look up tile input-1 as a new window,
-- TILES+1 is a frame start for reference 0, and TILES+2 looks the newest
-- window's tile up again right behind its last lookup. With two repeats the
-- third lookup is read as the first one's write lands. Only tile 0 repeats,
-- to keep the run inside five minutes. It shares set 0 with a tile of its own
-- reference and one of the other, and the sweep clears it. A window makes one lookup in these
-- sets, since its other tiles lie in sets the model leaves out.

ruleset victim: way_t; input: input_t; pop: boolean; retire: boolean do
  rule "clock"
    (p1_miss() & !p1_stall() -> victim_ok(victim))
    & (!(p1_miss() & !p1_stall()) -> victim = 0)
    & (pop -> queue > 0)
    & (retire -> retirable())
    & (input != 0 -> p0_free() & !sweeping)
    & (input = TILES + 2 -> open & repeats < REPEATS & map[live() - 1].tile = 0)
    & (input >= 1 & input <= TILES -> live() < LIVE
         & (walk_ptr + POINTERS - scrub_ptr) % POINTERS < SEQS)
  ==>
  begin
    edge(victim, input, pop, retire);
  end;
endruleset;

-- CHECKS

invariant "one valid way per tag"
  forall s: set_t do forall a: way_t do forall b: way_t do
    (a != b & tags[s][a].valid & tags[s][b].valid) -> tags[s][a].tile != tags[s][b].tile
  endforall endforall endforall;

invariant "way map holds the tag"
  forall k: live_t do
    (k < live() & map[k].done)
    -> (!isundefined(tags[set_of(map[k].tile)][map[k].way].tile)
        & tags[set_of(map[k].tile)][map[k].way].tile = map[k].tile
        & pins[set_of(map[k].tile)][map[k].way].pinned)
  endforall;

-- P0 and P2 never hold, so a lookup that can leave P1 is the deadlock check.
liveness "a stalled lookup can go on"
  !p1_stall();

-- COUNTEREXAMPLE WITH BYPASS_LANDED FALSE
--
-- rumur --threads 1 prints this trace, shortened to the stage contents:
--
--   edge 1  lookup of tile 0 (reference 0, frame 0) enters P0
--   edge 2  frame start; the lookup reads set 0 (empty) and will miss
--   edge 3  sweep of set 0 enters P0; the lookup enters P2 with victim way 0
--   edge 4  the miss writes way 0 and the sweep reads set 0 at the same edge,
--           so it gets the old word and its valid mask is empty
--   edge 5  the sweep writes nothing; tile 0 of the new frame enters P0
--   edge 6  the new lookup reads set 0 and hits way 0
--   edge 7  Assertion failed: hit on a line of an old frame
