// Horizontal filter: both window rows of a slice, FILTER_COLUMNS outputs each
module mcf_filter_horizontal
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic [SLICE_BITS-1:0] slice_data,
  input  logic chroma,
  input  logic [2:0] xfrac,
  output logic [1:0][FILTER_COLUMNS-1:0][PRED_BITS-1:0] result
);

  // 10-bit samples, coefficients up to 88 in sum: 18 bits before shift1
  localparam int SUM_BITS = 18;

  logic [1:0][WINDOW-1:0][SAMPLE_BITS-1:0] window;
  logic [1:0][WINDOW-1:0][SAMPLE_BITS-1:0] aligned;
  logic [1:0][FILTER_COLUMNS-1:0][7:0][SAMPLE_BITS:0] sample;
  logic [1:0][FILTER_COLUMNS-1:0][SUM_BITS-1:0] sum;
  logic [1:0][FILTER_COLUMNS-1:0][SUM_BITS-1:0] carry;
  logic [1:0][FILTER_COLUMNS-1:0][SUM_BITS-1:0] sum_q;
  logic [1:0][FILTER_COLUMNS-1:0][SUM_BITS-1:0] carry_q;

  // Input register
  always_ff @(posedge core_clk) begin
    window <= slice_data;
  end

  // Chroma window moves two columns right, onto tap positions 2 to 5
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < WINDOW; column++) begin
        if (chroma && column >= 2) begin
          aligned[row][column] = window[row][column-2];
        end else begin
          aligned[row][column] = window[row][column];
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < FILTER_COLUMNS; column++) begin
        for (int position = 0; position < 8; position++) begin
          sample[row][column][position] = {1'b0, aligned[row][column+position]};
        end
      end
    end
  end

  // Stage 1: terms to carry-save pairs
  for (genvar row = 0; row < 2; row++) begin : g_row
    mcf_filter_taps #(
      .COLUMNS(FILTER_COLUMNS),
      .INPUT_BITS(SAMPLE_BITS + 1),
      .SUM_BITS(SUM_BITS)
    ) u_taps (
      .chroma(chroma),
      .frac(xfrac),
      .sample(sample[row]),
      .sum(sum[row]),
      .carry(carry[row])
    );
  end

  always_ff @(posedge core_clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // Stage 2: carry-propagate add and shift1
  always_comb begin
    logic [SUM_BITS-1:0] total;
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < FILTER_COLUMNS; column++) begin
        total = sum_q[row][column] + carry_q[row][column];
        result[row][column] = PRED_BITS'(total >> 2);
      end
    end
  end

endmodule
