// Miss table: one entry for each line being fetched, indexed as the AXI ID's
// low bits. The lookup allocates an entry in the cycle it finds the miss, and
// a later lookup of the same line hits its tag and merges. An entry sends one
// request and is freed once both fill beats are in the line memory.
// Each entry names the block that missed first. Later users of the line are
// younger blocks of the same stream and are read after it, so a block can be
// read as soon as no entry names it.
module mcf_cache_miss
  import mcf_pkg::*;
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Allocation by the lookup. An early entry gets its line's way later, when
  // the lookup places it.
  output logic free_valid,
  input  logic alloc_valid,
  input  logic alloc_early,
  input  logic place_valid,
  input  logic [LINE_ADDR_BITS-1:0] alloc_address,
  input  logic [LINE_BITS-1:0] alloc_line,
  input  logic [ENTRY_BITS-1:0] alloc_waiter,

  // Released blocks that are still being read
  input  logic [1:0] fence,
  input  logic [1:0] fence_clear,

  // Line requests
  output logic miss_valid,
  input  logic miss_ready,
  output logic [LINE_ADDR_BITS-1:0] miss_line,
  output logic [MISS_ENTRY_BITS-1:0] miss_entry,

  // Fill beats
  input  logic [MISS_ENTRY_BITS-1:0] arrival_entry,
  output logic [LINE_BITS-1:0] arrival_line,
  output logic [1:0] arrival_held,
  output logic arrival_placed,

  // Placement of the early entry, a cycle late, for the beats that wait for it
  output logic placing,
  output logic [MISS_ENTRY_BITS-1:0] placing_entry,
  output logic [LINE_BITS-1:0] placing_line,
  output logic [1:0] placing_held,
  input  logic written_valid,
  input  logic [MISS_ENTRY_BITS-1:0] written_entry,
  input  logic written_last,

  // Blocks that wait for a fill they started
  input  logic [ENTRY_BITS-1:0] query_waiter,
  output logic query_waiting,
  output logic empty
);

  logic [MISS_ENTRIES-1:0] valid;
  logic [MISS_ENTRIES-1:0] pending;
  logic [MISS_ENTRIES-1:0] first_written;
  logic [MISS_ENTRIES-1:0] second_written;
  logic [MISS_ENTRIES-1:0] placed;
  logic [MISS_ENTRY_BITS-1:0] early_entry;
  logic [LINE_BITS-1:0] line [MISS_ENTRIES];
  logic [ENTRY_BITS-1:0] waiter [MISS_ENTRIES];
  logic [LINE_ADDR_BITS-1:0] request_address [MISS_ENTRIES];

  logic [MISS_ENTRIES-1:0] allocating;
  logic [MISS_ENTRIES-1:0] releasing;
  logic [MISS_ENTRIES-1:0] issuing;
  logic issue;
  logic [MISS_ENTRY_BITS-1:0] issue_index;
  logic output_free;
  logic direct;

  // Entries waiting to send their request, oldest first
  logic [MISS_ENTRY_BITS-1:0] request_order [MISS_ENTRIES];
  logic [MISS_ENTRY_BITS-1:0] request_head;
  logic [MISS_ENTRY_BITS-1:0] request_tail;
  logic [MISS_ENTRY_BITS:0] request_count;

  // An entry allocated while a released block is still being read may have
  // taken one of that block's lines, so its beats wait for the block's last read
  logic [1:0] held [MISS_ENTRIES];

  // The entry is the lowest free one. Its line, waiter and request address are
  // written whether or not the lookup allocates, which keeps the compare off
  // their enables.
  logic [MISS_ENTRY_BITS:0] free_count;
  logic [MISS_ENTRY_BITS-1:0] alloc_index;
  logic any_free;
  logic request_room;

  assign free_valid = free_count != '0;
  assign any_free = !(&valid);
  assign request_room = request_count != (MISS_ENTRY_BITS+1)'(MISS_ENTRIES);

  always_comb begin
    alloc_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        alloc_index = MISS_ENTRY_BITS'(entry);
      end
    end
    allocating = '0;
    if (alloc_valid) begin
      allocating[alloc_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (MISS_ENTRY_BITS+1)'(MISS_ENTRIES);
    end else begin
      free_count <= free_count - (MISS_ENTRY_BITS+1)'(alloc_valid) + (MISS_ENTRY_BITS+1)'(|releasing);
    end
  end

  // Both beats written
  always_comb begin
    releasing = '0;
    if (written_valid) begin
      if (written_last ? first_written[written_entry] : second_written[written_entry]) begin
        releasing[written_entry] = 1'b1;
      end
    end
  end

  // Request to send next. An allocation that finds no request waiting goes
  // to the request register in the same cycle.
  always_comb begin
    output_free = !miss_valid || miss_ready;
    issue = request_count != '0 && output_free;
    direct = alloc_valid && request_count == '0 && output_free;
    issue_index = request_order[request_head];
    issuing = '0;
    if (issue) begin
      issuing[issue_index] = 1'b1;
    end
    if (direct) begin
      issuing[alloc_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      request_head <= request_head + MISS_ENTRY_BITS'(issue);
      request_tail <= request_tail + MISS_ENTRY_BITS'(alloc_valid && !direct);
      request_count <= request_count + (MISS_ENTRY_BITS+1)'(alloc_valid && !direct) - (MISS_ENTRY_BITS+1)'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (request_room) begin
      request_order[request_tail] <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (!rst_n) begin
        held[entry] <= 2'b00;
        placed[entry] <= 1'b0;
      end else if (allocating[entry]) begin
        held[entry] <= fence & ~fence_clear;
        placed[entry] <= !alloc_early;
      end else if (place_valid && early_entry == MISS_ENTRY_BITS'(entry)) begin
        held[entry] <= fence & ~fence_clear;
        placed[entry] <= 1'b1;
      end else begin
        held[entry] <= held[entry] & ~fence_clear;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_early) begin
      early_entry <= alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placing <= 1'b0;
    end else begin
      placing <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    placing_entry <= early_entry;
    placing_line <= alloc_line;
    placing_held <= fence & ~fence_clear;
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      first_written <= '0;
      second_written <= '0;
    end else begin
      valid <= (valid | allocating) & ~releasing;
      pending <= (pending | allocating) & ~issuing;
      if (written_valid) begin
        if (written_last) begin
          second_written[written_entry] <= 1'b1;
        end else begin
          first_written[written_entry] <= 1'b1;
        end
      end
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (allocating[entry]) begin
          first_written[entry] <= 1'b0;
          second_written[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_free) begin
      line[alloc_index] <= alloc_line;
      waiter[alloc_index] <= alloc_waiter;
    end
    if (place_valid) begin
      line[early_entry] <= alloc_line;
    end
  end

  // Line addresses of the waiting requests, in the same order, on gated clocks
  for (genvar slot = 0; slot < MISS_ENTRIES; slot++) begin : g_address
    logic address_clock;
    logic [LINE_ADDR_BITS-1:0] address_stored;

    mcf_clock_gate u_gate (
      .clk(clk),
      .enable(request_room && request_tail == MISS_ENTRY_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk(address_clock)
    );

    always_ff @(posedge address_clock) begin
      address_stored <= alloc_address;
    end

    assign request_address[slot] = address_stored;
  end

  // Request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_entry <= '0;
    end else if (output_free) begin
      miss_valid <= issue || direct;
      miss_entry <= (request_count != '0) ? issue_index : alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      miss_line <= (request_count != '0) ? request_address[request_head] : alloc_address;
    end
  end

  assign arrival_line = line[arrival_entry];
  assign arrival_held = held[arrival_entry] & ~fence_clear;
  assign arrival_placed = placed[arrival_entry];

  // An entry whose last beat is being written no longer holds its block back
  always_comb begin
    query_waiting = 1'b0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (valid[entry] && !releasing[entry] && waiter[entry] == query_waiter) begin
        query_waiting = 1'b1;
      end
    end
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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) alloc_valid |-> !(&valid))
    else $error("miss entry allocated with the table full");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) free_count == (MISS_ENTRY_BITS+1)'($countones(~valid)))
    else $error("free miss entries miscounted");

  // A beat is written once, for an entry whose request has left
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    written_valid |-> valid[written_entry] && !pending[written_entry]
      && !(written_last ? second_written[written_entry] : first_written[written_entry]))
    else $error("unexpected fill beat for miss entry %0d", written_entry);
`endif

endmodule
