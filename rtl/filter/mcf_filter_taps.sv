// Eight-tap interpolation of one phase, for several output columns at once.
// Every coefficient is split into at most three signed powers of two, the phase
// picks the shifted samples, and all terms of a column are reduced to a
// carry-save pair that the next stage adds. Chroma taps 0 to 3 sit on positions
// 2 to 5, so the same tree serves both components.
module mcf_filter_taps #(
  parameter int COLUMNS = 4,
  parameter int INPUT_BITS = 11,
  parameter int SUM_BITS = 18
) (
  input  logic chroma,
  input  logic [2:0] frac,
  input  logic [COLUMNS-1:0][7:0][INPUT_BITS-1:0] sample,
  output logic [COLUMNS-1:0][SUM_BITS-1:0] sum,
  output logic [COLUMNS-1:0][SUM_BITS-1:0] carry
);

  localparam int TAPS = 8;
  localparam int PHASES = 12;
  localparam int TERMS = 3;
  localparam int SHIFTS = 7;

  // H.265 interpolation coefficients
  localparam int LUMA [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };
  localparam int CHROMA [8][4] = '{
    '{0, 64, 0, 0},
    '{-2, 58, 10, -2},
    '{-4, 54, 16, -2},
    '{-6, 46, 28, -4},
    '{-4, 36, 36, -4},
    '{-4, 28, 46, -6},
    '{-2, 16, 54, -4},
    '{-2, 10, 58, -2}
  };

  // Phases 0 to 3 are luma, 4 to 11 chroma
  function automatic int coefficient(int phase, int position);
    if (phase < 4) begin
      return LUMA[phase][position];
    end
    if (position >= 2 && position <= 5) begin
      return CHROMA[phase-4][position-2];
    end
    return 0;
  endfunction

  // Signed power-of-two terms, largest first
  function automatic int term(int value, int index);
    int magnitude;
    int digits [TERMS];
    int chosen;
    magnitude = value < 0 ? -value : value;
    case (magnitude)
      1: digits = '{1, 0, 0};
      2: digits = '{2, 0, 0};
      4: digits = '{4, 0, 0};
      5: digits = '{4, 1, 0};
      6: digits = '{4, 2, 0};
      10: digits = '{8, 2, 0};
      11: digits = '{8, 2, 1};
      16: digits = '{16, 0, 0};
      17: digits = '{16, 1, 0};
      28: digits = '{32, -4, 0};
      36: digits = '{32, 4, 0};
      40: digits = '{32, 8, 0};
      46: digits = '{32, 16, -2};
      54: digits = '{64, -8, -2};
      58: digits = '{64, -4, -2};
      64: digits = '{64, 0, 0};
      default: digits = '{0, 0, 0};
    endcase
    chosen = 0;
    for (int slot = 0; slot < TERMS; slot++) begin
      if (slot == index) begin
        chosen = digits[slot];
      end
    end
    return value < 0 ? -chosen : chosen;
  endfunction

  function automatic int term_count(int position);
    int count;
    count = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int index = 0; index < TERMS; index++) begin
        if (term(coefficient(phase, position), index) != 0 && index >= count) begin
          count = index + 1;
        end
      end
    end
    return count;
  endfunction

  function automatic int term_offset(int position);
    int offset;
    offset = 0;
    for (int earlier = 0; earlier < position; earlier++) begin
      offset = offset + term_count(earlier);
    end
    return offset;
  endfunction

  function automatic logic [PHASES-1:0][TAPS-1:0][TERMS-1:0][SHIFTS-1:0] select_table();
    logic [PHASES-1:0][TAPS-1:0][TERMS-1:0][SHIFTS-1:0] table_bits;
    int digit;
    table_bits = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int position = 0; position < TAPS; position++) begin
        for (int index = 0; index < TERMS; index++) begin
          digit = term(coefficient(phase, position), index);
          for (int shift = 0; shift < SHIFTS; shift++) begin
            if (digit == (1 << shift) || digit == -(1 << shift)) begin
              table_bits[phase][position][index][shift] = 1'b1;
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  // A slot that is negative in some phase stays inverted when it is idle, so
  // its inversion is a constant wherever the slot is never positive.
  function automatic logic [PHASES-1:0][TAPS-1:0][TERMS-1:0] negate_table();
    logic [PHASES-1:0][TAPS-1:0][TERMS-1:0] table_bits;
    logic [TAPS-1:0][TERMS-1:0] negative;
    int digit;
    negative = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int position = 0; position < TAPS; position++) begin
        for (int index = 0; index < TERMS; index++) begin
          if (term(coefficient(phase, position), index) < 0) begin
            negative[position][index] = 1'b1;
          end
        end
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int position = 0; position < TAPS; position++) begin
        for (int index = 0; index < TERMS; index++) begin
          digit = term(coefficient(phase, position), index);
          table_bits[phase][position][index] = digit == 0 ? negative[position][index] : digit < 0;
        end
      end
    end
    return table_bits;
  endfunction

  // Each inverted term needs a +1 to become its negative
  function automatic logic [PHASES-1:0][4:0] correction_table();
    logic [PHASES-1:0][TAPS-1:0][TERMS-1:0] negate_bits;
    logic [PHASES-1:0][4:0] table_bits;
    negate_bits = negate_table();
    table_bits = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int position = 0; position < TAPS; position++) begin
        for (int index = 0; index < TERMS; index++) begin
          if (index < term_count(position) && negate_bits[phase][position][index]) begin
            table_bits[phase] = table_bits[phase] + 5'd1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam int OPERANDS = term_offset(TAPS) + 1;
  localparam logic [PHASES-1:0][TAPS-1:0][TERMS-1:0][SHIFTS-1:0] SELECT = select_table();
  localparam logic [PHASES-1:0][TAPS-1:0][TERMS-1:0] NEGATE = negate_table();
  localparam logic [PHASES-1:0][4:0] CORRECTION = correction_table();

  // Phase decode
  logic [3:0] phase;
  logic [TAPS-1:0][TERMS-1:0][SHIFTS-1:0] select;
  logic [TAPS-1:0][TERMS-1:0] negate;
  logic [SUM_BITS-1:0] correction;

  assign phase = chroma ? 4'd4 + {1'b0, frac} : {2'b00, frac[1:0]};

  always_comb begin
    select = '0;
    negate = '0;
    correction = '0;
    for (int candidate = 0; candidate < PHASES; candidate++) begin
      if (phase == 4'(candidate)) begin
        select = SELECT[candidate];
        negate = NEGATE[candidate];
        correction = SUM_BITS'(CORRECTION[candidate]);
      end
    end
  end

  // Terms and reduction of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [OPERANDS-1:0][SUM_BITS-1:0] operand;

    for (genvar position = 0; position < TAPS; position++) begin : g_position
      localparam int COUNT = term_count(position);
      localparam int OFFSET = term_offset(position);

      logic [SUM_BITS-1:0] extended;

      assign extended = SUM_BITS'(signed'(sample[column][position]));

      for (genvar index = 0; index < COUNT; index++) begin : g_term
        logic [SUM_BITS-1:0] value;

        always_comb begin
          value = '0;
          for (int shift = 0; shift < SHIFTS; shift++) begin
            value = value | ({SUM_BITS{select[position][index][shift]}} & (extended << shift));
          end
        end

        assign operand[OFFSET+index] = value ^ {SUM_BITS{negate[position][index]}};
      end
    end

    assign operand[OPERANDS-1] = correction;

    mcf_filter_compress #(
      .OPERANDS(OPERANDS),
      .WIDTH(SUM_BITS)
    ) u_compress (
      .operand(operand),
      .sum(sum[column]),
      .carry(carry[column])
    );
  end

endmodule
