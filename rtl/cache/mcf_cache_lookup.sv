// Tag lookup of the stream cache, one tile a cycle. Each stream walks its
// oldest descriptor not yet looked up, tile by tile, and holds the next one in
// a second slot, so windows follow each other without a gap. The tags of
// the four ways are read in one cycle, and in the next the tile is compared,
// merged with a line being fetched or given a victim and a miss entry. The
// lookup one cycle ahead is bypassed into that compare, so back-to-back tiles
// see each other. The third cycle writes the new tag and the line's lock. A
// tile whose set has no unlocked way is set aside with its line already being
// read, once a cache. Otherwise a tile that cannot commit rewinds its context,
// which waits for a lock release or a finished fill while the other streams
// go on. The same unit clears the tags after reset and invalidates a picture's
// lines.
module mcf_cache_lookup
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Queue
  output logic [3:0] load_want,
  input  logic load_start,
  input  logic [1:0] load_start_stream,
  input  logic load_valid,
  input  logic [1:0] load_stream,
  input  logic [ENTRY_BITS-1:0] load_entry,
  input  lookup_word_t load_word,
  output logic done_valid,
  output logic [ENTRY_BITS-1:0] done_entry,
  output found_word_t done_word,

  // Line locks
  output logic add_valid,
  output logic [SETS-1:0] add_set,
  output logic [WAYS-1:0] add_way,
  output logic [SET_BITS-1:0] query_set,
  input  logic [WAYS-1:0] query_locked,
  input  logic [WAYS-1:0] query_full,

  // Miss table, and the allocation seen by the locks a cycle later. An early
  // entry is read before its line has a way, and placement gives it the way.
  input  logic free_valid,
  output logic alloc_valid,
  output logic alloc_early,
  output logic place_valid,
  output logic [LINE_ADDR_BITS-1:0] alloc_address,
  output logic [LINE_BITS-1:0] alloc_line,
  output logic [ENTRY_BITS-1:0] alloc_waiter,
  output logic add_fresh,

  // A lock is released or a miss entry freed in this cycle
  input  logic retry,

  // Invalidation and the tag clear after reset
  input  logic inv_valid,
  input  logic [1:0] inv_stream,
  input  logic [3:0] inv_picture,
  output logic inv_done,
  input  logic quiet,
  output logic clearing,
  output logic busy
);

  // What a context keeps of its descriptor
  typedef struct packed {
    logic [2:0] row_span;
    logic [1:0] column_span;
    logic [TILE_Y_BITS-1:0] tile_y;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [BASE_BITS-1:0] base;
    logic [1:0] comp;
    logic [3:0] picture;
  } context_word_t;

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_LOADING,
    CONTEXT_ACTIVE
  } context_state_t;

  // Position of a tile in its window
  typedef struct packed {
    logic [1:0] column;
    logic [2:0] row;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [TILE_Y_BITS-1:0] tile_y;
    logic [SET_BITS-1:0] set;
  } position_t;

  // Each stream has two descriptor slots, so the next descriptor is loaded
  // while the current one is looked up and its first tile follows the current
  // one's last tile in the next cycle. The tile position is shared, since only
  // the slot named by current issues tiles.
  context_state_t slot_state [4][2];
  logic [ENTRY_BITS-1:0] slot_entry [4][2];
  context_word_t slot_word [4][2];
  logic [WAYS_FIELD_BITS-1:0] slot_ways [4][2];
  logic [1:0] slot_issued [4];
  logic [3:0] current;
  logic [3:0] loading_slot;
  logic [3:0] context_stalled;
  position_t position [4];

  // Tag memories
  logic [WAYS-1:0] tag_enable;
  logic [WAYS-1:0] tag_write;
  logic [SET_BITS-1:0] tag_address;
  tag_t tag_write_data;
  logic [TAG_RAM_BITS-1:0] tag_read_data [WAYS];

  // Clear and invalidation
  logic clear_active;
  logic [SET_BITS-1:0] clear_set;
  logic inv_active;
  logic inv_compare;
  logic [3:0] inv_set;
  logic inv_wait_low;

  // Pipeline registers
  logic b_valid;
  logic b_squashed;
  logic b_deferred;
  logic [1:0] b_stream;
  logic b_slot;
  logic [ENTRY_BITS-1:0] b_entry;
  logic [SET_BITS-1:0] b_set;
  tag_t b_tag;
  logic [LINE_ADDR_BITS-1:0] b_address;
  position_t b_position;
  logic [WAYS-1:0] b_locked;
  logic [WAYS-1:0] b_full;
  logic [WAY_BITS-1:0] b_round_robin;
  logic [3:0] b_tile;
  logic b_last;

  logic c_valid;
  logic c_alloc;
  logic c_defer;
  logic c_deferred;
  logic [1:0] c_stream;
  logic c_slot;
  logic [ENTRY_BITS-1:0] c_entry;
  logic [SET_BITS-1:0] c_set;
  logic [WAY_BITS-1:0] c_way;
  tag_t c_tag;
  logic [3:0] c_tile;
  logic c_last;
  logic c_block_deferred;
  found_word_t c_found;

  logic d_valid;
  logic [SET_BITS-1:0] d_set;
  logic [WAY_BITS-1:0] d_way;

  logic [WAY_BITS-1:0] next_victim [SETS];

  // Descriptor of the issuing slot, and the start of the other slot's window
  context_word_t active_word [4];
  context_word_t other_word [4];
  position_t other_start [4];
  logic [3:0] context_last;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      active_word[stream] = slot_word[stream][current[stream]];
      other_word[stream] = slot_word[stream][!current[stream]];
      context_last[stream] = position[stream].column == active_word[stream].column_span
                          && position[stream].row == active_word[stream].row_span;
      other_start[stream].column = '0;
      other_start[stream].row = '0;
      other_start[stream].tile_x = other_word[stream].tile_x;
      other_start[stream].tile_y = other_word[stream].tile_y;
      other_start[stream].set = set_index(2'(stream), other_word[stream].tile_x[1:0], other_word[stream].tile_y[2:0],
                                          other_word[stream].comp[1], other_word[stream].picture[0]);
    end
  end

  // Retake of a tile, a cycle after its compare. Its lock counts were read
  // two cycles before, so a release in either of those cycles ends its stall
  // as well.
  logic [1:0] retry_history;
  logic retry_seen;
  logic placed;
  logic wake;
  logic r_valid;
  logic [1:0] r_stream;
  logic r_slot;
  position_t retaken;
  position_t moved [4];

  // Issue: the context to read next is chosen a cycle ahead, round-robin among
  // those expected to be ready then, so the tag address comes from a register
  // select. A context that a stall took out in between leaves an empty cycle.
  logic [3:0] ready_to_issue;
  logic [3:0] expected_ready;
  logic [1:0] candidate;
  logic candidate_valid;
  logic [1:0] next_candidate;
  logic next_candidate_valid;
  logic issue;
  logic [1:0] issue_stream;
  logic port_free;

  // A miss in a set whose ways are all locked is deferred: the cache's one
  // early miss entry reads its line at once, and the stream goes on with its
  // next tiles, except those in the same set, which would take the way it
  // waits for. The deferred tile is taken again after each lock release and
  // goes first. Its block is done once it finds a way.
  logic deferred_valid;
  logic deferred_pending;
  logic deferred_done;
  logic [1:0] deferred_stream;
  logic deferred_slot;
  logic [ENTRY_BITS-1:0] deferred_entry;
  logic [SET_BITS-1:0] deferred_set;
  tag_t deferred_tag;
  logic [LINE_ADDR_BITS-1:0] deferred_address;
  logic [3:0] deferred_tile;
  found_word_t deferred_word;
  logic deferred_issue;
  logic any_issue;

  assign port_free = !c_alloc && !clear_active && !inv_active;
  assign deferred_issue = deferred_valid && deferred_pending && port_free && !(b_valid && b_deferred);
  assign any_issue = issue || deferred_issue;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      ready_to_issue[stream] = slot_state[stream][current[stream]] == CONTEXT_ACTIVE
                            && !slot_issued[stream][current[stream]] && !context_stalled[stream];
    end
    issue = candidate_valid && ready_to_issue[candidate] && port_free && !deferred_issue
         && !(r_valid && r_stream == candidate);
    issue_stream = candidate;
  end

  // Next cycle's slot and whether it will have a tile to issue. Each slot's
  // part is worked out from registers, and the issue of a last tile only
  // picks between them.
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic retaking;
      logic switching;
      logic [1:0] active;
      logic [1:0] fresh;
      logic ready;
      logic stalled;
      retaking = r_valid && r_stream == 2'(stream);
      switching = issue && issue_stream == 2'(stream) && context_last[stream];
      for (int slot = 0; slot < 2; slot++) begin
        logic loading;
        loading = load_valid && load_stream == 2'(stream) && loading_slot[stream] == 1'(slot);
        active[slot] = loading || (slot_state[stream][slot] == CONTEXT_ACTIVE
                                   && !(c_valid && c_last && c_stream == 2'(stream) && c_slot == 1'(slot)));
        fresh[slot] = active[slot] && (loading || !slot_issued[stream][slot]);
      end
      if (retaking) begin
        ready = active[r_slot];
        stalled = !wake && !retry_seen;
      end else begin
        ready = switching ? fresh[!current[stream]] : fresh[current[stream]];
        stalled = context_stalled[stream] && !wake;
      end
      expected_ready[stream] = ready && !stalled;
    end
    next_candidate_valid = 1'b0;
    next_candidate = candidate;
    for (int step = 4; step >= 1; step--) begin
      if (expected_ready[2'(candidate + 2'(step))]) begin
        next_candidate_valid = 1'b1;
        next_candidate = 2'(candidate + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate <= next_candidate;
      candidate_valid <= next_candidate_valid;
    end
  end

  logic [BASE_BITS-1:0] issue_base;
  logic [1:0] issue_comp;
  logic [3:0] issue_picture;
  position_t issue_position;
  logic [SET_BITS-1:0] issue_set;
  tag_t issue_tag;
  logic issue_last;

  always_comb begin
    issue_base = active_word[issue_stream].base;
    issue_comp = active_word[issue_stream].comp;
    issue_picture = active_word[issue_stream].picture;
    issue_position = position[issue_stream];
    issue_set = deferred_issue ? deferred_set : issue_position.set;
    issue_tag.valid = 1'b1;
    issue_tag.picture = issue_picture;
    issue_tag.comp = issue_comp;
    issue_tag.tile_y_high = issue_position.tile_y[TILE_Y_BITS-1:2];
    issue_tag.tile_x_high = issue_position.tile_x[TILE_X_BITS-1:2];
    issue_last = context_last[issue_stream];
  end

  // Compare: tags of the four ways against the tile, with the lookup one
  // cycle ahead bypassed. Its tag write happens now, after our read, so its
  // way takes its new tag here. A merge is a hit on a line whose fill is
  // pending, and needs nothing of the miss table, because the entry already
  // names an older block of the stream.
  tag_t way_tag [WAYS];
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_locked;
  logic [WAYS-1:0] way_full;
  logic hit;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] round_robin;
  logic [WAYS-1:0] unlocked_empty;
  logic victim_found;
  logic [WAY_BITS-1:0] victim;
  logic b_stall;
  logic b_retake;
  logic b_commit;
  logic b_alloc;
  logic b_blocked;
  logic b_defer;
  logic [WAY_BITS-1:0] b_way;
  logic [SETS-1:0] b_set_select;
  logic [WAYS-1:0] b_way_select;

  // Lock counts and the victim pointer are read with the tag. Releases between
  // read and compare only make the result cautious. The locks added by the two
  // lookups ahead land after our read, so both are bypassed, and the full
  // limit leaves room for them.
  logic c_same;
  logic c_fresh;
  logic d_same;
  logic c_tag_match;

  assign query_set = issue_set;

  always_comb begin
    c_same = c_valid && !c_defer && c_set == b_set;
    c_fresh = c_same && c_alloc;
    d_same = d_valid && d_set == b_set;
    c_tag_match = c_tag == b_tag;
    for (int way = 0; way < WAYS; way++) begin
      logic rewritten;
      rewritten = c_fresh && c_way == WAY_BITS'(way);
      way_tag[way] = tag_t'(tag_read_data[way][TAG_BITS-1:0]);
      way_valid[way] = way_tag[way].valid || rewritten;
      way_hit[way] = rewritten ? c_tag_match : way_tag[way] == b_tag;
      way_locked[way] = b_locked[way] || (c_same && c_way == WAY_BITS'(way)) || (d_same && d_way == WAY_BITS'(way));
      way_full[way] = b_full[way];
    end

    hit = |way_hit;
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        hit_way = WAY_BITS'(way);
      end
    end

    // Victim: the lowest empty unlocked way, else the first unlocked way from
    // the set's round-robin pointer. The pointer is written at the set's first
    // allocation, so it may be unknown only while the set has an empty way.
    round_robin = c_fresh ? c_way + 1'b1 : b_round_robin;
    unlocked_empty = ~way_locked & ~way_valid;
    victim_found = !(&way_locked);
    victim = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (!way_locked[WAY_BITS'(round_robin + WAY_BITS'(step))]) begin
        victim = WAY_BITS'(round_robin + WAY_BITS'(step));
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (unlocked_empty[way]) begin
        victim = WAY_BITS'(way);
      end
    end

    // A hit stalls only on a full lock count, a miss on a set without an
    // unlocked way or on a full miss table, and any tile of the deferred
    // tile's stream and set stalls. A deferred tile that stalls again only
    // waits, and one that finds a way takes the early entry.
    b_blocked = deferred_valid && !b_deferred && b_stream == deferred_stream && b_set == deferred_set;
    b_stall = b_blocked || (|(way_hit & way_full)) || (!hit && (!victim_found || (!free_valid && !b_deferred)));
    b_defer = b_valid && !b_deferred && !b_blocked && !hit && !victim_found && free_valid && !deferred_valid;
    b_retake = b_valid && b_stall && !b_deferred && !b_defer;
    b_commit = b_valid && (!b_stall || b_defer);
    b_alloc = b_commit && !hit && !b_defer;
    b_way = hit ? hit_way : victim;

    // The lock counts take the line decoded, so the decode is registered here
    b_set_select = '0;
    b_set_select[b_set] = 1'b1;
    b_way_select = hit ? way_hit : WAYS'(1) << victim;
  end

  // Pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_squashed <= 1'b0;
      b_deferred <= 1'b0;
      c_valid <= 1'b0;
      c_alloc <= 1'b0;
      c_defer <= 1'b0;
      c_deferred <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= (issue && !(b_retake && b_stream == issue_stream)) || deferred_issue;
      b_squashed <= issue && b_retake && b_stream == issue_stream;
      b_deferred <= deferred_issue;
      c_valid <= b_commit;
      c_alloc <= b_alloc;
      c_defer <= b_defer;
      c_deferred <= b_commit && b_deferred;
      d_valid <= c_valid && !c_defer;
    end
  end

  always_ff @(posedge clk) begin
    d_set <= c_set;
    d_way <= c_way;
  end

  always_ff @(posedge clk) begin
    if (deferred_issue) begin
      b_stream <= deferred_stream;
      b_slot <= deferred_slot;
      b_entry <= deferred_entry;
      b_set <= deferred_set;
      b_tag <= deferred_tag;
      b_address <= deferred_address;
      b_locked <= query_locked;
      b_full <= query_full;
      b_round_robin <= next_victim[issue_set];
      b_tile <= deferred_tile;
      b_last <= 1'b0;
    end else if (issue) begin
      b_stream <= issue_stream;
      b_slot <= current[issue_stream];
      b_entry <= slot_entry[issue_stream][current[issue_stream]];
      b_set <= issue_set;
      b_tag <= issue_tag;
      b_address <= {issue_base, issue_comp, issue_position.tile_y, issue_position.tile_x};
      b_position <= issue_position;
      b_locked <= query_locked;
      b_full <= query_full;
      b_round_robin <= next_victim[issue_set];
      b_tile <= 4'(issue_position.row * 3 + 3'(issue_position.column));
      b_last <= issue_last;
    end
    if (b_commit) begin
      c_stream <= b_stream;
      c_slot <= b_slot;
      c_entry <= b_entry;
      c_set <= b_set;
      c_way <= b_way;
      c_tag <= b_tag;
      c_tile <= b_tile;
      c_last <= b_last;
      c_block_deferred <= (deferred_valid && deferred_entry == b_entry && !b_deferred) || b_defer;
      add_set <= b_set_select;
      add_way <= b_way_select;
    end
  end

  // The miss entry is taken in the compare cycle, the lock and the tag a cycle later
  assign alloc_valid = (b_alloc && !b_deferred) || b_defer;
  assign alloc_early = b_defer;
  assign place_valid = b_alloc && b_deferred;
  assign alloc_address = b_address;
  assign alloc_line = {b_set, b_way};
  assign alloc_waiter = b_entry;
  assign add_valid = c_valid && !c_defer;
  assign add_fresh = c_alloc;

  // A block is done with its last tile, or with its deferred tile when that
  // comes later
  logic b_merge;
  found_word_t b_found;


  found_word_t slot_done_word;

  // A way put into a window's way list. The tile is matched against each
  // constant position, because a part-select write at a variable position is
  // read differently by some tools.
  function automatic logic [WAYS_FIELD_BITS-1:0] with_way(
    input logic [WAYS_FIELD_BITS-1:0] ways,
    input logic [3:0] tile,
    input logic [WAY_BITS-1:0] way
  );
    for (int index = 0; index < TILES; index++) begin
      if (tile == 4'(index)) begin
        ways[index * WAY_BITS +: WAY_BITS] = way;
      end
    end
    return ways;
  endfunction

  // The block's word is selected in the compare cycle, with the way that the
  // tile ahead writes in the same cycle
  always_comb begin
    b_merge = c_valid && !c_defer && !(c_deferred && deferred_done) && c_stream == b_stream && c_slot == b_slot;
    b_found.ways = slot_ways[b_stream][b_slot];
    if (b_merge) begin
      b_found.ways = with_way(b_found.ways, c_tile, c_way);
    end
    b_found.row_span = slot_word[b_stream][b_slot].row_span;
    b_found.column_span = slot_word[b_stream][b_slot].column_span;
    b_found.tile_y_low = slot_word[b_stream][b_slot].tile_y[2:0];
    b_found.tile_x_low = slot_word[b_stream][b_slot].tile_x[1:0];
    b_found.picture_low = slot_word[b_stream][b_slot].picture[0];
    b_found.comp = slot_word[b_stream][b_slot].comp;
  end

  always_ff @(posedge clk) begin
    c_found <= b_found;
  end

  always_comb begin
    slot_done_word = c_found;
    slot_done_word.ways = with_way(c_found.ways, c_tile, c_way);
    done_valid = c_valid && ((c_last && !c_block_deferred) || (c_deferred && deferred_done));
    done_entry = c_entry;
    done_word = slot_done_word;
    if (c_deferred && deferred_done) begin
      done_word = deferred_word;
      done_word.ways = with_way(deferred_word.ways, c_tile, c_way);
    end
  end

  // Deferred tile record. Its placement also wakes the tiles that waited on
  // its set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      deferred_pending <= 1'b0;
      deferred_done <= 1'b0;
      placed <= 1'b0;
    end else begin
      placed <= b_commit && b_deferred;
      if (b_defer) begin
        deferred_valid <= 1'b1;
        deferred_done <= 1'b0;
      end else if (b_commit && b_deferred) begin
        deferred_valid <= 1'b0;
      end
      if (b_defer || (b_valid && b_deferred)) begin
        deferred_pending <= retry || retry_history[0];
      end else if (deferred_issue) begin
        deferred_pending <= retry;
      end else if (retry) begin
        deferred_pending <= 1'b1;
      end
      if (c_valid && c_last && c_block_deferred) begin
        deferred_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_defer) begin
      deferred_stream <= b_stream;
      deferred_slot <= b_slot;
      deferred_entry <= b_entry;
      deferred_set <= b_set;
      deferred_tag <= b_tag;
      deferred_address <= b_address;
      deferred_tile <= b_tile;
    end
    if (c_valid && c_last && c_block_deferred) begin
      deferred_word <= slot_done_word;
    end
  end

  always_ff @(posedge clk) begin
    if (c_alloc) begin
      next_victim[c_set] <= c_way + 1'b1;
    end
  end

  // Retake: a tile that stalls rewinds its stream from registers a cycle after
  // the compare, and the stream issues nothing in that cycle. The tile issued
  // in the cycle of the stall was dropped. When it was the younger slot's first
  // tile, that slot starts again after the older one's last tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= b_retake;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_history <= 2'b00;
    end else begin
      retry_history <= {retry_history[0], wake};
    end
  end

  assign wake = retry || placed;
  assign retry_seen = |retry_history;

  always_ff @(posedge clk) begin
    r_stream <= b_stream;
    r_slot <= b_slot;
    retaken <= b_position;
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
      loading_slot <= '0;
      context_stalled <= '0;
      for (int stream = 0; stream < 4; stream++) begin
        slot_issued[stream] <= 2'b00;
        slot_state[stream][0] <= CONTEXT_IDLE;
        slot_state[stream][1] <= CONTEXT_IDLE;
      end
    end else begin
      for (int stream = 0; stream < 4; stream++) begin
        logic target;
        target = (slot_state[stream][current[stream]] == CONTEXT_IDLE) ? current[stream] : !current[stream];
        if (load_start && load_start_stream == 2'(stream)) begin
          slot_state[stream][target] <= CONTEXT_LOADING;
          loading_slot[stream] <= target;
        end
        if (load_valid && load_stream == 2'(stream)) begin
          slot_state[stream][loading_slot[stream]] <= CONTEXT_ACTIVE;
          slot_issued[stream][loading_slot[stream]] <= 1'b0;
        end
        if (issue && issue_stream == 2'(stream) && context_last[stream]) begin
          slot_issued[stream][current[stream]] <= 1'b1;
          current[stream] <= !current[stream];
        end
        if (r_valid && r_stream == 2'(stream)) begin
          current[stream] <= r_slot;
          slot_issued[stream][r_slot] <= 1'b0;
          if (b_squashed && b_slot != r_slot) begin
            slot_issued[stream][b_slot] <= 1'b0;
          end
          context_stalled[stream] <= !wake && !retry_seen;
        end else if (wake) begin
          context_stalled[stream] <= 1'b0;
        end
        if (c_valid && c_last && c_stream == 2'(stream)) begin
          slot_state[stream][c_slot] <= CONTEXT_IDLE;
        end
      end
    end
  end

  // Tile position: the next tile of the window, the start of the other slot's
  // window after the last tile, or a loaded window's start when the stream
  // waits for it
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      position_t loaded_start;
      logic loading;
      loading = load_valid && load_stream == 2'(stream);
      loaded_start.column = '0;
      loaded_start.row = '0;
      loaded_start.tile_x = load_word.tile_x;
      loaded_start.tile_y = load_word.tile_y;
      loaded_start.set = set_index(2'(stream), load_word.tile_x[1:0], load_word.tile_y[2:0], load_word.comp[1], load_word.picture[0]);
      moved[stream] = position[stream];
      if (loading && loading_slot[stream] == current[stream]) begin
        moved[stream] = loaded_start;
      end else if (issue && issue_stream == 2'(stream)) begin
        if (context_last[stream]) begin
          moved[stream] = loading ? loaded_start : other_start[stream];
        end else if (position[stream].column == active_word[stream].column_span) begin
          moved[stream].column = '0;
          moved[stream].row = position[stream].row + 1'b1;
          moved[stream].tile_x = active_word[stream].tile_x;
          moved[stream].tile_y = position[stream].tile_y + 1'b1;
          moved[stream].set = set_index(2'(stream), active_word[stream].tile_x[1:0], position[stream].tile_y[2:0] + 3'd1,
                                        active_word[stream].comp[1], active_word[stream].picture[0]);
        end else begin
          moved[stream].column = position[stream].column + 1'b1;
          moved[stream].tile_x = position[stream].tile_x + 1'b1;
          moved[stream].set = set_index(2'(stream), position[stream].tile_x[1:0] + 2'd1, position[stream].tile_y[2:0],
                                        active_word[stream].comp[1], active_word[stream].picture[0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      position[stream] <= (r_valid && r_stream == 2'(stream)) ? retaken : moved[stream];
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (load_valid && load_stream == 2'(stream)) begin
        slot_entry[stream][loading_slot[stream]] <= load_entry;
        slot_word[stream][loading_slot[stream]].row_span <= load_word.row_span;
        slot_word[stream][loading_slot[stream]].column_span <= load_word.column_span;
        slot_word[stream][loading_slot[stream]].tile_y <= load_word.tile_y;
        slot_word[stream][loading_slot[stream]].tile_x <= load_word.tile_x;
        slot_word[stream][loading_slot[stream]].base <= load_word.base;
        slot_word[stream][loading_slot[stream]].comp <= load_word.comp;
        slot_word[stream][loading_slot[stream]].picture <= load_word.picture;
      end
      if (c_valid && !c_defer && !(c_deferred && deferred_done) && c_stream == 2'(stream)) begin
        slot_ways[stream][c_slot] <= with_way(slot_ways[stream][c_slot], c_tile, c_way);
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      load_want[stream] = (slot_state[stream][0] == CONTEXT_IDLE || slot_state[stream][1] == CONTEXT_IDLE)
                       && !clear_active && !inv_active;
    end
  end

  logic [7:0] slot_busy;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      slot_busy[2 * stream] = slot_state[stream][0] != CONTEXT_IDLE;
      slot_busy[2 * stream + 1] = slot_state[stream][1] != CONTEXT_IDLE;
    end
  end

  assign busy = b_valid || c_valid || r_valid || deferred_valid || slot_busy != '0;

  // Tag clear after reset, then invalidations: read a set, clear the matching ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_set <= '0;
      inv_active <= 1'b0;
      inv_compare <= 1'b0;
      inv_set <= '0;
      inv_wait_low <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      inv_done <= 1'b0;
      if (clear_active) begin
        clear_set <= clear_set + 1'b1;
        if (clear_set == SET_BITS'(SETS - 1)) begin
          clear_active <= 1'b0;
        end
      end
      if (!inv_valid) begin
        inv_wait_low <= 1'b0;
      end
      if (!inv_active) begin
        if (inv_valid && !inv_wait_low && !clear_active && quiet && !busy) begin
          inv_active <= 1'b1;
          inv_compare <= 1'b0;
          inv_set <= '0;
        end
      end else begin
        inv_compare <= !inv_compare;
        if (inv_compare) begin
          inv_set <= inv_set + 1'b1;
          if (inv_set == 4'd15) begin
            inv_active <= 1'b0;
            inv_done <= 1'b1;
            inv_wait_low <= 1'b1;
          end
        end
      end
    end
  end

  assign clearing = clear_active;

  // Tag memory port
  always_comb begin
    tag_enable = '0;
    tag_write = '0;
    tag_address = issue_set;
    tag_write_data = '0;
    if (clear_active) begin
      tag_enable = '1;
      tag_write = '1;
      tag_address = clear_set;
    end else if (inv_active) begin
      tag_address = {inv_stream, inv_set};
      if (!inv_compare) begin
        tag_enable = '1;
      end else begin
        for (int way = 0; way < WAYS; way++) begin
          if (way_tag[way].valid && way_tag[way].picture == inv_picture) begin
            tag_enable[way] = 1'b1;
            tag_write[way] = 1'b1;
          end
        end
      end
    end else if (c_alloc) begin
      tag_address = c_set;
      tag_enable[c_way] = 1'b1;
      tag_write[c_way] = 1'b1;
      tag_write_data = c_tag;
    end else if (any_issue) begin
      tag_enable = '1;
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    mcf_tag_ram u_tag_ram (
      .clk(clk),
      .enable(tag_enable[way]),
      .write(tag_write[way]),
      .address(tag_address),
      .write_data(TAG_RAM_BITS'(tag_write_data)),
      .read_data(tag_read_data[way])
    );
  end

`ifndef SYNTHESIS
  // The checks start with the first reset, because the state before it is
  // arbitrary
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) b_valid && hit |-> $onehot(way_hit))
    else $error("tile hits two ways");
`endif

endmodule
