-- Stream cache pipeline, one rule firing a clock cycle, at one set of one stream

const
  WAYS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  LINES: 3;
  KINDS: 5;
  SLICES: 4;
  GRANT_TO_READ: 3;
  FILL_SLOTS: 1;

  -- Users of a line are its queued blocks that have not been granted
  LOCK_LIMIT: QUEUE;

  -- Rules under check. Turning one off gives the counterexample that the
  -- specification lists with it.
  TAG_BYPASS: true;
  VICTIM_BYPASS: true;
  LOCK_BYPASS: true;
  SECOND_LOCK_BYPASS: true;
  FILL_HOLD: true;

type
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  position_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  lock_t: 0..LOCK_LIMIT;
  line_t: 0..LINES-1;
  kind_t: 0..KINDS-1;
  index_t: 0..1;
  tiles_t: 0..2;
  beat_t: 0..1;
  slice_t: 0..SLICES-1;
  wait_t: 0..GRANT_TO_READ;
  sequence_t: 0..QUEUE;
  fill_slot_t: 0..FILL_SLOTS-1;
  users_t: 0..2 * QUEUE;

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  block_t: record
    kind: kind_t;
    sequence: sequence_t;
    issued: tiles_t;
    looked: tiles_t;
    ways: array [index_t] of way_t;
  end;

  entry_state_t: enum { Free, Requested, Issued };

  entry_record_t: record
    state: entry_state_t;
    line: line_t;
    way: way_t;
    waiter: sequence_t;
    hold: boolean;
    beats: array [beat_t] of boolean;
  end;

  read_t: record
    busy: boolean;
    sent: beat_t;
  end;

  fill_t: record
    full: boolean;
    entry: entry_t;
    beat: beat_t;
  end;

var
  -- Queue, oldest first
  queue: array [position_t] of block_t;
  queue_count: count_t;
  arrived: 0..QUEUE+1;

  -- Compare stage: the tile and the tags and lock counts read for it
  compare_valid: boolean;
  compare_position: position_t;
  compare_index: index_t;
  compare_tags: array [way_t] of tag_t;
  compare_locks: array [way_t] of lock_t;

  -- Write stage: the lock of the lookup one step ahead, and its tag on a miss
  write_valid: boolean;
  write_new: boolean;
  write_way: way_t;
  write_line: line_t;

  -- Lock written in the cycle before, after the tags of the compare were read
  written_valid: boolean;
  written_way: way_t;

  -- Tags, locks and line memory
  tags: array [way_t] of tag_t;
  locks: array [way_t] of lock_t;
  line_memory: array [way_t] of array [beat_t] of line_t;

  -- Miss table, interconnect and fill buffer
  entries: array [entry_t] of entry_record_t;
  reads: array [entry_t] of read_t;
  fill: array [fill_slot_t] of fill_t;

  -- Read sequencer
  slice_ready: boolean;
  reading: boolean;
  read_block: block_t;
  read_wait: wait_t;
  read_slice: slice_t;

-- Kinds 0 to 2 read one line each, kind 3 lines 0 and 1, kind 4 lines 1 and 2.
-- A block of one line reads its two beats in slices 0 and 1. A block of two
-- lines in the set reads them in slices 0 and 1 and in slice 3, as a window
-- does whose two tiles in one set are four tile rows apart, and in slice 2 it
-- reads only other sets.
function tile_count(kind: kind_t): tiles_t;
begin
  if kind >= 3 then
    return 2;
  end;
  return 1;
end;

function kind_line(kind: kind_t; index: index_t): line_t;
begin
  if kind < 3 then
    return kind;
  end;
  return kind - 3 + index;
end;

function slice_reads(kind: kind_t; slice: slice_t; index: index_t): boolean;
begin
  if index = 0 then
    return slice < 2;
  end;
  return kind >= 3 & slice = 3;
end;

function slice_beat(slice: slice_t): beat_t;
begin
  if slice = 1 then
    return 1;
  end;
  return 0;
end;

function compare_line(): line_t;
begin
  return kind_line(queue[compare_position].kind, compare_index);
end;

