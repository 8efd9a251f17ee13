-- SIZES
const
  SLICES       : 2;
  ENTRIES      : 2;
  TAGS         : 2;     -- tiles that share one entry
  BEATS        : 2;     -- beats in a tile
  CREDIT_BEATS : 4;     -- two tiles outstanding, as 256 beats at 128 entries
  TAG_DEPTH    : 2;     -- credits over beats in a tile
  FABRIC_DEPTH : 4;     -- reads of the running epoch and of the one before the reset
  FILL_DEPTH   : 3;     -- spine stages and the slice fill register

-- FIXES
  DRAIN             : true;    -- discard beats until the reads from before rst_n are back
  FRAME_WAITS_FILLS : true;    -- frame start only once every read of the frame is filled
  SLOT_WITH_CREDIT  : true;    -- a tag slot is free when the credit of the tile's last beat is

type
  slice_t  : 0..SLICES-1;
  entry_t  : 0..ENTRIES-1;
  tag_t    : 0..TAGS-1;
  beat_t   : 0..BEATS-1;
  credit_t : 0..CREDIT_BEATS;

  state_t : enum { INVALID, PENDING, VALID };

  tile_t : record
    slice : slice_t;
    entry : entry_t;
    tag   : tag_t;
  end;

  dir_entry_t : record
    state : state_t;
    tag   : tag_t;      -- undefined while invalid
    beat  : beat_t;     -- next beat, defined while pending
  end;

  slot_t : record
    valid : boolean;
    tile  : tile_t;
  end;

  owner_t : record
    slice : slice_t;
    entry : entry_t;
  end;

  read_t : record
    tile  : tile_t;
    stale : boolean;    -- accepted before the reset
  end;

  fill_t : record
    slice : slice_t;
    entry : entry_t;
    beat  : beat_t;
    data  : tile_t;     -- the tile whose bytes the beat carries
    word  : beat_t;     -- and which beat of it
  end;

var
  -- SLICES
  dir  : array [slice_t] of array [entry_t] of dir_entry_t;
  skid : array [slice_t] of slot_t;

  -- SPINE
  buffer     : array [slice_t] of slot_t;
  credits    : credit_t;
  tags       : array [0..TAG_DEPTH-1] of owner_t;
  tag_count  : 0..TAG_DEPTH;
  freeing    : 0..TAG_DEPTH;      -- popped slots not yet free for a grant
  head_beat  : beat_t;
  port       : slot_t;
  draining   : boolean;
  fills      : array [0..FILL_DEPTH-1] of fill_t;
  fill_count : 0..FILL_DEPTH;

  -- FABRIC
  reads      : array [0..FABRIC_DEPTH-1] of read_t;
  read_count : 0..FABRIC_DEPTH;
  sent       : beat_t;

  -- CHECKER
  may_reset  : boolean;
  reset_done : boolean;

-- FUNCTIONS
procedure clear_slot(var slot : slot_t);
begin
  slot.valid := false;
  undefine slot.tile;
end;

procedure clear_system();
begin
  for s : slice_t do
    for e : entry_t do
      dir[s][e].state := INVALID;
      undefine dir[s][e].tag;
      undefine dir[s][e].beat;
    end;
    clear_slot(skid[s]);
    clear_slot(buffer[s]);
  end;
  credits := CREDIT_BEATS;
  undefine tags;
  tag_count := 0;
  freeing := 0;
  head_beat := 0;
  clear_slot(port);
  undefine fills;
  fill_count := 0;
end;

function same_owner(tile : tile_t; owner : owner_t) : boolean;
begin
  return tile.slice = owner.slice & tile.entry = owner.entry;
end;

function requests_for(s : slice_t; e : entry_t) : 0..4;
var count : 0..4;
begin
  count := 0;
  if skid[s].valid & skid[s].tile.entry = e then count := count + 1; end;
  if buffer[s].valid & buffer[s].tile.entry = e then count := count + 1; end;
  for i : 0..TAG_DEPTH-1 do
    if i < tag_count & tags[i].slice = s & tags[i].entry = e then count := count + 1; end;
  end;
  return count;
