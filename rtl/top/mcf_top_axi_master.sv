// AXI4 read master. Each cache's line request is taken into a holding register,
// and a round-robin arbiter moves one of them into the AR register. Read beats are
// captured at the port, then driven onto the shared fill bus with a valid for
// the cache named by rid[5:4], so a beat reaches its cache two cycles after the
// R handshake.
module mcf_top_axi_master
  import mcf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Line requests of the caches
  input  logic [3:0] miss_valid,
  output logic [3:0] miss_ready,
  input  logic [3:0][LINE_ADDR_BITS-1:0] miss_line,
  input  logic [3:0][MISS_ENTRY_BITS-1:0] miss_entry,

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

  // Fill bus to the caches
  output logic [3:0] fill_valid,
  input  logic [3:0] fill_ready,
  output logic [MISS_ENTRY_BITS-1:0] fill_entry,
  output logic fill_last,
  output logic [FILL_BITS-1:0] fill_data,

  // Error responses
  output logic error_valid,
  output logic [AXI_ID_BITS-1:0] error_id
);

  // Holding registers
  logic [3:0] hold_valid;
  logic [3:0][LINE_ADDR_BITS-1:0] hold_line;
  logic [3:0][MISS_ENTRY_BITS-1:0] hold_entry;
  logic [3:0] hold_release;

  assign miss_ready = ~hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 4'b0000;
    end else begin
      hold_valid <= (hold_valid & ~hold_release) | (miss_valid & ~hold_valid);
    end
  end

  for (genvar cache = 0; cache < 4; cache++) begin : g_hold
    always_ff @(posedge clk) begin
      if (miss_valid[cache] && !hold_valid[cache]) begin
        hold_line[cache] <= miss_line[cache];
        hold_entry[cache] <= miss_entry[cache];
      end
    end
  end

  // Round-robin choice, starting after the cache served last
  logic [1:0] last_served;
  logic chosen_valid;
  logic [1:0] chosen;
  logic address_free;

  always_comb begin
    chosen_valid = 1'b0;
    chosen = last_served;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!chosen_valid && hold_valid[2'(last_served + 2'(offset))]) begin
        chosen_valid = 1'b1;
        chosen = 2'(last_served + 2'(offset));
      end
    end
  end

  assign address_free = !m_axi_arvalid || m_axi_arready;
  assign hold_release = (address_free && chosen_valid) ? (4'b0001 << chosen) : 4'b0000;

  // Read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      last_served <= 2'd0;
    end else if (address_free) begin
      m_axi_arvalid <= chosen_valid;
      if (chosen_valid) begin
        last_served <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_free && chosen_valid) begin
      m_axi_araddr <= {hold_line[chosen], 6'b000000};
      m_axi_arid <= {chosen, hold_entry[chosen]};
    end
  end

  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // Read data capture. rready waits for every cache, because a beat's cache is
  // known only from its rid.
  logic read_take;
  logic beat_valid;
  logic [AXI_ID_BITS-1:0] beat_id;
  logic beat_error;
  logic beat_last;
  logic [FILL_BITS-1:0] beat_data;
  logic beat_clk;
  logic fill_clk;
  logic [AXI_DATA_BITS-FILL_BITS-1:0] unused_rdata;
  logic unused_okay_bit;

  assign read_take = m_axi_rvalid && m_axi_rready;
  assign unused_rdata = m_axi_rdata[AXI_DATA_BITS-1:FILL_BITS];
  assign unused_okay_bit = m_axi_rresp[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      m_axi_rready <= fill_ready == 4'b1111;
      beat_valid <= read_take;
    end
  end

  mcf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(read_take),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= m_axi_rid;
    beat_error <= m_axi_rresp[1];
    beat_last <= m_axi_rlast;
    beat_data <= m_axi_rdata[FILL_BITS-1:0];
  end

  // Fill bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 4'b0000;
    end else begin
      fill_valid <= beat_valid ? (4'b0001 << beat_id[AXI_ID_BITS-1 -: 2]) : 4'b0000;
    end
  end

  mcf_clock_gate u_fill_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= beat_id[MISS_ENTRY_BITS-1:0];
    fill_last <= beat_last;
    fill_data <= beat_data;
  end

  // SLVERR and DECERR beats are reported
  assign error_valid = beat_valid && beat_error;
  assign error_id = beat_id;

endmodule
