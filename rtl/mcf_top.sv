// Reference fetcher top level: command scheduler, AXI master, crossbar, egress and registers
module mcf_top
  import mcf_pkg::*;
  import mcf_top_pkg::*;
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
  // Resets
  logic core_gate_n;
  logic core_reset_n;
  logic reg_gate_n;
  logic reg_reset_n;

  mcf_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gate_rst_n(core_gate_n),
    .sync_rst_n(core_reset_n)
  );

  mcf_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .scan_en(scan_en),
    .gate_rst_n(reg_gate_n),
    .sync_rst_n(reg_reset_n)
  );

  // Partition links
  logic [3:0] desc_valid;
  logic [3:0] desc_ready;
  descriptor_t desc_data;
  logic [3:0] miss_valid;
  logic [3:0] miss_ready;
  logic [3:0][LINE_ADDR_BITS-1:0] miss_line;
  logic [3:0][MISS_ENTRY_BITS-1:0] miss_entry;
  logic [3:0] fill_valid;
  logic [3:0] fill_ready;
  logic [MISS_ENTRY_BITS-1:0] fill_entry;
  logic fill_last;
  logic [FILL_BITS-1:0] fill_data;
  logic [3:0] slice_ready;
  logic [3:0] slice_grant;
  logic [3:0] slice_valid;
  logic [3:0] slice_first;
  logic [3:0][SLICE_INFO_BITS-1:0] slice_info;
  logic [3:0][SLICE_BITS-1:0] slice_data;
  logic [3:0] inv_valid;
  logic [1:0] inv_stream;
  logic [3:0] inv_picture;
  logic [3:0] inv_done;
  logic filter_slice_valid;
  logic filter_slice_first;
  logic [SLICE_INFO_BITS-1:0] filter_slice_info;
  logic [SLICE_BITS-1:0] filter_slice_data;
  logic filter_pred_valid;
  logic [PRED_DATA_BITS-1:0] filter_pred_data;
  logic [1:0] filter_pred_tag;
  logic filter_pred_last;

  // Internal links
  logic cmd_ready_register;
  logic arvalid_register;
  logic rready_register;
  logic pred_valid_register;
  logic reg_ack_register;
  logic accept_enable;
  logic ingress_empty;
  logic command_valid;
  command_t command;
  logic [10:0] command_width;
  logic [10:0] command_height;
  logic command_pop;
  logic scheduler_idle;
  logic [15:0][10:0] picture_width;
  logic [15:0][10:0] picture_height;
  logic table_request;
  logic table_write;
  logic [7:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;
  logic order_push;
  order_entry_t order_entry;
  logic order_pop;
  logic word_sent;
  logic error_valid;
  logic [AXI_ID_BITS-1:0] error_id;
  logic request_level;
  logic access_write;
  logic [REG_ADDR_BITS-1:0] access_address;
  logic [REG_DATA_BITS-1:0] access_write_data;
  logic core_busy;
  logic core_done;
  logic [REG_DATA_BITS-1:0] core_read_data;

  // Command ingress and scheduler
  mcf_top_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .accept_enable(accept_enable),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready_register),
    .cmd_data(cmd_data),
    .picture_width(picture_width),
    .picture_height(picture_height),
    .head_valid(command_valid),
    .head(command),
    .head_width(command_width),
    .head_height(command_height),
    .head_pop(command_pop),
    .empty(ingress_empty)
  );

  mcf_top_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command(command),
    .command_pop(command_pop),
    .command_width(command_width),
    .command_height(command_height),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .order_push(order_push),
    .order_entry(order_entry),
    .order_pop(order_pop),
    .idle(scheduler_idle)
  );

  // AXI read master and fill bus
  mcf_top_axi_master u_axi_master (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_line(miss_line),
    .miss_entry(miss_entry),
    .m_axi_arvalid(arvalid_register),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(rready_register),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .error_valid(error_valid),
    .error_id(error_id)
  );

  // Stream caches, west to east u_cache0, u_cache1, then u_cache2, u_cache3 beyond the filter
  mcf_cache u_cache0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .desc_valid(desc_valid[0]),
    .desc_ready(desc_ready[0]),
    .desc_data(desc_data),
    .miss_valid(miss_valid[0]),
    .miss_ready(miss_ready[0]),
    .miss_line(miss_line[0]),
    .miss_entry(miss_entry[0]),
    .fill_valid(fill_valid[0]),
    .fill_ready(fill_ready[0]),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .slice_ready(slice_ready[0]),
    .slice_grant(slice_grant[0]),
    .slice_valid(slice_valid[0]),
    .slice_first(slice_first[0]),
    .slice_info(slice_info[0]),
    .slice_data(slice_data[0]),
    .inv_valid(inv_valid[0]),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 +: PART_CHAINS]),
    .scan_out(scan_out[2 +: PART_CHAINS])
  );

  mcf_cache u_cache1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .desc_valid(desc_valid[1]),
    .desc_ready(desc_ready[1]),
    .desc_data(desc_data),
    .miss_valid(miss_valid[1]),
    .miss_ready(miss_ready[1]),
    .miss_line(miss_line[1]),
    .miss_entry(miss_entry[1]),
    .fill_valid(fill_valid[1]),
    .fill_ready(fill_ready[1]),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .slice_ready(slice_ready[1]),
    .slice_grant(slice_grant[1]),
    .slice_valid(slice_valid[1]),
    .slice_first(slice_first[1]),
    .slice_info(slice_info[1]),
    .slice_data(slice_data[1]),
    .inv_valid(inv_valid[1]),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[4 +: PART_CHAINS]),
    .scan_out(scan_out[4 +: PART_CHAINS])
  );

  mcf_cache u_cache2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .desc_valid(desc_valid[2]),
    .desc_ready(desc_ready[2]),
    .desc_data(desc_data),
    .miss_valid(miss_valid[2]),
    .miss_ready(miss_ready[2]),
    .miss_line(miss_line[2]),
    .miss_entry(miss_entry[2]),
    .fill_valid(fill_valid[2]),
    .fill_ready(fill_ready[2]),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .slice_ready(slice_ready[2]),
    .slice_grant(slice_grant[2]),
    .slice_valid(slice_valid[2]),
    .slice_first(slice_first[2]),
    .slice_info(slice_info[2]),
    .slice_data(slice_data[2]),
    .inv_valid(inv_valid[2]),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[6 +: PART_CHAINS]),
    .scan_out(scan_out[6 +: PART_CHAINS])
  );

  mcf_cache u_cache3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .desc_valid(desc_valid[3]),
    .desc_ready(desc_ready[3]),
    .desc_data(desc_data),
    .miss_valid(miss_valid[3]),
    .miss_ready(miss_ready[3]),
    .miss_line(miss_line[3]),
    .miss_entry(miss_entry[3]),
    .fill_valid(fill_valid[3]),
    .fill_ready(fill_ready[3]),
    .fill_entry(fill_entry),
    .fill_last(fill_last),
    .fill_data(fill_data),
    .slice_ready(slice_ready[3]),
    .slice_grant(slice_grant[3]),
    .slice_valid(slice_valid[3]),
    .slice_first(slice_first[3]),
    .slice_info(slice_info[3]),
    .slice_data(slice_data[3]),
    .inv_valid(inv_valid[3]),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[8 +: PART_CHAINS]),
    .scan_out(scan_out[8 +: PART_CHAINS])
  );

  // Slice crossbar
  mcf_top_crossbar u_crossbar (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .order_push(order_push),
    .order_entry(order_entry),
    .order_pop(order_pop),
    .slice_ready(slice_ready),
    .slice_grant(slice_grant),
    .slice_valid(slice_valid),
    .slice_first(slice_first),
    .slice_info(slice_info),
    .slice_data(slice_data),
    .filter_valid(filter_slice_valid),
    .filter_first(filter_slice_first),
    .filter_info(filter_slice_info),
    .filter_data(filter_slice_data),
    .word_sent(word_sent)
  );

  // Filter array
  mcf_filter u_filter (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .slice_valid(filter_slice_valid),
    .slice_first(filter_slice_first),
    .slice_info(filter_slice_info),
    .slice_data(filter_slice_data),
    .pred_valid(filter_pred_valid),
    .pred_data(filter_pred_data),
    .pred_tag(filter_pred_tag),
    .pred_last(filter_pred_last),
    .scan_en(scan_en),
    .scan_in(scan_in[2 + PART_CHAINS * 4 +: PART_CHAINS]),
    .scan_out(scan_out[2 + PART_CHAINS * 4 +: PART_CHAINS])
  );

  // Egress
  mcf_top_egress u_egress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .filter_valid(filter_pred_valid),
    .filter_data(filter_pred_data),
    .filter_tag(filter_pred_tag),
    .filter_last(filter_pred_last),
    .pred_valid(pred_valid_register),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_tag(pred_tag),
    .pred_last(pred_last),
    .word_sent(word_sent)
  );

  // Register port and registers
  mcf_top_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(reg_reset_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_ack(reg_ack_register),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request(request_level),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_read_data(core_read_data)
  );

  mcf_top_registers u_registers (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .request_level(request_level),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .busy(core_busy),
    .done(core_done),
    .read_data(core_read_data),
    .desc_ready(desc_ready),
    .pipeline_idle(ingress_empty && scheduler_idle),
    .accept_enable(accept_enable),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_read_data(table_read_data),
    .inv_valid(inv_valid),
    .inv_stream(inv_stream),
    .inv_picture(inv_picture),
    .inv_done(inv_done),
    .picture_width(picture_width),
    .picture_height(picture_height),
    .error_valid(error_valid),
    .error_id(error_id)
  );

  // Handshake outputs fall as soon as a reset is asserted, two or three clock
  // edges before the logic's synchronous reset clears their registers. The gates
  // come from the reset synchronizers, so the raw reset inputs reach only those.
  assign cmd_ready = cmd_ready_register && core_gate_n;
  assign m_axi_arvalid = arvalid_register && core_gate_n;
  assign m_axi_rready = rready_register && core_gate_n;
  assign pred_valid = pred_valid_register && core_gate_n;
  assign reg_ack = reg_ack_register && reg_gate_n;

  // The top's own chains are stitched after placement
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in[1:0];
  assign scan_out[1:0] = 2'b00;

endmodule
