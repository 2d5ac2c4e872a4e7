// Another domain's reset seen in this clock domain: the flag falls as soon as rst_n is
// asserted and rises on the third clock edge after its release. It is held high while
// scan_en is high; these flops stay off the chains.
module mcf_reset_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic flag_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
      third_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
      third_stage <= second_stage;
    end
  end

  assign flag_n = third_stage | scan_en;

endmodule
