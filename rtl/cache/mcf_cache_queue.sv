// Prefetch queue of the stream cache. Descriptors are kept in arrival order:
// what the tag lookup needs goes into the queue RAM, what the reads need and
// the ways found by the lookup go into flop arrays at the same index. The
// lookup takes each stream's entries in order, ahead of the reads, and the
// reads take the oldest entry once its lookup is done.
module mcf_cache_queue
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Descriptors
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,
  input  logic hold,
  output logic empty,

  // Loads into the lookup contexts, one for each stream
  input  logic [3:0] load_want,
  output logic load_start,
  output logic [1:0] load_start_stream,
  output logic load_valid,
  output logic [1:0] load_stream,
  output logic [ENTRY_BITS-1:0] load_entry,
  output lookup_word_t load_word,

  // Finished lookups
  input  logic done_valid,
  input  logic [ENTRY_BITS-1:0] done_entry,
  input  logic [WAYS_FIELD_BITS-1:0] done_ways,

  // Entries for the reads in queue order, each fetched once its lookup is
  // done and freed at its grant
  output logic fetch_valid,
  output logic [ENTRY_BITS-1:0] fetch_entry,
  output block_word_t fetch_word,
  output logic [WAYS_FIELD_BITS-1:0] fetch_ways,
  input  logic fetch_take,
  input  logic head_advance
);

  logic [ENTRY_BITS-1:0] load_start_entry;
  descriptor_t input_word;
  descriptor_t arriving;
  logic [1:0] input_column_span;
  logic [2:0] input_row_span;
  logic input_valid;
  logic accept;

  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0] fetch_pointer;
  logic [ENTRY_BITS:0] used;

  logic [QUEUE_DEPTH-1:0] occupied;
  logic [QUEUE_DEPTH-1:0] taken;
  logic [QUEUE_DEPTH-1:0] lookup_done;
  logic [1:0] entry_stream [QUEUE_DEPTH];

  block_word_t block_array [QUEUE_DEPTH];
  logic [WAYS_FIELD_BITS-1:0] ways_array [QUEUE_DEPTH];
  block_word_t write_block;

  // Input register
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Only input_valid qualifies the word, so it is taken without an enable.
  // The spans are worked out on the way in, where the port leaves most of the cycle.
  assign arriving = descriptor_t'(desc_data);

  always_ff @(posedge clk) begin
    input_word <= arriving;
    input_column_span <= column_span(arriving.col_first, arriving.col_last, arriving.comp, arriving.width8);
    input_row_span <= row_span(arriving.row_first, arriving.row_last[4:2], arriving.comp, arriving.height8);
  end

  // Occupancy and ready; a freed entry counts a cycle late, which keeps the
  // grant off this path
  logic advanced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      advanced <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      used <= used + (ENTRY_BITS+1)'(accept) - (ENTRY_BITS+1)'(advanced);
      advanced <= head_advance;
      desc_ready <= !hold && (used + (ENTRY_BITS+1)'(accept) - (ENTRY_BITS+1)'(advanced) < (ENTRY_BITS+1)'(QUEUE_DEPTH));
    end
  end

  assign empty = used == '0 && !input_valid;

  // Split the descriptor between the queue RAM and the side array
  lookup_word_t write_lookup;

  always_comb begin
    write_lookup.row_span = input_row_span;
    write_lookup.column_span = input_column_span;
    write_lookup.tile_y = input_word.tile_y;
    write_lookup.tile_x = input_word.tile_x;
    write_lookup.base = input_word.base;
    write_lookup.comp = input_word.comp;
    write_lookup.picture = input_word.picture;

    write_block.tag = input_word.tag;
    write_block.yfrac = input_word.yfrac;
    write_block.xfrac = input_word.xfrac;
    write_block.height8 = input_word.height8;
    write_block.width8 = input_word.width8;
    write_block.row_last = input_word.row_last;
    write_block.row_first = input_word.row_first;
    write_block.col_last = input_word.col_last;
    write_block.col_first = input_word.col_first;
    write_block.tile_y_low = input_word.tile_y[1:0];
    write_block.tile_x_low = input_word.tile_x[1:0];
    write_block.picture_low = input_word.picture[0];
    write_block.comp = input_word.comp;
    write_block.stream = input_word.stream;
  end

  // Pointers and entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fetch_pointer <= '0;
      occupied <= '0;
      taken <= '0;
      lookup_done <= '0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
        occupied[write_pointer] <= 1'b1;
        taken[write_pointer] <= 1'b0;
        lookup_done[write_pointer] <= 1'b0;
      end
      if (head_advance) begin
        read_pointer <= read_pointer + 1'b1;
        occupied[read_pointer] <= 1'b0;
      end
      if (fetch_take) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      if (load_start) begin
        taken[load_start_entry] <= 1'b1;
      end
      if (done_valid) begin
        lookup_done[done_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry_stream[write_pointer] <= input_word.stream;
    end
  end

  // Queue RAM
  logic [45:0] queue_read_data;

  mcf_queue_ram u_queue_ram (
    .clk(clk),
    .read_enable(load_start),
    .read_address(load_start_entry),
    .read_data(queue_read_data),
    .write_enable(input_valid),
    .write_address(write_pointer),
    .write_data(46'(write_lookup))
  );

  logic [45-LOOKUP_WORD_BITS:0] queue_spare_unused;

  assign load_word = lookup_word_t'(queue_read_data[LOOKUP_WORD_BITS-1:0]);
  assign queue_spare_unused = queue_read_data[45:LOOKUP_WORD_BITS];

  // Side arrays, each entry on its own gated clock
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic block_clock;
    logic ways_clock;
    block_word_t block_stored;
    logic [WAYS_FIELD_BITS-1:0] ways_stored;

    mcf_clock_gate u_block_gate (
      .clk(clk),
      .enable(input_valid && write_pointer == ENTRY_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(block_clock)
    );

    mcf_clock_gate u_ways_gate (
      .clk(clk),
      .enable(done_valid && done_entry == ENTRY_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(ways_clock)
    );

    always_ff @(posedge block_clock) begin
      block_stored <= write_block;
    end

    always_ff @(posedge ways_clock) begin
      ways_stored <= done_ways;
    end

    assign block_array[entry] = block_stored;
    assign ways_array[entry] = ways_stored;
  end

  // Next entry for the reads
  assign fetch_entry = fetch_pointer;
  assign fetch_valid = occupied[fetch_pointer] && lookup_done[fetch_pointer];
  assign fetch_word = block_array[fetch_pointer];
  assign fetch_ways = ways_array[fetch_pointer];

  // First entry of each stream still to be looked up, searched from the oldest
  // entry. The result is a cycle old, which is safe because a context asks
  // again only several cycles after its last load.
  logic [QUEUE_DEPTH-1:0] from_oldest;
  logic [3:0] first_valid;
  logic [ENTRY_BITS-1:0] first_entry [4];

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      from_oldest[entry] = ENTRY_BITS'(entry) >= read_pointer;
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_search
    logic [QUEUE_DEPTH-1:0] candidate;
    logic [QUEUE_DEPTH-1:0] candidate_late;
    logic found;
    logic found_late;
    logic [ENTRY_BITS-1:0] index;
    logic [ENTRY_BITS-1:0] index_late;

    always_comb begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        candidate[entry] = occupied[entry] && !taken[entry] && entry_stream[entry] == 2'(stream);
      end
      candidate_late = candidate & from_oldest;
      found = 1'b0;
      found_late = 1'b0;
      index = '0;
      index_late = '0;
      for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
        if (candidate[entry]) begin
          found = 1'b1;
          index = ENTRY_BITS'(entry);
        end
        if (candidate_late[entry]) begin
          found_late = 1'b1;
          index_late = ENTRY_BITS'(entry);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid[stream] <= 1'b0;
        first_entry[stream] <= '0;
      end else begin
        first_valid[stream] <= found && !(load_start && load_start_stream == 2'(stream));
        first_entry[stream] <= found_late ? index_late : index;
      end
    end
  end

  // Round-robin choice among the contexts that want a descriptor
  logic [1:0] last_stream;
  logic [3:0] eligible;

  always_comb begin
    eligible = load_want & first_valid;
    load_start = 1'b0;
    load_start_stream = last_stream;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_stream + 2'(step))]) begin
        load_start = 1'b1;
        load_start_stream = 2'(last_stream + 2'(step));
      end
    end
    load_start_entry = first_entry[load_start_stream];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= '0;
      load_valid <= 1'b0;
      load_stream <= '0;
      load_entry <= '0;
    end else begin
      if (load_start) begin
        last_stream <= load_start_stream;
      end
      load_valid <= load_start;
      load_stream <= load_start_stream;
      load_entry <= load_start_entry;
    end
  end

endmodule
