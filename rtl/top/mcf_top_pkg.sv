// Block order entries and block sizes used by the top's own units
package mcf_top_pkg;

  import mcf_pkg::*;

  localparam int BLOCK_COUNT_BITS = 5;

  // One block in command order: its cache, slices on the link and words at the output
  typedef struct packed {
    logic [1:0] cache;
    logic [BLOCK_COUNT_BITS-1:0] slices;
    logic [BLOCK_COUNT_BITS-1:0] words;
  } order_entry_t;

  localparam int ORDER_BITS = $bits(order_entry_t);

  // Strips of FILTER_COLUMNS output columns in a block row
  function automatic int block_strips(int width);
    return (width + FILTER_COLUMNS - 1) / FILTER_COLUMNS;
  endfunction

  // Slices of a block: each carries two window rows of one strip
  function automatic int block_slices(int width, int height, int taps);
    return block_strips(width) * ((height + taps) / 2);
  endfunction

  // Output words of a block: one row of one strip each
  function automatic int block_words(int width, int height);
    return block_strips(width) * height;
  endfunction

endpackage
