// Filter control: counts slices into strips and blocks, assigns row pairs of
// the intermediate store, and after a fixed delay steps the vertical filter
// through the strip's rows, one a cycle. Row r of a strip leaves FILTER_DELAY + r
// cycles after the strip's first slice is at the filter's input.
module mcf_filter_control
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic slice_valid,
  input  logic slice_first,
  input  logic [SLICE_INFO_BITS-1:0] slice_info,

  output logic slice_chroma,
  output logic [2:0] slice_xfrac,

  output logic write_valid,
  output logic [2:0] write_pair,

  output logic [3:0] read_row,
  output logic read_chroma,
  output logic [2:0] read_yfrac,

  output logic pred_valid,
  output logic [1:0] pred_tag,
  output logic pred_last
);

  localparam int STRIPS_WIDE = (8 + FILTER_COLUMNS - 1) / FILTER_COLUMNS;
  localparam int STRIPS_NARROW = (4 + FILTER_COLUMNS - 1) / FILTER_COLUMNS;

  // The strip's first slice is counted at the input register, and its first
  // output row is read from the store in cycle 6, so the launch waits 4 cycles.
  localparam int LAUNCH_DELAY = 4;

  typedef struct packed {
    logic [3:0] row;
    logic chroma;
    logic [2:0] yfrac;
    logic tall;
    logic [1:0] tag;
    logic last_strip;
  } strip_t;

  // Input register
  logic input_valid;
  logic input_first;
  slice_info_t input_info;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= slice_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_first <= slice_first;
    input_info <= slice_info;
  end

  assign slice_chroma = input_info.chroma;
  assign slice_xfrac = input_info.xfrac;

  // Slice and strip counts
  logic [2:0] slice_count;
  logic [1:0] strip_count;
  logic [2:0] write_pointer;
  logic in_block;
  logic [2:0] slice_index;
  logic [1:0] strip_index;
  logic [2:0] slice_last;
  logic [1:0] strip_last;
  logic strip_start;
  logic strip_end;
  logic block_end;

  assign slice_index = input_first ? 3'd0 : slice_count;
  assign strip_index = input_first ? 2'd0 : strip_count;

  always_comb begin
    if (input_info.chroma) begin
      slice_last = 3'd3;
    end else if (input_info.height8) begin
      slice_last = 3'd7;
    end else begin
      slice_last = 3'd5;
    end
    if (input_info.width8 && !input_info.chroma) begin
      strip_last = 2'(STRIPS_WIDE - 1);
    end else begin
      strip_last = 2'(STRIPS_NARROW - 1);
    end
  end

  assign strip_start = input_valid && slice_index == 3'd0;
  assign strip_end = slice_index == slice_last;
  assign block_end = strip_end && strip_index == strip_last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_count <= 3'd0;
      strip_count <= 2'd0;
      in_block <= 1'b0;
      write_pointer <= 3'd0;
    end else if (input_valid) begin
      slice_count <= strip_end ? 3'd0 : slice_index + 3'd1;
      strip_count <= block_end ? 2'd0 : strip_index + 2'(strip_end);
      in_block <= !block_end;
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // Store write, at the end of the second horizontal stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= input_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_pair <= write_pointer;
  end

  // Launch of the strip's reads
  strip_t strip;
  logic [LAUNCH_DELAY-1:0] launch_valid;
  strip_t [LAUNCH_DELAY-1:0] launch;

  always_comb begin
    strip.row = {write_pointer, 1'b0} - (input_info.chroma ? 4'd2 : 4'd0);
    strip.chroma = input_info.chroma;
    strip.yfrac = input_info.yfrac;
    strip.tall = input_info.height8 && !input_info.chroma;
    strip.tag = input_info.tag;
    strip.last_strip = strip_index == strip_last;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      launch_valid <= '0;
    end else begin
      launch_valid <= {launch_valid[LAUNCH_DELAY-2:0], strip_start};
    end
  end

  always_ff @(posedge core_clk) begin
    launch <= {launch[LAUNCH_DELAY-2:0], strip};
  end

  // Row sequence of the vertical filter
  logic read_valid;
  logic [2:0] read_count;
  logic read_end;
  strip_t reading;

  assign read_end = read_count == (reading.tall ? 3'd7 : 3'd3);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else if (launch_valid[LAUNCH_DELAY-1]) begin
      read_valid <= 1'b1;
    end else if (read_end) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (launch_valid[LAUNCH_DELAY-1]) begin
      reading <= launch[LAUNCH_DELAY-1];
      read_count <= 3'd0;
    end else if (read_valid) begin
      reading.row <= reading.row + 4'd1;
      read_count <= read_count + 3'd1;
    end
  end

  assign read_row = reading.row;
  assign read_chroma = reading.chroma;
  assign read_yfrac = reading.yfrac;

  // Output marking, in step with the two vertical stages
  logic vertical_valid;
  logic vertical_last;
  logic [1:0] vertical_tag;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      vertical_valid <= 1'b0;
      vertical_last <= 1'b0;
      vertical_tag <= 2'd0;
      pred_valid <= 1'b0;
      pred_last <= 1'b0;
      pred_tag <= 2'd0;
    end else begin
      vertical_valid <= read_valid;
      vertical_last <= read_valid && read_end && reading.last_strip;
      vertical_tag <= reading.tag;
      pred_valid <= vertical_valid;
      pred_last <= vertical_last;
      pred_tag <= vertical_tag;
    end
  end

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

  // Slice protocol
  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_on) begin
      if (input_valid && input_first) begin
        assert (!in_block) else $error("filter: new block before the last one ended");
      end
      if (input_valid && !input_first) begin
        assert (in_block) else $error("filter: slice outside a block");
      end
      if (!input_valid) begin
        assert (slice_count == 3'd0) else $error("filter: gap inside a strip");
      end
      if (launch_valid[LAUNCH_DELAY-1] && read_valid) begin
        assert (read_end) else $error("filter: strip launched while rows of the last one are due");
      end
    end
  end

  // Store occupancy: a row is live from its write until its last read. It must
  // be live when read, never be written while live, and at most 16 are live.
  logic [3:0] write_first_row;
  logic [3:0] write_used_rows;
  logic [15:0] live;
  logic [15:0] live_next;
  logic [15:0] read_missing;
  logic [15:0] write_overlap;
  int occupancy;
  int occupancy_next;

  always_ff @(posedge core_clk) begin
    write_first_row <= {slice_index, 1'b0};
    write_used_rows <= input_info.chroma ? 4'd7 : (input_info.height8 ? 4'd15 : 4'd11);
  end

  always_comb begin
    int first;
    int taps;
    live_next = live;
    occupancy_next = occupancy;
    read_missing = '0;
    write_overlap = '0;
    first = reading.chroma ? 2 : 0;
    taps = reading.chroma ? 4 : 8;
    if (read_valid) begin
      for (int offset = 0; offset < taps; offset++) begin
        if (!live[4'(read_row + 4'(first + offset))]) begin
          read_missing[4'(read_row + 4'(first + offset))] = 1'b1;
        end
      end
      for (int offset = 0; offset < taps; offset++) begin
        if ((offset == 0 || read_end) && live_next[4'(read_row + 4'(first + offset))]) begin
          live_next[4'(read_row + 4'(first + offset))] = 1'b0;
          occupancy_next = occupancy_next - 1;
        end
      end
    end
    if (write_valid) begin
      for (int half = 0; half < 2; half++) begin
        if (write_first_row + 4'(half) < write_used_rows) begin
          if (live_next[{write_pair, 1'(half)}]) begin
            write_overlap[{write_pair, 1'(half)}] = 1'b1;
          end
          live_next[{write_pair, 1'(half)}] = 1'b1;
          occupancy_next = occupancy_next + 1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live <= '0;
      occupancy <= 0;
    end else begin
      assert (!checks_on || read_missing == '0) else $error("filter: store row read before it was written");
      assert (!checks_on || write_overlap == '0) else $error("filter: store row overwritten before its last use");
      assert (!checks_on || occupancy_next <= 16) else $error("filter: store holds %0d rows", occupancy_next);
      live <= live_next;
      occupancy <= occupancy_next;
    end
  end

  // Output schedule: row r of a strip at pred_valid FILTER_DELAY + r cycles
  // after the strip's first slice was at the input
  longint cycle;
  longint expected [$];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= 0;
      expected.delete();
    end else begin
      cycle <= cycle + 1;
      if (expected.size() != 0 && expected[0] == cycle) begin
        assert (!checks_on || pred_valid) else $error("filter: row due at cycle %0d missing", cycle);
        void'(expected.pop_front());
      end else begin
        assert (!checks_on || !pred_valid) else $error("filter: row out of schedule at cycle %0d", cycle);
      end
      if (strip_start) begin
        for (int row = 0; row < (input_info.height8 && !input_info.chroma ? 8 : 4); row++) begin
          expected.push_back(cycle + longint'(FILTER_DELAY) + longint'(row) - 1);
        end
      end
    end
  end
`endif

endmodule
