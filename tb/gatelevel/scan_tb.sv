// Scan shift of every chain of one netlist, with the chain lengths as plusargs
`timescale 1ns / 1ps

module scan_tb;
`ifdef LEVEL_mcf_top
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 10.0;
  localparam int PATTERN_BITS = 176;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks shift at 100 MHz and in phase, since every chain has one clock
`ifdef LEVEL_mcf_top
  mcf_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`elsif LEVEL_mcf_cache
  mcf_cache dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mcf_filter dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int first_known [CHAINS];
  int longest;

  // Pattern of one chain
  // Alternating bits, walking ones and zeros in 8-bit frames, then bits of an LFSR
  // seeded by the chain number, so a shift by any count or a swap of two chains shows.
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [PATTERN_BITS-1:0] bits;
    logic [15:0] lfsr;
    int index;

    index = 0;
    for (int i = 0; i < 16; i++) begin
      bits[index++] = i % 2;
    end
    for (int frame = 0; frame < 8; frame++) begin
      for (int i = 0; i < 8; i++) begin
        bits[index++] = (i == frame);
      end
    end
    for (int frame = 0; frame < 8; frame++) begin
      for (int i = 0; i < 8; i++) begin
        bits[index++] = (i != frame);
      end
    end
    lfsr = 16'hace1 ^ 16'(chain * 16'h1f3d);
    while (index < PATTERN_BITS) begin
      bits[index++] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    return bits;
  endfunction

  initial begin
    int failed;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      pattern[chain] = chain_pattern(chain);
      errors[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Shift from an unknown state
    // scan_out is sampled and scan_in driven at the falling edge, so bit k of the
    // pattern must leave chain c at cycle length[c] + k, inverted once per flop.
    // Every flop starts unknown, so the first known bit also measures the length.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;

        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              $display("chain %0d: cycle %0d, bit %0d: scan_out is %b, expected %b",
                chain, cycle, bit_index, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && first_known[chain] == length[chain]) begin
        $display("chain %0d: %0d flops, first bit out after %0d cycles, %0d bits right, passed",
          chain, length[chain], first_known[chain], PATTERN_BITS);
      end else begin
        $display("chain %0d: %0d flops, first bit out after %0d cycles, %0d of %0d bits wrong, failed",
          chain, length[chain], first_known[chain], errors[chain], PATTERN_BITS);
        failed++;
      end
    end
    $display("scan shift: %0d chains passed, %0d failed, %0d cycles",
      CHAINS - failed, failed, longest + PATTERN_BITS);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
