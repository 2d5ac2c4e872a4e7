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
endmodule
