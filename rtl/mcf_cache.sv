module mcf_cache
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // Descriptors from the scheduler
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [DESC_BITS-1:0] desc_data,

  // Line requests to the AXI master
  output logic miss_valid,
  input  logic miss_ready,
  output logic [LINE_ADDR_BITS-1:0] miss_line,
  output logic [MISS_ENTRY_BITS-1:0] miss_entry,

  // Fill beats from the AXI master
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [MISS_ENTRY_BITS-1:0] fill_entry,
  input  logic fill_last,
  input  logic [FILL_BITS-1:0] fill_data,

  // Aligned windows to the crossbar
  output logic slice_ready,
  input  logic slice_grant,
  output logic slice_valid,
  output logic slice_first,
  output logic [SLICE_INFO_BITS-1:0] slice_info,
  output logic [SLICE_BITS-1:0] slice_data,

  // Invalidation of one picture of one stream
  input  logic inv_valid,
  input  logic [1:0] inv_stream,
  input  logic [3:0] inv_picture,
  output logic inv_done,

  // Scan
  input  logic scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);
endmodule
