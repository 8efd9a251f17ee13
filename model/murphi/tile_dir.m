-- SIZES
const
  ENTRIES   : 2;     -- window of two tile columns, one tile row
  TILES     : 3;     -- tile columns of the frame; 0 and 2 share entry 0
  BLOCKS    : 4;     -- the frame
  IN_FLIGHT : 4;     -- block in the pixel pass and three ahead
  BOX_DEPTH : 3;
  FP_DEPTH  : 2;     -- footprint queue
  FP_BLOCK  : 2;     -- footprints of a block, the second one last
  BEATS     : 2;     -- beats of a tile
  CREDITS   : 2;     -- tiles outstanding at the spine and fabric
  MAX_SPAN  : 3;     -- widest box that the corner pass makes

-- FIXES
  SPAN_CHECK   : true;    -- a box wider than the window makes a black block
  WALK_GATE    : true;    -- a footprint waits for the walk of its own box
  BOX_GATE     : true;    -- the last footprint waits until its whole box is valid
  PENDING_WAIT : false;   -- a miss also waits on a pending entry

type
  entry_t : 0..ENTRIES-1;
  tile_t  : 0..TILES-1;
  block_t : 0..BLOCKS-1;
  count_t : 0..BLOCKS;
  beat_t  : 0..BEATS-1;
  phase_t : 0..3;
  made_t  : 0..BLOCKS*FP_BLOCK;

  box_choice_t : 0..TILES*MAX_SPAN;    -- 0 is no box this cycle
  fp_choice_t  : 0..TILES*2;           -- 0 is no footprint this cycle

  state_t : enum { INVALID, PENDING, VALID };

  fault_t : enum { NO_FAULT, FILL_UNEXPECTED, READ_UNWRITTEN, READ_OTHER, REFS_UNDERFLOW };

  entry_rec_t : record
    state : state_t;
    tag   : tile_t;                      -- undefined while invalid
    refs  : count_t;
    data  : array [beat_t] of tile_t;    -- tile in each beat of the entry's bank words
  end;

  box_t : record
    lo    : tile_t;
    hi    : tile_t;
    black : boolean;                     -- span error
  end;

  footprint_t : record
    block : block_t;
    last  : boolean;
    black : boolean;
    lo    : tile_t;                      -- undefined for a black block
    hi    : tile_t;
  end;

  read_t : record
    entry : entry_t;
    tile  : tile_t;
  end;

  slice_t : record
    phase : phase_t;
    fault : fault_t;                     -- raised by the rule that made it

    -- CORNER PASS
    boxes   : array [block_t] of box_t;
    emitted : count_t;

    -- DIRECTORY
    dir       : array [entry_t] of entry_rec_t;
    walking   : boolean;
    walk_tile : tile_t;
    walked    : count_t;
    released  : count_t;
    requested : boolean;
    request   : read_t;

    -- PIXEL PASS
    made   : made_t;
    queue  : array [0..FP_DEPTH-1] of footprint_t;
    queued : 0..FP_DEPTH;

    -- SLOT
    reading   : boolean;
    footprint : footprint_t;
    release   : boolean;

    -- SPINE AND FABRIC
    reads      : array [0..CREDITS-1] of read_t;
    read_count : 0..CREDITS;
    next_beat  : beat_t;
  end;

var
  slice : slice_t;

-- FUNCTIONS
function entry_of(t : tile_t) : entry_t;
begin
  return t % ENTRIES;
end;

function box_lo(c : box_choice_t) : tile_t;
begin
  return (c - 1) / MAX_SPAN;
end;

function box_hi(c : box_choice_t) : 0..TILES+MAX_SPAN;
begin
  return (c - 1) / MAX_SPAN + (c - 1) % MAX_SPAN;
end;

function fp_lo(c : fp_choice_t) : tile_t;
begin
  return (c - 1) / 2;
end;

function fp_hi(c : fp_choice_t) : 0..TILES;
begin
  return (c - 1) / 2 + (c - 1) % 2;
end;

function covers(x : slice_t; b : block_t; t : tile_t) : boolean;
begin
  return !x.boxes[b].black & x.boxes[b].lo <= t & t <= x.boxes[b].hi;
end;

function finished(x : slice_t) : boolean;
begin
  return x.released = BLOCKS & !x.requested & x.read_count = 0;
end;

function footprint_ready(x : slice_t; f : footprint_t) : boolean;
begin
  if f.black then
    return true;
  end;
  if WALK_GATE & f.block >= x.walked then
    return false;
  end;
  for t : tile_t do
    if f.lo <= t & t <= f.hi & x.dir[entry_of(t)].state != VALID then
      return false;
    end;
  end;
  if BOX_GATE & f.last then
    for t : tile_t do
      if covers(x, f.block, t) & x.dir[entry_of(t)].state != VALID then
        return false;
      end;
    end;
  end;
  return true;
