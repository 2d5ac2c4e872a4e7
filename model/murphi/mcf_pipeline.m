-- Stream cache pipeline, cycle by cycle, at one set of one stream

const
  WAYS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  LINES: 3;
  KINDS: 5;
  SLICES: 4;
  GRANT_TO_READ: 3;
  FILL_SLOTS: 3;

  -- Users of a line are its queued blocks that have not been granted
  LOCK_LIMIT: QUEUE;

  -- Rules under check. Turning one off gives the counterexample that the
  -- specification lists with it.
  TAG_BYPASS: true;
  VICTIM_BYPASS: true;
  LOCK_BYPASS: true;
  SECOND_LOCK_BYPASS: true;
  FILL_HOLD: true;
  PLACE_HOLD: true;
  DEFER: true;
  RELEASE_DURING_READ: true;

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
    placed: boolean;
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

  -- The environment's inputs of the coming cycle
  inputs_taken: boolean;
  input_arrive: 0..KINDS;
  input_accept: boolean;
  input_request: entry_t;
  input_beat: boolean;
  input_beat_entry: entry_t;
  input_grant: boolean;

  -- A miss deferred in a locked set, with its early entry, and whether a lock
  -- was released since it last looked for a way
  deferred: boolean;
  deferred_position: position_t;
  deferred_index: index_t;
  deferred_entry: entry_t;
  deferred_retry: boolean;

  -- A grant in the cycle before, whose release came after the tag read of the
  -- tile now at the compare
  released: boolean;

  -- Compare stage: the tile and the tags and lock counts read for it
  compare_valid: boolean;
  compare_retry: boolean;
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

function any_unlocked(): boolean;
begin
  return exists way: way_t do !seen_locked(way) end;
end;

function any_free(): boolean;
begin
  return exists entry: entry_t do entries[entry].state = Free end;
end;

-- What the compare does: a hit, a miss that takes a way and an entry, a
-- deferred tile that takes its way, a miss deferred with an early entry, or a
-- wait
function compare_allocates(): boolean;
begin
  return compare_valid & !compare_retry & !tag_hit() & any_unlocked() & any_free();
end;

function compare_places(): boolean;
begin
  return compare_valid & compare_retry & any_unlocked();
end;

function compare_defers(): boolean;
begin
  return DEFER & compare_valid & !compare_retry & !tag_hit() & !any_unlocked() & !deferred & any_free();
end;

-- Oldest block with a tile left to read the tags for. While a tile is
-- deferred the stream's tiles in its set wait, and here all tiles are in it.
function issue_position(): count_t;
begin
  if deferred then
    return QUEUE;
  end;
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

-- A beat is written once its entry has a way, when no read uses its bank
-- groups and no released block may still read the line it replaces
function fill_writable(slot: fill_slot_t): boolean;
begin
  return fill[slot].full & entries[fill[slot].entry].placed & !slice_now()
       & !(FILL_HOLD & entries[fill[slot].entry].hold);
end;

function any_writable(): boolean;
begin
  return exists slot: fill_slot_t do fill_writable(slot) end;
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
  return queue_count = 0 & !reading & !compare_valid & !write_valid & !deferred
       & forall slot: fill_slot_t do !fill[slot].full end
       & forall entry: entry_t do entries[entry].state = Free end;
end;

procedure clear_entry(var entry: entry_record_t);
begin
  undefine entry;
  entry.state := Free;
end;

procedure clear_inputs();
begin
  inputs_taken := false;
  undefine input_arrive;
  undefine input_accept;
  undefine input_request;
  undefine input_beat;
  undefine input_beat_entry;
  undefine input_grant;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  arrived := 0;
  clear_inputs();
  deferred := false;
  undefine deferred_position;
  undefine deferred_index;
  undefine deferred_entry;
  undefine deferred_retry;
  released := false;
  compare_valid := false;
  undefine compare_retry;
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

-- Each cycle takes two steps. The first takes the environment's inputs: a
-- descriptor, an AR handshake, an R beat and a grant.
ruleset arrive: 0..KINDS; accept: boolean; request: entry_t; beat: boolean; beat_entry: entry_t;
        grant: boolean do
  rule "inputs"
    !inputs_taken
    & (accept -> entries[request].state = Requested)
    & (beat -> reads[beat_entry].busy & exists slot: fill_slot_t do !fill[slot].full end)
    & (grant -> slice_ready & (!reading | (read_wait = 0 & read_slice = SLICES - 1)))
    & (arrive < KINDS -> queue_count < QUEUE)
    & (!accept -> request = beat_entry)
  ==>
  begin
    inputs_taken := true;
    input_arrive := arrive;
    input_accept := accept;
    input_beat := beat;
    input_grant := grant;
    if accept then
      input_request := request;
    end;
    if beat then
      input_beat_entry := beat_entry;
    end;
  end;
end;

