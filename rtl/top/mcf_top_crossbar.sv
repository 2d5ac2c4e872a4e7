// Slice crossbar: grants blocks to the caches in command order and merges their
// slices into one register above the filter. The head of the order FIFO is granted
// when its cache is ready, the previous block's slices have all been granted
// (one per cycle) and the egress buffer has room for the block's words. Room is
// reserved at the grant and released as words leave at pred_*.
module mcf_top_crossbar
  import mcf_pkg::*;
  import mcf_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Block order from the scheduler
  input  logic order_push,
  input  order_entry_t order_entry,
  output logic order_pop,

  // Slices from the caches
  input  logic [3:0] slice_ready,
  output logic [3:0] slice_grant,
  input  logic [3:0] slice_valid,
  input  logic [3:0] slice_first,
  input  logic [3:0][SLICE_INFO_BITS-1:0] slice_info,
  input  logic [3:0][SLICE_BITS-1:0] slice_data,

  // Slice register at the filter input
  output logic filter_valid,
  output logic filter_first,
  output logic [SLICE_INFO_BITS-1:0] filter_info,
  output logic [SLICE_BITS-1:0] filter_data,

  // A word left at pred_*
  input  logic word_sent
);

  // Room counts the output register beside the buffer, and the sum with a
  // block's words must not wrap.
  localparam int OUTPUT_ROOM = PRED_FIFO_WORDS + 1;
  localparam int ROOM_BITS = $clog2(OUTPUT_ROOM + (1 << BLOCK_COUNT_BITS));

  // Order FIFO and its head register
  logic order_valid;
  order_entry_t order_head;
  logic unused_order_full;
  logic [$clog2(ORDER_FIFO_DEPTH+1)-1:0] unused_order_count;
  logic head_valid;
  order_entry_t head;
  logic grant;

  mcf_top_fifo #(
    .WIDTH(ORDER_BITS),
    .DEPTH(ORDER_FIFO_DEPTH)
  ) u_order_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(order_push),
    .push_data(order_entry),
    .pop(order_pop),
    .head_valid(order_valid),
    .head_data(order_head),
    .full(unused_order_full),
    .count(unused_order_count)
  );

  // The head register reloads in the cycle after a grant, which the slice spacing hides.
  assign order_pop = !head_valid && order_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (order_pop) begin
      head_valid <= 1'b1;
    end else if (grant) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      head <= order_head;
    end
  end

  // Grant
  logic [BLOCK_COUNT_BITS-1:0] spacing;
  logic [ROOM_BITS-1:0] reserved_words;
  logic room;

  assign room = (reserved_words + ROOM_BITS'(head.words)) <= ROOM_BITS'(OUTPUT_ROOM);
  assign grant = head_valid && slice_ready[head.cache] && spacing == '0 && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_grant <= 4'b0000;
      spacing <= '0;
      reserved_words <= '0;
    end else begin
      slice_grant <= grant ? (4'b0001 << head.cache) : 4'b0000;

      if (grant) begin
        spacing <= head.slices - 1'b1;
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end

      if (grant) begin
        reserved_words <= reserved_words + ROOM_BITS'(head.words) - ROOM_BITS'(word_sent);
      end else if (word_sent) begin
        reserved_words <= reserved_words - 1'b1;
      end
    end
  end

  // Slice selection: slice_valid is one-hot, so an AND-OR picks the active cache.
  logic any_slice;
  logic [SLICE_INFO_BITS-1:0] selected_info;
  logic [SLICE_BITS-1:0] selected_data;
  logic slice_clk;

  assign any_slice = slice_valid != 4'b0000;

  always_comb begin
    selected_info = '0;
    selected_data = '0;
    for (int cache = 0; cache < 4; cache++) begin
      selected_info |= slice_info[cache] & {SLICE_INFO_BITS{slice_valid[cache]}};
      selected_data |= slice_data[cache] & {SLICE_BITS{slice_valid[cache]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_first <= 1'b0;
    end else begin
      filter_valid <= any_slice;
      filter_first <= (slice_valid & slice_first) != 4'b0000;
    end
  end

  mcf_clock_gate u_slice_gate (
    .clk(clk),
    .enable(any_slice),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    filter_info <= selected_info;
    filter_data <= selected_data;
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

  // Slice timing check: a granted block's N slices arrive GRANT_TO_SLICE cycles
  // after slice_grant, in consecutive cycles, and no other slice is seen.
  logic [GRANT_TO_SLICE:0] expect_start;
  logic [GRANT_TO_SLICE:0][1:0] expect_start_cache;
  logic [GRANT_TO_SLICE:0][BLOCK_COUNT_BITS-1:0] expect_start_slices;
  logic [BLOCK_COUNT_BITS-1:0] expect_left;
  logic [1:0] expect_cache;
  logic [3:0] expect_valid;
  logic [3:0] expect_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_start <= '0;
      expect_left <= '0;
      expect_cache <= '0;
    end else begin
      expect_start <= {expect_start[GRANT_TO_SLICE-1:0], grant};
      expect_start_cache <= {expect_start_cache[GRANT_TO_SLICE-1:0], head.cache};
      expect_start_slices <= {expect_start_slices[GRANT_TO_SLICE-1:0], head.slices};
      if (expect_start[GRANT_TO_SLICE]) begin
        expect_left <= expect_start_slices[GRANT_TO_SLICE] - 1'b1;
        expect_cache <= expect_start_cache[GRANT_TO_SLICE];
      end else if (expect_left != '0) begin
        expect_left <= expect_left - 1'b1;
      end
    end
  end

  always_comb begin
    expect_valid = 4'b0000;
    expect_first = 4'b0000;
    if (expect_start[GRANT_TO_SLICE]) begin
      expect_valid = 4'b0001 << expect_start_cache[GRANT_TO_SLICE];
      expect_first = expect_valid;
    end else if (expect_left != '0) begin
      expect_valid = 4'b0001 << expect_cache;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ($onehot0(slice_valid))
        else $error("slices of two caches in one cycle: %b", slice_valid);
      assert (slice_valid == expect_valid)
        else $error("slice_valid %b where the grants expect %b", slice_valid, expect_valid);
      assert ((slice_valid & slice_first) == expect_first)
        else $error("slice_first %b where the grants expect %b", slice_valid & slice_first, expect_first);
      assert (!(expect_start[GRANT_TO_SLICE] && expect_left != '0))
        else $error("block granted before the previous one's slices ended");
      assert (reserved_words <= ROOM_BITS'(OUTPUT_ROOM))
        else $error("egress reservation overrun");
    end
  end

  // Latency bound, top part at the filter input: a cache's slice is at the
  // filter in the next cycle
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) any_slice |=> filter_valid)
    else $error("slice held in the crossbar");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $past(checks_on) && filter_valid |-> $past(any_slice))
    else $error("filter slice without a cache slice the cycle before");
`endif

endmodule