-- Tag compare. The tag write of the lookup one step ahead comes after our
-- read, so its new tag replaces the victim's old one.
function seen_hit(way: way_t): boolean;
var
  old_hit: boolean;
begin
  old_hit := compare_tags[way].valid & compare_tags[way].line = compare_line();
  if TAG_BYPASS & write_valid & write_new & write_way = way then
    return write_line = compare_line() | (!VICTIM_BYPASS & old_hit);
  end;
  return old_hit;
end;

function tag_hit(): boolean;
begin
  return exists way: way_t do seen_hit(way) end;
end;

-- Lock counts as read with the tags, with the locks of the two lookups ahead,
-- which land after the read. Releases in between only make the count cautious.
function seen_locked(way: way_t): boolean;
begin
  return compare_locks[way] > 0
       | (LOCK_BYPASS & write_valid & write_way = way)
       | (SECOND_LOCK_BYPASS & written_valid & written_way = way);
end;

function can_allocate(way: way_t; entry: entry_t): boolean;
begin
  return !seen_locked(way) & entries[entry].state = Free;
end;

function any_allocation(): boolean;
begin
  return exists way: way_t do exists entry: entry_t do can_allocate(way, entry) end end;
end;

function compare_misses(): boolean;
begin
  return compare_valid & !tag_hit();
end;

-- Oldest block with a tile left to read the tags for
function issue_position(): count_t;
begin
  for position: position_t do
    if position < queue_count & queue[position].issued < tile_count(queue[position].kind) then
      return position;
    end;
  end;
  return QUEUE;
end;

-- A block is ready once its lookup is done and no entry names it
function block_ready(position: position_t): boolean;
begin
  return queue[position].looked = tile_count(queue[position].kind)
       & forall entry: entry_t do
           entries[entry].state = Free | entries[entry].waiter != queue[position].sequence
         end;
end;

function slice_now(): boolean;
begin
  return reading & read_wait = 0
       & exists index: index_t do slice_reads(read_block.kind, read_slice, index) end;
end;

function fill_writable(slot: fill_slot_t): boolean;
begin
  return fill[slot].full & !slice_now() & !(FILL_HOLD & entries[fill[slot].entry].hold);
end;

-- Users of a way, counted from the queue
function users(way: way_t): users_t;
var
  count: users_t;
begin
  count := 0;
  for position: position_t do
    if position < queue_count then
      for index: index_t do
        if index < queue[position].looked & queue[position].ways[index] = way then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function idle(): boolean;
begin
  return queue_count = 0 & !reading & !compare_valid & !write_valid
       & forall slot: fill_slot_t do !fill[slot].full end
       & forall entry: entry_t do entries[entry].state = Free end;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.state := Free;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  arrived := 0;
  compare_valid := false;
  undefine compare_position;
  undefine compare_index;
  undefine compare_tags;
  undefine compare_locks;
  write_valid := false;
  undefine write_new;
  undefine write_way;
  undefine write_line;
  written_valid := false;
  undefine written_way;
  for way: way_t do
    tags[way].valid := false;
    undefine tags[way].line;
    locks[way] := 0;
  end;
  undefine line_memory;
  for entry: entry_t do
    clear_entry(entries[entry]);
    reads[entry].busy := false;
    undefine reads[entry].sent;
  end;
  for slot: fill_slot_t do
    fill[slot].full := false;
    undefine fill[slot].entry;
    undefine fill[slot].beat;
  end;
  slice_ready := false;
  reading := false;
  undefine read_block;
  undefine read_wait;
  undefine read_slice;
end;