-- The second is the clock edge, with the free entry and unlocked way that a
-- miss takes, and the waiting beat that is written
ruleset victim: way_t; entry: entry_t; drain: fill_slot_t do
  rule "cycle"
    inputs_taken
    & ((compare_allocates() | compare_places()) -> !seen_locked(victim))
    & ((compare_allocates() | compare_defers()) -> entries[entry].state = Free)
    & (any_writable() -> fill_writable(drain))
    & (!any_writable() -> drain = 0)
  ==>
  var
    hit: boolean;
    allocate: boolean;
    place: boolean;
    defer: boolean;
    way: way_t;
    line: line_t;
    issue: boolean;
    retry: boolean;
    position: count_t;
    read_tags: array [way_t] of tag_t;
    read_locks: array [way_t] of lock_t;
    free_slot: 0..FILL_SLOTS;
  begin
    -- Compare
    hit := compare_valid & !compare_retry & tag_hit();
    allocate := compare_allocates();
    place := compare_places();
    defer := compare_defers();
    if compare_valid then
      line := compare_line();
    end;
    if hit then
      for candidate: way_t do
        if seen_hit(candidate) then
          way := candidate;
        end;
      end;
    elsif allocate | place then
      way := victim;
    end;

    -- Tag read: the deferred tile goes first after a release, then the
    -- oldest tile left. A tag write holds the port, and a compare that waits
    -- rewinds its block.
    position := issue_position();
    retry := deferred & deferred_retry & !place;
    issue := !(write_valid & write_new)
           & !(compare_valid & !compare_retry & !hit & !allocate)
           & (retry | position < QUEUE);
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

    -- Commit of the compared tile; an entry is taken at the end of the cycle
    if allocate | place then
      assert users(way) = 0 "a locked line is evicted";
      assert forall other: entry_t do
               entries[other].state = Free | !entries[other].placed | entries[other].way != way
             end "a line whose fill is pending is evicted";
    end;
    if allocate then
      entries[entry].state := Requested;
      entries[entry].line := line;
      entries[entry].way := way;
      entries[entry].placed := true;
      entries[entry].waiter := queue[compare_position].sequence;
      entries[entry].hold := reading;
      entries[entry].beats[0] := false;
      entries[entry].beats[1] := false;
    end;
    if place then
      alias early: entries[deferred_entry] do
        early.way := way;
        early.placed := true;
        if PLACE_HOLD then
          early.hold := early.hold | reading;
        end;
      end;
      deferred := false;
      undefine deferred_position;
      undefine deferred_index;
      undefine deferred_entry;
      undefine deferred_retry;
    end;
    if defer then
      entries[entry].state := Requested;
      entries[entry].line := line;
      entries[entry].placed := false;
      entries[entry].waiter := queue[compare_position].sequence;
      entries[entry].hold := reading;
      entries[entry].beats[0] := false;
      entries[entry].beats[1] := false;
      deferred := true;
      deferred_position := compare_position;
      deferred_index := compare_index;
      deferred_entry := entry;
      deferred_retry := RELEASE_DURING_READ & released;
    end;
    if compare_valid & compare_retry & !place then
      deferred_retry := RELEASE_DURING_READ & released;
    end;
    if hit | allocate | place then
      write_valid := true;
      write_new := allocate | place;
      write_way := way;
      write_line := line;
      queue[compare_position].ways[compare_index] := way;
      queue[compare_position].looked := queue[compare_position].looked + 1;
    elsif compare_valid & !compare_retry & !defer then
      queue[compare_position].issued := queue[compare_position].looked;
    end;
    compare_valid := false;
    undefine compare_retry;
    undefine compare_position;
    undefine compare_index;
    undefine compare_tags;
    undefine compare_locks;

    -- Tag and lock read
    if issue then
      compare_valid := true;
      compare_tags := read_tags;
      compare_locks := read_locks;
      compare_retry := retry;
      if retry then
        compare_position := deferred_position;
        compare_index := deferred_index;
        deferred_retry := false;
      else
        compare_position := position;
        compare_index := queue[position].issued;
        queue[position].issued := queue[position].issued + 1;
      end;
    end;

    -- Fill write of one beat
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
    if input_beat then
      free_slot := FILL_SLOTS;
      for candidate: fill_slot_t do
        if !fill[candidate].full & free_slot = FILL_SLOTS then
          free_slot := candidate;
        end;
      end;
      fill[free_slot].full := true;
      fill[free_slot].entry := input_beat_entry;
      fill[free_slot].beat := reads[input_beat_entry].sent;
      if reads[input_beat_entry].sent = 1 then
        reads[input_beat_entry].busy := false;
        undefine reads[input_beat_entry].sent;
      else
        reads[input_beat_entry].sent := 1;
      end;
    end;

    -- AR handshake of a waiting request
    if input_accept then
      assert !reads[input_request].busy "second read outstanding on one AXI ID";
      entries[input_request].state := Issued;
      reads[input_request].busy := true;
      reads[input_request].sent := 0;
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

    -- Grant of the oldest block, which frees its queue entry and its locks,
    -- after which a deferred tile looks for a way again
    if input_grant then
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
      if deferred then
        deferred_position := deferred_position - 1;
        deferred_retry := true;
      end;
    end;

    -- Descriptor into the queue
    if input_arrive < KINDS then
      queue[queue_count].kind := input_arrive;
      queue[queue_count].sequence := arrived;
      queue[queue_count].issued := 0;
      queue[queue_count].looked := 0;
      undefine queue[queue_count].ways;
      queue_count := queue_count + 1;
      arrived := arrived + 1;
    end;

    -- slice_ready for the next cycle
    slice_ready := !input_grant & queue_count > 0 & block_ready(0);
    released := input_grant;
    clear_inputs();
  end;
end;

-- Ownership

function way_holds(way: way_t; line: line_t): boolean;
begin
  if write_valid & write_new & write_way = way then
    return write_line = line;
  end;
  return tags[way].valid & tags[way].line = line;
end;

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
      | !entries[first].placed | !entries[second].placed
      | entries[first].way != entries[second].way
    end
  end;

invariant "lock counts match the users"
  forall way: way_t do
    locks[way] + (write_valid & write_way = way ? 1 : 0) = users(way)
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
    entries[entry].state = Free | !entries[entry].placed
    | way_holds(entries[entry].way, entries[entry].line)
  end;

-- Deadlock: every state can drain

liveness "queue drains"
  idle();
