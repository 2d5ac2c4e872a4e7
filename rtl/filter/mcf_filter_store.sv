// Intermediate store: 16 rows of horizontal results, ring-addressed, with a
// rotator that reads eight consecutive rows for the vertical filter. Rows are
// written in pairs, even row from window row 2k and odd row from 2k+1, and every
// pair has its own clock gate, so the rows need no load multiplexers.
module mcf_filter_store
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic scan_en,

  input  logic write_valid,
  input  logic [2:0] write_pair,
  input  logic [1:0][FILTER_COLUMNS*PRED_BITS-1:0] write_data,

  input  logic [3:0] read_row,
  output logic [7:0][FILTER_COLUMNS*PRED_BITS-1:0] read_data
);

  localparam int ROW_BITS = FILTER_COLUMNS * PRED_BITS;

  logic [7:0] pair_enable;
  logic [7:0] pair_clk;
  logic [15:0][ROW_BITS-1:0] rows;
  logic [14:0][ROW_BITS-1:0] rotated_eight;
  logic [10:0][ROW_BITS-1:0] rotated_four;
  logic [8:0][ROW_BITS-1:0] rotated_two;

  // Row pairs
  for (genvar index = 0; index < 8; index++) begin : g_pair
    assign pair_enable[index] = write_valid && write_pair == 3'(index);

    mcf_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(pair_enable[index]),
      .test_enable(scan_en),
      .gated_clk(pair_clk[index])
    );

    logic [1:0][ROW_BITS-1:0] stored;

    always_ff @(posedge pair_clk[index]) begin
      stored <= write_data;
    end

    assign rows[2*index+:2] = stored;
  end

  // Rotation by read_row, one bit at a time
  always_comb begin
    for (int index = 0; index < 15; index++) begin
      rotated_eight[index] = read_row[3] ? rows[(index+8)%16] : rows[index];
    end
    for (int index = 0; index < 11; index++) begin
      rotated_four[index] = read_row[2] ? rotated_eight[index+4] : rotated_eight[index];
    end
    for (int index = 0; index < 9; index++) begin
      rotated_two[index] = read_row[1] ? rotated_four[index+2] : rotated_four[index];
    end
    for (int index = 0; index < 8; index++) begin
      read_data[index] = read_row[0] ? rotated_two[index+1] : rotated_two[index];
    end
  end

endmodule
