// Sizes, formats and common arithmetic of the stream cache
package mcf_cache_pkg;

  import mcf_pkg::*;

  // Prefetch queue
  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_BITS = 5;

  // Tags and lines
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int LINES = SETS * WAYS;
  localparam int LINE_BITS = SET_BITS + WAY_BITS;
  localparam int TAG_RAM_BITS = 28;

  // A window covers at most three tile columns and five tile rows
  localparam int TILE_COLUMNS = 3;
  localparam int TILE_ROWS = 5;
  localparam int TILES = TILE_COLUMNS * TILE_ROWS;
  localparam int WAYS_FIELD_BITS = TILES * WAY_BITS;

  // A lookup that would take a line past this many queued users stalls. Two
  // lookups in flight may add theirs unseen, so the limit stays two below the
  // count's top.
  localparam int LOCK_BITS = 4;
  localparam int LOCK_LIMIT = 13;

  // Fill buffer: FILL_SKID slots stay free for beats already on their way
  localparam int FILL_SLOTS = 8;
  localparam int FILL_SLOT_BITS = 3;

  // Line memory: four bank groups of 256 tile rows
  localparam int GROUPS = 4;
  localparam int GROUP_ADDR_BITS = 8;

  // Aligner: a strip's first column lies 16 samples left of its tile at most
  localparam int LEFT_PAD = 16;
  localparam int SHIFT_BITS = 5;
  localparam int EDGE_BITS = 5;

  // Blocks waiting to release their line locks
  localparam int RELEASE_DEPTH = 4;

  // Tag word: the set already holds the stream and the folded low tile bits
  typedef struct packed {
    logic valid;
    logic [3:0] picture;
    logic [1:0] comp;
    logic [TILE_Y_BITS-3:0] tile_y_high;
    logic [TILE_X_BITS-3:0] tile_x_high;
  } tag_t;

  localparam int TAG_BITS = $bits(tag_t);

  // Queue RAM word: what the lookup needs of a descriptor
  typedef struct packed {
    logic [2:0] row_span;
    logic [1:0] column_span;
    logic [TILE_Y_BITS-1:0] tile_y;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [BASE_BITS-1:0] base;
    logic [1:0] comp;
    logic [3:0] picture;
  } lookup_word_t;

  localparam int LOOKUP_WORD_BITS = $bits(lookup_word_t);

  // Queue RAM word once the lookup is done: the lines found, and what locating
  // them needs besides
  typedef struct packed {
    logic [WAYS_FIELD_BITS-1:0] ways;
    logic [2:0] row_span;
    logic [1:0] column_span;
    logic [2:0] tile_y_low;
    logic [1:0] tile_x_low;
    logic picture_low;
    logic [1:0] comp;
  } found_word_t;

  localparam int FOUND_WORD_BITS = $bits(found_word_t);

  // Flop side array: the descriptor fields that only the reads need
  typedef struct packed {
    logic [1:0] tag;
    logic [2:0] yfrac;
    logic [2:0] xfrac;
    logic height8;
    logic width8;
    logic [4:0] row_last;
    logic signed [4:0] row_first;
    logic [5:0] col_last;
    logic signed [4:0] col_first;
    logic [1:0] stream;
  } read_word_t;

  // What the read sequencer needs of a descriptor
  typedef struct packed {
    logic [1:0] tag;
    logic [2:0] yfrac;
    logic [2:0] xfrac;
    logic height8;
    logic width8;
    logic [4:0] row_last;
    logic signed [4:0] row_first;
    logic [5:0] col_last;
    logic signed [4:0] col_first;
    logic [2:0] tile_y_low;
    logic [1:0] tile_x_low;
    logic picture_low;
    logic [1:0] comp;
    logic [1:0] stream;
  } block_word_t;

  // Where a block's lines sit, handed from the reads to the lock release
  typedef struct packed {
    logic [WAYS_FIELD_BITS-1:0] ways;
    logic [2:0] row_span;
    logic [1:0] column_span;
    logic [2:0] tile_y_low;
    logic [1:0] tile_x_low;
    logic picture_low;
    logic [1:0] comp;
    logic [1:0] stream;
  } release_word_t;

  // Set index: tile_y[2], picture[0] and comp[1] are folded into tile_x[1].
  // tile_x[0] stays as it is because it picks the bank group.
  function automatic logic [SET_BITS-1:0] set_index(
    input logic [1:0] stream,
    input logic [1:0] tile_x_low,
    input logic [2:0] tile_y_low,
    input logic comp_high,
    input logic picture_low
  );
    return {stream, tile_y_low[1:0], tile_x_low[1] ^ tile_y_low[2] ^ picture_low ^ comp_high, tile_x_low[0]};
  endfunction

  // Window size in samples: block plus 7 (luma) or 3 (chroma)
  function automatic logic [4:0] window_width(input logic [1:0] comp, input logic width8);
    if (comp != COMP_LUMA) begin
      return 5'd7;
    end
    return width8 ? 5'd15 : 5'd11;
  endfunction

  function automatic logic [4:0] window_height(input logic [1:0] comp, input logic height8);
    if (comp != COMP_LUMA) begin
      return 5'd7;
    end
    return height8 ? 5'd15 : 5'd11;
  endfunction

  // Clamped window row relative to the first tile
  function automatic logic [4:0] clamp_row(input logic signed [4:0] first, input logic [4:0] index, input logic [4:0] last);
    logic signed [6:0] sum;
    sum = 7'(first) + 7'(signed'({2'b00, index}));
    if (sum < 0) begin
      return 5'd0;
    end
    if (sum > signed'({2'b00, last})) begin
      return last;
    end
    return sum[4:0];
  endfunction

  // Last tile column and row of a window, counted from its first tile. The
  // tile of a clamped coordinate is the clamped tile of the coordinate, so the
  // clamp becomes a minimum of two tile numbers and needs no adder for columns.
  function automatic logic [1:0] column_span(
    input logic signed [4:0] col_first,
    input logic [5:0] col_last,
    input logic [1:0] comp,
    input logic width8
  );
    logic signed [5:0] reach_second;
    logic signed [5:0] reach_third;
    logic [1:0] last_tile;
    logic [1:0] window_tile;
    if (comp != COMP_LUMA) begin
      reach_second = 6'sd6;
      reach_third = 6'sd18;
    end else if (width8) begin
      reach_second = -6'sd2;
      reach_third = 6'sd10;
    end else begin
      reach_second = 6'sd2;
      reach_third = 6'sd14;
    end
    window_tile = (6'(col_first) >= reach_third) ? 2'd2 : (6'(col_first) >= reach_second) ? 2'd1 : 2'd0;
    last_tile = (col_last >= 6'd24) ? 2'd2 : (col_last >= 6'd12) ? 2'd1 : 2'd0;
    return (window_tile < last_tile) ? window_tile : last_tile;
  endfunction

  function automatic logic [2:0] row_span(
    input logic signed [4:0] row_first,
    input logic [2:0] row_last_tile,
    input logic [1:0] comp,
    input logic height8
  );
    logic signed [5:0] window_last;
    logic [2:0] window_tile;
    window_last = 6'(row_first) + 6'(signed'({1'b0, window_height(comp, height8)})) - 6'sd1;
    window_tile = (window_last < 0) ? 3'd0 : 3'(window_last[4:2]);
    return (window_tile < row_last_tile) ? window_tile : row_last_tile;
  endfunction

endpackage