end;

-- What the corner pass, the pixel pass and the fabric may do in a cycle.
function allowed(x : slice_t; box_choice : box_choice_t; fp_choice : fp_choice_t;
                 deliver : boolean) : boolean;
var b : block_t;
begin
  if box_choice != 0 then
    if x.emitted = BLOCKS
       | x.emitted - x.walked - (x.walking ? 1 : 0) = BOX_DEPTH
       | box_hi(box_choice) >= TILES then
      return false;
    end;
  end;
  if fp_choice != 0 then
    if x.made = BLOCKS * FP_BLOCK | x.made / FP_BLOCK >= x.emitted | x.queued = FP_DEPTH then
      return false;
    end;
    b := x.made / FP_BLOCK;
    if x.boxes[b].black then
      if fp_choice != 1 then
        return false;
      end;
    elsif fp_lo(fp_choice) < x.boxes[b].lo | fp_hi(fp_choice) > x.boxes[b].hi then
      return false;
    end;
  end;
  if deliver then
    if x.phase != 3 | x.read_count = 0 then
      return false;
    end;
  end;
  return true;
end;

-- CLOCK
-- One call is one clock edge. Every unit reads the registers as they were at
-- the start of the cycle (the copy in was), so no unit sees another's result of
-- the same cycle.
procedure tick(var x : slice_t; box_choice : box_choice_t; fp_choice : fp_choice_t;
               deliver : boolean);
var was       : slice_t;
var refs_up   : array [entry_t] of boolean;
var refs_down : array [entry_t] of boolean;
var head      : read_t;
var b         : block_t;
var e         : entry_t;
var t         : tile_t;
var advance   : boolean;
var pop       : boolean;
begin
  was := x;
  for i : entry_t do
    refs_up[i] := false;
    refs_down[i] := false;
  end;

  -- FILL SLOT
  -- One beat is written in each fill slot. The slice writes up to four, one for
  -- each bank pair, which only makes a tile valid sooner.
  if deliver then
    head := was.reads[0];
    if was.dir[head.entry].state != PENDING | was.dir[head.entry].tag != head.tile then
      x.fault := FILL_UNEXPECTED;
    end;
    x.dir[head.entry].data[was.next_beat] := head.tile;
    if was.next_beat = BEATS - 1 then
      x.dir[head.entry].state := VALID;
      for i : 0..CREDITS-2 do
        x.reads[i] := was.reads[i + 1];
      end;
      undefine x.reads[CREDITS - 1];
      x.read_count := was.read_count - 1;
      x.next_beat := 0;
    else
      x.next_beat := was.next_beat + 1;
    end;
  end;

  -- REQUEST TO THE SPINE
  if was.requested & x.read_count < CREDITS then
    x.reads[x.read_count] := was.request;
    x.read_count := x.read_count + 1;
    x.requested := false;
    undefine x.request;
  end;

  -- BOX WALK
  if was.walking then
    t := was.walk_tile;
    e := entry_of(t);
    advance := false;
    if was.dir[e].state != INVALID & was.dir[e].tag = t then
      refs_up[e] := true;
      advance := true;
    elsif was.dir[e].refs = 0 & !was.requested
          & !(PENDING_WAIT & was.dir[e].state = PENDING) then
      x.dir[e].state := PENDING;
      x.dir[e].tag := t;
      undefine x.dir[e].data;
      refs_up[e] := true;
      x.requested := true;
      x.request.entry := e;
      x.request.tile := t;
      advance := true;
    end;
    if advance then
      if t = was.boxes[was.walked].hi then
        x.walking := false;
        undefine x.walk_tile;
        x.walked := was.walked + 1;
      else
        x.walk_tile := t + 1;
      end;
    end;
  elsif was.walked < was.emitted & was.walked - was.released < IN_FLIGHT then
    if was.boxes[was.walked].black then
      x.walked := was.walked + 1;
    else
      x.walking := true;
      x.walk_tile := was.boxes[was.walked].lo;
    end;
  end;

  -- RELEASE
  if was.release then
    b := was.released;
    for u : tile_t do
      if covers(was, b, u) then
        refs_down[entry_of(u)] := true;
      end;
    end;
    undefine x.boxes[b];
    x.released := was.released + 1;
    x.release := false;
  end;

  for i : entry_t do
    if refs_down[i] & was.dir[i].refs = 0 then
      x.fault := REFS_UNDERFLOW;
    else
      x.dir[i].refs := was.dir[i].refs + (refs_up[i] ? 1 : 0) - (refs_down[i] ? 1 : 0);
    end;
  end;

  -- BANK READS
  if was.reading then
    if was.phase = 0 & !was.footprint.black then
      for u : tile_t do
        if was.footprint.lo <= u & u <= was.footprint.hi then
          for k : beat_t do
            if isundefined(was.dir[entry_of(u)].data[k]) then
              x.fault := READ_UNWRITTEN;
            elsif was.dir[entry_of(u)].data[k] != u then
              x.fault := READ_OTHER;
            end;
          end;
        end;
      end;
    end;
    -- The release of pixel 63 reaches the directory in phase 3, with the next
    -- footprint decision.
    if was.phase = 2 then
      if was.footprint.last then
        x.release := true;
      end;
      x.reading := false;
      undefine x.footprint;
    end;
  end;

  -- FOOTPRINT DECISION
  pop := was.phase = 3 & was.queued > 0;
  if pop then
    pop := footprint_ready(was, was.queue[0]);
  end;
  if pop then
    x.reading := true;
    x.footprint := was.queue[0];
    for i : 0..FP_DEPTH-2 do
      x.queue[i] := was.queue[i + 1];
    end;
    undefine x.queue[FP_DEPTH - 1];
    x.queued := was.queued - 1;
  end;

  -- PIXEL PASS
  if fp_choice != 0 then
    b := was.made / FP_BLOCK;
    x.queue[x.queued].block := b;
    x.queue[x.queued].last := was.made % FP_BLOCK = FP_BLOCK - 1;
    x.queue[x.queued].black := was.boxes[b].black;
    if !was.boxes[b].black then
      x.queue[x.queued].lo := fp_lo(fp_choice);
      x.queue[x.queued].hi := fp_hi(fp_choice);
    end;
    x.queued := x.queued + 1;
    x.made := was.made + 1;
  end;

  -- CORNER PASS
  if box_choice != 0 then
    b := was.emitted;
    x.boxes[b].black := SPAN_CHECK & box_hi(box_choice) - box_lo(box_choice) + 1 > ENTRIES;
    if !x.boxes[b].black then
      x.boxes[b].lo := box_lo(box_choice);
      x.boxes[b].hi := box_hi(box_choice);
    end;
    x.emitted := was.emitted + 1;
  end;

  x.phase := (was.phase + 1) % 4;