-- One clock cycle. The parameters are the environment's choices in the cycle
-- (a descriptor, an AR handshake, an R beat, a grant), the free entry and
-- unlocked way that a miss takes, and the waiting beat that is written.
ruleset arrive: 0..KINDS; request: entry_t; accept: boolean; beat_entry: entry_t; beat: boolean;
        grant: boolean; victim: way_t; entry: entry_t; drain: fill_slot_t do
  rule "cycle"
    (compare_misses() & any_allocation() -> can_allocate(victim, entry))
    & (accept -> entries[request].state = Requested)
    & (beat -> reads[beat_entry].busy & exists slot: fill_slot_t do !fill[slot].full end)
    & ((exists slot: fill_slot_t do fill_writable(slot) end) -> fill_writable(drain))
    -- choices that the cycle does not use take one value
    & (!accept -> request = entry)
    & (!beat -> beat_entry = entry)
    & (!(exists slot: fill_slot_t do fill_writable(slot) end) -> drain = 0)
    & (grant -> slice_ready & (!reading | (read_wait = 0 & read_slice = SLICES - 1)))
    & (arrive < KINDS -> queue_count < QUEUE)
  ==>
  var
    commit: boolean;
    allocate: boolean;
    way: way_t;
    line: line_t;
    issue: boolean;
    position: count_t;
    read_tags: array [way_t] of tag_t;
    read_locks: array [way_t] of lock_t;
    free_slot: 0..FILL_SLOTS;
  begin
    -- Compare: hit or merge, allocate, or wait
    commit := false;
    allocate := false;
    if compare_valid then
      line := compare_line();
      if tag_hit() then
        for candidate: way_t do
          if seen_hit(candidate) then
            way := candidate;
          end;
        end;
        commit := true;
      elsif any_allocation() then
        way := victim;
        commit := true;
        allocate := true;
      end;
    end;

    -- Tag read of the next tile, unless a tag write holds the port or the
    -- compare waits, which rewinds its block
    position := issue_position();
    issue := !(write_valid & write_new) & position < QUEUE & !(compare_valid & !commit);
    read_tags := tags;
    read_locks := locks;

    -- Slice of the block being read, checked against its lines
    if slice_now() then
      for index: index_t do
        if slice_reads(read_block.kind, read_slice, index) then
          alias word: line_memory[read_block.ways[index]][slice_beat(read_slice)] do
            assert !isundefined(word) "read of a line never filled";
            assert word = kind_line(read_block.kind, index) "read returns another line";
          end;
        end;
      end;
    end;

    -- Write stage: lock, and tag on a miss
    written_valid := write_valid;
    undefine written_way;
    if write_valid then
      written_way := write_way;
      assert locks[write_way] < LOCK_LIMIT "lock count overflow";
      locks[write_way] := locks[write_way] + 1;
      if write_new then
        tags[write_way].valid := true;
        tags[write_way].line := write_line;
      end;
    end;
    write_valid := false;
    undefine write_new;
    undefine write_way;
    undefine write_line;

    -- Commit of the compared tile; the entry is taken at the end of the cycle
    if compare_valid then
      alias block: queue[compare_position] do
        if commit then
          if allocate then
            assert users(way) = 0 "a locked line is evicted";
            assert forall other: entry_t do entries[other].state = Free | entries[other].way != way end
              "a line whose fill is pending is evicted";
            entries[entry].state := Requested;
            entries[entry].line := line;
            entries[entry].way := way;
            entries[entry].waiter := block.sequence;
            entries[entry].hold := reading;
            entries[entry].beats[0] := false;
            entries[entry].beats[1] := false;
          end;
          write_valid := true;
          write_new := allocate;
          write_way := way;
          write_line := line;
          block.ways[compare_index] := way;
          block.looked := block.looked + 1;
        else
          block.issued := block.looked;
        end;
      end;
      compare_valid := false;
      undefine compare_position;
      undefine compare_index;
      undefine compare_tags;
      undefine compare_locks;
    end;

    -- Tag and lock read
    if issue then
      compare_valid := true;
      compare_position := position;
      compare_index := queue[position].issued;
      compare_tags := read_tags;
      compare_locks := read_locks;
      queue[position].issued := queue[position].issued + 1;
    end;

    -- Fill write of one beat, unless reads use its bank groups or a released
    -- block may still read the line it replaces
    if fill_writable(drain) then
      alias waiting: entries[fill[drain].entry] do
        assert waiting.state = Issued "fill beat for an entry with no read";
        line_memory[waiting.way][fill[drain].beat] := waiting.line;
        waiting.beats[fill[drain].beat] := true;
        if waiting.beats[0] & waiting.beats[1] then
          clear_entry(waiting);
        end;
      end;
      fill[drain].full := false;
      undefine fill[drain].entry;
      undefine fill[drain].beat;
    end;

    -- R beat into the fill buffer, beats of one read in order
    if beat then
      free_slot := FILL_SLOTS;
      for candidate: fill_slot_t do
        if !fill[candidate].full & free_slot = FILL_SLOTS then
          free_slot := candidate;
        end;
      end;
      fill[free_slot].full := true;
      fill[free_slot].entry := beat_entry;
      fill[free_slot].beat := reads[beat_entry].sent;
      if reads[beat_entry].sent = 1 then
        reads[beat_entry].busy := false;
        undefine reads[beat_entry].sent;
      else
        reads[beat_entry].sent := 1;
      end;
    end;

    -- AR handshake of a waiting request
    if accept then
      assert !reads[request].busy "second read outstanding on one AXI ID";
      entries[request].state := Issued;
      reads[request].busy := true;
      reads[request].sent := 0;
    end;

    -- Read sequencer; after the last slice no entry waits for this block's reads
    if reading & read_wait > 0 then
      read_wait := read_wait - 1;
    elsif reading then
      if read_slice = SLICES - 1 then
        assert read_block.sequence = 0 "blocks leave out of command order";
        for slot: position_t do
          if slot < queue_count then
            queue[slot].sequence := queue[slot].sequence - 1;
          end;
        end;
        for other: entry_t do
          if entries[other].state != Free then
            entries[other].hold := false;
            entries[other].waiter := entries[other].waiter - 1;
          end;
        end;
        arrived := arrived - 1;
        reading := false;
        undefine read_block;
        undefine read_wait;
        undefine read_slice;
      else
        read_slice := read_slice + 1;
      end;
    end;

    -- Grant of the oldest block, which frees its queue entry and its locks
    if grant then
      reading := true;
      read_block := queue[0];
      read_wait := GRANT_TO_READ - 1;
      read_slice := 0;
      for index: index_t do
        if index < tile_count(read_block.kind) then
          locks[read_block.ways[index]] := locks[read_block.ways[index]] - 1;
        end;
      end;
      for slot: position_t do
        if slot < QUEUE - 1 then
          queue[slot] := queue[slot + 1];
        end;
      end;
      undefine queue[QUEUE - 1];
      queue_count := queue_count - 1;
      if compare_valid then
        compare_position := compare_position - 1;
      end;
    end;

    -- Descriptor into the queue
    if arrive < KINDS then
      queue[queue_count].kind := arrive;
      queue[queue_count].sequence := arrived;
      queue[queue_count].issued := 0;
      queue[queue_count].looked := 0;
      undefine queue[queue_count].ways;
      queue_count := queue_count + 1;
      arrived := arrived + 1;
    end;

    -- slice_ready for the next cycle
    slice_ready := !grant & queue_count > 0 & block_ready(0);
  end;
end;

-- Ownership

invariant "one miss entry per line"
  forall first: entry_t do
    forall second: entry_t do
      first = second | entries[first].state = Free | entries[second].state = Free
      | entries[first].line != entries[second].line
    end
  end;

invariant "one miss entry per way"
  forall first: entry_t do
    forall second: entry_t do
      first = second | entries[first].state = Free | entries[second].state = Free
      | entries[first].way != entries[second].way
    end
  end;

invariant "lock counts match the users"
  forall way: way_t do
    locks[way] + (write_valid & write_way = way ? 1 : 0) = users(way)
  end;

function way_holds(way: way_t; line: line_t): boolean;
begin
  if write_valid & write_new & write_way = way then
    return write_line = line;
  end;
  return tags[way].valid & tags[way].line = line;
end;

invariant "a looked-up way holds its line"
  forall position: position_t do
    position >= queue_count
    | forall index: index_t do
        index >= queue[position].looked
        | way_holds(queue[position].ways[index], kind_line(queue[position].kind, index))
      end
  end;

invariant "a pending line has its tag"
  forall entry: entry_t do
    entries[entry].state = Free
    | way_holds(entries[entry].way, entries[entry].line)
  end;

-- Deadlock: every state can drain

liveness "queue drains"
  idle();
