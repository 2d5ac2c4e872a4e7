// Shared sizes, formats and constants of the fetcher
package mcf_pkg;

  // Filter array
  localparam int FILTER_COLUMNS = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int PRED_BITS = 16;
  localparam int WINDOW = FILTER_COLUMNS + 7;
  localparam int WINDOW_ROW_BITS = WINDOW * SAMPLE_BITS;
  localparam int SLICE_BITS = 2 * WINDOW_ROW_BITS;
  localparam int PRED_DATA_BITS = FILTER_COLUMNS * PRED_BITS;

  // Reference picture layout
  localparam int TILE_WIDTH = 12;
  localparam int TILE_HEIGHT = 4;
  localparam int TILE_ROW_BITS = TILE_WIDTH * SAMPLE_BITS;
  localparam int FILL_BITS = 2 * TILE_ROW_BITS;
  localparam int TILE_X_BITS = 8;
  localparam int TILE_Y_BITS = 9;
  localparam int BASE_BITS = 15;
  localparam int LINE_ADDR_BITS = BASE_BITS + 2 + TILE_Y_BITS + TILE_X_BITS;

  // AXI4 read master
  localparam int AXI_ADDR_BITS = LINE_ADDR_BITS + 6;
  localparam int AXI_DATA_BITS = 256;
  localparam int AXI_ID_BITS = 6;
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_ENTRY_BITS = 4;

  // Register port
  localparam int REG_ADDR_BITS = 10;
  localparam int REG_DATA_BITS = 32;

  // Scan chains of each partition and of the top
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = 2 + 5 * PART_CHAINS;

  // Slice link: a block's first slice leaves the cache this many cycles after its grant
  localparam int GRANT_TO_SLICE = 5;

  // Fill link: beats that a cache can still take while fill_ready is high
  localparam int FILL_SKID = 4;

  // Filter: row r of a strip leaves this many cycles, plus r, after the strip's first slice enters
  localparam int FILTER_DELAY = 8;

  // Egress buffer and block order
  localparam int PRED_FIFO_WORDS = 32;
  localparam int ORDER_FIFO_DEPTH = 64;

  // Components
  localparam logic [1:0] COMP_LUMA = 2'd0;
  localparam logic [1:0] COMP_CB = 2'd1;
  localparam logic [1:0] COMP_CR = 2'd2;

  // Block-fetch command on cmd_data
  typedef struct packed {
    logic [1:0] tag;
    logic signed [13:0] mv_y;
    logic signed [13:0] mv_x;
    logic [10:0] y;
    logic [10:0] x;
    logic height8;
    logic width8;
    logic [1:0] comp;
    logic [3:0] picture;
    logic [3:0] stream;
  } command_t;

  // Resolved block window, sent from the scheduler to one cache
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
    logic [TILE_Y_BITS-1:0] tile_y;
    logic [TILE_X_BITS-1:0] tile_x;
    logic [BASE_BITS-1:0] base;
    logic [1:0] comp;
    logic [3:0] picture;
    logic [1:0] stream;
  } descriptor_t;

  localparam int DESC_BITS = $bits(descriptor_t);

  // Block fields that travel with every slice to the filter
  typedef struct packed {
    logic [1:0] tag;
    logic [2:0] yfrac;
    logic [2:0] xfrac;
    logic height8;
    logic width8;
    logic chroma;
  } slice_info_t;

  localparam int SLICE_INFO_BITS = $bits(slice_info_t);

  // Register map (word addresses)
  localparam logic [REG_ADDR_BITS-1:0] REG_BASE_FIRST = 10'h000;
  localparam logic [REG_ADDR_BITS-1:0] REG_SIZE_FIRST = 10'h100;
  localparam logic [REG_ADDR_BITS-1:0] REG_STATUS = 10'h110;
  localparam logic [REG_ADDR_BITS-1:0] REG_ERROR_ADDR = 10'h111;

endpackage
