// Reset synchronizer. The gate output falls as soon as rst_n is asserted and rises on
// the second clock edge after its release; it holds the handshake outputs low. The
// logic's reset follows it through two more flops, so that it is asserted and released
// on clock edges only: an assertion close to an edge would otherwise reach some
// registers before that edge and others after it. Both outputs are held inactive while
// scan_en is high, so shifting never resets the logic; these flops stay off the chains.
module mcf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic gate_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;
  logic assert_first;
  logic assert_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Assertion synchronized as well
  always_ff @(posedge clk) begin
    assert_first <= second_stage;
    assert_second <= assert_first;
  end

  assign gate_rst_n = second_stage | scan_en;
  assign sync_rst_n = assert_second | scan_en;

endmodule
