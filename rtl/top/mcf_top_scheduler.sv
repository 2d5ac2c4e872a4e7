// Command scheduler: turns each command into a block window for its cache.
// A command is issued from the skid buffer together with its base-address read,
// then passes three stages that never stall (clamp to the picture, divide by 12,
// window offsets) into a small dispatch FIFO. Issue waits for credit in that FIFO
// and in the order FIFO, so nothing downstream of the SRAM read has to hold.
module mcf_top_scheduler
  import mcf_pkg::*;
  import mcf_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Oldest command of the skid buffer, with its picture size in luma samples
  input  logic command_valid,
  input  command_t command,
  input  logic [10:0] command_width,
  input  logic [10:0] command_height,
  output logic command_pop,

  // Base-address table access of the register unit, which has priority
  input  logic table_request,
  input  logic table_write,
  input  logic [7:0] table_address,
  input  logic [31:0] table_write_data,
  output logic [31:0] table_read_data,

  // Descriptors to the caches
  output logic [3:0] desc_valid,
  input  logic [3:0] desc_ready,
  output descriptor_t desc_data,

  // Block order
  output logic order_push,
  output order_entry_t order_entry,
  input  logic order_pop,

  output logic idle
);

  localparam int DISPATCH_DEPTH = 4;
  localparam int DISPATCH_BITS = 2 + DESC_BITS;
  localparam int RESERVE_BITS = $clog2(DISPATCH_DEPTH + 1);
  localparam int ORDER_RESERVE_BITS = $clog2(ORDER_FIFO_DEPTH + 1);

  typedef logic signed [13:0] position_t;

  // Fields that ride along every stage
  typedef struct packed {
    logic [3:0] stream;
    logic [3:0] picture;
    logic [1:0] comp;
    logic chroma;
    logic width8;
    logic height8;
    logic [2:0] xfrac;
    logic [2:0] yfrac;
    logic [1:0] tag;
  } block_fields_t;

  logic issue;
  logic [RESERVE_BITS-1:0] dispatch_reserved;
  logic [ORDER_RESERVE_BITS-1:0] order_reserved;

  // Issue
  assign issue = command_valid
              && !table_request
              && dispatch_reserved < RESERVE_BITS'(DISPATCH_DEPTH)
              && order_reserved < ORDER_RESERVE_BITS'(ORDER_FIFO_DEPTH);
  assign command_pop = issue;

  mcf_base_ram u_base_ram (
    .clk(clk),
    .enable(issue || table_request),
    .write(table_request && table_write),
    .address(table_request ? table_address : {command.stream, command.picture}),
    .write_data(table_write_data),
    .read_data(table_read_data)
  );

  // Stage A: window origin and picture size
  logic chroma_a;
  position_t mv_x_a;
  position_t mv_y_a;
  position_t origin_x_a;
  position_t origin_y_a;
  logic [10:0] width_a;
  logic [10:0] height_a;
  block_fields_t fields_a;

  assign chroma_a = command.comp != COMP_LUMA;
  assign mv_x_a = chroma_a ? (command.mv_x >>> 3) : (command.mv_x >>> 2);
  assign mv_y_a = chroma_a ? (command.mv_y >>> 3) : (command.mv_y >>> 2);
  assign origin_x_a = position_t'({3'b000, command.x}) + mv_x_a - (chroma_a ? 14'sd1 : 14'sd3);
  assign origin_y_a = position_t'({3'b000, command.y}) + mv_y_a - (chroma_a ? 14'sd1 : 14'sd3);

  assign width_a = chroma_a ? (command_width >> 1) : command_width;
  assign height_a = chroma_a ? (command_height >> 1) : command_height;

  always_comb begin
    fields_a.stream = command.stream;
    fields_a.picture = command.picture;
    fields_a.comp = command.comp;
    fields_a.chroma = chroma_a;
    fields_a.width8 = command.width8 && !chroma_a;
    fields_a.height8 = command.height8 && !chroma_a;
    fields_a.xfrac = chroma_a ? command.mv_x[2:0] : {1'b0, command.mv_x[1:0]};
    fields_a.yfrac = chroma_a ? command.mv_y[2:0] : {1'b0, command.mv_y[1:0]};
    fields_a.tag = command.tag;
  end

  logic valid_b;
  block_fields_t fields_b;
  position_t origin_x_b;
  position_t origin_y_b;
  logic [10:0] width_b;
  logic [10:0] height_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fields_b <= fields_a;
      origin_x_b <= origin_x_a;
      origin_y_b <= origin_y_a;
      width_b <= width_a;
      height_b <= height_a;
    end
  end

  // Stage B: clamp the origin into the picture, keeping the position over 4
  position_t limit_x_b;
  position_t limit_y_b;
  logic [8:0] quad_x_b;
  logic [8:0] quad_y_b;

  assign limit_x_b = position_t'({3'b000, width_b}) - 14'sd1;
  assign limit_y_b = position_t'({3'b000, height_b}) - 14'sd1;

  always_comb begin
    if (origin_x_b < 0) begin
      quad_x_b = '0;
    end else if (origin_x_b >= position_t'({3'b000, width_b})) begin
      quad_x_b = limit_x_b[10:2];
    end else begin
      quad_x_b = origin_x_b[10:2];
    end

    if (origin_y_b < 0) begin
      quad_y_b = '0;
    end else if (origin_y_b >= position_t'({3'b000, height_b})) begin
      quad_y_b = limit_y_b[10:2];
    end else begin
      quad_y_b = origin_y_b[10:2];
    end
  end

  logic valid_c;
  block_fields_t fields_c;
  position_t origin_x_c;
  position_t origin_y_c;
  position_t limit_x_c;
  position_t limit_y_c;
  logic [8:0] quad_x_c;
  logic [8:0] quad_y_c;
  logic [BASE_BITS-1:0] base_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  // The SRAM output is valid for one cycle only, so stage C takes it unconditionally.
  always_ff @(posedge clk) begin
    if (valid_b) begin
      fields_c <= fields_b;
      origin_x_c <= origin_x_b;
      origin_y_c <= origin_y_b;
      limit_x_c <= limit_x_b;
      limit_y_c <= limit_y_b;
      quad_x_c <= quad_x_b;
      quad_y_c <= quad_y_b;
      base_c <= table_read_data[BASE_BITS-1:0];
    end
  end

  // Stage C: tile column by a constant multiply, tile row and row bounds
  logic [TILE_X_BITS-1:0] tile_x_c;
  logic [10:0] unused_tile_x_fraction;
  logic [TILE_Y_BITS-1:0] tile_y_c;
  position_t tile_top_c;
  position_t row_offset_c;
  position_t row_room_c;
  logic signed [4:0] row_first_c;
  logic [4:0] row_last_c;

  // x / 12 equals ((x >> 2) * 683) >> 11 for every x below 2048, and only x >> 2 is kept.
  assign {tile_x_c, unused_tile_x_fraction} = 19'(quad_x_c) * 19'd683;
  assign tile_y_c = quad_y_c;
  assign tile_top_c = position_t'({3'b000, quad_y_c, 2'b00});
  assign row_offset_c = origin_y_c - tile_top_c;
  assign row_room_c = limit_y_c - tile_top_c;

  always_comb begin
    if (row_offset_c < -14'sd16) begin
      row_first_c = -5'sd16;
    end else if (row_offset_c > 14'sd15) begin
      row_first_c = 5'sd15;
    end else begin
      row_first_c = row_offset_c[4:0];
    end

    if (row_room_c > 14'sd19) begin
      row_last_c = 5'd19;
    end else begin
      row_last_c = row_room_c[4:0];
    end
  end

  logic valid_d;
  block_fields_t fields_d;
  position_t origin_x_d;
  position_t limit_x_d;
  logic [TILE_X_BITS-1:0] tile_x_d;
  logic [TILE_Y_BITS-1:0] tile_y_d;
  logic signed [4:0] row_first_d;
  logic [4:0] row_last_d;
  logic [BASE_BITS-1:0] base_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_c) begin
      fields_d <= fields_c;
      origin_x_d <= origin_x_c;
      limit_x_d <= limit_x_c;
      tile_x_d <= tile_x_c;
      tile_y_d <= tile_y_c;
      row_first_d <= row_first_c;
      row_last_d <= row_last_c;
      base_d <= base_c;
    end
  end

  // Stage D: column bounds, descriptor and order entry
  position_t tile_left_d;
  position_t column_offset_d;
  position_t column_room_d;
  logic signed [4:0] column_first_d;
  logic [5:0] column_last_d;
  descriptor_t descriptor_d;
  logic [DISPATCH_BITS-1:0] dispatch_entry_d;

  assign tile_left_d = position_t'({tile_x_d, 3'b000}) + position_t'({tile_x_d, 2'b00});
  assign column_offset_d = origin_x_d - tile_left_d;
  assign column_room_d = limit_x_d - tile_left_d;

  always_comb begin
    if (column_offset_d < -14'sd16) begin
      column_first_d = -5'sd16;
    end else if (column_offset_d > 14'sd15) begin
      column_first_d = 5'sd15;
    end else begin
      column_first_d = column_offset_d[4:0];
    end

    if (column_room_d > 14'sd35) begin
      column_last_d = 6'd35;
    end else begin
      column_last_d = column_room_d[5:0];
    end
  end

  always_comb begin
    descriptor_d.tag = fields_d.tag;
    descriptor_d.yfrac = fields_d.yfrac;
    descriptor_d.xfrac = fields_d.xfrac;
    descriptor_d.height8 = fields_d.height8;
    descriptor_d.width8 = fields_d.width8;
    descriptor_d.row_last = row_last_d;
    descriptor_d.row_first = row_first_d;
    descriptor_d.col_last = column_last_d;
    descriptor_d.col_first = column_first_d;
    descriptor_d.tile_y = tile_y_d;
    descriptor_d.tile_x = tile_x_d;
    descriptor_d.base = base_d;
    descriptor_d.comp = fields_d.comp;
    descriptor_d.picture = fields_d.picture;
    descriptor_d.stream = fields_d.stream[3:2];
  end

  assign dispatch_entry_d = {fields_d.stream[1:0], descriptor_d};

  // Block sizes on the slice link and at the output
  always_comb begin
    order_entry.cache = fields_d.stream[1:0];
    case ({fields_d.chroma, fields_d.width8, fields_d.height8})
      3'b000: begin
        order_entry.slices = BLOCK_COUNT_BITS'(block_slices(4, 4, 8));
        order_entry.words = BLOCK_COUNT_BITS'(block_words(4, 4));
      end
      3'b001: begin
        order_entry.slices = BLOCK_COUNT_BITS'(block_slices(4, 8, 8));
        order_entry.words = BLOCK_COUNT_BITS'(block_words(4, 8));
      end
      3'b010: begin
        order_entry.slices = BLOCK_COUNT_BITS'(block_slices(8, 4, 8));
        order_entry.words = BLOCK_COUNT_BITS'(block_words(8, 4));
      end
      3'b011: begin
        order_entry.slices = BLOCK_COUNT_BITS'(block_slices(8, 8, 8));
        order_entry.words = BLOCK_COUNT_BITS'(block_words(8, 8));
      end
      default: begin
        order_entry.slices = BLOCK_COUNT_BITS'(block_slices(4, 4, 4));
        order_entry.words = BLOCK_COUNT_BITS'(block_words(4, 4));
      end
    endcase
  end

  assign order_push = valid_d;

  // Dispatch FIFO
  logic dispatch_head_valid;
  logic [DISPATCH_BITS-1:0] dispatch_head;
  logic dispatch_pop;
  logic dispatch_free;
  logic unused_dispatch_full;
  logic [RESERVE_BITS-1:0] unused_dispatch_count;

  mcf_top_fifo #(
    .WIDTH(DISPATCH_BITS),
    .DEPTH(DISPATCH_DEPTH)
  ) u_dispatch_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(valid_d),
    .push_data(dispatch_entry_d),
    .pop(dispatch_pop),
    .head_valid(dispatch_head_valid),
    .head_data(dispatch_head),
    .full(unused_dispatch_full),
    .count(unused_dispatch_count)
  );

  // Descriptor register, one valid per cache and a shared data bus
  assign dispatch_free = (desc_valid & ~desc_ready) == 4'b0000;
  assign dispatch_pop = dispatch_free && dispatch_head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 4'b0000;
    end else if (dispatch_free) begin
      desc_valid <= dispatch_head_valid ? (4'b0001 << dispatch_head[DESC_BITS +: 2]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_pop) begin
      desc_data <= descriptor_t'(dispatch_head[DESC_BITS-1:0]);
    end
  end

  // Credits: commands issued and not yet out of the dispatch FIFO or the order FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_reserved <= '0;
      order_reserved <= '0;
    end else begin
      if (issue && !dispatch_pop) begin
        dispatch_reserved <= dispatch_reserved + 1'b1;
      end else if (dispatch_pop && !issue) begin
        dispatch_reserved <= dispatch_reserved - 1'b1;
      end
      if (issue && !order_pop) begin
        order_reserved <= order_reserved + 1'b1;
      end else if (order_pop && !issue) begin
        order_reserved <= order_reserved - 1'b1;
      end
    end
  end

  assign idle = dispatch_reserved == '0 && desc_valid == 4'b0000;

endmodule
