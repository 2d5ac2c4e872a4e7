// Resets of one netlist from an unknown state, and no unknown control output after them
`timescale 1ns / 1ps

module reset_tb;
  localparam real CORE_PERIOD = 1.0417;
  localparam real REG_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 2;
  localparam int REG_RESET_CORE_CYCLES = 3;
  localparam int CHECK_CYCLES = 300;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Control outputs by the reset behind them
  // Buses are reduced with ^, which is unknown when any bit is.
`ifdef LEVEL_mcf_top
  localparam int CORE_CONTROLS = 7;
  localparam int REG_CONTROLS = 1;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"cmd_ready", "pred_valid", "m_axi_arvalid",
    "m_axi_rready", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"};
  localparam string REG_NAMES [REG_CONTROLS] = '{"reg_ack"};

  logic cmd_ready;
  logic pred_valid;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic reg_ack;

  mcf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data('0),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b1),
    .m_axi_araddr(),
    .m_axi_arid(),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata('0),
    .m_axi_rid('0),
    .m_axi_rresp('0),
    .m_axi_rlast(1'b0),
    .pred_valid(pred_valid),
    .pred_ready(1'b1),
    .pred_data(),
    .pred_tag(),
    .pred_last(),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire [CORE_CONTROLS-1:0] core_control = {^m_axi_arburst, ^m_axi_arsize, ^m_axi_arlen,
    m_axi_rready, m_axi_arvalid, pred_valid, cmd_ready};
  wire [REG_CONTROLS-1:0] reg_control = reg_ack;

  function automatic string end_values();
    return $sformatf({"cmd_ready %b, pred_valid %b, m_axi_arvalid %b, m_axi_rready %b, ",
      "m_axi_arlen %0d, m_axi_arsize %0d, m_axi_arburst %0d, reg_ack %b"}, cmd_ready,
      pred_valid, m_axi_arvalid, m_axi_rready, m_axi_arlen, m_axi_arsize, m_axi_arburst,
      reg_ack);
  endfunction
`elsif LEVEL_mcf_cache
  localparam int CORE_CONTROLS = 6;
  localparam int REG_CONTROLS = 0;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"desc_ready", "miss_valid", "fill_ready",
    "slice_ready", "slice_valid", "inv_done"};
  localparam string REG_NAMES [1] = '{""};

  logic desc_ready;
  logic miss_valid;
  logic fill_ready;
  logic slice_ready;
  logic slice_valid;
  logic inv_done;

  mcf_cache dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data('0),
    .miss_valid(miss_valid),
    .miss_ready(1'b1),
    .miss_line(),
    .miss_entry(),
    .fill_valid(1'b0),
    .fill_ready(fill_ready),
    .fill_entry('0),
    .fill_last(1'b0),
    .fill_data('0),
    .slice_ready(slice_ready),
    .slice_grant(1'b0),
    .slice_valid(slice_valid),
    .slice_first(),
    .slice_info(),
    .slice_data(),
    .inv_valid(1'b0),
    .inv_stream('0),
    .inv_picture('0),
    .inv_done(inv_done),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire [CORE_CONTROLS-1:0] core_control = {inv_done, slice_valid, slice_ready, fill_ready,
    miss_valid, desc_ready};
  wire [0:0] reg_control = 1'b0;

  function automatic string end_values();
    return $sformatf({"desc_ready %b, miss_valid %b, fill_ready %b, slice_ready %b, ",
      "slice_valid %b, inv_done %b"}, desc_ready, miss_valid, fill_ready, slice_ready,
      slice_valid, inv_done);
  endfunction
`else
  localparam int CORE_CONTROLS = 1;
  localparam int REG_CONTROLS = 0;
  localparam string CORE_NAMES [CORE_CONTROLS] = '{"pred_valid"};
  localparam string REG_NAMES [1] = '{""};

  logic pred_valid;

  mcf_filter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slice_valid(1'b0),
    .slice_first(1'b0),
    .slice_info('0),
    .slice_data('0),
    .pred_valid(pred_valid),
    .pred_data(),
    .pred_tag(),
    .pred_last(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  wire [CORE_CONTROLS-1:0] core_control = pred_valid;
  wire [0:0] reg_control = 1'b0;

  function automatic string end_values();
    return $sformatf("pred_valid %b", pred_valid);
  endfunction
`endif

  int unknown_cycles [CORE_CONTROLS + REG_CONTROLS];
  int first_unknown [CORE_CONTROLS + REG_CONTROLS];
  bit core_released = 1'b0;
  bit reg_released = 1'b0;

  // Resets at the specification's minimum lengths, both clocks running
  // core_rst_n is released at a falling edge, as the top's synchronizer releases a
  // partition's. reg_rst_n reaches the top only.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("core_rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    #(REG_RESET_CYCLES * REG_PERIOD + REG_RESET_CORE_CYCLES * CORE_PERIOD);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    if (REG_CONTROLS > 0) begin
      $display("reg_rst_n released at %0.3f ns", $realtime);
    end
  end

  // Every control output is sampled at each falling edge of core_clk after its reset ends
  initial begin
    int failed;

    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end
    wait (core_released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_control[i])) begin
          first_unknown[i] = first_unknown[i] < 0 ? cycle : first_unknown[i];
          unknown_cycles[i]++;
        end
      end
      for (int i = 0; i < REG_CONTROLS; i++) begin
        if (reg_released && $isunknown(reg_control[i])) begin
          first_unknown[CORE_CONTROLS + i] = first_unknown[CORE_CONTROLS + i] < 0 ? cycle
            : first_unknown[CORE_CONTROLS + i];
          unknown_cycles[CORE_CONTROLS + i]++;
        end
      end
    end

    // Results
    failed = 0;
    for (int i = 0; i < CORE_CONTROLS + REG_CONTROLS; i++) begin
      string name;

      name = i < CORE_CONTROLS ? CORE_NAMES[i] : REG_NAMES[i - CORE_CONTROLS];
      if (unknown_cycles[i] == 0) begin
        $display("%s: known in every cycle after its reset", name);
      end else begin
        $display("%s: unknown in %0d cycles from cycle %0d after core_rst_n, failed", name,
          unknown_cycles[i], first_unknown[i]);
        failed++;
      end
    end
    $display("at the end: %s", end_values());
    $display("reset check: %0d outputs passed, %0d failed, %0d core cycles",
      CORE_CONTROLS + REG_CONTROLS - failed, failed, CHECK_CYCLES);
    if (failed != 0) begin
      $error("unknown control outputs after reset: %0d", failed);
    end
    $finish;
  end

endmodule