end;

-- The corner pass, the pixel pass and the fabric act whenever they can, with
-- the narrowest box and footprint.
procedure eager_tick(var x : slice_t);
var fp_choice : fp_choice_t;
begin
  fp_choice := 0;
  for c : fp_choice_t do
    if fp_choice = 0 & c != 0 & allowed(x, 0, c, false) then
      fp_choice := c;
    end;
  end;
  tick(x, allowed(x, 1, 0, false) ? 1 : 0, fp_choice, allowed(x, 0, 0, true));
end;

-- A slot of eager cycles that leaves the slice as it was repeats forever, and
-- no other future exists, since every choice of the corner pass, the pixel pass
-- or the fabric changes the slice. Every other change moves the frame on by a
-- bounded step, so a frame that is never stuck finishes. The liveness check of
-- the checker itself does not finish at this size.
function stuck(start : slice_t) : boolean;
var x : slice_t;
begin
  if finished(start) then
    return false;
  end;

  -- shortcuts for the common case, each of which changes the slice in a slot
  if start.read_count > 0 | start.requested then
    return false;
  end;
  if allowed(start, 1, 0, false) then
    return false;
  end;
  for c : fp_choice_t do
    if c != 0 & allowed(start, 0, c, false) then
      return false;
    end;
  end;

  x := start;
  for cycle : 1..4 do
    eager_tick(x);
    if x.fault != NO_FAULT then
      return false;
    end;
  end;
  return x = start;
end;

-- FRAME START
procedure start_frame(var x : slice_t);
begin
  x.fault := NO_FAULT;
  undefine x.boxes;
  x.emitted := 0;
  for e : entry_t do
    x.dir[e].state := INVALID;
    undefine x.dir[e].tag;
    x.dir[e].refs := 0;
    undefine x.dir[e].data;
  end;
  x.walking := false;
  undefine x.walk_tile;
  x.walked := 0;
  x.released := 0;
  x.requested := false;
  undefine x.request;
  x.made := 0;
  undefine x.queue;
  x.queued := 0;
  x.reading := false;
  undefine x.footprint;
  x.release := false;
  undefine x.reads;
  x.read_count := 0;
  x.next_beat := 0;
end;

ruleset phase : phase_t do
  startstate "first frame"
  begin
    slice.phase := phase;
    start_frame(slice);
  end;
end;

rule "next frame"
  finished(slice)
==>
begin
  start_frame(slice);
  slice.phase := (slice.phase + 1) % 4;
end;

