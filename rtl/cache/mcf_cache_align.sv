// Window aligner: each output column takes its clamped sample from the two tile
// rows read for it, and both window rows of the slice use the same columns.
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
  input  logic [4:0] in_select [WINDOW],

  output logic slice_valid,
  output logic slice_first,
  output logic [SLICE_INFO_BITS-1:0] slice_info,
  output logic [SLICE_BITS-1:0] slice_data
);

  logic [WINDOW_ROW_BITS-1:0] aligned_a;
  logic [WINDOW_ROW_BITS-1:0] aligned_b;
  logic [32*SAMPLE_BITS-1:0] padded_a;
  logic [32*SAMPLE_BITS-1:0] padded_b;

  // Selects never pass 23; the padding only gives the mux a power-of-two size
  assign padded_a = {(32*SAMPLE_BITS-2*TILE_ROW_BITS)'(0), in_row_a};
  assign padded_b = {(32*SAMPLE_BITS-2*TILE_ROW_BITS)'(0), in_row_b};

  always_comb begin
    for (int column = 0; column < WINDOW; column++) begin
      aligned_a[column * SAMPLE_BITS +: SAMPLE_BITS] = padded_a[in_select[column] * SAMPLE_BITS +: SAMPLE_BITS];
      aligned_b[column * SAMPLE_BITS +: SAMPLE_BITS] = padded_b[in_select[column] * SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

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
