// One window row out of a left and a right tile row
module mcf_cache_align_row
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic [2*TILE_ROW_BITS-1:0] row,
  input  logic [SHIFT_BITS-1:0] shift,
  input  logic [EDGE_BITS-1:0] edge_index,
  input  logic [WINDOW-1:0] clamp,
  output logic [WINDOW_ROW_BITS-1:0] window
);

  localparam int PADDED = 2 * TILE_WIDTH + LEFT_PAD;

  // Sample 0 repeated to the left covers a window that starts left of the picture
  logic [PADDED*SAMPLE_BITS-1:0] padded;
  logic [PADDED*SAMPLE_BITS-1:0] stage [SHIFT_BITS+1];
  logic [SAMPLE_BITS-1:0] edge_sample;
  logic [32*SAMPLE_BITS-1:0] edge_row;

  assign padded = {row, {LEFT_PAD{row[SAMPLE_BITS-1:0]}}};

  // Shift by 16, 8, 4, 2 and 1 samples, widest step first so later steps stay narrow
  always_comb begin
    stage[0] = padded;
    for (int step = 0; step < SHIFT_BITS; step++) begin
      if (shift[SHIFT_BITS-1-step]) begin
        stage[step+1] = stage[step] >> ((1 << (SHIFT_BITS-1-step)) * SAMPLE_BITS);
      end else begin
        stage[step+1] = stage[step];
      end
    end
  end

  assign edge_row = {(32*SAMPLE_BITS-2*TILE_ROW_BITS)'(0), row};
  assign edge_sample = edge_row[edge_index * SAMPLE_BITS +: SAMPLE_BITS];

  always_comb begin
    for (int column = 0; column < WINDOW; column++) begin
      window[column * SAMPLE_BITS +: SAMPLE_BITS] = clamp[column] ? edge_sample : stage[SHIFT_BITS][column * SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

endmodule
