-- Stream cache pipeline, one rule firing a clock cycle, at one set of one stream

const
  WAYS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  LINES: 3;
  KINDS: 5;
  SLICES: 2;
  FILL_SLOTS: 2;

  -- Users of a line: the queued blocks and the one being read
  LOCK_LIMIT: QUEUE + 1;

  -- Rules under check. Turning one off gives the counterexample that the
  -- specification lists with it.
  TAG_BYPASS: true;
  MISS_TABLE_SAME_CYCLE: true;
  RELEASE_AFTER_LAST_SLICE: true;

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
  sequence_t: 0..QUEUE;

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

  -- Lookup stages: tag read, compare with miss table, tag write-back
  compare_valid: boolean;
  compare_position: position_t;
  compare_index: index_t;
  compare_tags: array [way_t] of tag_t;
  write_valid: boolean;
  write_way: way_t;
  write_line: line_t;

  -- Tags, presence, locks and line memory
  tags: array [way_t] of tag_t;
  present: array [way_t] of boolean;
  locks: array [way_t] of lock_t;
  line_memory: array [way_t] of array [beat_t] of line_t;

  -- Miss table, interconnect and fill buffer
  entries: array [entry_t] of entry_record_t;
  reads: array [entry_t] of read_t;
  fill: array [0..FILL_SLOTS-1] of fill_t;

  -- Read sequencer
  slice_ready: boolean;
  reading: boolean;
  read_block: block_t;
  read_slice: slice_t;

-- Kinds 0 to 2 read one line each, kind 3 lines 0 and 1, kind 4 lines 1 and 2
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

function compare_line(): line_t;
begin
  return kind_line(queue[compare_position].kind, compare_index);
end;

-- Tag compare of the block at the compare stage. The tag being written this
-- cycle was not yet in the RAM when the block's tags were read.
function bypassed(way: way_t): boolean;
begin
  return TAG_BYPASS & write_valid & write_way = way;
end;

function seen_hit(way: way_t): boolean;
begin
  if bypassed(way) then
    return write_line = compare_line();
  end;
  return compare_tags[way].valid & compare_tags[way].line = compare_line();
end;

function tag_hit(): boolean;
begin
  return exists way: way_t do seen_hit(way) end;
end;

-- Miss table search. Without the same-cycle update an entry allocated in
-- the cycle before is not yet visible.
function table_hit(): boolean;
begin
  return exists entry: entry_t do
    entries[entry].state != Free & entries[entry].line = compare_line()
    & (MISS_TABLE_SAME_CYCLE | !(write_valid & write_way = entries[entry].way))
  end;
end;

function compare_misses(): boolean;
begin
  return compare_valid & !tag_hit() & !table_hit();
end;

function can_allocate(way: way_t; entry: entry_t): boolean;
begin
  return locks[way] = 0 & entries[entry].state = Free;
end;

function any_allocation(): boolean;
begin
  return exists way: way_t do exists entry: entry_t do can_allocate(way, entry) end end;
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

function block_ready(position: position_t): boolean;
begin
  if queue[position].looked != tile_count(queue[position].kind) then
    return false;
  end;
  for index: index_t do
    if index < tile_count(queue[position].kind) then
      if !present[queue[position].ways[index]] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Users of a way, counted from the queue and the read sequencer
function users(way: way_t): lock_t;
var
  count: lock_t;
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
  if reading then
    for index: index_t do
      if index < tile_count(read_block.kind) & read_block.ways[index] = way then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function idle(): boolean;
begin
  return queue_count = 0 & !reading & !compare_valid & !write_valid
       & forall slot: 0..FILL_SLOTS-1 do !fill[slot].full end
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
  write_valid := false;
  undefine write_way;
  undefine write_line;
  for way: way_t do
    tags[way].valid := false;
    undefine tags[way].line;
    present[way] := false;
    locks[way] := 0;
  end;
  undefine line_memory;
  for entry: entry_t do
    clear_entry(entries[entry]);
    reads[entry].busy := false;
    undefine reads[entry].sent;
  end;
  for slot: 0..FILL_SLOTS-1 do
    fill[slot].full := false;
    undefine fill[slot].entry;
    undefine fill[slot].beat;
  end;
  slice_ready := false;
  reading := false;
  undefine read_block;
  undefine read_slice;
end;

