// Read sequencer and line memory. The oldest looked-up block is staged with
// the shift and edge of each of its strips worked out, and slice_ready rises
// once all its lines are in. From the grant on, each cycle reads one slice of
// two window rows across at most two tile columns, whose four tile rows sit in
// four different bank groups. Fill beats go only into groups that no read uses.
module mcf_cache_read
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Queue entries in order: a fetch returns the entry in the next cycle, and
  // the grant frees the oldest
  input  logic fetch_valid,
  output logic fetch_take,
  input  logic [ENTRY_BITS-1:0] fetch_entry,
  input  block_word_t fetch_word,
  input  logic [WAYS_FIELD_BITS-1:0] fetch_ways,
  input  logic [1:0] fetch_column_span,
  input  logic [2:0] fetch_row_span,
  output logic head_advance,

  // Its misses, from the miss table
  output logic [ENTRY_BITS-1:0] waiter,
  input  logic waiting,

  // Lock release of granted blocks, and the blocks whose reads are still to
  // come after their release
  input  logic [2:0] release_count,
  output logic release_push,
  output release_word_t release_word,
  output logic [1:0] fence,
  output logic [1:0] fence_clear,

  // Fill writes
  output logic [GROUPS-1:0] next_busy,
  input  logic write_valid,
  input  logic write_parity,
  input  logic [GROUP_ADDR_BITS-1:0] write_address,
  input  logic [FILL_BITS-1:0] write_data,

  // Slices
  output logic slice_ready,
  input  logic slice_grant,
  output logic slice_valid,
  output logic slice_first,
  output logic [SLICE_INFO_BITS-1:0] slice_info,
  output logic [SLICE_BITS-1:0] slice_data,

  output logic reading
);

  // What the reads need of one strip
  typedef struct packed {
    logic tile;
    logic parity;
    logic right;
    logic [SHIFT_BITS-1:0] shift;
    logic [EDGE_BITS-1:0] edge_index;
    logic [WINDOW-1:0] clamp;
  } strip_t;

  // What the later stages need of it
  typedef struct packed {
    logic parity;
    logic [SHIFT_BITS-1:0] shift;
    logic [EDGE_BITS-1:0] edge_index;
    logic [WINDOW-1:0] clamp;
  } columns_t;

  // Head stages: the next looked-up entry is fetched from the queue while the
  // one before it waits for its grant, then staged with its strips worked out.
  // A block can then be granted four cycles after the one before it.
  logic fetch_returning;
  logic fetched_valid;
  logic [ENTRY_BITS-1:0] fetched_entry;
  block_word_t fetched_word;
  logic [WAYS_FIELD_BITS-1:0] fetched_ways;
  logic [1:0] fetched_column_span;
  logic [2:0] fetched_row_span;
  logic staged_valid;
  logic [ENTRY_BITS-1:0] staged_entry;
  block_word_t staged_word;
  logic [WAYS_FIELD_BITS-1:0] staged_ways;
  strip_t staged_strip [2];
  logic [4:0] staged_rows [2];
  logic [1:0] staged_column_span;
  logic [2:0] staged_row_span;
  logic stage;
  logic fetch_open;

  assign stage = fetched_valid && !staged_valid;
  assign fetch_open = !fetch_returning && (!fetched_valid || stage);
  assign fetch_take = fetch_open && fetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_returning <= 1'b0;
      fetched_valid <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      fetch_returning <= fetch_take;
      if (fetch_returning) begin
        fetched_valid <= 1'b1;
      end else if (stage) begin
        fetched_valid <= 1'b0;
      end
      if (stage) begin
        staged_valid <= 1'b1;
      end else if (slice_grant) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_returning) begin
      fetched_entry <= fetch_entry;
      fetched_word <= fetch_word;
      fetched_ways <= fetch_ways;
      fetched_column_span <= fetch_column_span;
      fetched_row_span <= fetch_row_span;
    end
  end

  // Strip s starts at window column 4s, which is at most 19 and so lies in the
  // first or second tile. Counted from that tile, the strip's first column gives
  // the shift (less the padding) and the picture's last column the right edge.
  strip_t prepared_strip [2];

  always_comb begin
    logic [4:0] window_columns;
    window_columns = window_width(fetched_word.comp, fetched_word.width8);
    for (int strip = 0; strip < 2; strip++) begin
      logic tile;
      logic signed [6:0] start;
      logic signed [6:0] first;
      logic signed [6:0] limit;
      logic signed [6:0] last;
      logic [4:0] last_column;

      start = 7'(fetched_word.col_first) + 7'sd4 * 7'(strip);
      tile = start >= 7'sd12 && fetched_word.col_last >= 6'd12;
      first = tile ? start - 7'sd12 : start;
      limit = tile ? 7'({1'b0, fetched_word.col_last}) - 7'sd12 : 7'({1'b0, fetched_word.col_last});
      last_column = window_columns - 5'(4 * strip + 1);
      if (last_column > 5'(WINDOW - 1)) begin
        last_column = 5'(WINDOW - 1);
      end
      last = first + 7'({2'b00, last_column});

      prepared_strip[strip].tile = tile;
      prepared_strip[strip].parity = fetched_word.tile_x_low[0] ^ tile;
      prepared_strip[strip].right = last >= 7'sd12 && limit >= 7'sd12;
      prepared_strip[strip].shift = SHIFT_BITS'(first + 7'(LEFT_PAD));
      prepared_strip[strip].edge_index = (limit > 7'sd23) ? EDGE_BITS'(23) : EDGE_BITS'(limit);
      for (int column = 0; column < WINDOW; column++) begin
        prepared_strip[strip].clamp[column] = start + 7'(column) >= signed'(7'({1'b0, fetched_word.col_last}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      staged_entry <= fetched_entry;
      staged_word <= fetched_word;
      staged_ways <= fetched_ways;
      staged_strip <= prepared_strip;
      staged_rows[0] <= clamp_row(fetched_word.row_first, 5'd0, fetched_word.row_last);
      staged_rows[1] <= clamp_row(fetched_word.row_first, 5'd1, fetched_word.row_last);
      staged_column_span <= fetched_column_span;
      staged_row_span <= fetched_row_span;
    end
  end

  // Ready and grant
  logic block_active;
  logic last_slice;

  assign waiter = staged_entry;
  assign head_advance = slice_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= staged_valid && !waiting && !slice_grant && release_count < 3'(RELEASE_DEPTH);
    end
  end

  // Block being read. Its registers follow the staged head until the grant,
  // so the grant itself only starts the sequencer.
  block_word_t block_word;
  logic [WAYS_FIELD_BITS-1:0] block_ways;
  strip_t block_strip [2];
  logic [4:0] block_rows [2];
  logic [2:0] slice_index;
  logic strip_index;
  logic [2:0] slices_per_strip;
  logic last_strip;
  logic follow;

  assign follow = !block_active || last_slice;

  always_ff @(posedge clk) begin
    if (follow) begin
      block_word <= staged_word;
      block_ways <= staged_ways;
      block_strip <= staged_strip;
    end
  end

  always_comb begin
    if (block_word.comp != COMP_LUMA) begin
      slices_per_strip = 3'd3;
    end else begin
      slices_per_strip = block_word.height8 ? 3'd7 : 3'd5;
    end
    last_strip = strip_index == (block_word.comp == COMP_LUMA && block_word.width8);
    last_slice = last_strip && slice_index == slices_per_strip;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      slice_index <= '0;
      strip_index <= 1'b0;
    end else if (slice_grant) begin
      block_active <= 1'b1;
      slice_index <= '0;
      strip_index <= 1'b0;
    end else if (block_active) begin
      if (slice_index == slices_per_strip) begin
        slice_index <= '0;
        strip_index <= 1'b1;
      end else begin
        slice_index <= slice_index + 1'b1;
      end
      if (last_slice) begin
        block_active <= 1'b0;
      end
    end
  end

  assign reading = block_active;

  // The column bounds were used up by the head stage
  logic [10:0] block_columns_unused;

  assign block_columns_unused = {block_word.col_first, block_word.col_last};

  // Picture rows of the next slice and the bank groups it will read, a cycle
  // ahead, so that the fill buffer learns them from a register. The first
  // slice of a block takes them from the staged head when the grant comes.
  logic [2:0] next_slice;
  logic next_strip;
  logic [4:0] window_rows;
  logic [4:0] upcoming_rows [2];
  logic [GROUPS-1:0] staged_groups;
  logic [GROUPS-1:0] upcoming_groups;
  logic [GROUPS-1:0] slice_groups;

  function automatic logic [GROUPS-1:0] groups_used(input logic [4:0] row_a, input logic [4:0] row_b,
                                                    input logic left_parity, input logic right);
    logic [GROUPS-1:0] used;
    for (int group = 0; group < GROUPS; group++) begin
      used[group] = (row_a[0] == group[1] || (row_a != row_b && row_b[0] == group[1]))
                 && (left_parity == group[0] || right);
    end
    return used;
  endfunction

  always_comb begin
    next_slice = (slice_index == slices_per_strip) ? 3'd0 : slice_index + 1'b1;
    next_strip = (slice_index == slices_per_strip) ? 1'b1 : strip_index;
    window_rows = window_height(block_word.comp, block_word.height8);
    for (int row = 0; row < 2; row++) begin
      logic [4:0] index;
      index = 5'(2 * next_slice + 3'(row));
      if (index > window_rows - 5'd1) begin
        index = window_rows - 5'd1;
      end
      upcoming_rows[row] = clamp_row(block_word.row_first, index, block_word.row_last);
    end
    staged_groups = groups_used(staged_rows[0], staged_rows[1], staged_strip[0].parity, staged_strip[0].right);
    upcoming_groups = groups_used(upcoming_rows[0], upcoming_rows[1], block_strip[next_strip].parity, block_strip[next_strip].right);
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      block_rows[row] <= follow ? staged_rows[row] : upcoming_rows[row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_groups <= '0;
    end else if (follow) begin
      slice_groups <= slice_grant ? staged_groups : '0;
    end else begin
      slice_groups <= upcoming_groups;
    end
  end

  // Lock release goes with the grant, since a granted block is always read.
  // Its lines can then be chosen as victims while it is still being read, so
  // the fills of misses allocated before its last read wait for that read.
  always_comb begin
    release_push = slice_grant;
    release_word.ways = staged_ways;
    release_word.row_span = staged_row_span;
    release_word.column_span = staged_column_span;
    release_word.tile_y_low = staged_word.tile_y_low;
    release_word.tile_x_low = staged_word.tile_x_low;
    release_word.picture_low = staged_word.picture_low;
    release_word.comp = staged_word.comp;
    release_word.stream = staged_word.stream;
  end

  // Bank groups of the slice, indexed {row parity, column parity}
  strip_t strip;
  logic same_row;
  logic [1:0] tile_offset [2];
  logic [GROUPS-1:0] group_read;
  logic [GROUPS-1:0] read_busy;
  logic [GROUP_ADDR_BITS-1:0] group_address [GROUPS];
  logic [WAY_BITS*16-1:0] padded_ways;

  assign padded_ways = {(WAY_BITS*16-WAYS_FIELD_BITS)'(0), block_ways};

  always_comb begin
    strip = block_strip[strip_index];
    same_row = block_rows[0] == block_rows[1];
    for (int parity = 0; parity < 2; parity++) begin
      tile_offset[parity] = (strip.parity == 1'(parity)) ? 2'(strip.tile) : 2'(strip.tile) + 2'd1;
    end

    for (int group = 0; group < GROUPS; group++) begin
      logic row_parity;
      logic column_parity;
      logic which_row;
      logic [2:0] tile_row;
      logic [1:0] tile_column_offset;
      logic [SET_BITS-2:0] set_high;
      logic [WAY_BITS-1:0] way;
      logic [3:0] tile;

      // The group address leaves out tile_x[0], which the group itself stands for
      row_parity = group[1];
      column_parity = group[0];
      which_row = block_rows[0][0] != row_parity;
      tile_row = block_rows[which_row][4:2];
      tile_column_offset = tile_offset[column_parity];
      tile = 4'(tile_row * 3 + 3'(tile_column_offset));
      set_high = (SET_BITS-1)'(set_index(block_word.stream, block_word.tile_x_low + tile_column_offset,
                                         block_word.tile_y_low + tile_row, block_word.comp[1], block_word.picture_low) >> 1);
      way = padded_ways[tile * WAY_BITS +: WAY_BITS];
      group_address[group] = {set_high, way, block_rows[which_row][1]};
      group_read[group] = slice_groups[group];
    end
  end

  assign next_busy = group_read;

  // Address stage
  slice_info_t block_info;
  logic s1_valid;
  logic s1_first;
  logic s1_last;
  logic [SLICE_INFO_BITS-1:0] s1_info;
  logic [1:0] s1_row_parity;
  columns_t s1_columns;
  logic [GROUP_ADDR_BITS-1:0] s1_address [GROUPS];

  always_comb begin
    block_info.tag = block_word.tag;
    block_info.yfrac = block_word.yfrac;
    block_info.xfrac = block_word.xfrac;
    block_info.height8 = block_word.height8;
    block_info.width8 = block_word.width8;
    block_info.chroma = block_word.comp != COMP_LUMA;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      read_busy <= '0;
    end else begin
      s1_valid <= block_active;
      read_busy <= group_read;
    end
  end

  always_ff @(posedge clk) begin
    if (block_active) begin
      s1_first <= slice_index == '0 && !strip_index;
      s1_last <= last_slice;
      s1_info <= block_info;
      s1_row_parity <= {same_row ? block_rows[0][0] : block_rows[1][0], block_rows[0][0]};
      s1_columns.parity <= strip.parity;
      s1_columns.shift <= strip.shift;
      s1_columns.edge_index <= strip.edge_index;
      s1_columns.clamp <= strip.clamp;
      s1_address <= group_address;
    end
  end

  // Released blocks still reading, two at most because the next grant of
  // this cache comes no earlier than the previous block's last slice
  logic grant_slot;
  logic done_slot;
  logic read_done;

  assign read_done = s1_valid && s1_last;
  assign fence_clear = read_done ? 2'(1) << done_slot : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence <= 2'b00;
      grant_slot <= 1'b0;
      done_slot <= 1'b0;
    end else begin
      fence <= (fence | (slice_grant ? 2'(1) << grant_slot : 2'b00)) & ~fence_clear;
      grant_slot <= grant_slot ^ slice_grant;
      done_slot <= done_slot ^ read_done;
    end
  end

  // Line memory
  logic [TILE_ROW_BITS-1:0] group_data [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic write;

    assign write = write_valid && write_parity == 1'(group % 2);

    mcf_line_ram u_line_ram (
      .clk(clk),
      .enable(read_busy[group] || write),
      .write(write),
      .address(write ? write_address : s1_address[group]),
      .write_data(write_data[(group / 2) * TILE_ROW_BITS +: TILE_ROW_BITS]),
      .read_data(group_data[group])
    );
  end

  // Read cycle of the line memory
  logic s2_valid;
  logic s2_first;
  logic [SLICE_INFO_BITS-1:0] s2_info;
  logic [1:0] s2_row_parity;
  columns_t s2_columns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_first <= s1_first;
      s2_info <= s1_info;
      s2_row_parity <= s1_row_parity;
      s2_columns <= s1_columns;
    end
  end

  // Output registers of the line memory, each row as its left and right tile
  logic s3_valid;
  logic s3_first;
  logic [SLICE_INFO_BITS-1:0] s3_info;
  logic [SHIFT_BITS-1:0] s3_shift;
  logic [EDGE_BITS-1:0] s3_edge;
  logic [WINDOW-1:0] s3_clamp;
  logic [2*TILE_ROW_BITS-1:0] s3_row [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_first <= s2_first;
      s3_info <= s2_info;
      s3_shift <= s2_columns.shift;
      s3_edge <= s2_columns.edge_index;
      s3_clamp <= s2_columns.clamp;
      for (int row = 0; row < 2; row++) begin
        s3_row[row] <= {group_data[{s2_row_parity[row], !s2_columns.parity}], group_data[{s2_row_parity[row], s2_columns.parity}]};
      end
    end
  end

  mcf_cache_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(s3_valid),
    .in_first(s3_first),
    .in_info(s3_info),
    .in_row_a(s3_row[0]),
    .in_row_b(s3_row[1]),
    .in_shift(s3_shift),
    .in_edge(s3_edge),
    .in_clamp(s3_clamp),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_info(slice_info),
    .slice_data(slice_data)
  );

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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) slice_grant |-> slice_ready)
    else $error("grant without slice_ready");

  // A granted block is read in consecutive cycles, so its slices leave without a gap
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) block_active && !last_slice |=> block_active)
    else $error("read stalled inside a block");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $past(checks_on) && slice_valid && !slice_first |-> $past(slice_valid))
    else $error("gap between the slices of a block");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) slice_grant |-> !block_active || last_slice)
    else $error("grant while a block is still being read");

  // The groups worked out a cycle ahead are those of the slice
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    slice_groups == (block_active ? groups_used(block_rows[0], block_rows[1], strip.parity, strip.right) : '0))
    else $error("bank groups of the slice worked out wrongly");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) write_valid |-> !read_busy[{1'b0, write_parity}] && !read_busy[{1'b1, write_parity}])
    else $error("fill write meets a read");

  // Latency bound, cache part: a slice leaves exactly READ_TO_SLICE cycles
  // after its line-memory read, the cycle in which its address is at the macros
  localparam int READ_TO_SLICE = 3;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(checks_on, READ_TO_SLICE) |-> slice_valid == $past(s1_valid, READ_TO_SLICE))
    else $error("slice not %0d cycles after its line-memory read", READ_TO_SLICE);

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(checks_on, READ_TO_SLICE) && slice_valid |-> slice_first == $past(s1_first, READ_TO_SLICE))
    else $error("first slice not %0d cycles after its line-memory read", READ_TO_SLICE);
`endif

endmodule
