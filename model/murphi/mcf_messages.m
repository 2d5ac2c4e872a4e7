-- Messages between the scheduler, one stream cache, its miss table and the AXI port

const
  WAYS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  FILL_SLOTS: 1;
  SLOTS: 2;
  BUFFERS: 2;
  TILES: 2;

  -- Blocks between the scheduler and the egress, on the descriptor link or in the queue
  IN_FLIGHT: QUEUE;

  -- Rules under check. Turning one off gives the counterexample that the
  -- specification lists with it.
  INVALIDATE_WAITS_FOR_QUEUE: true;
  INVALIDATE_SAME_VALUE: true;
  AXI_RESET_WITH_CORE: true;
  MISS_USES_DESCRIPTOR_BASE: true;
  FILL_HOLD: true;

type
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  position_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  fill_count_t: 0..FILL_SLOTS;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  tile_t: 0..TILES-1;
  tiles_t: 0..TILES;
  beat_t: 0..1;
  version_t: 0..1;
  sequence_t: 0..IN_FLIGHT-1;
  in_flight_t: 0..IN_FLIGHT;

  -- Tiles of a block: tile 0, tile 1 or both
  shape_t: 1..3;

  -- Contents of a line memory word
  data_t: record
    failed: boolean;
    buffer: buffer_t;
    tile: tile_t;
    version: version_t;
  end;

  way_state_t: enum { Invalid, Pending, Present };

  tag_t: record
    state: way_state_t;
    slot: slot_t;
    tile: tile_t;
  end;

  block_t: record
    slot: slot_t;
    shape: shape_t;
    buffer: buffer_t;
    sequence: sequence_t;
    looked: tiles_t;
    ways: array [tile_t] of way_t;
    reading: boolean;
  end;

  entry_state_t: enum { Free, Requested, Issued };

  entry_record_t: record
    state: entry_state_t;
    slot: slot_t;
    tile: tile_t;
    buffer: buffer_t;
    way: way_t;
    waiter: sequence_t;
    hold: boolean;
    written: array [beat_t] of boolean;
  end;

  read_t: record
    busy: boolean;
    buffer: buffer_t;
    tile: tile_t;
    sent: beat_t;
  end;

  beat_message_t: record
    entry: entry_t;
    beat: beat_t;
    data: data_t;
  end;

  descriptor_message_t: record
    full: boolean;
    block: block_t;
  end;

  register_state_t: enum { RegisterIdle, BaseTaken, InvalidateSent };

var
  -- Software and memory
  base: array [slot_t] of buffer_t;
  version: array [buffer_t] of version_t;
  stale: array [slot_t] of boolean;
  axi_error: boolean;

  -- Register port and scheduler
  register_state: register_state_t;
  register_slot: slot_t;
  register_same: boolean;
  in_flight: in_flight_t;
  resets_left: 0..1;

  -- Links
  descriptor: descriptor_message_t;
  invalidate: boolean;
  invalidate_slot: slot_t;
  invalidate_done: boolean;
  request: boolean;
  request_entry: entry_t;

  -- Cache
  tags: array [way_t] of tag_t;
  line_memory: array [way_t] of array [beat_t] of data_t;
  locks: array [way_t] of count_t;
  queue: array [position_t] of block_t;
  queue_count: count_t;
  entries: array [entry_t] of entry_record_t;
  fill_buffer: array [0..FILL_SLOTS-1] of beat_message_t;
  fill_count: fill_count_t;
  invalidating: boolean;
  invalidating_slot: slot_t;

  -- Interconnect
  reads: array [entry_t] of read_t;

function tile_count(shape: shape_t): tiles_t;
begin
  if shape = 3 then
    return 2;
  end;
  return 1;
end;

-- The n-th tile that a block looks up
function nth_tile(shape: shape_t; n: tile_t): tile_t;
begin
  if shape = 2 then
    return 1;
  end;
  return n;
end;

function buffer_in_flight(buffer: buffer_t): boolean;
begin
  if descriptor.full & descriptor.block.buffer = buffer then
    return true;
  end;
  for position: position_t do
    if position < queue_count & queue[position].buffer = buffer then
      return true;
    end;
  end;
  return false;
end;

function cache_quiet(): boolean;
begin
  return fill_count = 0
       & !request
       & forall entry: entry_t do entries[entry].state = Free end;
end;

-- A block is ready once its lookup is done and no entry names it
function block_ready(position: position_t): boolean;
begin
  return queue[position].looked = tile_count(queue[position].shape)
       & forall entry: entry_t do
           entries[entry].state = Free | entries[entry].waiter != queue[position].sequence
         end;
end;

function block_reading(): boolean;
begin
  return queue_count > 0 & queue[0].reading;
end;