-- One clock cycle. The parameters are the environment's choices in the cycle
-- (a descriptor, an AR handshake, an R beat, a grant), the free entry and
-- unlocked way that a miss takes, and the waiting beat that is written.
ruleset arrive: 0..KINDS; request: entry_t; accept: boolean; beat_entry: entry_t; beat: boolean;
        grant: boolean; victim: way_t; entry: entry_t; drain: 0..FILL_SLOTS-1 do
  rule "cycle"
    -- a miss takes a valid pairing whenever one exists
    (compare_misses() & any_allocation() -> can_allocate(victim, entry))
    & (accept -> entries[request].state = Requested)
    & (beat -> reads[beat_entry].busy & exists slot: 0..FILL_SLOTS-1 do !fill[slot].full end)
    & (!reading & (exists slot: 0..FILL_SLOTS-1 do fill[slot].full end) -> fill[drain].full)
    & (grant -> slice_ready & (!reading | read_slice = SLICES - 1))
    & (arrive < KINDS -> queue_count < QUEUE)
  ==>
  var
    commit: boolean;
    allocate: boolean;
    way: way_t;
    line: line_t;
    issue: boolean;
    port_busy: boolean;
    slice_read: boolean;
    position: count_t;
    free_slot: 0..FILL_SLOTS;
  begin
    -- Compare: tag hit, merge into a pending entry, allocate, or wait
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
      elsif table_hit() then
        for candidate: entry_t do
          if entries[candidate].state != Free & entries[candidate].line = line then
            way := entries[candidate].way;
          end;
        end;
        commit := true;
      elsif any_allocation() then
        way := victim;
        commit := true;
        allocate := true;
      end;
    end;

    -- Tag read of the next tile, unless the write-back holds the port or the
    -- compare is waiting, which rewinds its block
    port_busy := write_valid;
    position := issue_position();
    issue := !port_busy & position < QUEUE & !(compare_valid & !commit);

    -- Slice of the block being read, checked against its lines
    slice_read := reading;
    if reading then
      for index: index_t do
        if index < tile_count(read_block.kind) then
          alias word: line_memory[read_block.ways[index]][read_slice] do
            assert !isundefined(word) "read of a line never filled";
            assert word = kind_line(read_block.kind, index) "read returns another line";
          end;
        end;
      end;
    end;

    -- Tag write-back
    if write_valid then
      tags[write_way].valid := true;
      tags[write_way].line := write_line;
      write_valid := false;
      undefine write_way;
      undefine write_line;
    end;

    -- Commit of the compared tile
    if compare_valid then
      alias block: queue[compare_position] do
        if commit then
          if allocate then
            assert users(way) = 0 "a locked line is evicted";
            present[way] := false;
            entries[entry].state := Requested;
            entries[entry].line := line;
            entries[entry].way := way;
            entries[entry].beats[0] := false;
            entries[entry].beats[1] := false;
            write_valid := true;
            write_way := way;
            write_line := line;
          end;
          assert locks[way] < LOCK_LIMIT "lock count overflow";
          locks[way] := locks[way] + 1;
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
    end;

    -- Tag read
    if issue then
      compare_valid := true;
      compare_position := position;
      compare_index := queue[position].issued;
      compare_tags := tags;
      queue[position].issued := queue[position].issued + 1;
    end;

    -- Fill write of one beat into bank groups that no read uses
    if fill[drain].full & !slice_read then
      alias waiting: entries[fill[drain].entry] do
        assert waiting.state = Issued "fill beat for an entry with no read";
        line_memory[waiting.way][fill[drain].beat] := waiting.line;
        waiting.beats[fill[drain].beat] := true;
        if waiting.beats[0] & waiting.beats[1] then
          present[waiting.way] := true;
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
      for candidate: 0..FILL_SLOTS-1 do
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

    -- Read sequencer: the last slice takes the block's users off
    if reading then
      if read_slice = SLICES - 1 then
        if RELEASE_AFTER_LAST_SLICE then
          for index: index_t do
            if index < tile_count(read_block.kind) then
              locks[read_block.ways[index]] := locks[read_block.ways[index]] - 1;
            end;
          end;
        end;
        assert read_block.sequence = 0 "blocks leave out of command order";
        for slot: position_t do
          if slot < queue_count then
            queue[slot].sequence := queue[slot].sequence - 1;
          end;
        end;
        arrived := arrived - 1;
        reading := false;
        undefine read_block;
        undefine read_slice;
      else
        read_slice := read_slice + 1;
      end;
    end;

    -- Grant of the oldest block, whose queue entry is freed
    if grant then
      reading := true;
      read_block := queue[0];
      read_slice := 0;
      if !RELEASE_AFTER_LAST_SLICE then
        for index: index_t do
          if index < tile_count(read_block.kind) then
            locks[read_block.ways[index]] := locks[read_block.ways[index]] - 1;
          end;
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

invariant "a pending line has its own way"
  forall first: entry_t do
    forall second: entry_t do
      first = second | entries[first].state = Free | entries[second].state = Free
      | entries[first].way != entries[second].way
    end
  end;

invariant "lock counts match the users"
  (RELEASE_AFTER_LAST_SLICE -> forall way: way_t do locks[way] = users(way) end);

invariant "a present line is in the tags"
  forall way: way_t do !present[way] | (tags[way].valid & !(write_valid & write_way = way)) end;

-- Deadlock: every state can drain

liveness "queue drains"
  idle();