end;

function fills_for(s : slice_t; e : entry_t) : 0..FILL_DEPTH;
var count : 0..FILL_DEPTH;
begin
  count := 0;
  for i : 0..FILL_DEPTH-1 do
    if i < fill_count & fills[i].slice = s & fills[i].entry = e then count := count + 1; end;
  end;
  return count;
end;

-- SPINE RESPONSE
procedure take_beat(read : read_t; word : beat_t);
var owner : owner_t;
begin
  if draining then
    return;
  end;

  if tag_count = 0 then
    error "response beat with no read outstanding";
  end;
  owner := tags[0];
  if !same_owner(read.tile, owner) | word != head_beat then
    error "response beat does not match the tag FIFO head";
  end;

  if fill_count = FILL_DEPTH then
    error "fill pipe overflow";
  end;
  fills[fill_count].slice := owner.slice;
  fills[fill_count].entry := owner.entry;
  fills[fill_count].beat := head_beat;
  fills[fill_count].data := read.tile;
  fills[fill_count].word := word;
  fill_count := fill_count + 1;

  if credits = CREDIT_BEATS then
    error "credit returned twice";
  end;
  credits := credits + 1;

  if head_beat = BEATS - 1 then
    for i : 0..TAG_DEPTH-2 do
      tags[i] := tags[i + 1];
    end;
    undefine tags[TAG_DEPTH - 1];
    tag_count := tag_count - 1;
    if !SLOT_WITH_CREDIT then
      freeing := freeing + 1;
    end;
    head_beat := 0;
  else
    head_beat := head_beat + 1;
  end;
end;

-- START
-- The start state that never resets checks progress without the reset's help.
ruleset resets : boolean do
  startstate "power on"
  begin
    clear_system();
    draining := false;
    undefine reads;
    read_count := 0;
    sent := 0;
    may_reset := resets;
    reset_done := false;
  end;
end;

-- SLICE REQUESTS
ruleset s : slice_t; e : entry_t; g : tag_t do
  rule "slice misses and allocates"
    !skid[s].valid
    & dir[s][e].state != PENDING
    & !(dir[s][e].state = VALID & dir[s][e].tag = g)
  ==>
  begin
    dir[s][e].state := PENDING;
    dir[s][e].tag := g;
    dir[s][e].beat := 0;
    skid[s].valid := true;
    skid[s].tile.slice := s;
    skid[s].tile.entry := e;
    skid[s].tile.tag := g;
  end;
end;

-- The slice sends only while the spine can take every request on the way,
-- which the ready level stands for here. Requests wait during the drain.
ruleset s : slice_t do
  rule "slice sends its request"
    skid[s].valid & !buffer[s].valid & !draining
  ==>
  begin
    buffer[s] := skid[s];
    clear_slot(skid[s]);
  end;
end;

-- SPINE ARBITER
-- The spine serves requests earliest deadline first. The protocol must not
-- depend on that order, so the model may grant any waiting slice.
ruleset s : slice_t do
rule "spine grants a request"
  !draining & !port.valid & credits >= BEATS & buffer[s].valid
==>
begin

  if tag_count + freeing = TAG_DEPTH then
    error "tag FIFO overflow";
  end;
  tags[tag_count].slice := s;
  tags[tag_count].entry := buffer[s].tile.entry;
  tag_count := tag_count + 1;
  credits := credits - BEATS;

  port := buffer[s];
  clear_slot(buffer[s]);
end;
end;

rule "tag FIFO frees a slot"
  freeing > 0
==>
begin
  freeing := freeing - 1;
end;

-- FABRIC
rule "fabric accepts the request"
  port.valid
==>
begin
  if read_count = FABRIC_DEPTH then
    error "fabric model overflow";
  end;
  reads[read_count].tile := port.tile;
  reads[read_count].stale := false;
  read_count := read_count + 1;
  clear_slot(port);
end;

-- The fill pipe never stalls. Here the fabric waits for room instead, which
-- changes no order.
rule "fabric returns a beat"
  read_count > 0 & fill_count < FILL_DEPTH
