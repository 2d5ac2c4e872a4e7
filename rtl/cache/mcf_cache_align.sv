// Window aligner. Each row arrives as its left and right tile rows, 24 samples
// in all. The window columns are that row shifted by the strip's first column,
// with the left picture edge repeated through padding and the right edge
// through a per-column mask. Both rows of a slice use the same columns.
module mcf_cache_align
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic in_first,
  input  logic [SLICE_INFO_BITS-1:0] in_info,
  input  logic [2*TILE_ROW_BITS-1:0] in_row_a,
  input  logic [2*TILE_ROW_BITS-1:0] in_row_b,
  input  logic [SHIFT_BITS-1:0] in_shift,
  input  logic [EDGE_BITS-1:0] in_edge,
  input  logic [WINDOW-1:0] in_clamp,

  output logic slice_valid,
  output logic slice_first,
  output logic [SLICE_INFO_BITS-1:0] slice_info,
  output logic [SLICE_BITS-1:0] slice_data
);

  logic [WINDOW_ROW_BITS-1:0] aligned_a;
  logic [WINDOW_ROW_BITS-1:0] aligned_b;

  mcf_cache_align_row u_row_a (
    .row(in_row_a),
    .shift(in_shift),
    .edge_index(in_edge),
    .clamp(in_clamp),
    .window(aligned_a)
  );

  mcf_cache_align_row u_row_b (
    .row(in_row_b),
    .shift(in_shift),
    .edge_index(in_edge),
    .clamp(in_clamp),
    .window(aligned_b)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
    end else begin
      slice_valid <= in_valid;
      slice_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slice_info <= in_info;
      slice_data <= {aligned_b, aligned_a};
    end
  end

endmodule
