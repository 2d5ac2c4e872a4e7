// Command skid buffer: two entries behind a registered cmd_ready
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

  // Oldest command to the scheduler
  output logic head_valid,
  output command_t head,
  input  logic head_pop,
  output logic empty
);

  logic take;
  logic skid_valid;
  command_t skid;
  logic head_valid_next;
  logic skid_valid_next;

  assign take = cmd_valid && cmd_ready;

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
      head <= skid_valid ? skid : command_t'(cmd_data);
    end
    if (take && (skid_valid || (head_valid && !head_pop))) begin
      skid <= command_t'(cmd_data);
    end
  end

  assign empty = !head_valid && !skid_valid;

endmodule
