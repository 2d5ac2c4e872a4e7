// Stream cache for four streams. Descriptors queue in order, and a tag lookup
// runs ahead of the reads, locks every line that a queued block needs and
// fetches missing lines through a 16-entry miss table. A block whose lines are all in
// is offered to the crossbar, and from its grant it is read one slice a cycle
// through four bank groups of line memory and a window aligner.
module mcf_cache
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // Descriptors from the scheduler
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,

  // Line requests to the AXI master
  output logic miss_valid,
  input  logic miss_ready,
  output logic [LINE_ADDR_BITS-1:0] miss_line,
  output logic [MISS_ENTRY_BITS-1:0] miss_entry,

  // Fill beats from the AXI master
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [MISS_ENTRY_BITS-1:0] fill_entry,
  input  logic fill_last,
  input  logic [FILL_BITS-1:0] fill_data,

  // Aligned windows to the crossbar
  output logic slice_ready,
  input  logic slice_grant,
  output logic slice_valid,
  output logic slice_first,
  output logic [SLICE_INFO_BITS-1:0] slice_info,
  output logic [SLICE_BITS-1:0] slice_data,

  // Invalidation of one picture of one stream
  input  logic inv_valid,
  input  logic [1:0] inv_stream,
  input  logic [3:0] inv_picture,
  output logic inv_done,

  // Scan
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  import mcf_cache_pkg::*;

  logic clearing;
  logic queue_empty;
  logic reading;
  logic miss_empty;
  logic fill_empty;
  logic lookup_busy;
  logic quiet;

  // Queue to lookup and reads
  logic [3:0] load_want;
  logic load_start;
  logic [1:0] load_start_stream;
  logic load_valid;
  logic [1:0] load_stream;
  logic [ENTRY_BITS-1:0] load_entry;
  lookup_word_t load_word;
  logic done_valid;
  logic [ENTRY_BITS-1:0] done_entry;
  found_word_t done_word;
  logic fetch_valid;
  logic fetch_take;
  logic [ENTRY_BITS-1:0] fetch_entry;
  block_word_t fetch_word;
  logic [WAYS_FIELD_BITS-1:0] fetch_ways;
  logic [1:0] fetch_column_span;
  logic [2:0] fetch_row_span;
  logic head_advance;

  // Locks
  logic add_valid;
  logic [SETS-1:0] add_set;
  logic [WAYS-1:0] add_way;
  logic [1:0] remove_valid;
  logic [LINE_BITS-1:0] remove_line [2];
  logic [SET_BITS-1:0] query_set;
  logic [WAYS-1:0] query_locked;
  logic [WAYS-1:0] query_full;
  logic locks_free;

  // Miss table
  logic free_valid;
  logic alloc_valid;
  logic [LINE_ADDR_BITS-1:0] alloc_address;
  logic [LINE_BITS-1:0] alloc_line;
  logic [ENTRY_BITS-1:0] alloc_waiter;
  logic add_fresh;
  logic [MISS_ENTRY_BITS-1:0] arrival_entry;
  logic [LINE_BITS-1:0] arrival_line;
  logic [1:0] arrival_held;
  logic arrival_placed;
  logic alloc_early;
  logic place_valid;
  logic placing;
  logic [MISS_ENTRY_BITS-1:0] placing_entry;
  logic [LINE_BITS-1:0] placing_line;
  logic [1:0] placing_held;
  logic written_valid;
  logic [MISS_ENTRY_BITS-1:0] written_entry;
  logic written_last;
  logic [ENTRY_BITS-1:0] waiter;
  logic waiting;

  // Fills and reads
  logic [GROUPS-1:0] next_busy;
  logic write_valid;
  logic write_parity;
  logic [GROUP_ADDR_BITS-1:0] write_address;
  logic [FILL_BITS-1:0] write_data;
  logic [2:0] release_count;
  logic release_push;
  release_word_t release_word;
  logic [1:0] fence;
  logic [1:0] fence_clear;

  // Stalled lookups try again after a lock release or a fill write, which may
  // free a miss entry. Both come from registers, and the counts they change
  // are seen by a tag read in the next cycle.
  logic retry;

  assign retry = (|remove_valid) || written_valid;

  // An invalidation starts only when no block, miss or fill is left
  assign quiet = queue_empty && !reading && release_count == '0 && remove_valid == '0 && miss_empty && fill_empty;

  mcf_cache_queue u_queue (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .hold(clearing || inv_valid),
    .empty(queue_empty),
    .load_want(load_want),
    .load_start(load_start),
    .load_start_stream(load_start_stream),
    .load_valid(load_valid),
    .load_stream(load_stream),
    .load_entry(load_entry),
    .load_word(load_word),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_word(done_word),
    .fetch_valid(fetch_valid),
    .fetch_take(fetch_take),
    .fetch_entry(fetch_entry),
    .fetch_word(fetch_word),
    .fetch_ways(fetch_ways),
    .fetch_column_span(fetch_column_span),
    .fetch_row_span(fetch_row_span),
    .head_advance(head_advance)
  );

  mcf_cache_lookup u_lookup (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .load_want(load_want),
    .load_start(load_start),
    .load_start_stream(load_start_stream),
    .load_valid(load_valid),
    .load_stream(load_stream),
    .load_entry(load_entry),
    .load_word(load_word),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_word(done_word),
    .add_valid(add_valid),
    .add_set(add_set),
    .add_way(add_way),
    .query_set(query_set),
    .query_locked(query_locked),
    .query_full(query_full),
    .free_valid(free_valid),
    .alloc_valid(alloc_valid),
    .alloc_early(alloc_early),
    .place_valid(place_valid),
    .alloc_address(alloc_address),
    .alloc_line(alloc_line),
    .alloc_waiter(alloc_waiter),
    .add_fresh(add_fresh),
    .retry(retry),
    .inv_valid(inv_valid),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done),
    .quiet(quiet),
    .clearing(clearing),
    .busy(lookup_busy)
  );

  mcf_cache_locks u_locks (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .add_valid(add_valid),
    .add_set(add_set),
    .add_way(add_way),
    .add_fresh(add_fresh),
    .remove_valid(remove_valid),
    .remove_line(remove_line),
    .query_set(query_set),
    .query_locked(query_locked),
    .query_full(query_full),
    .all_free(locks_free)
  );

  mcf_cache_miss u_miss (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .free_valid(free_valid),
    .alloc_valid(alloc_valid),
    .alloc_early(alloc_early),
    .place_valid(place_valid),
    .alloc_address(alloc_address),
    .alloc_line(alloc_line),
    .alloc_waiter(alloc_waiter),
    .fence(fence),
    .fence_clear(fence_clear),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .miss_entry(miss_entry),
    .arrival_entry(arrival_entry),
    .arrival_line(arrival_line),
    .arrival_held(arrival_held),
    .arrival_placed(arrival_placed),
    .placing(placing),
    .placing_entry(placing_entry),
    .placing_line(placing_line),
    .placing_held(placing_held),
    .written_valid(written_valid),
    .written_entry(written_entry),
    .written_last(written_last),
    .query_waiter(waiter),
    .query_waiting(waiting),
    .empty(miss_empty)
  );

  mcf_cache_fill u_fill (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .arrival_entry(arrival_entry),
    .arrival_line(arrival_line),
    .arrival_held(arrival_held),
    .arrival_placed(arrival_placed),
    .fence_clear(fence_clear),
    .placing(placing),
    .placing_entry(placing_entry),
    .placing_line(placing_line),
    .placing_held(placing_held),
    .next_busy(next_busy),
    .write_valid(write_valid),
    .write_parity(write_parity),
    .write_address(write_address),
    .write_data(write_data),
    .written_valid(written_valid),
    .written_entry(written_entry),
    .written_last(written_last),
    .empty(fill_empty)
  );

  mcf_cache_read u_read (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_take(fetch_take),
    .fetch_entry(fetch_entry),
    .fetch_word(fetch_word),
    .fetch_ways(fetch_ways),
    .fetch_column_span(fetch_column_span),
    .fetch_row_span(fetch_row_span),
    .head_advance(head_advance),
    .waiter(waiter),
    .waiting(waiting),
    .release_count(release_count),
    .release_push(release_push),
    .release_word(release_word),
    .fence(fence),
    .fence_clear(fence_clear),
    .next_busy(next_busy),
    .write_valid(write_valid),
    .write_parity(write_parity),
    .write_address(write_address),
    .write_data(write_data),
    .slice_ready(slice_ready),
    .slice_grant(slice_grant),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_info(slice_info),
    .slice_data(slice_data),
    .reading(reading)
  );

  mcf_cache_release u_release (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .push(release_push),
    .push_word(release_word),
    .count(release_count),
    .remove_valid(remove_valid),
    .remove_line(remove_line)
  );

  // Scan chains are stitched after synthesis
  logic [PART_CHAINS-1:0] scan_in_unused;

  assign scan_out = '0;
  assign scan_in_unused = scan_in;

`ifndef SYNTHESIS
  // The checks start with the first reset, because the state before it is
  // arbitrary
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) inv_done |-> locks_free && !lookup_busy)
    else $error("invalidation ended with lines still locked");
`endif

endmodule
