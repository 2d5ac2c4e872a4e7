// Read sequencer and line memory. The oldest looked-up block is staged with
// its column selects worked out; once all its lines are in, slice_ready rises.
// From the grant on, one slice a cycle: two window rows across at most two
// tile columns, whose four tile rows sit in four different bank groups. Fill
// beats are written only into groups that no read uses in that cycle.
module mcf_cache_read
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Oldest queue entry
  input  logic head_valid,
  input  logic [ENTRY_BITS-1:0] head_entry,
  input  block_word_t head_word,
  input  logic [WAYS_FIELD_BITS-1:0] head_ways,
  output logic head_advance,

  // Its misses, from the miss table
  output logic [ENTRY_BITS-1:0] waiter,
  input  logic waiting,

  // Lock release of read blocks
  input  logic [2:0] release_count,
  output logic release_push,
  output release_word_t release_word,

  // Fill writes
  output logic [GROUPS-1:0] read_busy,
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

  // Head stage: the oldest entry, then its column selects for both strips
  logic head_loaded;
  logic head_prepared;
  logic [ENTRY_BITS-1:0] staged_entry;
  block_word_t staged_word;
  logic [WAYS_FIELD_BITS-1:0] staged_ways;

  logic [1:0] strip_tile [2];
  logic [1:0] strip_right;
  logic [1:0] strip_parity;
  logic [4:0] strip_select [2][WINDOW];
  logic [1:0] staged_column_span;
  logic [2:0] staged_row_span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      head_prepared <= 1'b0;
    end else if (head_advance) begin
      head_loaded <= 1'b0;
      head_prepared <= 1'b0;
    end else begin
      if (!head_loaded && head_valid) begin
        head_loaded <= 1'b1;
      end
      head_prepared <= head_loaded;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_loaded && head_valid) begin
      staged_entry <= head_entry;
      staged_word <= head_word;
      staged_ways <= head_ways;
    end
  end

  logic [4:0] staged_width;
  logic [1:0] column_tile [2];
  logic [5:0] column_position [2][WINDOW];
  logic [5:0] first_column [2];

  always_comb begin
    staged_width = window_width(staged_word.comp, staged_word.width8);
    for (int strip = 0; strip < 2; strip++) begin
      first_column[strip] = clamp_column(staged_word.col_first, 5'(4 * strip), staged_word.col_last);
      column_tile[strip] = tile_column(first_column[strip]);
      for (int column = 0; column < WINDOW; column++) begin
        logic [4:0] index;
        index = 5'(4 * strip + column);
        if (index > staged_width - 5'd1) begin
          index = staged_width - 5'd1;
        end
        column_position[strip][column] = clamp_column(staged_word.col_first, index, staged_word.col_last)
                                       - 6'(12 * column_tile[strip]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_loaded && !head_prepared) begin
      staged_column_span <= column_span(staged_word.col_first, staged_word.col_last, staged_word.comp, staged_word.width8);
      staged_row_span <= row_span(staged_word.row_first, staged_word.row_last, staged_word.comp, staged_word.height8);
      for (int strip = 0; strip < 2; strip++) begin
        logic parity;
        parity = staged_word.tile_x_low[0] ^ column_tile[strip][0];
        strip_tile[strip] <= column_tile[strip];
        strip_right[strip] <= column_position[strip][WINDOW-1] >= 6'd12;
        strip_parity[strip] <= parity;
        // Selects count in the order of the column-parity groups: 0 to 11 are
        // the even tile column, 12 to 23 the odd one
        for (int column = 0; column < WINDOW; column++) begin
          if (column_position[strip][column] < 6'd12) begin
            strip_select[strip][column] <= parity ? 5'(column_position[strip][column] + 6'd12) : 5'(column_position[strip][column]);
          end else begin
            strip_select[strip][column] <= parity ? 5'(column_position[strip][column] - 6'd12) : 5'(column_position[strip][column]);
          end
        end
      end
    end
  end

  // Ready and grant
  logic block_active;

  assign waiter = staged_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= head_prepared && !waiting && !slice_grant
                  && release_count + 3'(block_active) < 3'(RELEASE_DEPTH);
    end
  end

  assign head_advance = slice_grant;

  // Block being read
  block_word_t block_word;
  logic [WAYS_FIELD_BITS-1:0] block_ways;
  logic [1:0] block_tile [2];
  logic [1:0] block_right;
  logic [1:0] block_parity;
  logic [4:0] block_select [2][WINDOW];
  logic [1:0] block_column_span;
  logic [2:0] block_row_span;
  logic [2:0] slice_index;
  logic strip_index;
  logic [2:0] slices_per_strip;
  logic last_strip;
  logic last_slice;

  always_ff @(posedge clk) begin
    if (slice_grant) begin
      block_word <= staged_word;
      block_ways <= staged_ways;
      block_tile <= strip_tile;
      block_right <= strip_right;
      block_parity <= strip_parity;
      block_select <= strip_select;
      block_column_span <= staged_column_span;
      block_row_span <= staged_row_span;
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

  // Lock release goes with the last slice
  always_comb begin
    release_push = block_active && last_slice;
    release_word.ways = block_ways;
    release_word.row_span = block_row_span;
    release_word.column_span = block_column_span;
    release_word.tile_y_low = block_word.tile_y_low;
    release_word.tile_x_low = block_word.tile_x_low;
    release_word.picture_low = block_word.picture_low;
    release_word.comp = block_word.comp;
    release_word.stream = block_word.stream;
  end

  // Slice rows and the bank groups they use
  logic [4:0] window_rows;
  logic [4:0] row_index [2];
  logic [4:0] picture_row [2];
  logic same_row;
  logic [1:0] tile_offset [2];
  logic [GROUPS-1:0] group_read;
  logic [GROUP_ADDR_BITS-1:0] group_address [GROUPS];
  logic [WAY_BITS*16-1:0] padded_ways;

  assign padded_ways = {(WAY_BITS*16-WAYS_FIELD_BITS)'(0), block_ways};

  always_comb begin
    window_rows = window_height(block_word.comp, block_word.height8);
    for (int row = 0; row < 2; row++) begin
      row_index[row] = 5'(2 * slice_index + 3'(row));
      if (row_index[row] > window_rows - 5'd1) begin
        row_index[row] = window_rows - 5'd1;
      end
      picture_row[row] = clamp_row(block_word.row_first, row_index[row], block_word.row_last);
    end
    same_row = picture_row[0] == picture_row[1];

    // Tile column of each parity
    for (int parity = 0; parity < 2; parity++) begin
      tile_offset[parity] = (block_parity[strip_index] == 1'(parity)) ? block_tile[strip_index] : block_tile[strip_index] + 1'b1;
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
      which_row = picture_row[0][0] != row_parity;
      tile_row = picture_row[which_row][4:2];
      tile_column_offset = tile_offset[column_parity];
      tile = 4'(tile_row * 3 + 3'(tile_column_offset));
      set_high = (SET_BITS-1)'(set_index(block_word.stream, block_word.tile_x_low + tile_column_offset,
                                         block_word.tile_y_low + tile_row[1:0], block_word.comp, block_word.picture_low) >> 1);
      way = padded_ways[tile * WAY_BITS +: WAY_BITS];
      group_address[group] = {set_high, way, picture_row[which_row][1]};
      group_read[group] = block_active
                       && (picture_row[0][0] == row_parity || (!same_row && picture_row[1][0] == row_parity))
                       && (block_parity[strip_index] == column_parity || block_right[strip_index]);
    end
  end

  // Address stage
  logic s1_valid;
  logic s1_first;
  logic [SLICE_INFO_BITS-1:0] s1_info;
  logic [1:0] s1_row_parity;
  logic [4:0] s1_select [WINDOW];
  logic [GROUP_ADDR_BITS-1:0] s1_address [GROUPS];
  slice_info_t block_info;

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
      s1_info <= block_info;
      s1_row_parity <= {same_row ? picture_row[0][0] : picture_row[1][0], picture_row[0][0]};
      s1_select <= block_select[strip_index];
      s1_address <= group_address;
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
  logic [4:0] s2_select [WINDOW];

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
      s2_select <= s1_select;
    end
  end

  // Output registers of the line memory, rows put in window order
  logic s3_valid;
  logic s3_first;
  logic [SLICE_INFO_BITS-1:0] s3_info;
  logic [4:0] s3_select [WINDOW];
  logic [2*TILE_ROW_BITS-1:0] s3_row_a;
  logic [2*TILE_ROW_BITS-1:0] s3_row_b;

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
      s3_select <= s2_select;
      s3_row_a <= {group_data[{s2_row_parity[0], 1'b1}], group_data[{s2_row_parity[0], 1'b0}]};
      s3_row_b <= {group_data[{s2_row_parity[1], 1'b1}], group_data[{s2_row_parity[1], 1'b0}]};
    end
  end

  mcf_cache_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(s3_valid),
    .in_first(s3_first),
    .in_info(s3_info),
    .in_row_a(s3_row_a),
    .in_row_b(s3_row_b),
    .in_select(s3_select),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_info(slice_info),
    .slice_data(slice_data)
  );

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) slice_grant |-> slice_ready)
    else $error("grant without slice_ready");

  // A granted block is read in consecutive cycles, so its slices leave without a gap
  assert property (@(posedge clk) disable iff (!rst_n) block_active && !last_slice |=> block_active)
    else $error("read stalled inside a block");

  assert property (@(posedge clk) disable iff (!rst_n) slice_valid && !slice_first |-> $past(slice_valid))
    else $error("gap between the slices of a block");

  assert property (@(posedge clk) disable iff (!rst_n) slice_grant |-> !block_active || last_slice)
    else $error("grant while a block is still being read");

  assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> !read_busy[{1'b0, write_parity}] && !read_busy[{1'b1, write_parity}])
    else $error("fill write meets a read");
`endif

endmodule
