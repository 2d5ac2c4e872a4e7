module mcf_top
  import mcf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  // Command link
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [63:0] cmd_data,

  // AXI4 read address
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [AXI_ADDR_BITS-1:0] m_axi_araddr,
  output logic [AXI_ID_BITS-1:0] m_axi_arid,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,

  // AXI4 read data
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [AXI_DATA_BITS-1:0] m_axi_rdata,
  input  logic [AXI_ID_BITS-1:0] m_axi_rid,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // Prediction output
  output logic pred_valid,
  input  logic pred_ready,
  output logic [PRED_DATA_BITS-1:0] pred_data,
  output logic [1:0] pred_tag,
  output logic pred_last,

  // Register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Scan
  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);
endmodule
