// Prefetch queue of the stream cache. Descriptors are kept in arrival order.
// The queue RAM first holds what the tag lookup needs. When the lookup is
// done, the word is rewritten with the ways it found, since its other fields
// are then dead. The fields that only the reads need stay in a flop array at the
// same index. The lookup takes each stream's entries in order, ahead of the
// reads, and the reads fetch entries in queue order once their lookup is done.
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
  input  found_word_t done_word,

  // Entries for the reads in queue order: a fetch returns the entry in the
  // next cycle, and the grant frees the oldest
  output logic fetch_valid,
  input  logic fetch_take,
  output logic [ENTRY_BITS-1:0] fetch_entry,
  output block_word_t fetch_word,
  output logic [WAYS_FIELD_BITS-1:0] fetch_ways,
  output logic [1:0] fetch_column_span,
  output logic [2:0] fetch_row_span,
  input  logic head_advance
);

  // Input buffer of two descriptors, since a finished lookup may take the RAM's
  // write port from the oldest one
  descriptor_t arriving;
  descriptor_t input_word [2];
  logic [1:0] input_column_span [2];
  logic [2:0] input_row_span [2];
  logic [1:0] input_count;
  logic input_head;
  logic input_tail;
  logic accept;
  logic dispatch;

  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0] fetch_pointer;
  logic [ENTRY_BITS:0] used;

  logic [QUEUE_DEPTH-1:0] occupied;
  logic [QUEUE_DEPTH-1:0] taken;
  logic [QUEUE_DEPTH-1:0] lookup_done;
  logic [1:0] entry_stream [QUEUE_DEPTH];
  read_word_t read_array [QUEUE_DEPTH];

  logic [ENTRY_BITS-1:0] load_start_entry;

  assign accept = desc_valid && desc_ready;
  assign arriving = descriptor_t'(desc_data);
  assign dispatch = input_count != '0 && !done_valid;

  // The spans are worked out on the way in, where the port leaves most of the cycle
  always_ff @(posedge clk) begin
    if (accept) begin
      input_word[input_tail] <= arriving;
      input_column_span[input_tail] <= column_span(arriving.col_first, arriving.col_last, arriving.comp, arriving.width8);
      input_row_span[input_tail] <= row_span(arriving.row_first, arriving.row_last[4:2], arriving.comp, arriving.height8);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= '0;
      input_head <= 1'b0;
      input_tail <= 1'b0;
    end else begin
      input_count <= input_count + 2'(accept) - 2'(dispatch);
      input_head <= input_head ^ dispatch;
      input_tail <= input_tail ^ accept;
    end
  end

  // Occupancy and ready. A freed entry counts a cycle late, which keeps the
  // grant off this path.
  logic advanced;
  logic [ENTRY_BITS:0] used_next;
  logic [1:0] input_count_next;

  always_comb begin
    used_next = used + (ENTRY_BITS+1)'(accept) - (ENTRY_BITS+1)'(advanced);
    input_count_next = input_count + 2'(accept) - 2'(dispatch);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      advanced <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      used <= used_next;
      advanced <= head_advance;
      desc_ready <= !hold && used_next < (ENTRY_BITS+1)'(QUEUE_DEPTH) && input_count_next < 2'd2;
    end
  end

  assign empty = used == '0;

  // Queue RAM word and side array word of the oldest buffered descriptor
  descriptor_t dispatch_word;
  lookup_word_t write_lookup;
  read_word_t write_read;

  always_comb begin
    dispatch_word = input_word[input_head];

    write_lookup.row_span = input_row_span[input_head];
    write_lookup.column_span = input_column_span[input_head];
    write_lookup.tile_y = dispatch_word.tile_y;
    write_lookup.tile_x = dispatch_word.tile_x;
    write_lookup.base = dispatch_word.base;
    write_lookup.comp = dispatch_word.comp;
    write_lookup.picture = dispatch_word.picture;

    write_read.tag = dispatch_word.tag;
    write_read.yfrac = dispatch_word.yfrac;
    write_read.xfrac = dispatch_word.xfrac;
    write_read.height8 = dispatch_word.height8;
    write_read.width8 = dispatch_word.width8;
    write_read.row_last = dispatch_word.row_last;
    write_read.row_first = dispatch_word.row_first;
    write_read.col_last = dispatch_word.col_last;
    write_read.col_first = dispatch_word.col_first;
    write_read.stream = dispatch_word.stream;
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
      if (dispatch) begin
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
    if (dispatch) begin
      entry_stream[write_pointer] <= dispatch_word.stream;
    end
  end

  // Queue RAM: a finished lookup writes first, and a fetch reads first
  logic [45:0] queue_read_data;
  logic queue_read;
  logic [ENTRY_BITS-1:0] queue_read_address;
  logic [ENTRY_BITS-1:0] queue_write_address;
  logic [45:0] queue_write_data;

  always_comb begin
    queue_read = fetch_take || load_start;
    queue_read_address = fetch_take ? fetch_pointer : load_start_entry;
    queue_write_address = done_valid ? done_entry : write_pointer;
    queue_write_data = done_valid ? 46'(done_word) : 46'(write_lookup);
  end

  mcf_queue_ram u_queue_ram (
    .clk(clk),
    .read_enable(queue_read),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write_enable(done_valid || dispatch),
    .write_address(queue_write_address),
    .write_data(queue_write_data)
  );

  // Side array, each entry on its own gated clock
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clock;
    read_word_t stored;

    mcf_clock_gate u_gate (
      .clk(clk),
      .enable(dispatch && write_pointer == ENTRY_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_read;
    end

    assign read_array[entry] = stored;
  end

  // Fetch for the reads: the RAM word returns in the next cycle, and the side
  // array is read there too, at the entry fetched
  logic [ENTRY_BITS-1:0] fetched_pointer;
  found_word_t found;
  read_word_t fetched_read;
  logic [45-FOUND_WORD_BITS:0] found_spare_unused;

  assign fetch_valid = occupied[fetch_pointer] && lookup_done[fetch_pointer];

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      fetched_pointer <= fetch_pointer;
    end
  end

  always_comb begin
    found = found_word_t'(queue_read_data[FOUND_WORD_BITS-1:0]);
    found_spare_unused = queue_read_data[45:FOUND_WORD_BITS];
    fetched_read = read_array[fetched_pointer];

    fetch_entry = fetched_pointer;
    fetch_ways = found.ways;
    fetch_column_span = found.column_span;
    fetch_row_span = found.row_span;
    fetch_word.tag = fetched_read.tag;
    fetch_word.yfrac = fetched_read.yfrac;
    fetch_word.xfrac = fetched_read.xfrac;
    fetch_word.height8 = fetched_read.height8;
    fetch_word.width8 = fetched_read.width8;
    fetch_word.row_last = fetched_read.row_last;
    fetch_word.row_first = fetched_read.row_first;
    fetch_word.col_last = fetched_read.col_last;
    fetch_word.col_first = fetched_read.col_first;
    fetch_word.tile_y_low = found.tile_y_low;
    fetch_word.tile_x_low = found.tile_x_low;
    fetch_word.picture_low = found.picture_low;
    fetch_word.comp = found.comp;
    fetch_word.stream = fetched_read.stream;
  end

  // Loads for the lookup take the RAM's read port when no fetch does
  logic [45-LOOKUP_WORD_BITS:0] lookup_spare_unused;

  assign load_word = lookup_word_t'(queue_read_data[LOOKUP_WORD_BITS-1:0]);
  assign lookup_spare_unused = queue_read_data[45:LOOKUP_WORD_BITS];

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
    logic found_any;
    logic found_late;
    logic [ENTRY_BITS-1:0] index;
    logic [ENTRY_BITS-1:0] index_late;

    always_comb begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        candidate[entry] = occupied[entry] && !taken[entry] && entry_stream[entry] == 2'(stream);
      end
      candidate_late = candidate & from_oldest;
      found_any = 1'b0;
      found_late = 1'b0;
      index = '0;
      index_late = '0;
      for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
        if (candidate[entry]) begin
          found_any = 1'b1;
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
        first_valid[stream] <= found_any && !(load_start && load_start_stream == 2'(stream));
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
        load_start = !fetch_take;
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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) accept |-> input_count < 2'd2)
    else $error("descriptor input buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fetch_take |-> fetch_valid)
    else $error("fetch of an entry whose lookup is not done");
`endif

endmodule
