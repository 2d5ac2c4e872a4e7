// Register port, reg_clk side. A request is sampled into a copy that no reset
// clears, and a request level tells the core to perform it. The core answers with
// two levels, busy and done, which change one at a time (idle, busy, done, closing),
// so their synchronized pair always shows a real state. The request level falls once
// the access is acknowledged, so the core never takes up an answered access, and a new
// request is sampled only while the core shows idle, which also holds off sampling
// after a reg_rst_n until the core has finished the access it had started.
module mcf_top_reg_port
  import mcf_pkg::*;
(
  input  logic reg_clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,

  // Register port
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // Access copy and handshake levels to and from the core
  output logic request,
  output logic access_write,
  output logic [REG_ADDR_BITS-1:0] access_address,
  output logic [REG_DATA_BITS-1:0] access_write_data,
  input  logic core_busy,
  input  logic core_done,
  input  logic [REG_DATA_BITS-1:0] core_read_data
);

  logic busy_seen;
  logic done_seen;
  logic core_running;
  logic start;
  logic finished;
  logic acknowledge;

  mcf_sync u_busy_sync (
    .clk(reg_clk),
    .d(core_busy),
    .q(busy_seen)
  );

  mcf_sync u_done_sync (
    .clk(reg_clk),
    .d(core_done),
    .q(done_seen)
  );

  // A core reset clears busy and done while their synchronizers still show the old
  // levels. A new acknowledge therefore waits from the reset's assertion until this
  // flag rises, three edges after the release, when the synchronizers show the core
  // after the reset; the core then performs the pending access again.
  mcf_reset_flag u_core_reset_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flag_n(core_running)
  );

  assign start = reg_req && !request && !reg_ack && !busy_seen && !done_seen;
  assign finished = request && busy_seen && done_seen;
  assign acknowledge = reg_req && (reg_ack || (finished && core_running));

  // Access copy, no reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // Request level and acknowledge
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (reg_ack) begin
        request <= 1'b0;
      end

      reg_ack <= acknowledge;
    end
  end

  // The core holds its read data while it shows done, so the copy taken in the cycle
  // of the acknowledge is that of the access answered.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (finished && !reg_ack) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
