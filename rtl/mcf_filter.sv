module mcf_filter
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // Aligned windows from the crossbar
  input  logic slice_valid,
  input  logic slice_first,
  input  logic [SLICE_INFO_BITS-1:0] slice_info,
  input  logic [SLICE_BITS-1:0] slice_data,

  // Filtered samples to the egress buffer
  output logic pred_valid,
  output logic [PRED_DATA_BITS-1:0] pred_data,
  output logic [1:0] pred_tag,
  output logic pred_last,

  // Scan
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);
  localparam int ROW_BITS = FILTER_COLUMNS * PRED_BITS;

  logic slice_chroma;
  logic [2:0] slice_xfrac;
  logic write_valid;
  logic [2:0] write_pair;
  logic [1:0][ROW_BITS-1:0] write_data;
  logic [3:0] read_row;
  logic read_chroma;
  logic [2:0] read_yfrac;
  logic [7:0][ROW_BITS-1:0] read_data;

  mcf_filter_control u_control (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_info(slice_info),
    .slice_chroma(slice_chroma),
    .slice_xfrac(slice_xfrac),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .read_row(read_row),
    .read_chroma(read_chroma),
    .read_yfrac(read_yfrac),
    .pred_valid(pred_valid),
    .pred_tag(pred_tag),
    .pred_last(pred_last)
  );

  mcf_filter_horizontal u_horizontal (
    .core_clk(core_clk),
    .slice_data(slice_data),
    .chroma(slice_chroma),
    .xfrac(slice_xfrac),
    .result(write_data)
  );

  mcf_filter_store u_store (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_pair(write_pair),
    .write_data(write_data),
    .read_row(read_row),
    .read_data(read_data)
  );

  mcf_filter_vertical u_vertical (
    .core_clk(core_clk),
    .read_data(read_data),
    .chroma(read_chroma),
    .yfrac(read_yfrac),
    .pred_data(pred_data)
  );

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PART_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_unused = scan_in;
  assign scan_out = '0;

endmodule
