// Vertical filter, shift2 and output clip of FILTER_COLUMNS samples a cycle
module mcf_filter_vertical
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic [7:0][FILTER_COLUMNS*PRED_BITS-1:0] read_data,
  input  logic chroma,
  input  logic [2:0] yfrac,
  output logic [PRED_DATA_BITS-1:0] pred_data
);

  // Horizontal results span -6138 to 22506, so sums reach 2,127,840
  localparam int SUM_BITS = 23;
  localparam int SHIFT2 = 6;

  logic [FILTER_COLUMNS-1:0][7:0][PRED_BITS-1:0] sample;
  logic [FILTER_COLUMNS-1:0][SUM_BITS-1:0] sum;
  logic [FILTER_COLUMNS-1:0][SUM_BITS-1:0] carry;
  logic [FILTER_COLUMNS-1:0][SUM_BITS-1:0] sum_q;
  logic [FILTER_COLUMNS-1:0][SUM_BITS-1:0] carry_q;
  logic [FILTER_COLUMNS-1:0][PRED_BITS-1:0] clipped;

  always_comb begin
    for (int column = 0; column < FILTER_COLUMNS; column++) begin
      for (int position = 0; position < 8; position++) begin
        sample[column][position] = read_data[position][PRED_BITS*column +: PRED_BITS];
      end
    end
  end

  // Stage 1: terms to carry-save pairs
  mcf_filter_taps #(
    .COLUMNS(FILTER_COLUMNS),
    .INPUT_BITS(PRED_BITS),
    .SUM_BITS(SUM_BITS)
  ) u_taps (
    .chroma(chroma),
    .frac(yfrac),
    .sample(sample),
    .sum(sum),
    .carry(carry)
  );

  always_ff @(posedge core_clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // Stage 2: add, shift2 and clip
  // A few alternating-sign inputs give up to 33,247 at both half-sample
  // phases, which is above the 16-bit range, so the sum saturates there.
  always_comb begin
    logic [SUM_BITS-1:0] total;
    logic [SUM_BITS-SHIFT2-1:0] shifted;
    for (int column = 0; column < FILTER_COLUMNS; column++) begin
      total = sum_q[column] + carry_q[column];
      shifted = (SUM_BITS-SHIFT2)'(total >> SHIFT2);
      if (shifted[SUM_BITS-SHIFT2-1] != shifted[PRED_BITS-1]) begin
        clipped[column] = {shifted[SUM_BITS-SHIFT2-1], {(PRED_BITS-1){!shifted[SUM_BITS-SHIFT2-1]}}};
      end else begin
        clipped[column] = shifted[PRED_BITS-1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pred_data <= clipped;
  end

endmodule
