// Fill buffer: beats from the AXI master wait here until both bank groups of
// their tile column are free of reads, then go into the line memory in one
// cycle. Reads always win. fill_ready stays high only while at least
// FILL_SKID slots are free, which covers the beats already on their way.
module mcf_cache_fill
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [MISS_ENTRY_BITS-1:0] fill_entry,
  input  logic fill_last,
  input  logic [FILL_BITS-1:0] fill_data,

  // Where the beat's line lives, from the miss table, and the released
  // blocks that may still read the line's previous contents
  output logic [MISS_ENTRY_BITS-1:0] arrival_entry,
  input  logic [LINE_BITS-1:0] arrival_line,
  input  logic [1:0] arrival_held,
  input  logic arrival_placed,
  input  logic [1:0] fence_clear,

  // Way of an early entry, whose beats wait here until it is known
  input  logic placing,
  input  logic [MISS_ENTRY_BITS-1:0] placing_entry,
  input  logic [LINE_BITS-1:0] placing_line,
  input  logic [1:0] placing_held,

  // Bank groups that the reads use in the next cycle, indexed {row parity, column parity}
  input  logic [GROUPS-1:0] next_busy,

  // Write into the two bank groups of one column parity
  output logic write_valid,
  output logic write_parity,
  output logic [GROUP_ADDR_BITS-1:0] write_address,
  output logic [FILL_BITS-1:0] write_data,

  // Beat written, to the miss table
  output logic written_valid,
  output logic [MISS_ENTRY_BITS-1:0] written_entry,
  output logic written_last,

  output logic empty
);

  logic [FILL_SLOTS-1:0] valid;
  logic [MISS_ENTRY_BITS-1:0] slot_entry [FILL_SLOTS];
  logic [FILL_SLOTS-1:0] slot_last;
  logic [FILL_SLOTS-1:0] slot_parity;
  logic [1:0] slot_held [FILL_SLOTS];
  logic [FILL_SLOTS-1:0] slot_placed;
  logic [GROUP_ADDR_BITS-1:0] slot_address [FILL_SLOTS];
  logic [FILL_BITS-1:0] slot_data [FILL_SLOTS];

  logic [FILL_SLOTS-1:0] arriving;
  logic [FILL_SLOTS-1:0] draining;

  assign arrival_entry = fill_entry;

  // Free slot for an arriving beat
  always_comb begin
    arriving = '0;
    for (int slot = FILL_SLOTS - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        arriving = '0;
        arriving[slot] = fill_valid;
      end
    end
  end

  // Slot to write in the next cycle, taken round-robin among the slots whose
  // groups the reads leave idle then. Choosing a cycle ahead keeps the wide
  // data select and the miss table off the path from the read sequencer.
  logic [FILL_SLOTS-1:0] eligible;
  logic [FILL_SLOTS-1:0] after_last;
  logic [FILL_SLOTS-1:0] preferred;
  logic [FILL_SLOTS-1:0] grant;
  logic next_valid;

  always_comb begin
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      eligible[slot] = valid[slot] && !draining[slot] && slot_placed[slot] && slot_held[slot] == 2'b00
                    && !next_busy[{1'b0, slot_parity[slot]}] && !next_busy[{1'b1, slot_parity[slot]}];
    end
    preferred = (|(eligible & after_last)) ? eligible & after_last : eligible;
    grant = preferred & ~(preferred - 1'b1);
    next_valid = |eligible;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= '0;
      write_valid <= 1'b0;
      after_last <= '0;
    end else begin
      draining <= grant;
      write_valid <= next_valid;
      if (next_valid) begin
        after_last <= ~(grant | (grant - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_parity <= |(slot_parity & grant);
    write_address <= '0;
    written_entry <= '0;
    written_last <= |(slot_last & grant);
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      if (grant[slot]) begin
        write_address <= slot_address[slot];
        written_entry <= slot_entry[slot];
      end
    end
  end

  always_comb begin
    write_data = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      write_data = write_data | (slot_data[slot] & {FILL_BITS{draining[slot]}});
    end
  end

  assign written_valid = write_valid;

  // Slot state
  logic [FILL_SLOT_BITS:0] count_next;

  always_comb begin
    count_next = '0;
    for (int slot = 0; slot < FILL_SLOTS; slot++) begin
      count_next = count_next + (FILL_SLOT_BITS+1)'((valid[slot] || arriving[slot]) && !draining[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      fill_ready <= 1'b0;
    end else begin
      valid <= (valid | arriving) & ~draining;
      fill_ready <= count_next <= (FILL_SLOT_BITS+1)'(FILL_SLOTS - FILL_SKID);
    end
  end

  for (genvar slot = 0; slot < FILL_SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [FILL_BITS-1:0] data_stored;

    logic placed_now;

    assign placed_now = placing && valid[slot] && !slot_placed[slot] && slot_entry[slot] == placing_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_held[slot] <= 2'b00;
        slot_placed[slot] <= 1'b0;
      end else if (arriving[slot]) begin
        slot_held[slot] <= arrival_held;
        slot_placed[slot] <= arrival_placed;
      end else if (placed_now) begin
        slot_held[slot] <= placing_held & ~fence_clear;
        slot_placed[slot] <= 1'b1;
      end else begin
        slot_held[slot] <= slot_held[slot] & ~fence_clear;
      end
    end

    always_ff @(posedge clk) begin
      if (arriving[slot]) begin
        slot_entry[slot] <= fill_entry;
        slot_last[slot] <= fill_last;
        slot_parity[slot] <= arrival_line[WAY_BITS];
        slot_address[slot] <= {arrival_line[LINE_BITS-1:WAY_BITS+1], arrival_line[WAY_BITS-1:0], fill_last};
      end else if (placed_now) begin
        slot_parity[slot] <= placing_line[WAY_BITS];
        slot_address[slot] <= {placing_line[LINE_BITS-1:WAY_BITS+1], placing_line[WAY_BITS-1:0], slot_last[slot]};
      end
    end

    mcf_clock_gate u_gate (
      .clk(clk),
      .enable(arriving[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_stored <= fill_data;
    end

    assign slot_data[slot] = data_stored;
  end

  assign empty = !(|valid);

`ifndef SYNTHESIS
  // The checks start with the first reset, because the state before it is
  // arbitrary
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) fill_valid |-> !(&valid))
    else $error("fill buffer overflow");
`endif

endmodule