==>
var read : read_t;
var word : beat_t;
begin
  read := reads[0];
  word := sent;

  if sent = BEATS - 1 then
    for i : 0..FABRIC_DEPTH-2 do
      reads[i] := reads[i + 1];
    end;
    undefine reads[FABRIC_DEPTH - 1];
    read_count := read_count - 1;
    sent := 0;
  else
    sent := sent + 1;
  end;

  take_beat(read, word);
end;

-- FILL
rule "slice takes a fill beat"
  fill_count > 0
==>
var fill : fill_t;
begin
  fill := fills[0];
  for i : 0..FILL_DEPTH-2 do
    fills[i] := fills[i + 1];
  end;
  undefine fills[FILL_DEPTH - 1];
  fill_count := fill_count - 1;

  switch dir[fill.slice][fill.entry].state
  case PENDING:
    if fill.beat != dir[fill.slice][fill.entry].beat then
      error "fill beat out of order";
    end;
    if fill.data.slice != fill.slice
       | fill.data.entry != fill.entry
       | fill.data.tag != dir[fill.slice][fill.entry].tag
       | fill.word != fill.beat then
      error "fill carries another tile";
    end;
    if fill.beat = BEATS - 1 then
      dir[fill.slice][fill.entry].state := VALID;
      undefine dir[fill.slice][fill.entry].beat;
    else
      dir[fill.slice][fill.entry].beat := fill.beat + 1;
    end;
  else
    error "fill for an entry that is not pending";
  end;
end;

-- RESET
-- The fabric keeps every read that it accepted before the reset. The drain ends
-- only when those have all come back, which the 1,024-cycle drain against the
-- fabric's 768-cycle bound stands for.
rule "rst_n with reads in flight"
  may_reset & !reset_done
==>
begin
  clear_system();
  for i : 0..FABRIC_DEPTH-1 do
    if i < read_count then
      reads[i].stale := true;
    end;
  end;
  draining := DRAIN;
  reset_done := true;
end;

-- FRAME START
-- Frame start invalidates every directory but leaves the spine alone, so it must
-- not meet a read that is still on its way.
rule "frame start"
  !draining
  & (FRAME_WAITS_FILLS ->
       forall s : slice_t do forall e : entry_t do dir[s][e].state != PENDING end end)
==>
begin
  for s : slice_t do
    for e : entry_t do
      dir[s][e].state := INVALID;
      undefine dir[s][e].tag;
      undefine dir[s][e].beat;
    end;
    clear_slot(skid[s]);
  end;
end;

rule "drain ends"
  draining & forall i : 0..FABRIC_DEPTH-1 do i >= read_count | !reads[i].stale end
==>
begin
  draining := false;
end;

-- OWNERSHIP
invariant "one read per pending entry"
  forall s : slice_t do forall e : entry_t do
    requests_for(s, e) <= 1
    & (dir[s][e].state != PENDING -> requests_for(s, e) = 0 & fills_for(s, e) = 0)
  end end;

-- CREDITS
invariant "credits cover the beats outstanding"
  credits + tag_count * BEATS - head_beat = CREDIT_BEATS;


-- DEADLOCK
liveness "every read is filled and the drain ends"
  !draining & read_count = 0 & port.valid = false & fill_count = 0
  & forall s : slice_t do
      !skid[s].valid & !buffer[s].valid
      & forall e : entry_t do dir[s][e].state != PENDING end
    end;

-- COVERAGE
cover "both slices wait for a grant"
  buffer[0].valid & buffer[1].valid;

cover "a grant waits for credits"
  !draining & !port.valid & credits < BEATS
  & exists s : slice_t do buffer[s].valid end;

cover "the tag FIFO is full"
  tag_count = TAG_DEPTH;

cover "one slice has both entries pending"
  exists s : slice_t do forall e : entry_t do dir[s][e].state = PENDING end end;

cover "the drain discards the rest of a tile cut by the reset"
  draining & read_count > 0 & reads[0].stale & sent > 0;