-- Users of a way, counted from the queued blocks not yet granted
function users(way: way_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for position: position_t do
    if position < queue_count & !queue[position].reading then
      for n: tile_t do
        if n < queue[position].looked then
          if queue[position].ways[nth_tile(queue[position].shape, n)] = way then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.state := Free;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  read.busy := false;
end;

procedure clear_core();
begin
  for way: way_t do
    undefine tags[way];
    tags[way].state := Invalid;
    undefine line_memory[way];
    locks[way] := 0;
  end;
  undefine queue;
  queue_count := 0;
  for entry: entry_t do
    clear_entry(entries[entry]);
  end;
  undefine fill_buffer;
  fill_count := 0;
  invalidating := false;
  undefine invalidating_slot;
  undefine descriptor;
  descriptor.full := false;
  invalidate := false;
  undefine invalidate_slot;
  invalidate_done := false;
  request := false;
  undefine request_entry;
  in_flight := 0;
end;

-- Two starts: one that may see a core reset and one that never does, so that
-- the liveness property is proved on runs without a reset
ruleset resets: 0..1 do
  startstate
  begin
    for slot: slot_t do
      base[slot] := slot;
      stale[slot] := false;
    end;
    for buffer: buffer_t do
      version[buffer] := 0;
    end;
    axi_error := false;
    register_state := RegisterIdle;
    undefine register_slot;
    undefine register_same;
    resets_left := resets;
    clear_core();
    for entry: entry_t do
      clear_read(reads[entry]);
    end;
  end;
end;

-- Decoder

-- Slot 0 has blocks of tile 0, tile 1 or both, and slot 1 blocks of its tile 0,
-- so three lines compete for the set's two ways
ruleset slot: slot_t; shape: shape_t do
  rule "command"
    register_state = RegisterIdle & !descriptor.full & !stale[slot] & in_flight < IN_FLIGHT
    & (slot = 0 | shape = 1)
  ==>
  begin
    descriptor.full := true;
    descriptor.block.slot := slot;
    descriptor.block.shape := shape;
    descriptor.block.buffer := base[slot];
    descriptor.block.sequence := in_flight;
    descriptor.block.looked := 0;
    descriptor.block.reading := false;
    in_flight := in_flight + 1;
  end;
end;

-- Software puts a new picture into buffer 0 once no fetch of the old one is in
-- flight. Every slot that points at the buffer must then be written before its
-- next fetch. Buffer 1 keeps its picture, and slot 1 keeps pointing at it.
ruleset buffer: 0..0 do
  rule "picture rewritten in memory"
    !buffer_in_flight(buffer)
    & forall slot: slot_t do base[slot] != buffer | !stale[slot] end
    & !(register_state != RegisterIdle & base[register_slot] = buffer)
  ==>
  begin
    version[buffer] := 1 - version[buffer];
    for slot: slot_t do
      if base[slot] = buffer then
        stale[slot] := true;
      end;
    end;
  end;
end;

-- Register port: a BASE write of slot 0, to the same buffer or the other one.
-- The table takes the value at once, since no command is taken until the
-- write is acknowledged and commands taken before it carry their own base.
ruleset slot: 0..0; buffer: buffer_t do
  rule "BASE write taken"
    register_state = RegisterIdle
  ==>
  begin
    register_state := BaseTaken;
    register_slot := slot;
    register_same := base[slot] = buffer;
    base[slot] := buffer;
  end;
end;

rule "invalidation sent"
  register_state = BaseTaken & !descriptor.full
==>
begin
  if !INVALIDATE_SAME_VALUE & register_same then
    stale[register_slot] := false;
    register_state := RegisterIdle;
    undefine register_slot;
    undefine register_same;
  else
    invalidate := true;
    invalidate_slot := register_slot;
    register_state := InvalidateSent;
  end;
end;

rule "invalidation done received"
  invalidate_done
==>
begin
  if register_state != InvalidateSent then
    error "inv_done with no invalidation open";
  end;
  invalidate_done := false;
  stale[register_slot] := false;
  register_state := RegisterIdle;
  undefine register_slot;
  undefine register_same;
end;

-- Core reset, once at most. The register access is performed again after it.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_core();
  if AXI_RESET_WITH_CORE then
    for entry: entry_t do
      clear_read(reads[entry]);
    end;
  end;
  if register_state = InvalidateSent then
    register_state := BaseTaken;
  end;
end;

-- Cache: descriptors

rule "descriptor received"
  descriptor.full & queue_count < QUEUE
==>
begin
  if invalidating | invalidate then
    error "descriptor while an invalidation is open";
  end;
  queue[queue_count] := descriptor.block;
  undefine queue[queue_count].ways;
  queue_count := queue_count + 1;
  undefine descriptor;
  descriptor.full := false;
end;

-- Cache: lookup, merge and allocate of one tile, oldest block first

function lookup_position(): count_t;
begin
  for position: position_t do
    if position < queue_count & queue[position].looked < tile_count(queue[position].shape) then
      return position;
    end;
  end;
  return QUEUE;
end;

function lookup_tile(): tile_t;
begin
  return nth_tile(queue[lookup_position()].shape, queue[lookup_position()].looked);
end;

function holds(way: way_t; slot: slot_t; tile: tile_t): boolean;
begin
  return tags[way].state != Invalid & tags[way].slot = slot & tags[way].tile = tile;
end;

function lookup_hits(): boolean;
begin
  return exists way: way_t do holds(way, queue[lookup_position()].slot, lookup_tile()) end;
end;

-- A hit takes the way that holds the line, whether present or pending. A miss
-- takes any pairing of a free entry with an unlocked way, so that every choice
-- of the round-robin pointer is covered. With no such pairing the lookup waits.
ruleset way: way_t; entry: entry_t do
  rule "lookup"
    lookup_position() < QUEUE
    & (lookup_hits()
       -> holds(way, queue[lookup_position()].slot, lookup_tile()))
    & (!lookup_hits()
       -> entries[entry].state = Free & locks[way] = 0 & tags[way].state != Pending)
  ==>
  var
    tile: tile_t;
  begin
    tile := lookup_tile();
    alias block: queue[lookup_position()] do
      if !lookup_hits() then
        assert users(way) = 0 "a locked line is evicted";
        tags[way].state := Pending;
        tags[way].slot := block.slot;
        tags[way].tile := tile;
        entries[entry].state := Requested;
        entries[entry].slot := block.slot;
        entries[entry].tile := tile;
        if MISS_USES_DESCRIPTOR_BASE then
          entries[entry].buffer := block.buffer;
        else
          entries[entry].buffer := base[block.slot];
        end;
        entries[entry].way := way;
        entries[entry].waiter := block.sequence;
        entries[entry].hold := block_reading();
        entries[entry].written[0] := false;
        entries[entry].written[1] := false;
      end;
      assert locks[way] < QUEUE "lock count overflow";
      locks[way] := locks[way] + 1;
      block.ways[tile] := way;
      block.looked := block.looked + 1;
    end;
  end;
end;

-- Miss table to the AXI master, one request at a time

ruleset entry: entry_t do
  rule "line request"
    entries[entry].state = Requested & !request
  ==>
  begin
    request := true;
    request_entry := entry;
    entries[entry].state := Issued;
  end;
end;

rule "AR taken"
  request
==>
begin
  alias entry: request_entry do
    if reads[entry].busy then
      error "second read outstanding on one AXI ID";
    end;
    reads[entry].busy := true;
    reads[entry].buffer := entries[entry].buffer;
    reads[entry].tile := entries[entry].tile;
    reads[entry].sent := 0;
  end;
  request := false;
  undefine request_entry;
end;

-- AXI returns the two beats of a read in order, interleaved in any way with
-- other reads, while the fill buffer has room. A beat may carry an error
-- response, whose data is not the memory's. Errors stop once one has been
-- recorded, because the flag stays set and further ones change nothing else.
ruleset entry: entry_t; failed: boolean do
  rule "R beat"
    reads[entry].busy & fill_count < FILL_SLOTS & !(failed & axi_error)
  ==>
  begin
    if entries[entry].state != Issued then
      error "R beat for an entry with no read";
    end;
    alias beat: fill_buffer[fill_count] do
      beat.entry := entry;
      beat.beat := reads[entry].sent;
      beat.data.failed := failed;
      if failed then
        undefine beat.data.buffer;
        undefine beat.data.tile;
        undefine beat.data.version;
        axi_error := true;
      else
        beat.data.buffer := reads[entry].buffer;
        beat.data.tile := reads[entry].tile;
        beat.data.version := version[reads[entry].buffer];
      end;
    end;
    fill_count := fill_count + 1;
    if reads[entry].sent = 1 then
      clear_read(reads[entry]);
    else
      reads[entry].sent := 1;
    end;
  end;
end;

-- Fill buffer to line memory, any waiting beat first, but not while a granted
-- block may still read the line that the entry replaces. The entry is freed
-- and the line present once both beats are written.
ruleset slot: 0..FILL_SLOTS-1 do
  rule "fill written"
    slot < fill_count & !(FILL_HOLD & entries[fill_buffer[slot].entry].hold)
  ==>
  var
    way: way_t;
  begin
    alias beat: fill_buffer[slot]; entry: entries[fill_buffer[slot].entry] do
      if entry.state != Issued then
        error "fill beat for an entry with no read";
      end;
      way := entry.way;
      if tags[way].state != Pending | tags[way].slot != entry.slot | tags[way].tile != entry.tile then
        error "fill beat for a way that no longer waits for it";
      end;
      line_memory[way][beat.beat] := beat.data;
      entry.written[beat.beat] := true;
      if entry.written[1 - beat.beat] then
        tags[way].state := Present;
        clear_entry(entry);
      end;
    end;
    for later: 0..FILL_SLOTS-1 do
      if later >= slot & later < FILL_SLOTS-1 then
        fill_buffer[later] := fill_buffer[later + 1];
      end;
    end;
    undefine fill_buffer[FILL_SLOTS-1];
    fill_count := fill_count - 1;
  end;
end;

-- Cache to crossbar: the oldest block is granted once it is ready, and the
-- grant takes its users off

rule "grant"
  queue_count > 0 & !queue[0].reading & block_ready(0)
==>
begin
  queue[0].reading := true;
  for n: tile_t do
    if n < tile_count(queue[0].shape) then
      locks[queue[0].ways[nth_tile(queue[0].shape, n)]] := locks[queue[0].ways[nth_tile(queue[0].shape, n)]] - 1;
    end;
  end;
end;

-- The block's slices, checked against memory
rule "slices read"
  queue_count > 0 & queue[0].reading
==>
var
  tile: tile_t;
  way: way_t;
begin
  alias block: queue[0] do
    if block.sequence != 0 then
      error "blocks leave out of command order";
    end;
    for n: tile_t do
      if n < tile_count(block.shape) then
        tile := nth_tile(block.shape, n);
        way := block.ways[tile];
        for beat: beat_t do
          alias data: line_memory[way][beat] do
            assert !isundefined(data.failed) "read of a line never filled";
            if data.failed then
              assert axi_error "error data delivered with no error recorded";
            else
              assert data.buffer = block.buffer & data.tile = tile "data of another line delivered";
              assert data.version = version[block.buffer] "data of an old picture delivered";
            end;
          end;
        end;
      end;
    end;
  end;
  for position: position_t do
    if position < QUEUE - 1 then
      queue[position] := queue[position + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  for position: position_t do
    if position < queue_count then
      queue[position].sequence := queue[position].sequence - 1;
    end;
  end;
  if descriptor.full then
    descriptor.block.sequence := descriptor.block.sequence - 1;
  end;
  for entry: entry_t do
    if entries[entry].state != Free then
      entries[entry].hold := false;
      entries[entry].waiter := entries[entry].waiter - 1;
    end;
  end;
  in_flight := in_flight - 1;
end;

-- Cache: invalidation of one picture slot

rule "invalidation received"
  invalidate
==>
begin
  if invalidating then
    error "invalidation while one is open";
  end;
  invalidating := true;
  invalidating_slot := invalidate_slot;
  invalidate := false;
  undefine invalidate_slot;
end;

rule "invalidation done"
  invalidating & !invalidate_done & cache_quiet()
  & (queue_count = 0 | !INVALIDATE_WAITS_FOR_QUEUE)
==>
begin
  for way: way_t do
    if tags[way].state = Present & tags[way].slot = invalidating_slot then
      undefine tags[way];
      tags[way].state := Invalid;
      undefine line_memory[way];
    end;
  end;
  invalidating := false;
  undefine invalidating_slot;
  invalidate_done := true;
end;

-- Ownership

invariant "one miss entry per line"
  forall first: entry_t do
    forall second: entry_t do
      first = second
      | entries[first].state = Free
      | entries[second].state = Free
      | entries[first].slot != entries[second].slot
      | entries[first].tile != entries[second].tile
    end
  end;

invariant "a pending way has exactly one miss entry"
  forall way: way_t do
    tags[way].state != Pending
    | exists entry: entry_t do
        entries[entry].state != Free & entries[entry].way = way
        & entries[entry].slot = tags[way].slot & entries[entry].tile = tags[way].tile
      end
  end;

invariant "one way per line"
  forall first: way_t do
    forall second: way_t do
      first = second
      | tags[first].state = Invalid
      | tags[second].state = Invalid
      | tags[first].slot != tags[second].slot
      | tags[first].tile != tags[second].tile
    end
  end;

invariant "lock counts match the queue"
  forall way: way_t do locks[way] = users(way) end;

invariant "a looked-up way holds its line"
  forall position: position_t do
    position >= queue_count
    | queue[position].reading
    | forall n: tile_t do
        n >= queue[position].looked
        | (tags[queue[position].ways[nth_tile(queue[position].shape, n)]].state != Invalid
           & tags[queue[position].ways[nth_tile(queue[position].shape, n)]].slot = queue[position].slot
           & tags[queue[position].ways[nth_tile(queue[position].shape, n)]].tile
             = nth_tile(queue[position].shape, n))
      end
  end;

-- Deadlock: every state can drain

liveness "queue drains"
  queue_count = 0 & !descriptor.full & cache_quiet() & register_state = RegisterIdle;
