// Register unit, core side. It performs the access held in the register port's
// copy when the synchronized request rises, and shows its progress on the busy
// and done levels. A BASE write first stops commands, lets the scheduler drain,
// has the stream's cache invalidate the picture, and only then writes the table.
// A core reset returns it to idle, so a request still pending is performed again.
module mcf_top_registers
  import mcf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Access from the register port
  input  logic request_level,
  input  logic access_write,
  input  logic [REG_ADDR_BITS-1:0] access_address,
  input  logic [REG_DATA_BITS-1:0] access_write_data,
  output logic busy,
  output logic done,
  output logic [REG_DATA_BITS-1:0] read_data,

  // Command intake
  input  logic [3:0] desc_ready,
  input  logic pipeline_idle,
  output logic accept_enable,

  // Base-address table
  output logic table_request,
  output logic table_write,
  output logic [7:0] table_address,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,

  // Invalidation
  output logic [3:0] inv_valid,
  output logic [1:0] inv_stream,
  output logic [3:0] inv_picture,
  input  logic [3:0] inv_done,

  // Picture sizes in luma samples
  output logic [15:0][10:0] picture_width,
  output logic [15:0][10:0] picture_height,

  // Error responses of the AXI master
  input  logic error_valid,
  input  logic [AXI_ID_BITS-1:0] error_id
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE_READ,
    TABLE_CAPTURE,
    DRAIN,
    INVALIDATE,
    TABLE_UPDATE,
    DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic closing;
  logic closing_next;
  logic request_seen;
  logic [3:0] cache_started;
  logic caches_ready;
  logic holding;
  logic holding_next;

  mcf_sync u_request_sync (
    .clk(clk),
    .d(request_level),
    .q(request_seen)
  );

  // Commands wait after a core reset until every cache has cleared its tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_started <= 4'b0000;
    end else begin
      cache_started <= cache_started | desc_ready;
    end
  end

  assign caches_ready = cache_started == 4'b1111;

  // Address decode
  logic is_base;
  logic is_size;
  logic is_status;
  logic is_error_info;
  logic [3:0] size_stream;

  assign is_base = access_address[9:8] == REG_BASE_FIRST[9:8];
  assign is_size = access_address[9:4] == REG_SIZE_FIRST[9:4];
  assign is_status = access_address == REG_STATUS;
  assign is_error_info = access_address == REG_ERROR_ADDR;
  assign size_stream = access_address[3:0];

  // Sequence of one access
  always_comb begin
    state_next = state;
    closing_next = 1'b0;
    case (state)
      IDLE: begin
        if (request_seen && caches_ready && !closing) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (!is_base) begin
          state_next = DONE;
        end else if (access_write) begin
          state_next = DRAIN;
        end else begin
          state_next = TABLE_READ;
        end
      end
      TABLE_READ: begin
        state_next = TABLE_CAPTURE;
      end
      TABLE_CAPTURE: begin
        state_next = DONE;
      end
      DRAIN: begin
        if (pipeline_idle) begin
          state_next = INVALIDATE;
        end
      end
      INVALIDATE: begin
        if (inv_done[access_address[5:4]]) begin
          state_next = TABLE_UPDATE;
        end
      end
      TABLE_UPDATE: begin
        state_next = DONE;
      end
      DONE: begin
        if (!request_seen) begin
          state_next = IDLE;
          closing_next = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Commands stop from the write's start until the port has dropped its request,
  // one reg_clk cycle after reg_ack rises
  always_comb begin
    holding_next = holding;
    if (state == ACCESS && is_base && access_write) begin
      holding_next = 1'b1;
    end else if (state == DONE && !request_seen) begin
      holding_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      closing <= 1'b0;
      holding <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      closing <= closing_next;
      holding <= holding_next;
      busy <= state_next != IDLE;
      done <= state_next == DONE || closing_next;
    end
  end

  assign accept_enable = (cache_started | desc_ready) == 4'b1111 && !holding_next;

  // Table port
  assign table_request = state == TABLE_READ || state == TABLE_UPDATE;
  assign table_write = state == TABLE_UPDATE;
  assign table_address = access_address[7:0];
  assign table_write_data = access_write_data;

  // Invalidation of the written picture in its stream's cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 4'b0000;
    end else if (state_next == INVALIDATE) begin
      inv_valid <= 4'b0001 << access_address[5:4];
    end else begin
      inv_valid <= 4'b0000;
    end
  end

  // Stream and picture are loaded with inv_valid, so that the caches see core_clk
  // registers rather than the register port's held copy at the far end of the band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_stream <= 2'd0;
      inv_picture <= 4'd0;
    end else if (state_next == INVALIDATE) begin
      inv_stream <= access_address[7:6];
      inv_picture <= access_address[3:0];
    end
  end

  // Status and error record
  logic axi_error;
  logic [15:0] error_count;
  logic [AXI_ID_BITS-1:0] error_latest;
  logic status_clear;

  assign status_clear = state == ACCESS && is_status && access_write && access_write_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
      error_count <= '0;
      error_latest <= '0;
    end else if (error_valid) begin
      axi_error <= 1'b1;
      if (status_clear) begin
        error_count <= 16'd1;
      end else if (error_count != 16'hffff) begin
        error_count <= error_count + 1'b1;
      end
      error_latest <= error_id;
    end else if (status_clear) begin
      axi_error <= 1'b0;
      error_count <= '0;
      error_latest <= '0;
    end
  end

  // Picture sizes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_width <= '0;
      picture_height <= '0;
    end else if (state == ACCESS && is_size && access_write) begin
      picture_width[size_stream] <= access_write_data[10:0];
      picture_height[size_stream] <= access_write_data[26:16];
    end
  end

  // Read data, held while done is shown; a core reset leaves it alone
  always_ff @(posedge clk) begin
    if (state == TABLE_CAPTURE) begin
      read_data <= table_read_data;
    end else if (state == ACCESS && !is_base) begin
      read_data <= '0;
      if (!access_write && is_size) begin
        read_data[10:0] <= picture_width[size_stream];
        read_data[26:16] <= picture_height[size_stream];
      end
      if (!access_write && is_status) begin
        read_data[0] <= axi_error;
      end
      if (!access_write && is_error_info) begin
        read_data[15:0] <= error_count;
        read_data[21:16] <= error_latest;
      end
    end
  end

endmodule