-- The corner pass sends a box in every cycle in which the box FIFO has room,
-- and only the box is chosen. A late box delays the walk, which a slow fabric
-- does as well.
ruleset box_choice : box_choice_t; fp_choice : fp_choice_t; deliver : boolean do
  rule "clock"
    (deliver -> slice.phase = 3 & slice.read_count > 0)
    & (fp_choice = 0 | slice.queued < FP_DEPTH)
    & !finished(slice)
    & allowed(slice, box_choice, fp_choice, deliver)
    & (box_choice = 0 -> !allowed(slice, 1, 0, false))
  ==>
  begin
    tick(slice, box_choice, fp_choice, deliver);

    switch slice.fault
    case FILL_UNEXPECTED:
      error "fill beat for an entry that does not wait for its tile";
    case READ_UNWRITTEN:
      error "footprint reads a bank word that no fill wrote";
    case READ_OTHER:
      error "footprint reads another tile";
    case REFS_UNDERFLOW:
      error "reference count underflow";
    else
    end;
  end;
end;

-- OWNERSHIP
-- A block holds one reference on each entry of its box from the cycle in which
-- its walk passes the tile until its release.
function held(x : slice_t; b : block_t; t : tile_t) : boolean;
begin
  return x.released <= b & !x.boxes[b].black
         & (b < x.walked | (b = x.walked & x.walking & t < x.walk_tile));
end;

function refs_agree(x : slice_t) : boolean;
var refs : array [entry_t] of count_t;
var seen : array [entry_t] of boolean;
begin
  for e : entry_t do
    refs[e] := 0;
  end;
  for b : block_t do
    if x.released <= b & b <= x.walked & b < x.emitted then
      for e : entry_t do
        seen[e] := false;
      end;
      if !x.boxes[b].black then
        for t := x.boxes[b].lo to x.boxes[b].hi do
          if held(x, b, t) & !seen[entry_of(t)] then
            seen[entry_of(t)] := true;
            refs[entry_of(t)] := refs[entry_of(t)] + 1;
          end;
        end;
      end;
    end;
  end;
  for e : entry_t do
    if x.dir[e].refs != refs[e] then
      return false;
    end;
  end;
  return true;
end;

function tags_agree(x : slice_t) : boolean;
begin
  for b : block_t do
    if x.released <= b & b <= x.walked & b < x.emitted then
      if !x.boxes[b].black then
        for t := x.boxes[b].lo to x.boxes[b].hi do
          if held(x, b, t)
             & (x.dir[entry_of(t)].state = INVALID | x.dir[entry_of(t)].tag != t) then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "references count the blocks in flight that cover the entry"
  refs_agree(slice);

invariant "an entry keeps its tile while a block in flight covers it"
  tags_agree(slice);

-- ORDER
invariant "no read is outstanding when the frame ends"
  slice.released = BLOCKS
  -> (!slice.requested & slice.read_count = 0
      & forall e : entry_t do slice.dir[e].state != PENDING end);

-- DEADLOCK
invariant "the slice is never stuck"
  !stuck(slice);

-- COVERAGE
cover "a miss waits on a reference of an older block"
  slice.walking
  & slice.dir[entry_of(slice.walk_tile)].refs > 0
  & (slice.dir[entry_of(slice.walk_tile)].state = INVALID
     | slice.dir[entry_of(slice.walk_tile)].tag != slice.walk_tile);

cover "two blocks in flight alias on one entry"
  exists b : block_t do exists c : block_t do exists t : tile_t do exists u : tile_t do
    slice.released <= b & b < c & c < slice.emitted
    & covers(slice, b, t) & covers(slice, c, u)
    & t != u & entry_of(t) = entry_of(u)
  end end end end;

cover "a black block is in flight"
  exists b : block_t do
    slice.released <= b & b < slice.emitted & slice.boxes[b].black
  end;

cover "the box FIFO is full"
  slice.emitted - slice.walked - (slice.walking ? 1 : 0) = BOX_DEPTH;

cover "a footprint with valid tiles waits for the walk of its block"
  slice.queued > 0 & !slice.queue[0].black & slice.queue[0].block >= slice.walked
  & forall t : tile_t do
      (slice.queue[0].lo <= t & t <= slice.queue[0].hi)
      -> slice.dir[entry_of(t)].state = VALID
    end;

cover "a last footprint waits for a tile that it does not read"
  slice.queued > 0 & slice.queue[0].last & !slice.queue[0].black
  & slice.queue[0].block < slice.walked
  & (forall t : tile_t do
       (slice.queue[0].lo <= t & t <= slice.queue[0].hi)
       -> slice.dir[entry_of(t)].state = VALID
     end)
  & exists t : tile_t do
      covers(slice, slice.queue[0].block, t) & slice.dir[entry_of(t)].state != VALID
    end;
