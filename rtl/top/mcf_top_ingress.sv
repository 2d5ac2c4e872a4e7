// Command skid buffer: two entries behind a registered cmd_ready. Each entry keeps the
// picture size of its stream from the cycle it was taken, so a SIZE write never
// reaches a command taken before it.
module mcf_top_ingress
  import mcf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic accept_enable,

  // Command link
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [63:0] cmd_data,

  // Picture sizes in luma samples
  input  logic [15:0][10:0] picture_width,
  input  logic [15:0][10:0] picture_height,

  // Oldest command to the scheduler
  output logic head_valid,
  output command_t head,
  output logic [10:0] head_width,
  output logic [10:0] head_height,
  input  logic head_pop,
  output logic empty
);

  logic take;
  command_t taken;
  logic [10:0] taken_width;
  logic [10:0] taken_height;
  logic skid_valid;
  command_t skid;
  logic [10:0] skid_width;
  logic [10:0] skid_height;
  logic head_valid_next;
  logic skid_valid_next;

  assign take = cmd_valid && cmd_ready;
  assign taken = command_t'(cmd_data);
  assign taken_width = picture_width[taken.stream];
  assign taken_height = picture_height[taken.stream];

  // Occupancy
  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (!head_valid || head_pop) begin
      head_valid_next = skid_valid || take;
      skid_valid_next = skid_valid && take;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      cmd_ready <= accept_enable && !skid_valid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (!head_valid || head_pop) begin
      head <= skid_valid ? skid : taken;
      head_width <= skid_valid ? skid_width : taken_width;
      head_height <= skid_valid ? skid_height : taken_height;
    end
    if (take && (skid_valid || (head_valid && !head_pop))) begin
      skid <= taken;
      skid_width <= taken_width;
      skid_height <= taken_height;
    end
  end

  assign empty = !head_valid && !skid_valid;

endmodule
