// Carry-save reduction of several operands to a sum and a carry vector
module mcf_filter_compress #(
  parameter int OPERANDS = 17,
  parameter int WIDTH = 18
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = OPERANDS / 3;
  localparam int REMAINING = OPERANDS - GROUPS;

  logic [REMAINING-1:0][WIDTH-1:0] reduced;

  // One level of full adders, leftovers pass through
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      reduced[2*group] = operand[3*group] ^ operand[3*group+1] ^ operand[3*group+2];
      reduced[2*group+1] = ((operand[3*group] & operand[3*group+1])
                            | (operand[3*group] & operand[3*group+2])
                            | (operand[3*group+1] & operand[3*group+2])) << 1;
    end
    for (int index = 3 * GROUPS; index < OPERANDS; index++) begin
      reduced[index-GROUPS] = operand[index];
    end
  end

  if (REMAINING > 2) begin : g_next
    mcf_filter_compress #(
      .OPERANDS(REMAINING),
      .WIDTH(WIDTH)
    ) u_next (
      .operand(reduced),
      .sum(sum),
      .carry(carry)
    );
  end else begin : g_last
    assign sum = reduced[0];
    assign carry = reduced[1];
  end

endmodule
