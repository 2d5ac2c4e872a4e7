// Reset synchronizer: asserts at once, releases after two clock edges.
// The output is held inactive while scan_en is high, so shifting never resets the
// logic; these two flops stay off the scan chains.
module mcf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_rst_n = second_stage | scan_en;

endmodule
