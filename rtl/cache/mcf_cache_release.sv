// Lock release: a granted block hands its line list over, and its lines lose
// one user each, two tiles a cycle, which is never slower than the block's own
// reads. A block that finds the queue empty starts its walk in the cycle it
// arrives.
module mcf_cache_release
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  release_word_t push_word,
  output logic [2:0] count,

  output logic [1:0] remove_valid,
  output logic [LINE_BITS-1:0] remove_line [2]
);

  logic [1:0] next_valid;
  logic [LINE_BITS-1:0] next_line [2];

  release_word_t fifo [RELEASE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic pop;

  release_word_t current;
  logic walking;
  logic second_pair;
  logic [2:0] row;

  logic [WAY_BITS*16-1:0] padded_ways;

  assign current = (count == '0) ? push_word : fifo[read_pointer];
  assign walking = count != '0 || push;
  assign padded_ways = {(WAY_BITS*16-WAYS_FIELD_BITS)'(0), current.ways};

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      second_pair <= 1'b0;
      row <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      if (walking) begin
        if (!second_pair && current.column_span == 2'd2) begin
          second_pair <= 1'b1;
        end else begin
          second_pair <= 1'b0;
          row <= pop ? 3'd0 : row + 1'b1;
        end
      end
    end
  end

  always_comb begin
    pop = walking && row == current.row_span && (second_pair || current.column_span != 2'd2);
    for (int port = 0; port < 2; port++) begin
      logic [1:0] column;
      logic [3:0] tile;
      logic [SET_BITS-1:0] set;
      column = second_pair ? 2'd2 : 2'(port);
      tile = 4'(row * 3 + 3'(column));
      set = set_index(current.stream, current.tile_x_low + column, current.tile_y_low + row, current.comp[1], current.picture_low);
      next_line[port] = {set, padded_ways[tile * WAY_BITS +: WAY_BITS]};
      next_valid[port] = walking && column <= current.column_span && !(second_pair && port == 1);
    end
  end

  // Counts drop a cycle after the walk, so a line stays locked a little longer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remove_valid <= '0;
    end else begin
      remove_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    remove_line <= next_line;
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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) push |-> count < 3'(RELEASE_DEPTH) || pop)
    else $error("release queue overflow");
`endif

endmodule
