// Top-level testbench of the reference fetcher
`timescale 1ns/1ps

module mcf_tb;
  import mcf_bench_pkg::*;

  localparam int STREAMS = 16;
  localparam int PICTURES = 16;
  localparam int TAG_CLEAR_CYCLES = 64;
  localparam real REG_PERIOD = 10.0;
  localparam logic [9:0] SIZE_FIRST = 10'h100;
  localparam logic [9:0] STATUS = 10'h110;
  localparam logic [9:0] ERROR_INFO = 10'h111;
  localparam logic [31:0] SIZE_MASK = 32'h07FF_07FF;
  localparam int MAX_ERRORS = 40;
  localparam int STALL_LIMIT = 5000;
  localparam int WORKLOAD_ROUNDS = 10;
  localparam int WORKLOAD_TARGET = 3134;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0417;
  real watchdog_ns = 200000.0;

  // Clocks, resets and ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;

  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [AXI_ADDR_BITS-1:0] m_axi_araddr;
  logic [AXI_ID_BITS-1:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [AXI_DATA_BITS-1:0] m_axi_rdata;
  logic [AXI_ID_BITS-1:0] m_axi_rid;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  logic pred_valid;
  logic pred_ready = 1'b0;
  logic [PRED_DATA_BITS-1:0] pred_data;
  logic [1:0] pred_tag;
  logic pred_last;

  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic [REG_DATA_BITS-1:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mcf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rid(m_axi_rid),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .pred_tag(pred_tag),
    .pred_last(pred_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mcf_tb_axi_slave memory (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .araddr(m_axi_araddr),
    .arid(m_axi_arid),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rdata(m_axi_rdata),
    .rid(m_axi_rid),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  // Clocks: reg_clk starts at an offset that is no multiple of the core period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0417;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.377;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Errors and verdict
  int errors = 0;
  int notes = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit percent(int chance);
    return $urandom_range(99) < chance;
  endfunction

  bit finished = 1'b0;

  // $finish returns in Verilator, so the verdict is printed once and the
  // process that printed it then waits for the end of the time step
  task automatic finish_run();
    int total;
    if (finished)
      forever @(posedge core_clk);
    finished = 1'b1;
    total = errors + memory.protocol_errors;
    if (overflow_count != 0)
      note($sformatf("%0d predicted samples fell outside 16 bits and were compared modulo 2^16", overflow_count));
    $display("test %s: %0d blocks, %0d words checked, %0d AXI reads, %0d core cycles", test_name, blocks_done,
             words_done, memory.read_count, cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
    forever @(posedge core_clk);
  endtask

  always @(posedge core_clk)
    if (errors + memory.protocol_errors > MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // Functional mode: scan inputs toggle and must be ignored
  always @(posedge core_clk)
    scan_in <= SCAN_CHAINS'($urandom);

  // ------------------------------------------------------------------
  // Reset monitors

  int core_reset_cycles = 0;
  int cycles_since_release = 0;
  bit core_reset_done = 1'b0;
  realtime core_release_time = 0;
  realtime core_assert_time = -1.0;
  int reg_reset_cycles = 0;
  bit reg_reset_done = 1'b0;
  bit reg_reset_since_sample = 1'b0;
  realtime reg_release_time = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_cycles++;
      cycles_since_release = 0;
      if (core_reset_cycles >= 2) begin
        core_reset_done = 1'b1;
        if (cmd_ready !== 1'b0)
          fail($sformatf("cmd_ready is %b during core reset", cmd_ready));
        if (pred_valid !== 1'b0)
          fail($sformatf("pred_valid is %b during core reset", pred_valid));
      end
    end else begin
      core_reset_cycles = 0;
      cycles_since_release++;
      if (core_reset_done && cycles_since_release <= TAG_CLEAR_CYCLES && cmd_ready === 1'b1)
        fail($sformatf("cmd_ready high %0d cycles after the core reset, before the tags can be clear",
                       cycles_since_release));
    end
  end

  // Unknown outputs once a reset has acted. Verilator is two-state, so these
  // fire only in the four-state simulator.
  assert property (@(posedge core_clk) disable iff (!core_reset_done)
                   !$isunknown({cmd_ready, pred_valid, m_axi_arvalid, m_axi_rready}))
    else fail($sformatf("control output unknown: cmd_ready %b pred_valid %b arvalid %b rready %b", cmd_ready, pred_valid,
                        m_axi_arvalid, m_axi_rready));

  assert property (@(posedge core_clk) disable iff (!core_reset_done)
                   pred_valid |-> !$isunknown({pred_last, pred_tag, pred_data}))
    else fail($sformatf("prediction word unknown: last %b tag %b data %h", pred_last, pred_tag, pred_data));

  assert property (@(posedge core_clk) disable iff (!core_reset_done)
                   m_axi_arvalid |-> !$isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
    else fail($sformatf("read address unknown: addr %h id %b", m_axi_araddr, m_axi_arid));


  always @(negedge core_rst_n) begin
    core_assert_time = $realtime;
    core_reset_model();
  end

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(negedge reg_rst_n)
    reg_reset_since_sample = 1'b1;

  always @(posedge reg_rst_n)
    reg_release_time = $realtime;

  // ------------------------------------------------------------------
  // Register model

  logic [31:0] base_table [STREAMS * PICTURES];
  bit base_set [STREAMS * PICTURES];
  logic [31:0] size_table [STREAMS];

  // A BASE or SIZE write between its request and its acknowledge
  bit write_open = 1'b0;
  logic [9:0] write_address = '0;
  logic [31:0] write_value = '0;
  int write_serial = 0;
  bit window_new_seen [int];

  initial begin
    for (int slot = 0; slot < STREAMS * PICTURES; slot++) begin
      base_table[slot] = '0;
      base_set[slot] = 1'b0;
    end
    for (int stream = 0; stream < STREAMS; stream++)
      size_table[stream] = '0;
  end

  function automatic int slot_of(int stream, int picture);
    return stream * PICTURES + picture;
  endfunction

  function automatic void core_reset_model();
    cache_commands = '{0, 0, 0, 0};
    for (int stream = 0; stream < STREAMS; stream++)
      size_table[stream] = '0;
    memory.clear_error_counts();
    flush_expected();
  endfunction

  function automatic void apply_write(logic [9:0] address, logic [31:0] data);
    if (address < SIZE_FIRST) begin
      base_table[address] = data;
      base_set[address] = 1'b1;
    end else if (address < STATUS) begin
      size_table[address - SIZE_FIRST] = data & SIZE_MASK;
    end else if (address == STATUS && data[0]) begin
      memory.clear_error_counts();
    end
  endfunction

  function automatic void close_write(bit performed);
    if (write_open && performed)
      apply_write(write_address, write_value);
    write_open = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Picture buffers

  bit buffer_taken [BUFFERS];
  int buffer_cursor = 0;
  int busy_buffers [int];

  initial
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      buffer_taken[buffer] = 1'b0;
      generation[buffer] = 0;
    end

  // A base register value naming a buffer that no slot has used yet, with
  // random unused upper bits
  function automatic logic [31:0] fresh_buffer(bit extreme);
    int buffer;
    logic [16:0] upper;
    do begin
      buffer = (buffer_cursor * 693 + 21) & (BUFFERS - 1);
      buffer_cursor++;
    end while (buffer_taken[buffer]);
    buffer_taken[buffer] = 1'b1;
    generation[buffer] = ($urandom & 32'h7FFF_FFFF) | (extreme ? EXTREME_PATTERN : 0);
    upper = 17'($urandom);
    return {upper, buffer[BASE_BITS-1:0]};
  endfunction

  function automatic logic [31:0] claim_buffer(int buffer, bit extreme);
    buffer_taken[buffer] = 1'b1;
    generation[buffer] = ($urandom & 32'h7FFF_FFFF) | (extreme ? EXTREME_PATTERN : 0);
    return {17'($urandom), buffer[BASE_BITS-1:0]};
  endfunction

  // Caches that have been sent commands for each buffer
  logic [3:0] buffer_caches [int];

  function automatic int busy_count(int buffer);
    return busy_buffers.exists(buffer) ? busy_buffers[buffer] : 0;
  endfunction

  // ------------------------------------------------------------------
  // Command driver

  typedef struct packed {
    command_t command;
    logic [15:0] group;
  } queued_t;

  queued_t command_queue [$];
  queued_t offered = '0;
  bit offer_in_reset = 1'b0;
  int command_gap_percent = 0;
  int accepted_count = 0;
  int cache_commands [4] = '{0, 0, 0, 0};
  longint accept_log [$];
  longint last_progress_cycle = 0;
  int group_now = 0;

  // Longest span of cmd_ready low while a BASE write is open, counted in the
  // driver's own cycle numbers. With no other traffic it runs from the take
  // of the write to its acknowledge.
  longint low_since = -1;
  longint longest_low_first = 0;
  longint longest_low_last = -1;

  always @(posedge core_clk) begin
    bit taken;
    if (write_open && write_address < SIZE_FIRST && core_rst_n === 1'b1) begin
      if (cmd_ready === 1'b0) begin
        if (low_since < 0)
          low_since = cycle;
        if (cycle - low_since > longest_low_last - longest_low_first) begin
          longest_low_first = low_since;
          longest_low_last = cycle;
        end
      end else begin
        low_since = -1;
      end
    end
    taken = core_rst_n === 1'b1 && cmd_valid === 1'b1 && cmd_ready === 1'b1;
    if (taken)
      accept_command(offered);
    if (cmd_valid && !taken && (core_rst_n === 1'b1 || offer_in_reset)) begin
      // held until taken
    end else if (command_queue.size() > 0 && (core_rst_n === 1'b1 || offer_in_reset) && !percent(command_gap_percent)) begin
      offered = command_queue.pop_front();
      cmd_valid <= 1'b1;
      cmd_data <= offered.command;
    end else begin
      cmd_valid <= 1'b0;
    end
  end

  function automatic void send(command_t command);
    queued_t item;
    item.command = command;
    item.group = 16'(group_now);
    command_queue.push_back(item);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  expected_block expected [$];
  int blocks_done = 0;
  longint words_done = 0;
  longint samples_done = 0;
  longint group_first_accept [int];
  longint group_first_word [int];
  longint group_last_word [int];
  realtime group_last_time [int];
  int resolution_at [longint];
  int group_words [int];
  int structure_only_blocks = 0;

  // Consecutive 8x8 luma blocks whose first words are 16 cycles apart
  int pairs_8x8 = 0;
  int pairs_8x8_at_16 = 0;
  bit previous_8x8 = 1'b0;
  longint previous_first_cycle = 0;
  int previous_group = -1;

  function automatic void accept_command(queued_t item);
    expected_block block;
    command_t command;
    int slot;
    logic [9:0] size_address;
    logic [31:0] bases [$];
    logic [31:0] sizes [$];
    bit base_new [$];
    bit size_new [$];
    picture_t picture;

    command = item.command;
    block = new(command, int'(item.group));
    block.accept_cycle = cycle;
    slot = slot_of(command.stream, command.picture);
    size_address = SIZE_FIRST + 10'(command.stream);
    if (command.comp == 2'd3)
      fail("bench sent a command with component 3");
    if (!base_set[slot])
      fail($sformatf("bench sent a command for BASE entry %0d before writing it", slot));

    bases.push_back(base_table[slot]);
    base_new.push_back(1'b0);
    sizes.push_back(size_table[command.stream]);
    size_new.push_back(1'b0);
    if (write_open && write_address == 10'(slot)) begin
      bases.push_back(write_value);
      base_new.push_back(1'b1);
      block.window = write_serial;
    end
    if (write_open && write_address == size_address) begin
      sizes.push_back(write_value & SIZE_MASK);
      size_new.push_back(1'b1);
      block.window = write_serial;
    end
    foreach (bases[b])
      foreach (sizes[s]) begin
        picture.base = bases[b];
        picture.generation = generation[bases[b][BASE_BITS-1:0]];
        picture.width = 16'(sizes[s][10:0]);
        picture.height = 16'(sizes[s][26:16]);
        block.add_candidate(picture, base_new[b] | size_new[s]);
      end
    foreach (block.buffers[i]) begin
      busy_buffers[block.buffers[i]] = busy_count(block.buffers[i]) + 1;
      buffer_caches[block.buffers[i]] = (buffer_caches.exists(block.buffers[i]) ? buffer_caches[block.buffers[i]] : 4'b0) |
                                        4'(1 << command.stream[1:0]);
    end
    if (block.structure_only) begin
      structure_only_blocks++;
      note($sformatf("command taken while its SIZE was not valid, checked for word count, tag and last only: %s",
                     stimulus::describe(command)));
    end

    expected.push_back(block);
    accepted_count++;
    cache_commands[command.stream[1:0]]++;
    accept_log.push_back(cycle);
    last_progress_cycle = cycle;
    if (!group_first_accept.exists(block.group))
      group_first_accept[block.group] = cycle;
  endfunction

  function automatic void release_block(expected_block block);
    foreach (block.buffers[i])
      busy_buffers[block.buffers[i]] = busy_count(block.buffers[i]) - 1;
  endfunction

  function automatic void flush_expected();
    foreach (expected[i])
      release_block(expected[i]);
    expected.delete();
    previous_8x8 = 1'b0;
  endfunction

  function automatic void check_word();
    expected_block block;
    int index;
    int verdict;
    if (expected.size() == 0) begin
      fail($sformatf("prediction word %h (tag %0d) with no command outstanding", pred_data, pred_tag));
      return;
    end
    block = expected[0];
    index = block.next_word;
    if (index == 0) begin
      block.predict();
      block.first_cycle = cycle;
      note_block_start(block);
    end else if (cycle - block.first_cycle > block.word_deadline(index)) begin
      fail($sformatf("word %0d of %s left %0d cycles after the block's first word, later than the filter schedule allows (%0d)",
                     index, stimulus::describe(block.command), cycle - block.first_cycle, block.word_deadline(index)));
    end

    if (pred_tag !== block.command.tag)
      fail($sformatf("word %0d of %s: tag %0d", index, stimulus::describe(block.command), pred_tag));
    if (pred_last !== (index == block.words - 1))
      fail($sformatf("word %0d of %0d of %s: pred_last %b", index, block.words, stimulus::describe(block.command), pred_last));
    if ($isunknown(pred_data))
      fail($sformatf("word %0d of %s: data unknown %h", index, stimulus::describe(block.command), pred_data));
    else if (!block.structure_only && !block.failed && !block.match(index, pred_data)) begin
      block.failed = 1'b1;
      fail($sformatf("word %0d of %s (taken in cycle %0d): data %h, expected %h%s", index, stimulus::describe(block.command),
                     block.accept_cycle, pred_data, block.predicted[0][index],
                     block.candidates.size() > 1 ? " or another register reading" : ""));
    end

    block.next_word++;
    words_done++;
    samples_done += 4;
    last_progress_cycle = cycle;
    if (!group_first_word.exists(block.group)) begin
      group_first_word[block.group] = cycle;
      group_words[block.group] = 0;
    end
    group_last_word[block.group] = cycle;
    group_last_time[block.group] = $realtime;
    group_words[block.group]++;

    if (block.next_word == block.words) begin
      if (block.window != 0 && !block.failed && !block.structure_only) begin
        verdict = block.resolution();
        resolution_at[block.accept_cycle] = verdict;
        if (verdict == 1)
          window_new_seen[block.window] = 1'b1;
        if (verdict == 2 && window_new_seen.exists(block.window))
          fail($sformatf("%s used the register value from before a write that an earlier command already saw",
                         stimulus::describe(block.command)));
      end
      release_block(block);
      void'(expected.pop_front());
      blocks_done++;
    end
  endfunction

  always @(posedge core_clk)
    if (core_rst_n !== 1'b1) begin
      flush_expected();
    end else if (core_reset_done) begin
      if (expected.size() > 0 && expected[0].next_word > 0 && pred_ready !== 1'b1)
        expected[0].ready_low_cycles++;
      if (pred_valid === 1'b1 && pred_ready === 1'b1)
        check_word();
    end

  function automatic void note_block_start(expected_block block);
    bit is_8x8;
    is_8x8 = !is_chroma(block.command) && block.words == 16;
    if (is_8x8 && previous_8x8 && block.group == previous_group) begin
      pairs_8x8++;
      if (block.first_cycle - previous_first_cycle == 16)
        pairs_8x8_at_16++;
    end
    previous_8x8 = is_8x8;
    previous_first_cycle = block.first_cycle;
    previous_group = block.group;
  endfunction

  // ------------------------------------------------------------------
  // Prediction back-pressure

  int pred_ready_mode = 0;         // 0 high, 1 random, 2 random with long stalls, 3 held low
  int pred_ready_percent = 100;
  int pred_stall_percent = 0;
  int pred_stall_max = 1;
  int pred_block_stall = 0;        // cycles low after word pred_stall_word of an 8x8 block
  int pred_stall_word = 5;
  int stall_left = 0;

  always @(posedge core_clk) begin
    bit high;
    if (pred_block_stall > 0 && core_rst_n === 1'b1 && pred_valid === 1'b1 && pred_ready === 1'b1 &&
        expected.size() > 0 && expected[0].words == 16 && expected[0].next_word == pred_stall_word)
      stall_left = pred_block_stall;
    case (pred_ready_mode)
      0: high = 1'b1;
      1: high = percent(pred_ready_percent);
      2: begin
        if (stall_left == 0 && percent(pred_stall_percent))
          stall_left = 1 + $urandom_range(pred_stall_max - 1);
        high = stall_left == 0 && percent(pred_ready_percent);
      end
      default: high = 1'b0;
    endcase
    if (stall_left > 0) begin
      stall_left--;
      high = 1'b0;
    end
    pred_ready <= high;
  end

  // ------------------------------------------------------------------
  // Port protocol assertions

  property word_held;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_reset_done)
      pred_valid && !pred_ready |=> pred_valid && $stable(pred_data) && $stable(pred_tag) && $stable(pred_last);
  endproperty

  property address_held;
    @(posedge core_clk) disable iff (core_rst_n !== 1'b1 || !core_reset_done)
      m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arid) &&
                                          $stable(m_axi_arlen) && $stable(m_axi_arsize) && $stable(m_axi_arburst);
  endproperty

  assert property (word_held)
    else fail("prediction word changed or withdrawn before pred_ready");

  // Idle pred_data, from the first word after a core reset on
  logic [PRED_DATA_BITS-1:0] idle_data = '0;
  bit idle_before = 1'b0;
  bit word_since_reset = 1'b0;

  always @(posedge core_clk)
    if (core_rst_n !== 1'b1) begin
      word_since_reset = 1'b0;
      idle_before = 1'b0;
    end else if (core_reset_done) begin
      if (pred_valid === 1'b1) begin
        word_since_reset = 1'b1;
        idle_before = 1'b0;
      end else if (word_since_reset) begin
        if (idle_before && pred_data !== idle_data)
          fail($sformatf("pred_data changed from %h to %h while pred_valid was low", idle_data, pred_data));
        idle_data = pred_data;
        idle_before = 1'b1;
      end
    end

  assert property (address_held)
    else fail("read address changed or withdrawn before arready");

  // A read is for a buffer that a command of the ID's cache named, and never
  // for the fourth plane of a buffer
  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && core_reset_done && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      int buffer;
      int cache;
      buffer = int'(m_axi_araddr[AXI_ADDR_BITS-1 -: BASE_BITS]);
      cache = int'(m_axi_arid[AXI_ID_BITS-1 -: 2]);
      if (m_axi_araddr[AXI_ADDR_BITS-1-BASE_BITS -: 2] == 2'd3)
        fail($sformatf("read of %h in the fourth plane of a buffer", m_axi_araddr));
      if (!buffer_caches.exists(buffer) || !buffer_caches[buffer][cache])
        fail($sformatf("read of %h with ID %0d, for a buffer that no command of cache %0d named", m_axi_araddr,
                       m_axi_arid, cache));
    end

  // Register port: acknowledge only a raised request, and hold it and the read data until the request falls
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit access_is_read = 1'b0;
  logic [9:0] access_address = '0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_reset_cycles++;
      if (reg_reset_cycles >= 2) begin
        reg_reset_done = 1'b1;
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during register-port reset", reg_ack));
      end
    end else begin
      reg_reset_cycles = 0;
      if (reg_reset_done && !reg_reset_since_sample) begin
        if (reg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1)
          fail("reg_ack rose without a register request");
        if (reg_ack === 1'b0 && ack_before === 1'b1 && req_before === 1'b1)
          fail("reg_ack fell while reg_req was still high");
        if (reg_ack === 1'b1 && ack_before === 1'b1 && access_is_read && reg_rdata !== rdata_before)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_reset_since_sample = reg_rst_n !== 1'b1;
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  assert property (@(posedge reg_clk) disable iff (!reg_reset_done) !$isunknown(reg_ack))
    else fail("reg_ack unknown");

  // An access that meets a core reset is completed after the tag clear, so
  // its reg_ack stays low until cmd_ready has risen after the reset. A BASE
  // write holds cmd_ready low itself until it is done, so for it the end of
  // the tag clear is the bound.
  bit ack_held = 1'b0;
  realtime ack_rise_time = 0;
  realtime reg_edge_time = 0;
  int early_acks = 0;

  always @(negedge core_rst_n)
    if (reg_rst_n === 1'b1 && reg_req === 1'b1 && reg_ack === 1'b0)
      ack_held = 1'b1;

  always @(posedge reg_req)
    if (core_rst_n !== 1'b1 && reg_rst_n === 1'b1)
      ack_held = 1'b1;

  always @(negedge reg_rst_n)
    ack_held = 1'b0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  always @(posedge cmd_ready)
    if (core_rst_n === 1'b1 && !(access_address < SIZE_FIRST && !access_is_read))
      ack_held = 1'b0;

  always @(posedge reg_ack) begin
    string moment;
    string limit;
    ack_rise_time = $realtime;
    if (ack_held && (core_rst_n !== 1'b1 || !(access_address < SIZE_FIRST && !access_is_read) ||
                     $realtime < core_release_time + TAG_CLEAR_CYCLES * core_period)) begin
      early_acks++;
      if (core_rst_n !== 1'b1)
        moment = "during a core reset";
      else
        moment = $sformatf("%0.1f core cycles after a core reset", ($realtime - core_release_time) / core_period);
      limit = access_address < SIZE_FIRST && !access_is_read ? "the tag clear ended" : "cmd_ready rose";
      if (early_acks <= 3)
        fail($sformatf("reg_ack rose %s for an access to %h that met the reset, before %s", moment, access_address, limit));
    end
    ack_held = 1'b0;
  end

  // The base-address SRAM holds unknown values until software writes it
  assert property (@(posedge reg_clk) disable iff (!reg_reset_done)
                   reg_ack && access_is_read && !(access_address < SIZE_FIRST && !base_set[access_address])
                   |-> !$isunknown(reg_rdata))
    else fail($sformatf("reg_rdata unknown during the acknowledge of a read of %h: %h", access_address, reg_rdata));

  // cmd_ready samples while a BASE write is open, for the check that it stays
  // low from the take of the write to its acknowledge
  realtime ready_high_times [$];

  always @(posedge core_clk)
    if (write_open && write_address < SIZE_FIRST && cmd_ready === 1'b1 && core_rst_n === 1'b1)
      ready_high_times.push_back($realtime);

  // ------------------------------------------------------------------
  // Register requester

  realtime request_time = 0;
  realtime ack_time = 0;
  bit skip_ready_check = 1'b0;
  localparam int REG_WAIT_LIMIT = 600;

  // The requester runs as one process that takes operations from a queue, so
  // that its sequences are compiled once and not at every call
  localparam int REG_ACCESS = 0;
  localparam int REG_START = 1;
  localparam int REG_WAIT = 2;
  localparam int REG_END = 3;
  localparam int REG_CHECK = 4;

  typedef struct packed {
    logic [2:0] kind;
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    logic scramble;
  } reg_op_t;

  reg_op_t reg_ops [$];
  int reg_ops_issued = 0;
  int reg_ops_done = 0;
  logic [31:0] reg_result = '0;
  bit reg_acked = 1'b0;

  task automatic reg_wait_idle();
    int waited;
    waited = 0;
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_WAIT_LIMIT) begin
        fail($sformatf("reg_ack does not fall: reg_req %b, waiting since %0.3f ns", reg_req,
                       $realtime - waited * REG_PERIOD));
        finish_run();
      end
    end
  endtask

  function automatic void open_request(bit write, logic [9:0] address, logic [31:0] data);
    if (write_open && write)
      fail("bench started a register write with an earlier write unresolved");
    access_is_read = !write;
    access_address = address;
    request_time = $realtime;
    ready_high_times.delete();
    low_since = -1;
    longest_low_first = 0;
    longest_low_last = -1;
    skip_ready_check = (request_time - reg_release_time < 200.0) || (request_time - core_release_time < 200.0) ||
                       core_rst_n !== 1'b1;
    if (write && address < STATUS) begin
      write_open = 1'b1;
      write_address = address;
      write_value = data;
      write_serial++;
    end
  endfunction

  // cmd_ready must be low between the take of a BASE write and its
  // acknowledge. Neither moment is seen at the ports, so the check covers
  // the part of that span that a crossing delay cannot explain.
  function automatic void check_ready_low();
    realtime first;
    realtime last;
    first = request_time + REG_PERIOD + 12 * core_period;
    last = ack_time - 5 * REG_PERIOD;
    if (skip_ready_check || core_assert_time > request_time - 100.0 || last <= first)
      return;
    foreach (ready_high_times[i])
      if (ready_high_times[i] > first && ready_high_times[i] < last) begin
        fail($sformatf("cmd_ready high at %0.3f ns while the BASE write requested at %0.3f ns waited for its acknowledge at %0.3f ns",
                       ready_high_times[i], request_time, ack_time));
        return;
      end
  endfunction

  function automatic void take_ack();
    reg_acked = 1'b1;
    reg_result = reg_rdata;
    ack_time = $realtime;
    if (!access_is_read) begin
      if (write_open && write_address < SIZE_FIRST)
        check_ready_low();
      if (!write_open)
        apply_write(reg_addr, reg_wdata);
      close_write(1'b1);
    end
  endfunction

  // Compares a register read with the model
  function automatic void compare_register(logic [9:0] address, logic [31:0] data, bit acked);
    logic [31:0] wanted;
    int count;
    int id;
    if (!acked) begin
      fail($sformatf("read of %h not acknowledged", address));
      return;
    end
    if (address < SIZE_FIRST) begin
      if (base_set[address] && data !== base_table[address])
        fail($sformatf("BASE %0d reads %h, expected %h", address, data, base_table[address]));
      return;
    end
    if (address < STATUS) begin
      if (data !== size_table[address - SIZE_FIRST])
        fail($sformatf("SIZE %0d reads %h, expected %h", address - SIZE_FIRST, data, size_table[address - SIZE_FIRST]));
      return;
    end
    if (address == STATUS) begin
      wanted = {31'b0, memory.error_beats > 0};
      if (data !== wanted)
        fail($sformatf("STATUS reads %h, expected %h after %0d error beats", data, wanted, memory.error_beats));
      return;
    end
    if (address == ERROR_INFO) begin
      count = int'(data[15:0]);
      id = int'(data[21:16]);
      if (data[31:22] !== '0)
        fail($sformatf("ERROR_INFO reads %h: unused bits set", data));
      if (count != (memory.error_beats > 65535 ? 65535 : memory.error_beats))
        fail($sformatf("ERROR_INFO count %0d, expected %0d data beats with an error (%0d responses)", count,
                       memory.error_beats, memory.error_bursts));
      if (memory.error_beats == 0 && data !== '0)
        fail($sformatf("ERROR_INFO reads %h with no error response", data));
      if (memory.error_beats > 0 && id != memory.last_error_beat_id)
        fail($sformatf("ERROR_INFO ID %0d, expected %0d from the latest beat with an error", id,
                       memory.last_error_beat_id));
      return;
    end
    if (data !== '0)
      fail($sformatf("unmapped register %h reads %h", address, data));
  endfunction

  function automatic void raise_request(bit write, logic [9:0] address, logic [31:0] data);
    open_request(write, address, data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_acked = 1'b0;
    reg_result = '0;
  endfunction

  initial forever begin
    reg_op_t op;
    int waited;
    while (reg_ops.size() == 0)
      @(posedge reg_clk);
    op = reg_ops.pop_front();

    // Request
    if (op.kind == REG_ACCESS || op.kind == REG_START || op.kind == REG_CHECK) begin
      // The requester is reset with the port, so it never raises reg_req in a reset
      do begin
        reg_wait_idle();
        @(negedge reg_clk);
      end while (reg_rst_n !== 1'b1);
      raise_request(op.write, op.address, op.data);
    end

    // Acknowledge
    if (op.kind == REG_ACCESS || op.kind == REG_WAIT || op.kind == REG_CHECK) begin
      waited = 0;
      reg_acked = 1'b0;
      while (reg_rst_n === 1'b1 && reg_req === 1'b1 && !reg_acked) begin
        @(posedge reg_clk);
        if (reg_rst_n === 1'b1 && reg_req === 1'b1 && reg_ack === 1'b1)
          take_ack();
        else if (++waited > REG_WAIT_LIMIT) begin
          fail($sformatf("no reg_ack for the access to %h", reg_addr));
          finish_run();
        end
      end
    end

    // Release; the requester may change address and data once the acknowledge is seen
    if (op.kind == REG_CHECK)
      compare_register(op.address, reg_result, reg_acked);
    if (((op.kind == REG_ACCESS || op.kind == REG_CHECK) && reg_acked) || op.kind == REG_END) begin
      @(negedge reg_clk);
      if (reg_rst_n === 1'b1) begin
        reg_req = 1'b0;
        if (op.kind == REG_END ? op.scramble : percent(50)) begin
          reg_addr = 10'($urandom);
          reg_wdata = $urandom;
          reg_write = 1'($urandom);
        end
        waited = 0;
        while (reg_rst_n === 1'b1 && reg_ack !== 1'b0) begin
          @(posedge reg_clk);
          if (++waited > REG_WAIT_LIMIT) begin
            fail("reg_ack stays high after reg_req fell");
            finish_run();
          end
        end
      end
    end
    reg_ops_done++;
  end

  task automatic reg_do(int kind, bit write, logic [9:0] address, logic [31:0] data, bit scramble);
    reg_op_t op;
    int ticket;
    op.kind = 3'(kind);
    op.write = write;
    op.address = address;
    op.data = data;
    op.scramble = scramble;
    reg_ops.push_back(op);
    reg_ops_issued++;
    ticket = reg_ops_issued;
    while (reg_ops_done < ticket)
      @(posedge reg_clk);
  endtask

  task automatic reg_start(bit write, logic [9:0] address, logic [31:0] data);
    reg_do(REG_START, write, address, data, 1'b0);
  endtask

  task automatic reg_wait_ack(output logic [31:0] read_data, output bit acked);
    reg_do(REG_WAIT, 1'b0, '0, '0, 1'b0);
    read_data = reg_result;
    acked = reg_acked;
  endtask

  task automatic reg_end(bit scramble);
    reg_do(REG_END, 1'b0, '0, '0, scramble);
  endtask

  task automatic reg_access(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit acked);
    reg_do(REG_ACCESS, write, address, data, 1'b0);
    read_data = reg_result;
    acked = reg_acked;
  endtask

  task automatic reg_write_value(logic [9:0] address, logic [31:0] data);
    reg_do(REG_ACCESS, 1'b1, address, data, 1'b0);
    if (!reg_acked)
      fail($sformatf("write to %h not acknowledged", address));
  endtask


  task automatic check_register(logic [9:0] address);
    reg_do(REG_CHECK, 1'b0, address, '0, 1'b0);
  endtask

  // Settles a write that a reset cut short from the value read back, which
  // must be the new one unless the write may not have been taken
  function automatic void settle_write(logic [31:0] data, bit acked, bit must_be_new, string situation);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [9:0] address;
    address = write_address;
    if (address < SIZE_FIRST) begin
      old_value = base_table[address];
      new_value = write_value;
    end else begin
      old_value = size_table[address - SIZE_FIRST];
      new_value = write_value & SIZE_MASK;
    end
    write_open = 1'b0;
    if (!acked) begin
      fail($sformatf("read-back of %h not acknowledged", address));
    end else if (data === new_value) begin
      apply_write(address, write_value);
    end else if (!must_be_new && (address >= SIZE_FIRST || base_set[address]) && data === old_value) begin
      // the write was not taken
    end else begin
      fail($sformatf("register %h reads %h after %s of %h (before: %h)", address, data, situation, new_value,
                     old_value));
      apply_write(address, data);
    end
  endfunction

  task automatic resolve_write(bit must_be_new, string situation = "a reset during the write");
    if (!write_open)
      return;
    reg_do(REG_ACCESS, 1'b0, write_address, '0, 1'b0);
    settle_write(reg_result, reg_acked, must_be_new, situation);
  endtask

  task automatic pulse_core_reset(real length);
    core_rst_n = 1'b0;
    command_queue.delete();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(real length);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  function automatic real core_reset_min();
    return 4.0 * core_period;
  endfunction

  function automatic real reg_reset_min();
    return 2.0 * REG_PERIOD + 3.0 * core_period;
  endfunction

  // ------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(string what);
    longint since;
    since = cycle;
    while (command_queue.size() != 0 || cmd_valid === 1'b1 || expected.size() != 0) begin
      @(posedge core_clk);
      if (cycle - (last_progress_cycle > since ? last_progress_cycle : since) > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles, %0d commands waiting, %0d blocks outstanding%s", what,
                       STALL_LIMIT, command_queue.size() + (cmd_valid === 1'b1), expected.size(),
                       expected.size() > 0 ? $sformatf(", next %s with %0d of %0d words", stimulus::describe(expected[0].command),
                                                       expected[0].next_word, expected[0].words) : ""));
        finish_run();
      end
    end
  endtask

  task automatic wait_memory_idle();
    int waited;
    waited = 0;
    while (memory.outstanding != 0) begin
      @(posedge core_clk);
      if (++waited > STALL_LIMIT) begin
        fail("AXI reads outstanding with no command in flight");
        finish_run();
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b1;
    last_progress_cycle = cycle;
  endtask

  task automatic set_size(int stream, int width, int height);
    reg_write_value(SIZE_FIRST + 10'(stream), {5'($urandom), 11'(height), 5'($urandom), 11'(width)});
  endtask

  task automatic set_base(int stream, int picture, logic [31:0] value);
    reg_write_value(10'(slot_of(stream, picture)), value);
  endtask

  task automatic setup_stream(int stream, int width, int height, int pictures, bit extreme);
    set_size(stream, width, height);
    for (int picture = 0; picture < pictures; picture++)
      if (!base_set[slot_of(stream, picture)])
        set_base(stream, picture, fresh_buffer(extreme && picture % 2 == 1));
  endtask

  function automatic int picture_width(int stream);
    return int'(size_table[stream][10:0]);
  endfunction

  function automatic int picture_height(int stream);
    return int'(size_table[stream][26:16]);
  endfunction




  function automatic command_t random_command(int stream, int picture, int style);
    return stimulus::random_command(stream, picture, style, picture_width(stream), picture_height(stream));
  endfunction

  // Every word of the group left in consecutive cycles
  task automatic check_contiguous(int group, int words, string what);
    longint span;
    if (!group_first_word.exists(group) || group_words[group] != words) begin
      fail($sformatf("%s: %0d words seen, expected %0d", what, group_words.exists(group) ? group_words[group] : 0, words));
      return;
    end
    span = group_last_word[group] - group_first_word[group] + 1;
    $display("%s: %0d words in %0d cycles", what, words, span);
    if (span != words)
      fail($sformatf("%s: %0d words took %0d cycles with every line present and pred_ready high", what, words, span));
  endtask

  task automatic check_rate(int group, int words, int cycles_allowed, string what);
    longint span;
    if (!group_first_word.exists(group) || group_words[group] != words) begin
      fail($sformatf("%s: %0d words seen, expected %0d", what, group_words.exists(group) ? group_words[group] : 0, words));
      return;
    end
    span = group_last_word[group] - group_first_word[group] + 1;
    $display("%s: %0d words in %0d cycles", what, words, span);
    if (span > cycles_allowed)
      fail($sformatf("%s: %0d words took %0d cycles, more than %0d", what, words, span, cycles_allowed));
  endtask

  task automatic configure_memory(int latency_min, int latency_max, int arready_stall, int rvalid_gap, bit interleave,
                                  int error_percent);
    memory.latency_min = latency_min;
    memory.latency_max = latency_max;
    memory.arready_stall_percent = arready_stall;
    memory.rvalid_gap_percent = rvalid_gap;
    memory.interleave = interleave;
    memory.in_order = 1'b0;
    memory.error_percent = error_percent;
    memory.error_beats_mode = 0;
    memory.line_latency.delete();
  endtask

  task automatic send_random(int count, int first_stream, int streams, int pictures, int style);
    int stream;
    repeat (count) begin
      stream = first_stream + $urandom_range(streams - 1);
      send(random_command(stream, $urandom_range(pictures - 1), style < 0 ? $urandom_range(2) : style));
    end
  endtask

  // Reads back a sample of the registers
  task automatic check_registers(int count, bit with_status);
    if (with_status) begin
      check_register(STATUS);
      check_register(ERROR_INFO);
    end
    repeat (count) begin
      case ($urandom_range(2))
        0: check_register(10'($urandom_range(STREAMS * PICTURES - 1)));
        1: check_register(SIZE_FIRST + 10'($urandom_range(STREAMS - 1)));
        default: check_register(10'(stimulus::random_in(10'h112, 10'h3FF)));
      endcase
    end
  endtask

  // Sends the blocks once to bring their lines in, then again as a group of
  // hits. Two 8x8 blocks of another cache go first, so that the lookups are
  // ahead of the reads when the group starts, as in steady traffic.
  task automatic send_hits(command_t blocks [$], int group, string what, int lead_stream = -1);
    foreach (blocks[i])
      send(blocks[i]);
    if (lead_stream >= 0)
      for (int i = 0; i < 2; i++)
        send(stimulus::make_command(lead_stream, 0, 0, 1'b1, 1'b1, 8 + 8 * i, 8, 2, 3, i));
    wait_idle({what, " warm-up"});
    if (lead_stream >= 0)
      for (int i = 0; i < 2; i++)
        send(stimulus::make_command(lead_stream, 0, 0, 1'b1, 1'b1, 8 + 8 * i, 8, 2, 3, i));
    group_now = group;
    foreach (blocks[i]) begin
      blocks[i].tag = 2'(blocks[i].tag + 1);
      send(blocks[i]);
    end
    wait_idle(what);
    group_now = 0;
  endtask

  function automatic int words_of(command_t blocks [$]);
    int total;
    total = 0;
    foreach (blocks[i])
      total += block_words(blocks[i]);
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Workload

  task automatic test_workload();
    int mb_x [STREAMS];
    int mb_y [STREAMS];
    int vector [STREAMS][2][2];
    int tag;
    int blocks;
    int samples;
    longint span;
    longint figure;
    configure_memory(128, 128, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    stimulus::steady_state = seed;
    start_up();
    for (int stream = 0; stream < STREAMS; stream++) begin
      setup_stream(stream, 1920, 1088, 2, 1'b0);
      mb_x[stream] = stimulus::steady_in(0, 119);
      mb_y[stream] = stimulus::steady_in(0, 67);
      for (int picture = 0; picture < 2; picture++)
        for (int axis = 0; axis < 2; axis++)
          vector[stream][picture][axis] = stimulus::steady_in(-64, 64);
    end
    wait_cycles(10);

    // Sixteen streams, one bi-predicted macroblock of each in turn
    group_now = 1;
    pairs_8x8 = 0;
    pairs_8x8_at_16 = 0;
    tag = 0;
    blocks = 0;
    samples = 0;
    for (int round = 0; round < WORKLOAD_ROUNDS; round++)
      for (int stream = 0; stream < STREAMS; stream++) begin
        for (int picture = 0; picture < 2; picture++) begin
          for (int axis = 0; axis < 2; axis++)
            vector[stream][picture][axis] = clip(-256, 256, vector[stream][picture][axis] + stimulus::steady_in(-6, 6));
          for (int part = 0; part < 4; part++) begin
            send(stimulus::make_command(stream, picture, 0, 1'b1, 1'b1, mb_x[stream] * 16 + 8 * (part % 2),
                                        mb_y[stream] * 16 + 8 * (part / 2), vector[stream][picture][0],
                                        vector[stream][picture][1], tag));
            tag = (tag + 1) % 4;
            blocks++;
            samples += 64;
          end
          for (int comp = 1; comp <= 2; comp++)
            for (int part = 0; part < 4; part++) begin
              send(stimulus::make_command(stream, picture, comp, 1'b0, 1'b0, mb_x[stream] * 8 + 4 * (part % 2),
                                          mb_y[stream] * 8 + 4 * (part / 2), vector[stream][picture][0],
                                          vector[stream][picture][1], tag));
              tag = (tag + 1) % 4;
              blocks++;
              samples += 16;
            end
        end
        mb_x[stream]++;
        if (mb_x[stream] == 120) begin
          mb_x[stream] = 0;
          mb_y[stream] = (mb_y[stream] + 1) % 68;
        end
      end
    wait_idle("workload");
    group_now = 0;

    span = group_last_word[1] - group_first_accept[1] + 1;
    $display("workload: %0d blocks, %0d samples in %0d cycles, %0d AXI reads, %0d cycles with rready low", blocks,
             group_words[1] * 4, span, memory.read_count, memory.rready_low_cycles);
    $display("workload: %0d of %0d 8x8 luma blocks that followed another left 16 cycles after it", pairs_8x8_at_16,
             pairs_8x8);
    figure = longint'(group_words[1]) * 4 * 1000 / span;
    if (group_words[1] * 4 != samples)
      fail($sformatf("workload: %0d samples returned, %0d sent", group_words[1] * 4, samples));
    if (pairs_8x8_at_16 == 0)
      fail("workload: no 8x8 luma block followed the previous one at 16 cycles");
    if (figure < WORKLOAD_TARGET)
      fail($sformatf("workload: %0d samples per 1,000 cycles, below the target of %0d", figure, WORKLOAD_TARGET));
    $display("FIGURE samples_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", span);
  endtask

  // ------------------------------------------------------------------
  // Directed cases of the design reviews

  task automatic test_directed();
    command_t blocks [$];
    command_t pair [$];
    line_t lines [$];
    line_t union_lines [$];
    picture_t picture;
    longint low_before;
    longint beats_before;
    longint started;
    int tag;
    configure_memory(40, 80, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    start_up();
    for (int stream = 0; stream < 6; stream++)
      setup_stream(stream, 1920, 1088, 2, 1'b0);
    setup_stream(6, 1920, 1088, 3, 1'b0);

    // R1: back-to-back 8x8 luma hits, one word a cycle
    blocks.delete();
    for (int i = 0; i < 8; i++)
      blocks.push_back(stimulus::make_command(0, 0, 0, 1'b1, 1'b1, 8 + 8 * (i % 4), 8 + 8 * (i / 4),
                                              stimulus::random_in(0, 3), stimulus::random_in(0, 3), i));
    send_hits(blocks, 11, "eight 8x8 luma hits");
    check_contiguous(11, words_of(blocks), "eight 8x8 luma hits");

    // R2: blocks alternating between caches, luma 8x8 on one and chroma on the next
    blocks.delete();
    for (int i = 0; i < 16; i++)
      case ((i + i / 4) % 4)
        0: blocks.push_back(stimulus::make_command(i % 4, 1, 0, 1'b1, 1'b1, 40 + 4 * (i / 4), 40, 2, 1, i));
        1: blocks.push_back(stimulus::make_command(i % 4, 1, 1, 1'b0, 1'b0, 20 + 2 * (i / 4), 20, 3, 5, i));
        2: blocks.push_back(stimulus::make_command(i % 4, 1, 0, 1'b0, 1'b1, 44, 36 + 2 * (i / 4), 1, 3, i));
        default: blocks.push_back(stimulus::make_command(i % 4, 1, 2, 1'b0, 1'b0, 21, 19 + (i / 4), 7, 2, i));
      endcase
    send_hits(blocks, 12, "blocks alternating between caches");
    check_contiguous(12, words_of(blocks), "blocks alternating between caches");

    // S1: caches 0 and 1 finish hit blocks back to back while cache 0 takes
    // the fills of later misses of stream 4, one beat a cycle
    blocks.delete();
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2)
        blocks.push_back(stimulus::make_command(0, 1, 0, 1'b1, 1'b1, 100 + 8 * (i % 4), 60, 2, 3, i));
      else
        blocks.push_back(stimulus::make_command(0, 1, 1, 1'b0, 1'b0, 9 + 12 * (i % 3), 5 + 8 * (i % 2),
                                                stimulus::random_in(0, 7), stimulus::random_in(0, 7), i));
      blocks.push_back(stimulus::make_command(1, 1, 2, 1'b0, 1'b0, 9 + 12 * (i % 3), 5 + 8 * (i / 12),
                                              stimulus::random_in(0, 7), stimulus::random_in(0, 7), i + 1));
    end
    for (int i = 0; i < 2; i++)
      send(stimulus::make_command(2, 0, 0, 1'b1, 1'b1, 200 + 8 * i, 200, 2, 3, i));
    foreach (blocks[i])
      send(blocks[i]);
    wait_idle("fill-buffer warm-up");
    configure_memory(24, 24, 0, 0, 1'b0, 0);
    low_before = memory.rready_low_cycles;
    beats_before = memory.beats_taken;
    // Two blocks of cache 2 ahead of the group let the lookups of caches 0
    // and 1 get ahead of their reads, as they are in steady traffic
    for (int i = 0; i < 2; i++)
      send(stimulus::make_command(2, 0, 0, 1'b1, 1'b1, 200 + 8 * i, 200, 2, 3, i));
    group_now = 14;
    foreach (blocks[i])
      send(blocks[i]);
    group_now = 0;
    for (int i = 0; i < 8; i++)
      send(stimulus::make_command(4, 0, 0, 1'b1, 1'b1, 600 + 72 * i, 400 + 24 * (i % 2), 2, 3, i));
    while (!group_last_word.exists(14) || group_words[14] < words_of(blocks))
      @(posedge core_clk);
    $display("fill buffer: %0d beats taken and %0d cycles with rready low during the hits",
             memory.beats_taken - beats_before, memory.rready_low_cycles - low_before);
    if (memory.rready_low_cycles == low_before)
      note("the fill buffer never filled during the back-to-back hits");
    wait_idle("misses behind the hits");
    check_contiguous(14, words_of(blocks), "back-to-back hits of two caches during fills");
    configure_memory(40, 80, 0, 0, 1'b0, 0);

    // R5: a window at tile offsets (10, 2) that covers 3x5 tiles
    picture.base = base_table[slot_of(4, 1)];
    picture.generation = generation[base_table[slot_of(4, 1)][BASE_BITS-1:0]];
    picture.width = 16'd1920;
    picture.height = 16'd1088;
    blocks.delete();
    blocks.push_back(stimulus::make_command(4, 1, 0, 1'b1, 1'b1, 73, 33, 2, 2, 3));
    stimulus::needed_lines(blocks[0], picture, lines);
    if (lines.size() != 15)
      fail($sformatf("bench: window at tile offsets (10, 2) covers %0d lines", lines.size()));
    send(blocks[0]);
    send(stimulus::make_command(4, 1, 0, 1'b1, 1'b1, 73 + 8, 33, 2, 2, 0));
    wait_idle("3x5 tile window");
    foreach (lines[i])
      if (memory.reads_of(lines[i]) == 0)
        fail($sformatf("line %h of the 3x5 tile window was never read", lines[i]));

    // R8: stream 0's bi-predicted macroblock at luma (320, 160) with both vectors (1/4, 1/4)
    tag = 0;
    started = cycle;
    for (int picture_index = 0; picture_index < 2; picture_index++) begin
      for (int part = 0; part < 4; part++) begin
        send(stimulus::make_command(0, picture_index, 0, 1'b1, 1'b1, 320 + 8 * (part % 2), 160 + 8 * (part / 2), 1, 1, tag));
        tag = (tag + 1) % 4;
      end
      for (int comp = 1; comp <= 2; comp++)
        for (int part = 0; part < 4; part++) begin
          send(stimulus::make_command(0, picture_index, comp, 1'b0, 1'b0, 160 + 4 * (part % 2), 80 + 4 * (part / 2), 1, 1, tag));
          tag = (tag + 1) % 4;
        end
    end
    wait_idle("bi-predicted macroblock");
    $display("macroblock at (320, 160) with vectors (1/4, 1/4): %0d cycles from cold", cycle - started);

    // Two fetches in consecutive cycles that need the same missing lines,
    // then a fetch of a line whose fill is pending
    for (int variant = 0; variant < 2; variant++) begin
      picture.base = base_table[slot_of(6, 1 + variant)];
      picture.generation = generation[picture.base[BASE_BITS-1:0]];
      pair.delete();
      pair.push_back(stimulus::make_command(6, 1 + variant, 0, 1'b0, 1'b0, 100, 100, 1, 1, 1));
      pair.push_back(stimulus::make_command(6, 1 + variant, 0, 1'b0, 1'b0, 104, 100, 1, 1, 2));
      union_lines.delete();
      foreach (pair[i]) begin
        stimulus::needed_lines(pair[i], picture, lines);
        foreach (lines[j]) begin
          bit known;
          known = 1'b0;
          foreach (union_lines[k])
            known |= union_lines[k] == lines[j];
          if (!known)
            union_lines.push_back(lines[j]);
        end
      end
      accept_log.delete();
      send(pair[0]);
      if (variant == 1) begin
        stimulus::needed_lines(pair[0], picture, lines);
        while (memory.reads_of(lines[lines.size() - 1]) == 0 || memory.reads_of(lines[0]) == 0)
          @(posedge core_clk);
        wait_cycles(20);
      end
      send(pair[1]);
      wait_idle("fetches of one missing line");
      if (variant == 0 && accept_log.size() == 2 && accept_log[1] != accept_log[0] + 1)
        fail($sformatf("the two fetches were taken in cycles %0d and %0d, not consecutive", accept_log[0], accept_log[1]));
      foreach (union_lines[i])
        if (memory.reads_of(union_lines[i]) != 1)
          fail($sformatf("line %h needed by two close fetches was read %0d times", union_lines[i],
                         memory.reads_of(union_lines[i])));
    end

    // A fast slave while one stream evicts lines that released blocks are
    // still reading: a fill must not overwrite a line before its last read
    configure_memory(1, 4, 0, 0, 1'b1, 0);
    for (int i = 0; i < 60; i++)
      send(stimulus::make_command(5, $urandom_range(1), i % 5 == 4 ? 1 + $urandom_range(1) : 0, 1'b1, 1'b1,
                                  stimulus::random_in(0, 24) * 8, stimulus::random_in(0, 12) * 16 + 4 * (i % 2),
                                  stimulus::random_in(-9, 9), stimulus::random_in(-9, 9), i));
    wait_idle("evictions with a fast slave");
    configure_memory(40, 80, 0, 0, 1'b0, 0);
  endtask

  // Every block size and fractional phase
  task automatic test_phases();
    for (int shape = 0; shape < 4; shape++)
      for (int x_frac = 0; x_frac < 4; x_frac++)
        for (int y_frac = 0; y_frac < 4; y_frac++)
          send(stimulus::make_command($urandom_range(3), $urandom_range(1), 0, shape[0], shape[1],
                                      stimulus::random_in(0, 1900), stimulus::random_in(0, 1070),
                                      4 * stimulus::random_in(-30, 30) + x_frac, 4 * stimulus::random_in(-30, 30) + y_frac,
                                      $urandom_range(3)));
    for (int comp = 1; comp <= 2; comp++)
      for (int x_frac = 0; x_frac < 8; x_frac++)
        for (int y_frac = 0; y_frac < 8; y_frac++)
          send(stimulus::make_command($urandom_range(3), $urandom_range(1), comp, 1'b0, 1'b0, stimulus::random_in(0, 950),
                                      stimulus::random_in(0, 530), 8 * stimulus::random_in(-20, 20) + x_frac,
                                      8 * stimulus::random_in(-20, 20) + y_frac, $urandom_range(3)));
    wait_idle("every size and phase");
  endtask

  // ------------------------------------------------------------------
  // Lock, eviction and fill cases of the protocol models

  // A Cb block whose 7x7 window starts at the corner of tile (tile_x,
  // tile_y), so that it reads that tile and the one below it. With picture
  // 0 or 2, tiles at tile_x 1, 5, 9 and so on of tile row 8 share one set,
  // and those of row 9 another.
  function automatic command_t chroma_at(int stream, int picture, int tile_x, int tile_y, int tag);
    return stimulus::make_command(stream, picture, 1, 1'b0, 1'b0, 12 * tile_x + 1, 4 * tile_y + 1, 3, 5, tag);
  endfunction

  // An 8x8 luma block whose window starts in column 0 or 1 of tile tile_x,
  // so that its first strip reads only that tile column and its second
  // strip reads column tile_x + 1 as well
  function automatic command_t luma_split_at(int stream, int picture, int tile_x, int tile_y, int column, int tag);
    return stimulus::make_command(stream, picture, 0, 1'b1, 1'b1, 12 * tile_x + column + 3, 4 * tile_y + 3, 1, 2, tag);
  endfunction

  function automatic line_t chroma_line(int stream, int picture, int tile_x, int tile_y);
    return make_line(base_table[slot_of(stream, picture)][BASE_BITS-1:0], 1, tile_y, tile_x);
  endfunction

  // Two 8x8 blocks of stream 1 fill the egress reservation while pred_ready
  // is low, so no later block is granted and every later lock stays
  task automatic hold_grants();
    pred_ready_mode = 3;
    for (int i = 0; i < 2; i++)
      send(stimulus::make_command(1, 0, 0, 1'b1, 1'b1, 640 + 8 * i, 640, 2, 3, i));
  endtask

  task automatic release_grants(int after);
    while (command_queue.size() != 0 || cmd_valid === 1'b1)
      @(posedge core_clk);
    wait_cycles(after);
    pred_ready_mode = 0;
  endtask

  task automatic send_after(command_t command, int gap);
    while (command_queue.size() != 0 || cmd_valid === 1'b1)
      @(posedge core_clk);
    wait_cycles(gap);
    send(command);
  endtask

  task automatic test_sets();
    command_t partners [$];
    int row_tiles [4] = '{1, 5, 9, 13};
    int other_tiles [4] = '{33, 37, 41, 45};
    int column;
    int waited;
    int missing;
    line_t line;
    line_t lines [$];
    for (int stream = 7; stream < 16; stream++)
      setup_stream(stream, 1920, 1088, 1, 1'b0);
    for (int stream = 0; stream < 8; stream++) begin
      if (stream < 4)
        set_base(stream, 2, fresh_buffer(1'b0));
      set_base(stream, 3, fresh_buffer(1'b0));
    end
    for (int picture = 1; picture < 16; picture *= 2)
      set_base(13, picture, fresh_buffer(1'b0));

    // Lines of one set that differ from a first line in one tag field each:
    // a bit of either tile coordinate above the set index, a picture bit, the
    // component, and tile_x[1] together with tile_y[2], picture[0] or
    // comp[1]. Each is fetched right after the first line, so that a compare
    // that missed the bit would hit the first line instead.
    partners.delete();
    for (int bit_index = 2; bit_index < 8; bit_index++)
      partners.push_back(stimulus::make_command(13, 0, 0, 1'b0, 1'b0, 12 * (16 ^ (1 << bit_index)) + 3, 35, 1, 2, 1));
    for (int bit_index = 3; bit_index < 9; bit_index++)
      partners.push_back(stimulus::make_command(13, 0, 0, 1'b0, 1'b0, 195, 4 * (8 ^ (1 << bit_index)) + 3, 1, 2, 1));
    partners.push_back(stimulus::make_command(13, 0, 0, 1'b0, 1'b0, 12 * 18 + 3, 4 * 12 + 3, 1, 2, 1));
    partners.push_back(stimulus::make_command(13, 1, 0, 1'b0, 1'b0, 12 * 18 + 3, 35, 1, 2, 1));
    for (int picture = 2; picture < 16; picture *= 2)
      partners.push_back(stimulus::make_command(13, picture, 0, 1'b0, 1'b0, 195, 35, 1, 2, 1));
    partners.push_back(chroma_at(13, 0, 16, 8, 1));
    partners.push_back(stimulus::make_command(13, 0, 2, 1'b0, 1'b0, 12 * 18 + 1, 33, 3, 5, 1));
    configure_memory(1, 4, 0, 0, 1'b1, 0);
    foreach (partners[i]) begin
      send(stimulus::make_command(13, 0, 0, 1'b0, 1'b0, 195, 35, 1, 2, 0));
      send(partners[i]);
    end
    wait_idle("lines that differ in one tag field");
    configure_memory(40, 80, 0, 0, 1'b0, 0);

    // One stream at a time, a run of hits on each of the four lines of one
    // set with the grants flowing. Each block has three tiles and the first
    // is on the line. The run has more users than a count may hold, so hits
    // wait for the grants' releases, and adds and releases of the line meet
    // in one cycle. Each line is then hit once more, which stalls if the
    // meetings left its count wrong. Streams 0 and 4 put these lines in two
    // sets of cache 0.
    for (int stream = 0; stream < 8; stream += 4) begin
      for (int line = 0; line < 4; line++)
        send(chroma_at(stream, 0, 2 + 4 * line, 3, line));
      wait_idle("four lines of one set for runs of hits");
      for (int line = 0; line < 4; line++) begin
        for (int i = 0; i < 18; i++)
          send(stimulus::make_command(stream, 0, 1, 1'b0, 1'b0, 12 * (2 + 4 * line) + 1 + i % 5, 15, 1 + i % 7, 1 + i % 5,
                                      i));
        wait_idle("hits on one line while the grants release it");
      end
      for (int line = 0; line < 4; line++)
        send(chroma_at(stream, 0, 2 + 4 * line, 3, line));
      wait_idle("a hit on each line after its runs");
    end

    // In each cache, one line that queued blocks keep needing while grants
    // release it and misses in its set evict the other ways. Lookups add
    // users of the line in the cycles in which grants take them off.
    for (int round = 0; round < 2; round++) begin
      configure_memory(round == 0 ? 1 : 20, round == 0 ? 4 : 40, 0, 0, 1'b1, 0);
      for (int i = 0; i < 15; i++)
        for (int stream = 4; stream < 8; stream++) begin
          send(chroma_at(stream, 0, 5, 30 + 20 * round, 3 * i));
          send(chroma_at(stream, 0, 9 + 4 * i, 30 + 20 * round, 3 * i + 1));
          send(chroma_at(stream, 0, 5, 30 + 20 * round, 3 * i + 2));
        end
      wait_idle("a line kept locked while its set is evicted");
    end
    configure_memory(40, 80, 0, 0, 1'b0, 0);

    // Every way of every set is used and granted twice, by windows whose
    // tiles fall on the other release port the second time, and afterwards
    // each set of two streams at a time takes four new lines while the
    // grants are held. One set of each of the two streams gets a fifth line,
    // whose miss is deferred and read at once. A way whose lock was not
    // released would leave a second miss in its cache without a way, and
    // that read would not go out.
    configure_memory(8, 16, 0, 0, 1'b1, 0);
    for (int stream = 0; stream < 16; stream++)
      for (int i = 0; i < 8; i++)
        send(stimulus::make_command(stream, 0, 0, 1'b1, 1'b1, 1203 + 24 * (i % 2), 803 + 16 * (i / 2), 1, 2, i));
    wait_idle("every way of every set");
    for (int stream = 0; stream < 16; stream++)
      for (int i = 0; i < 15; i++)
        send(stimulus::make_command(stream, 0, 0, 1'b1, 1'b1, 1191 + 24 * (i % 3), 799 + 16 * (i / 3), 1, 2, i));
    wait_idle("every way of every set on the other release port");
    for (int pair = 0; pair < 8; pair++) begin
      hold_grants();
      lines.delete();
      for (int stream = 2 * pair; stream < 2 * pair + 2; stream++) begin
        for (int i = 0; i < 8; i++)
          send(stimulus::make_command(stream, 0, 0, 1'b1, 1'b1, 1203 + 24 * (i % 2), 883 + 16 * (i / 2), 1, 2, i));
        send(stimulus::make_command(stream, 0, 0, 1'b0, 1'b0, 1203, 940, 1, 2, 0));
        for (int tile_y = 220; tile_y < 237; tile_y++)
          for (int tile_x = 100; tile_x < (tile_y < 236 ? 104 : 101); tile_x++)
            lines.push_back(make_line(base_table[slot_of(stream, 0)][BASE_BITS-1:0], 0, tile_y, tile_x));
      end
      waited = 0;
      missing = lines.size();
      while (missing > 0 && waited < 1500) begin
        wait_cycles(20);
        waited += 20;
        missing = 0;
        foreach (lines[i])
          missing += memory.reads_of(lines[i]) == 0;
      end
      if (missing > 0)
        fail($sformatf("%0d of %0d lines not read %0d cycles after their blocks were queued with every way of their sets unlocked",
                       missing, lines.size(), waited));
      pred_ready_mode = 0;
      wait_idle("four new lines in every set");
    end
    configure_memory(40, 80, 0, 0, 1'b0, 0);


    // A block evicts a line of a set whose four ways were all granted, and
    // the next block starts on a line of that set. Each of streams 12 to 15
    // takes another of the four lines, and both lookup orders of a window
    // are covered: the first pair ends and starts going down the tile rows,
    // the second going up.
    for (int order = 0; order < 2; order++) begin
      hold_grants();
      for (int stream = 12; stream < 16; stream++)
        for (int i = 0; i < 4; i++)
          send(chroma_at(stream, 0, order == 0 ? row_tiles[i] : other_tiles[i], 8, i));
      release_grants(120);
      wait_idle("four lines of a set granted");
      for (int stream = 12; stream < 16; stream++) begin
        send(chroma_at(stream, 0, order == 0 ? 17 : 49, order == 0 ? 7 : 8, 0));
        send(chroma_at(stream, 0, order == 0 ? row_tiles[stream - 12] : other_tiles[stream - 12], order == 0 ? 8 : 7, 1));
      end
      wait_idle("a block on the line that the block before it evicted");
    end

    // Three ways of a set locked by held blocks, then back to back a miss
    // into the last unlocked way and a miss of another line of the set, in
    // streams 4 to 7. The pairs meet in row 9 going down and in row 8 going
    // up.
    for (int order = 0; order < 2; order++) begin
      column = order == 0 ? 1 : 0;
      hold_grants();
      for (int stream = 4; stream < 8; stream++) begin
        for (int i = 1; i < 4; i++)
          send(chroma_at(stream, 0, 4 * i + column, 8, i));
        send(chroma_at(stream, 0, 16 + column, 8, 0));
        send(chroma_at(stream, 0, 20 + column, order == 0 ? 9 : 7, 1));
      end
      release_grants(150);
      wait_idle("two misses into the last unlocked way of a set");
    end

    // A hit on an unlocked line, the window's other tile, then a miss in the
    // hit's set, with the grants held until the miss has filled. Each of
    // streams 8 to 11 hits another of the four lines.
    hold_grants();
    for (int stream = 8; stream < 12; stream++)
      for (int i = 0; i < 4; i++)
        send(chroma_at(stream, 0, row_tiles[i], 8, i));
    release_grants(120);
    wait_idle("four unlocked lines of a set");
    hold_grants();
    for (int stream = 8; stream < 12; stream++) begin
      send(chroma_at(stream, 0, row_tiles[stream - 8], 8, 2));
      send(chroma_at(stream, 0, 17, 8, 3));
    end
    release_grants(200);
    wait_idle("a miss two lookups after a hit in its set");

    // A fast slave while a younger block misses into the way that a grant
    // has just released, in streams 0 to 3. The granted 8x8 block reads that
    // way only in its second strip, so a fill written during its first strip
    // would be read back. Each stream sends an 8x8 hit of another cache,
    // which puts the grant 16 cycles after it, then the granted block, the
    // three held ones and, at a growing distance, the younger block. Its
    // miss is looked up before, during and after the release: before it the
    // set is full and the miss is deferred, after it the miss takes the
    // released way in the cycles before the granted block's first read. The
    // granted window starts at column offset 0 in even trials and 1 in odd
    // ones. In the last four the grants are held, so the deferred miss's
    // beats are already buffered when the grant frees the way, and the
    // granted block fetches its line again in the trial. In the others the
    // granted block and the held ones fetch their lines on their own first,
    // and a block of another stream of the cache with five misses whose
    // fills take 40 cycles follows the granted one. The younger miss then
    // finds the first five miss entries taken and uses one in the middle of
    // the table.
    configure_memory(1, 2, 0, 0, 1'b1, 0);
    hold_grants();
    for (int stream = 0; stream < 4; stream++) begin
      send(stimulus::make_command(12 + (stream + 1) % 4, 0, 0, 1'b1, 1'b1, 603, 603, 1, 2, 0));
      send(luma_split_at(stream, 0, 0, 8, 1, 0));
      for (int i = 1; i < 4; i++)
        send(chroma_at(stream, 0, row_tiles[i], 8, i));
    end
    release_grants(60);
    wait_idle("lines of a granted block and three held ones");
    for (int trial = 0; trial < 20; trial++) begin
      if (trial >= 16)
        hold_grants();
      if (trial < 16) begin
        for (int stream = 0; stream < 4; stream++) begin
          send(luma_split_at(stream, 0, 0, 8, trial % 2, 0));
          for (int i = 1; i < 4; i++)
            send(chroma_at(stream, 0, row_tiles[i], 8, i));
        end
        wait_idle("lines of the granted block");
      end
      for (int stream = 0; stream < 4; stream++) begin
        send(stimulus::make_command(12 + (stream + 1) % 4, 0, 0, 1'b1, 1'b1, 603, 603, 1, 2, 0));
        send(luma_split_at(stream, 0, 0, 8, trial % 2, 0));
        if (trial < 16) begin
          for (int row = 0; row < 5; row++)
            memory.line_latency[chroma_line(8 + stream, 0, 40 + trial, 5 * trial + row)] = 40;
          send(chroma_at(8 + stream, 0, 40 + trial, 5 * trial, 0));
          send(stimulus::make_command(8 + stream, 0, 1, 1'b0, 1'b0, 12 * (40 + trial) + 1, 4 * (5 * trial + 2) + 3, 3, 5, 0));
        end
        for (int i = 1; i < 4; i++)
          send(chroma_at(stream, 0, row_tiles[i], 8, i));
        send_after(chroma_at(stream, 0, 17 + 4 * (trial % 15), trial < 15 ? 8 : 16, 0), trial < 16 ? trial : 0);
      end
      if (trial >= 16) begin
        release_grants(60);
        for (int stream = 0; stream < 4; stream++)
          if (memory.reads_of(chroma_line(stream, 0, 17 + 4 * (trial % 15), 16)) +
              memory.reads_of(chroma_line(stream, 0, 17 + 4 * (trial % 15), 17)) == 0)
            fail("a miss in a set locked by held blocks was neither deferred with its read sent nor given a way");
      end
      wait_idle("a younger miss into a just-released way");
    end

    // A deferred miss whose beats return at once, while the blocks that hold
    // its set and one of another stream of its cache still wait for their
    // fills
    for (int round = 0; round < 2; round++) begin
      configure_memory(250, 300, 0, 0, 1'b1, 0);
      for (int stream = 0; stream < 4; stream++)
        for (int row = 8; row < 10; row++)
          memory.line_latency[chroma_line(stream, 2, 17 + 4 * round, row)] = 2 + 18 * round;
      for (int stream = 0; stream < 4; stream++) begin
        send(chroma_at(8 + stream, 0, 3 + 4 * round, 20, 0));
        for (int i = 0; i < 4; i++)
          send(chroma_at(stream, 2, row_tiles[i] + 32 * round, 8, i));
        send(chroma_at(stream, 2, 17 + 4 * round, 8, 0));
      end
      wait_cycles(120);
      for (int stream = 0; stream < 4; stream++)
        if (memory.reads_of(chroma_line(stream, 2, 17 + 4 * round, 8)) +
            memory.reads_of(chroma_line(stream, 2, 17 + 4 * round, 9)) == 0)
          fail("a miss in a set whose ways wait for their fills was not deferred with its read sent");
      wait_idle("early beats of a deferred miss");
    end

    // Twenty blocks of one stream that all need the same two lines, queued
    // while the fill is pending, in streams 0 to 3, and then while the
    // grants are held, in streams 4 to 7 one at a time
    configure_memory(40, 80, 0, 0, 1'b0, 0);
    for (int stream = 0; stream < 4; stream++)
      for (int row = 8; row < 10; row++)
        memory.line_latency[chroma_line(stream, 3, 5, row)] = 300;
    for (int i = 0; i < 20; i++)
      for (int stream = 0; stream < 4; stream++)
        send(stimulus::make_command(stream, 3, 1, 1'b0, 1'b0, 61 + i % 5, 33 + (i / 5) % 2, 1 + i % 7, 1 + i % 5, i));
    wait_idle("twenty blocks on a pending line");
    for (int stream = 0; stream < 4; stream++)
      for (int row = 8; row < 10; row++)
        if (memory.reads_of(chroma_line(stream, 3, 5, row)) != 1)
          fail($sformatf("line %h that twenty blocks need was read %0d times", chroma_line(stream, 3, 5, row),
                         memory.reads_of(chroma_line(stream, 3, 5, row))));
    configure_memory(40, 80, 0, 0, 1'b0, 0);
    for (int stream = 4; stream < 8; stream++) begin
      send(chroma_at(stream, 3, 5, 8, 0));
      wait_idle("a line for twenty held blocks");
      hold_grants();
      for (int i = 0; i < 20; i++)
        send(stimulus::make_command(stream, 3, 1, 1'b0, 1'b0, 61 + i % 5, 33 + (i / 5) % 2, 1 + i % 7, 1 + i % 5, i));
      release_grants(100);
      wait_idle("twenty blocks on one line behind held grants");
      send(chroma_at(stream, 3, 5, 8, 1));
      wait_idle("a block on the line after its twenty users have been granted");
    end

    // An 8x8 block with two tiles in one set, (0, 8) and (2, 12), finds it
    // locked by held blocks: the first tile is deferred and the second
    // waits. A younger block of the stream needs the second tile's line and
    // must not be looked up before it, so that line is not read while the
    // grants are held.
    hold_grants();
    for (int stream = 0; stream < 4; stream++) begin
      for (int i = 1; i < 5; i++)
        send(chroma_at(stream, 2, 4 * i, 16, i));
      send(stimulus::make_command(stream, 2, 0, 1'b1, 1'b1, 13, 37, 1, 2, 0));
      send(stimulus::make_command(stream, 2, 0, 1'b0, 1'b0, 27, 51, 1, 2, 1));
    end
    while (command_queue.size() != 0 || cmd_valid === 1'b1)
      @(posedge core_clk);
    wait_cycles(150);
    for (int stream = 0; stream < 4; stream++) begin
      line = make_line(base_table[slot_of(stream, 2)][BASE_BITS-1:0], 0, 8, 0);
      if (memory.reads_of(line) == 0)
        fail($sformatf("stream %0d: the first tile of a block in a set locked by held blocks was not deferred with its read sent",
                       stream));
      line = make_line(base_table[slot_of(stream, 2)][BASE_BITS-1:0], 0, 12, 2);
      if (memory.reads_of(line) != 0)
        fail($sformatf("stream %0d: line %h of a waiting tile was read while the tile still waited for a way", stream, line));
    end
    pred_ready_mode = 0;
    wait_idle("a younger block on the line of a waiting tile");
  endtask

  // ------------------------------------------------------------------
  // Block rates with every line present

  task automatic test_rates();
    command_t blocks [$];
    string names [5] = '{"4x4 luma", "8x4 luma", "4x8 luma", "8x8 luma", "4x4 chroma"};
    string name;
    int strips;
    int slices;
    int x;
    int y;
    configure_memory(40, 80, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    start_up();
    setup_stream(2, 1920, 1088, 1, 1'b0);
    setup_stream(3, 1920, 1088, 1, 1'b0);

    // A run of blocks of one shape takes strips * slices cycles a block, with
    // windows that start on a tile corner and then anywhere in a tile
    for (int aligned = 1; aligned >= 0; aligned--)
      for (int shape = 0; shape < 5; shape++) begin
        blocks.delete();
        for (int i = 0; i < 32; i++) begin
          if (shape < 4) begin
            x = aligned ? 3 + 12 * (i % 4) : 60 + 8 * (i % 4);
            y = aligned ? 3 + 16 * (i / 4 % 2) : 60 + 8 * (i / 4 % 2);
            blocks.push_back(stimulus::make_command(2, 0, 0, shape[0], shape[1], x, y, 3, 2, i));
          end else begin
            x = aligned ? 1 + 12 * (i % 4) : 30 + 4 * (i % 4);
            y = aligned ? 1 + 8 * (i / 4 % 2) : 30 + 4 * (i / 4 % 2);
            blocks.push_back(stimulus::make_command(2, 0, 1 + i % 2, 1'b0, 1'b0, x, y, 3, 5, i));
          end
        end
        strips = block_width(blocks[0]) / 4;
        slices = (block_height(blocks[0]) + (shape < 4 ? 7 : 3) + 1) / 2;
        name = {names[shape], aligned ? " hits on tile corners" : " hits"};
        send_hits(blocks, 20 + shape + 5 * aligned, name, 3);
        check_rate(20 + shape + 5 * aligned, words_of(blocks), blocks.size() * strips * slices, name);
      end

    // Luma blocks of 8x4 and 4x4 in turn, six cycles a strip, sent to an
    // idle fetcher with no lead
    blocks.delete();
    for (int i = 0; i < 8; i++)
      blocks.push_back(stimulus::make_command(2, 0, 0, i < 4, 1'b0, 60 + 4 * (i % 4), 60 + 4 * (i / 4), 3, 2, i));
    send_hits(blocks, 13, "8x4 and 4x4 luma hits");
    check_rate(13, 4 * 8 + 4 * 4, 4 * 12 + 4 * 6, "8x4 and 4x4 luma hits");

    // 4x4 chroma hits of one cache whose windows span two tile columns and
    // three tile rows take six cycles a block, one for each tile
    blocks.delete();
    for (int i = 0; i < 32; i++)
      blocks.push_back(stimulus::make_command(2, 0, 1, 1'b0, 1'b0, 12 * (4 + 4 * (i % 4)) + 7, 43, 3, 5, i));
    send_hits(blocks, 30, "4x4 chroma hits of six tiles");
    check_rate(30, 4 * 32, 6 * 32, "4x4 chroma hits of six tiles");
  endtask

  // ------------------------------------------------------------------
  // Picture edges

  task automatic test_edges();
    int widths [7] = '{16, 18, 2046, 1920, 16, 2046, 100};
    int heights [7] = '{16, 22, 2046, 1088, 2046, 16, 36};
    configure_memory(20, 60, 0, 0, 1'b1, 0);
    pred_ready_mode = 0;
    start_up();
    for (int i = 0; i < 7; i++)
      setup_stream(9 + i, widths[i], heights[i], 0, 1'b0);
    for (int i = 0; i < 7; i++) begin
      set_base(9 + i, 0, i == 0 ? claim_buffer(BUFFERS - 1, 1'b0) : fresh_buffer(1'b0));
      set_base(9 + i, 1, fresh_buffer(1'b1));
    end
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 7; i++)
        repeat (20)
          send(random_command(9 + i, $urandom_range(1), 1));

      // Corners exactly, with the largest vectors
      for (int i = 0; i < 7; i++)
        for (int corner = 0; corner < 4; corner++)
          send(stimulus::make_command(9 + i, round % 2, round / 2, corner[0], corner[1],
                                      corner[0] ? widths[i] / (round / 2 + 1) - 1 : 0,
                                      corner[1] ? heights[i] / (round / 2 + 1) - 1 : 0,
                                      corner[0] ? 8191 : -8192, corner[1] ? 8191 : -8192, corner));
      wait_idle("edges");
    end
  endtask

  // ------------------------------------------------------------------
  // Back-pressure

  task automatic test_backpressure();
    configure_memory(16, 200, 30, 30, 1'b0, 0);
    start_up();
    for (int stream = 0; stream < 6; stream++)
      setup_stream(stream, 320 + 64 * stream, 240 + 32 * stream, 2, stream % 3 == 0);

    // S3: pred_ready low for 20 to 40 cycles in the middle of 8x8 luma blocks
    pred_ready_mode = 0;
    for (int i = 0; i < 16; i++) begin
      pred_block_stall = 20 + $urandom_range(20);
      pred_stall_word = 1 + $urandom_range(13);
      send(stimulus::make_command(i % 6, i % 2, 0, 1'b1, 1'b1, 64 + 8 * i, 32, 2, 3, i));
      if (i % 4 == 3)
        wait_idle("stall inside 8x8 blocks");
    end
    pred_block_stall = 0;

    // pred_ready held low while commands keep coming, so the egress buffer fills
    pred_ready_mode = 3;
    send_random(40, 0, 6, 2, 2);
    wait_cycles(400);
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1)
      note("cmd_ready still high after 400 cycles with pred_ready low");
    pred_ready_mode = 0;
    wait_idle("pred_ready held low");

    // Random pred_ready with long low periods, random arready and rvalid gaps
    for (int phase = 0; phase < 4; phase++) begin
      pred_ready_mode = phase == 0 ? 1 : 2;
      pred_ready_percent = 40 + 15 * phase;
      pred_stall_percent = 3;
      pred_stall_max = 12 + 12 * phase;
      memory.interleave = phase[0];
      command_gap_percent = 20 * phase;
      send_random(60, 0, 6, 2, -1);
      wait_idle("back-pressure");
    end
    command_gap_percent = 0;
    pred_ready_mode = 0;
    queue_wrap();
    queue_streams();
  endtask

  // With pred_ready low, cache 0 queues 32 blocks, which fill its queue from
  // the oldest entry round to the entry below it. The last four are the
  // first blocks of one stream, so that stream's oldest descriptor lies
  // below the oldest entry of the queue. Each round puts that stream's
  // blocks at another place in the queue.
  task automatic queue_wrap();
    int oldest [4] = '{4, 12, 20, 28};
    int late [4] = '{1, 0, 3, 2};
    int filler;
    configure_memory(4, 12, 0, 0, 1'b1, 0);
    for (int stream = 8; stream < 16; stream += 4)
      setup_stream(stream, 320, 240, 1, 1'b0);
    for (int round = 0; round < 4; round++) begin
      filler = (oldest[round] - cache_commands[0]) & 31;
      repeat (filler)
        send(random_command(0, 0, 2));
      wait_idle("blocks that move the queue's oldest entry");
      pred_ready_mode = 3;
      for (int i = 0; i < 2; i++)
        send(stimulus::make_command(1, 0, 0, 1'b1, 1'b1, 64 + 8 * i, 64, 2, 3, i));
      for (int i = 0; i < 28; i++)
        send(chroma_at(4 * ((late[round] + 1 + i % 3) % 4), 0, i / 3, 2 * round, i));
      for (int i = 0; i < 4; i++)
        send(chroma_at(4 * late[round], 0, i, 2 * round, i));
      release_grants(60);
      wait_idle("a stream whose blocks lie below the queue's oldest entry");
    end
  endtask

  // Cache 0's queue is filled five times over, from an even entry, with the
  // blocks of two of its streams alternating entry by entry. Pass p puts the
  // cache's stream p + 1 (modulo 4) in the even entries and stream p in the
  // odd ones, so each stream in turn holds every odd entry just above a block
  // of another stream, and every even entry just below one, where the pass
  // before also left another stream's block. A stream whose search skips one
  // of its entries never looks that block up, and the reads stop there.
  task automatic queue_streams();
    int stream;
    repeat (cache_commands[0] % 2)
      send(stimulus::make_command(0, 0, 1, 1'b0, 1'b0, 0, 0, 0, 0, 0));
    for (int pass = 0; pass < 5; pass++)
      for (int index = 0; index < 32; index++) begin
        stream = 4 * ((pass + 1 - index % 2) % 4);
        send(stimulus::make_command(stream, 0, 1, 1'b0, 1'b0, 12 * pass, 4 * (index % 2), 0, 0, index));
      end
    wait_idle("two streams alternating entry by entry in cache 0's queue");
  endtask

  // ------------------------------------------------------------------
  // AXI ordering and errors

  task automatic test_axi_order();
    configure_memory(10, 600, 10, 10, 1'b1, 0);
    pred_ready_mode = 0;
    start_up();
    for (int stream = 0; stream < 8; stream++)
      setup_stream(stream, 704, 576, 2, 1'b0);

    // Fully out of order, interleaved by beat, no errors
    send_random(60, 0, 8, 2, -1);
    wait_idle("out of order");
    wait_memory_idle();
    check_register(STATUS);
    check_register(ERROR_INFO);

    // Error responses on the first beat, the second or both
    for (int mode = 0; mode < 4; mode++) begin
      memory.error_percent = 15;
      memory.error_beats_mode = mode;
      send_random(30, 0, 8, 2, -1);
      wait_idle("error responses");
      wait_memory_idle();
      memory.error_percent = 0;
      if (memory.error_beats == 0)
        note("no error response was drawn in this phase");
      check_register(STATUS);
      check_register(ERROR_INFO);

      // Writing 0 leaves the error, writing 1 clears it
      reg_write_value(STATUS, 32'hFFFF_FFFE);
      check_register(STATUS);
      reg_write_value(ERROR_INFO, $urandom);
      check_register(ERROR_INFO);
      reg_write_value(STATUS, mode == 0 ? 32'h0000_0001 : $urandom | 1);
      check_register(STATUS);
      check_register(ERROR_INFO);
    end

    // The four streams of each cache in turn, block by block, with late fills
    // out of order, so that every cache's queue holds descriptors of all its
    // streams
    for (int stream = 8; stream < 16; stream++)
      setup_stream(stream, 704, 576, 1, 1'b0);
    configure_memory(100, 300, 0, 0, 1'b1, 0);
    for (int round = 0; round < 10; round++)
      for (int stream = 0; stream < 16; stream++)
        send(random_command(stream, stream < 8 ? $urandom_range(1) : 0, 2));
    wait_idle("four streams of each cache in turn");
    wait_memory_idle();
    configure_memory(10, 600, 10, 10, 1'b1, 0);

    // In order with no gaps, as a contrast
    memory.in_order = 1'b1;
    memory.interleave = 1'b0;
    send_random(30, 0, 8, 2, -1);
    wait_idle("in order");
    check_register(STATUS);
  endtask

  // ------------------------------------------------------------------
  // Register map

  task automatic test_registers();
    logic [9:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    logic [9:0] unmapped [10] = '{10'h112, 10'h113, 10'h11F, 10'h120, 10'h1FF, 10'h200, 10'h2AB, 10'h310, 10'h311, 10'h3FF};
    int first_taken;
    int taken;
    int low;
    int waited;
    int comp;
    int x;
    int y;
    configure_memory(30, 120, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    start_up();

    // Reset values
    for (int stream = 0; stream < STREAMS; stream++)
      check_register(SIZE_FIRST + 10'(stream));
    check_register(STATUS);
    check_register(ERROR_INFO);

    // BASE: every bit reads back. The entries that the unmapped addresses
    // below would reach without their top bits are among those written.
    for (int i = 0; i < 20; i++) begin
      case (i)
        0: address = 10'h000;
        1: address = 10'h0FF;
        2: address = 10'h00F;
        3: address = 10'h0F0;
        default: address = i < 14 ? {2'b00, unmapped[i - 4][7:0]} : 10'($urandom_range(255));
      endcase
      reg_write_value(address, i < 4 ? (i[0] ? 32'hFFFF_FFFF : 32'h0000_0000) : $urandom);
      check_register(address);
    end

    // SIZE: named fields only
    for (int stream = 0; stream < STREAMS; stream++)
      reg_write_value(SIZE_FIRST + 10'(stream), stream == 0 ? 32'hFFFF_FFFF : $urandom);
    for (int stream = 0; stream < STREAMS; stream++)
      check_register(SIZE_FIRST + 10'(stream));

    // STATUS and ERROR_INFO with no error, and writes that must change nothing
    reg_write_value(STATUS, 32'hFFFF_FFFE);
    reg_write_value(ERROR_INFO, 32'hFFFF_FFFF);
    check_register(STATUS);
    check_register(ERROR_INFO);

    // Unmapped addresses, including aliases of the map with bit 9 or 8 set
    foreach (unmapped[i]) begin
      reg_write_value(unmapped[i], $urandom | 32'h0001_0001);
      check_register(unmapped[i]);
    end
    foreach (unmapped[i])
      if (unmapped[i][9:8] != 2'b00)
        check_register({2'b00, unmapped[i][7:0]});
    for (int stream = 0; stream < STREAMS; stream++)
      check_register(SIZE_FIRST + 10'(stream));
    check_register(STATUS);

    // SIZE changes between commands apply to the later ones
    for (int stream = 0; stream < 4; stream++)
      setup_stream(stream, 64, 32, 2, 1'b0);
    for (int round = 0; round < 3; round++) begin
      for (int stream = 0; stream < 4; stream++)
        set_size(stream, 16 + 2 * stimulus::random_in(0, 40), 16 + 2 * stimulus::random_in(0, 30));
      for (int stream = 0; stream < 4; stream++)
        check_register(SIZE_FIRST + 10'(stream));
      send_random(30, 0, 4, 2, 1);
      wait_idle("commands after SIZE writes");
    end

    // SIZE writes while commands of that stream are offered and in flight
    for (int round = 0; round < 4; round++) begin
      send_random(40, 0, 4, 2, 1);
      wait_cycles(stimulus::random_in(10, 60));
      set_size(round % 4, 16 + 2 * stimulus::random_in(0, 40), 16 + 2 * stimulus::random_in(0, 30));
      send_random(20, 0, 4, 2, 1);
      wait_idle("SIZE writes under traffic");
    end

    // A slow requester keeps reg_req high for a while after the acknowledge,
    // while commands run. reg_ack and reg_rdata hold until reg_req falls.
    for (int i = 0; i < 6; i++) begin
      send_random(10, 0, 4, 2, 1);
      value = i % 3 == 0 ? {5'd0, 11'(16 + 2 * stimulus::random_in(0, 30)), 5'd0, 11'(16 + 2 * stimulus::random_in(0, 40))}
                         : fresh_buffer(1'b0);
      case (i % 3)
        0: reg_start(1'b1, SIZE_FIRST + 10'd9, value);
        1: reg_start(1'b1, 10'(slot_of(9, 4)), value);
        default: reg_start(1'b0, i < 3 ? SIZE_FIRST + 10'd9 : 10'(slot_of(9, 4)), '0);
      endcase
      reg_wait_ack(data, acked);
      if (!acked)
        fail("register access of a slow requester not acknowledged");
      else if (i % 3 == 2 && data !== (i < 3 ? size_table[9] : base_table[slot_of(9, 4)]))
        fail($sformatf("read of a slow requester returned %h", data));
      repeat (stimulus::random_in(5, 40))
        @(posedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while a slow requester held reg_req high");
      reg_end(1'b1);
      wait_idle("commands beside a slow requester");
    end
    check_register(SIZE_FIRST + 10'd9);
    check_register(10'(slot_of(9, 4)));
    check_registers(6, 1'b1);

    // A SIZE write behind commands that were taken and wait for pred_ready.
    // They keep the 64x64 picture that was in force when they were taken.
    // The later ones lie near the lower right corner, where 32x32 differs.
    setup_stream(12, 64, 64, 1, 1'b0);
    pred_ready_mode = 3;
    first_taken = accepted_count;
    for (int i = 0; i < 70; i++) begin
      x = i < 35 ? stimulus::random_in(4, 12) : stimulus::random_in(50, 60);
      y = i < 35 ? stimulus::random_in(4, 12) : stimulus::random_in(50, 60);
      comp = i % 3;
      send(stimulus::make_command(12, 0, comp, 1'b1, 1'b1, comp == 0 ? x : x / 2, comp == 0 ? y : y / 2,
                                  stimulus::random_in(-9, 9), stimulus::random_in(-9, 9), i));
    end
    low = 0;
    waited = 0;
    while (low < 300 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      low = cmd_ready === 1'b0 ? low + 1 : 0;
    end
    taken = accepted_count - first_taken;
    $display("SIZE write behind %0d taken commands of stream 12, %0d of them near the lower right corner", taken, taken - 35);
    if (low < 300 || taken <= 35)
      fail($sformatf("bench: %0d commands taken and cmd_ready low for %0d cycles before the SIZE write", taken, low));
    reg_start(1'b1, SIZE_FIRST + 10'd12, {5'd0, 11'd32, 5'd0, 11'd32});
    reg_wait_ack(data, acked);
    if (acked && ack_rise_time > request_time + 5 * REG_PERIOD)
      fail($sformatf("SIZE write behind taken commands acknowledged %0.1f reg_clk cycles after its request",
                     (ack_rise_time - request_time) / REG_PERIOD));
    reg_end(1'b0);
    wait_cycles(200);
    pred_ready_mode = 0;
    wait_idle("commands taken before a SIZE write");
  endtask

  // ------------------------------------------------------------------
  // BASE writes

  task automatic test_base_write();
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    command_t blocks [$];
    command_t command;
    int buffer;
    int reads_before [$];
    int verdict;
    int offset;
    int burst;
    int next_cycle_cases;
    longint accepted;
    picture_t picture;
    line_t lines [$];
    configure_memory(150, 200, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    start_up();
    for (int stream = 0; stream < 8; stream++)
      setup_stream(stream, 1280, 720, 4, 1'b0);

    for (int round = 0; round < 2; round++) begin
      // A new picture for stream 5 slot 3 while its fetches are in flight
      for (int i = 0; i < 24; i++) begin
        if (i % 2 == 0)
          send(stimulus::make_command(5, 3, i % 6 == 4 ? 1 : 0, 1'b1, 1'b1, 200 + 8 * (i % 8) + 16 * round, 100 + 8 * (i / 8),
                                      stimulus::random_in(-8, 8), stimulus::random_in(-8, 8), i));
        else
          send(random_command(i % 8, $urandom_range(3), 2));
      end
      while (accepted_count == 0 || expected.size() < 6)
        @(posedge core_clk);
      value = fresh_buffer(round == 1);
      set_base(5, 3, value);
      for (int i = 0; i < 10; i++)
        send(stimulus::make_command(5, 3, 0, 1'b1, 1'b0, 200 + 8 * i, 100, 1, 2, i));
      wait_idle("BASE write under traffic");
      check_register(10'(slot_of(5, 3)));

      // S2: the same buffer reused for a new picture, with the unchanged value
      // written again once the new picture is in memory
      blocks.delete();
      for (int i = 0; i < 8; i++)
        blocks.push_back(stimulus::make_command(6, 2, i % 3, i[0], i[1], 300 + 4 * i, 200, stimulus::random_in(-6, 6),
                                                stimulus::random_in(-6, 6), i));
      foreach (blocks[i])
        send(blocks[i]);
      wait_idle("first picture in a buffer");
      buffer = int'(base_table[slot_of(6, 2)][BASE_BITS-1:0]);
      if (busy_count(buffer) != 0)
        fail("bench: buffer busy before its reuse");
      generation[buffer] = generation[buffer] + 1;
      send_random(20, 0, 5, 4, 2);
      picture.base = base_table[slot_of(6, 2)];
      picture.generation = generation[buffer];
      picture.width = 16'd1280;
      picture.height = 16'd720;
      stimulus::needed_lines(blocks[0], picture, lines);
      reads_before.delete();
      foreach (lines[i])
        reads_before.push_back(memory.reads_of(lines[i]));
      set_base(6, 2, base_table[slot_of(6, 2)]);
      foreach (blocks[i])
        send(blocks[i]);
      wait_idle("second picture in a reused buffer");
      wait_memory_idle();
      foreach (lines[i])
        if (memory.reads_of(lines[i]) == reads_before[i])
          fail($sformatf("line %h of the reused buffer was not read again after its BASE write", lines[i]));
    end

    // A fetch that misses, then at once a BASE write of its entry with the
    // same value. The fetch returns the picture, the write is acknowledged
    // after the fetch's last word, and the next fetch reads the lines again.
    for (int delay = 0; delay < 3; delay++) begin
      command = stimulus::make_command(7, 1, 0, 1'b1, 1'b1, 400 + 40 * delay, 300, 1, 2, delay);
      group_now = 30 + delay;
      send(command);
      group_now = 0;
      wait_cycles(12 * delay);
      reg_start(1'b1, 10'(slot_of(7, 1)), base_table[slot_of(7, 1)]);
      reg_wait_ack(data, acked);
      reg_end(1'b0);
      if (!acked)
        fail("BASE write after a fetch of its entry not acknowledged");
      else if (!group_last_time.exists(30 + delay) || ack_time < group_last_time[30 + delay])
        fail($sformatf("BASE write acknowledged at %0.3f ns, before the last word of the fetch taken just before it",
                       ack_time));
      wait_idle("fetch before a same-value BASE write");
      picture.base = base_table[slot_of(7, 1)];
      picture.generation = generation[picture.base[BASE_BITS-1:0]];
      picture.width = 16'd1280;
      picture.height = 16'd720;
      stimulus::needed_lines(command, picture, lines);
      reads_before.delete();
      foreach (lines[i])
        reads_before.push_back(memory.reads_of(lines[i]));
      send(command);
      wait_idle("fetch after a same-value BASE write");
      foreach (lines[i])
        if (memory.reads_of(lines[i]) == reads_before[i])
          fail($sformatf("line %h was not read again after a same-value BASE write", lines[i]));
    end

    // A two-line fetch that misses, offered in each core cycle around the
    // take of a BASE write of its entry to another buffer. A fetch taken
    // before cmd_ready falls for the write returns the old picture, and one
    // taken after it the new one. Note that reg_ack can rise some cycles
    // before cmd_ready does, and a fetch taken after the acknowledge is
    // checked against the new value alone.
    // The write is taken about ten core cycles after reg_req rises, and the
    // fetches start 4 to 15 cycles after it. The second half sends three
    // such fetches back to back, so that some are still on their way to the
    // caches when the write is taken.
    next_cycle_cases = 0;
    for (int trial = 0; trial < 24; trial++) begin
      offset = 4 + trial % 12;
      burst = 1 + 2 * (trial / 12);
      value = fresh_buffer(1'b0);
      accept_log.delete();
      fork
        reg_access(1'b1, 10'(slot_of(7, 2)), value, data, acked);
        begin
          while (reg_req !== 1'b1)
            @(posedge core_clk);
          wait_cycles(offset);
          for (int i = 0; i < burst; i++)
            send(chroma_at(7, 2, 1 + 2 * offset, 40 + 3 * i + 9 * (trial / 12), i));
        end
      join
      wait_idle("fetch against a BASE write of its entry");
      foreach (accept_log[i]) begin
        accepted = accept_log[i];
        verdict = resolution_at.exists(accepted) ? resolution_at[accepted] : 0;
        if (accepted < longest_low_first && verdict != 2)
          fail($sformatf("fetch taken in cycle %0d, before cmd_ready fell in cycle %0d for a BASE write of its entry, did not return the old picture",
                         accepted, longest_low_first));
        if (accepted > longest_low_last && resolution_at.exists(accepted) && verdict != 1)
          fail($sformatf("fetch taken in cycle %0d, after a BASE write of its entry (cmd_ready low in cycles %0d to %0d), did not return the new picture",
                         accepted, longest_low_first, longest_low_last));
        if (accepted == longest_low_first - 1)
          next_cycle_cases++;
      end
    end
    $display("fetches taken in the cycle before the BASE write of their entry: %0d", next_cycle_cases);
    if (next_cycle_cases == 0)
      fail("bench: no fetch was taken in the cycle before the BASE write of its entry");

    // A BASE write of another stream's slot while this stream streams
    for (int i = 0; i < 30; i++)
      send(random_command(1, $urandom_range(3), 2));
    wait_cycles(50);
    set_base(2, 0, base_table[slot_of(2, 0)]);
    set_base(2, 1, fresh_buffer(1'b0));
    send_random(20, 0, 4, 2, 2);
    wait_idle("BASE writes of another stream");

    // With pred_ready low, 73 blocks of streams 1 to 3 fill the egress
    // reservation and the order FIFO, so two fetches of stream 0 taken after
    // them wait in the command buffer while cache 0 has nothing to do. A
    // BASE write of their entry to another buffer follows. The fetches were
    // taken before the write and must return the old picture.
    configure_memory(4, 8, 0, 0, 1'b1, 0);
    pred_ready_mode = 3;
    for (int i = 0; i < 73; i++)
      send(chroma_at(1 + i % 3, 0, 2 * (i / 3), 60, i));
    for (int i = 0; i < 2; i++)
      send(chroma_at(0, 0, 5 + 2 * i, 30, i));
    for (int waited = 0; waited < 300 && (command_queue.size() != 0 || cmd_valid === 1'b1); waited++)
      @(posedge core_clk);
    wait_cycles(20);
    reg_start(1'b1, 10'(slot_of(0, 0)), fresh_buffer(1'b0));
    wait_cycles(300);
    pred_ready_mode = 0;
    reg_wait_ack(data, acked);
    reg_end(1'b0);
    if (!acked)
      fail("BASE write behind a waiting fetch of its entry not acknowledged");
    wait_idle("a fetch in the command buffer during a BASE write of its entry");
    check_registers(6, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Core reset

  bit cut_ids [int];
  bit reissued_ids [int];
  bit watch_ids = 1'b0;

  always @(posedge core_clk)
    if (watch_ids && core_rst_n === 1'b1 && m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
      reissued_ids[int'(m_axi_arid)] = 1'b1;

  task automatic test_core_reset();
    int reused;
    logic [31:0] data;
    logic [31:0] value;
    logic [9:0] address;
    logic [9:0] touched [$];
    bit acked;
    command_t command;
    configure_memory(60, 250, 0, 0, 1'b0, 5);
    pred_ready_mode = 0;
    start_up();
    for (int stream = 0; stream < 8; stream++)
      setup_stream(stream, 640 + 128 * stream, 360 + 64 * stream, 2, 1'b0);

    for (int moment = 0; moment < 3; moment++) begin
      send_random(60, 0, 8, 2, 2);
      case (moment)
        0: begin
          while (accepted_count == 0 || memory.read_count == 0)
            @(posedge core_clk);
          wait_cycles(stimulus::random_in(20, 60));
        end
        1: begin
          while (words_done < 40)
            @(posedge core_clk);
          wait_cycles(stimulus::random_in(0, 30));
        end
        default: begin
          while (pred_valid !== 1'b1)
            @(posedge core_clk);
          pred_ready_mode = 3;
          wait_cycles(10);
        end
      endcase
      words_done = 0;

      // A command offered during the reset is not taken, and is withdrawn before it ends
      command = random_command(moment, 0, 0);
      core_rst_n = 1'b0;
      command_queue.delete();
      offer_in_reset = 1'b1;
      send(command);
      wait_cycles(stimulus::random_in(4, 30));
      offer_in_reset = 1'b0;
      @(posedge core_clk);
      #(0.31 * core_period);
      core_rst_n = 1'b1;
      pred_ready_mode = 0;
      wait_cycles(stimulus::random_in(10, 100));

      // A register access started during the next reset completes after it,
      // and a command is offered from the first cycle after the reset
      core_rst_n = 1'b0;
      command_queue.delete();
      #(1.5 * core_period);
      case (moment)
        0: reg_start(1'b1, SIZE_FIRST, {5'd0, 11'd720, 5'd0, 11'd1280});
        1: reg_start(1'b0, 10'(slot_of(4, 1)), '0);
        default: reg_start(1'b0, SIZE_FIRST + 10'd5, '0);
      endcase
      wait_cycles(stimulus::random_in(2, 20));
      #(0.47 * core_period);
      core_rst_n = 1'b1;
      if (moment == 0)
        send(stimulus::make_command(0, 1, 0, 1'b1, 1'b1, 600, 300, 5, 7, 2));
      reg_wait_ack(data, acked);
      if (!acked)
        fail("register access during a core reset was not acknowledged");
      if (ack_rise_time < core_release_time + TAG_CLEAR_CYCLES * core_period)
        fail($sformatf("register access during a core reset acknowledged %0.3f ns after the reset ended",
                       ack_rise_time - core_release_time));
      if (moment == 1 && data !== base_table[slot_of(4, 1)])
        fail($sformatf("BASE read during a core reset returned %h, expected %h", data, base_table[slot_of(4, 1)]));
      if (moment == 2 && data !== '0)
        fail($sformatf("SIZE read during a core reset returned %h, expected 0", data));
      reg_end(1'b1);
      wait_idle("command in the first cycle after a core reset");

      // Cleared and kept registers
      check_register(STATUS);
      check_register(ERROR_INFO);
      for (int stream = 0; stream < 8; stream++)
        check_register(SIZE_FIRST + 10'(stream));
      for (int slot = 0; slot < 8; slot++)
        check_register(10'(slot_of(slot, slot % 2)));
      for (int stream = 0; stream < 8; stream++)
        set_size(stream, 640 + 128 * stream, 360 + 64 * stream);

      // A register access in the first reg_clk cycle after a reset in mid-traffic
      send_random(30, 0, 8, 2, 2);
      wait_cycles(stimulus::random_in(30, 120));
      pulse_core_reset(core_period * stimulus::random_in(4, 12) + 0.23);
      case (moment)
        0: begin
          reg_access(1'b0, 10'(slot_of(4, 1)), '0, data, acked);
          if (!acked || data !== base_table[slot_of(4, 1)])
            fail($sformatf("BASE read in the first cycle after a core reset returned %h, expected %h", data,
                           base_table[slot_of(4, 1)]));
        end
        1: begin
          set_size(1, 640 + 128, 360 + 64);
          check_register(SIZE_FIRST + 10'd1);
        end
        default: begin
          set_base(3, 1, fresh_buffer(1'b0));
          check_register(10'(slot_of(3, 1)));
        end
      endcase
      check_register(STATUS);
      for (int stream = 0; stream < 8; stream++)
        set_size(stream, 640 + 128 * stream, 360 + 64 * stream);
      send_random(20, 0, 8, 2, 2);
      wait_idle("traffic after a core reset");
    end

    // S4: a core reset while reg_ack is high. The requester then lowers
    // reg_req and moves address and data at once, and keeps moving them
    // while the reset and the tag clear go on; none of them may be written.
    for (int variant = 0; variant < 2; variant++) begin
      touched.delete();
      value = fresh_buffer(1'b0);
      send_random(30, 0, 8, 2, 2);
      reg_start(1'b1, 10'(slot_of(2, 5)), value);
      reg_wait_ack(data, acked);
      if (!acked)
        fail("BASE write not acknowledged");
      fork
        begin
          if (variant == 1)
            @(posedge reg_clk);
          pulse_core_reset(core_period * stimulus::random_in(4, 10) + 0.17);
        end
        begin
          if (variant == 1)
            repeat (2) @(posedge reg_clk);
          #(0.4 * REG_PERIOD);
          @(negedge reg_clk);
          reg_req = 1'b0;
          repeat (10) begin
            address = $urandom_range(1) ? 10'(slot_of($urandom_range(7), $urandom_range(1))) : SIZE_FIRST + 10'($urandom_range(7));
            touched.push_back(address);
            reg_addr = address;
            reg_wdata = address < SIZE_FIRST ? fresh_buffer(1'b0) : $urandom;
            reg_write = 1'b1;
            @(negedge reg_clk);
          end
        end
      join
      reg_wait_idle();
      check_register(10'(slot_of(2, 5)));
      foreach (touched[i])
        check_register(touched[i]);
      for (int stream = 0; stream < 8; stream++)
        set_size(stream, 640 + 128 * stream, 360 + 64 * stream);
      send_random(20, 0, 8, 2, 2);
      wait_idle("traffic after a reset during an acknowledge");
    end

    // A core reset while reg_ack is high, with reg_req held through the
    // reset and the tag clear. reg_ack stays high and reg_rdata stable until
    // reg_req falls, and no second acknowledge follows.
    for (int variant = 0; variant < 2; variant++) begin
      value = fresh_buffer(1'b0);
      if (variant == 0)
        reg_start(1'b1, 10'(slot_of(2, 6)), value);
      else
        reg_start(1'b0, SIZE_FIRST + 10'd3, '0);
      reg_wait_ack(data, acked);
      if (!acked)
        fail("register access before a core reset not acknowledged");
      if (variant == 1 && data !== size_table[3])
        fail($sformatf("SIZE 3 reads %h, expected %h", data, size_table[3]));
      wait_cycles(stimulus::random_in(0, 12));
      pulse_core_reset(core_period * stimulus::random_in(4, 10) + 0.37);
      wait_cycles(TAG_CLEAR_CYCLES + 80);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell during a core reset while reg_req was held high");
      reg_end(1'b1);
      check_register(10'(slot_of(2, 6)));
      check_register(SIZE_FIRST + 10'd3);
      for (int stream = 0; stream < 8; stream++)
        set_size(stream, 640 + 128 * stream, 360 + 64 * stream);
    end

    // A core reset with reads outstanding, then fetches whose misses reuse
    // the IDs of those reads. Each returns its own line.
    configure_memory(200, 300, 0, 0, 1'b1, 0);
    for (int stream = 0; stream < 4; stream++)
      for (int i = 0; i < 3; i++)
        send(stimulus::make_command(stream, 0, 0, 1'b1, 1'b1, 96 + 64 * i, 64 + 32 * stream, 1, 1, i));
    wait_cycles(80);
    cut_ids.delete();
    for (int id = 0; id < 64; id++)
      if (memory.busy[id])
        cut_ids[id] = 1'b1;
    pulse_core_reset(core_reset_min() + 0.3);
    for (int stream = 0; stream < 8; stream++)
      set_size(stream, 640 + 128 * stream, 360 + 64 * stream);
    reissued_ids.delete();
    watch_ids = 1'b1;
    for (int stream = 0; stream < 4; stream++)
      for (int i = 0; i < 3; i++)
        send(stimulus::make_command(stream, 0, 0, 1'b1, 1'b1, 120 + 64 * i, 200 + 32 * stream, 2, 3, i));
    wait_idle("fetches that reuse the IDs of reads cut by a core reset");
    watch_ids = 1'b0;
    reused = 0;
    foreach (cut_ids[id])
      if (reissued_ids.exists(id))
        reused++;
    $display("core reset with %0d reads outstanding: %0d of their IDs reused by later misses", cut_ids.size(), reused);
    if (cut_ids.size() == 0 || reused == 0)
      fail($sformatf("bench: %0d reads outstanding at the core reset, %0d of their IDs reused", cut_ids.size(), reused));

    // Register accesses that meet a core reset
    configure_memory(60, 250, 0, 0, 1'b0, 0);
    set_size(6, 640 + 128 * 6, 360 + 64 * 6);
    size_access_meets_core_reset(1'b1, 2, 47, 1);
    size_access_meets_core_reset(1'b0, 2, 47, 3);
    access_after_held_ack(58, 81);
  endtask

  // Failures of a sweep: the first few are reported in full, the rest counted
  int sweep_wrong = 0;

  function automatic void sweep_fail(string message);
    sweep_wrong++;
    if (sweep_wrong <= 3)
      fail(message);
  endfunction

  function automatic void sweep_end(int trials, string what);
    if (sweep_wrong > 0)
      fail($sformatf("%s: %0d of %0d trials wrong", what, sweep_wrong, trials));
    sweep_wrong = 0;
  endfunction

  // A reset edge within 50 ps of a reg_clk rising edge
  function automatic bit near_reg_edge(realtime moment);
    realtime phase;
    phase = moment - reg_edge_time - REG_PERIOD * $floor((moment - reg_edge_time) / REG_PERIOD);
    return phase < 0.05 || phase > REG_PERIOD - 0.05;
  endfunction

  task automatic wait_ready_after_reset();
    int waited;
    waited = 0;
    while (cmd_ready !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > STALL_LIMIT) begin
        fail("cmd_ready does not rise after a core reset");
        finish_run();
      end
    end
  endtask

  // Reads a BASE or SIZE register and adds a mismatch with the model to
  // wrong. A wrong value is taken into the model, so that the next trial
  // starts from what the register holds.
  task automatic read_back(logic [9:0] address, inout string wrong);
    logic [31:0] data;
    logic [31:0] wanted;
    bit acked;
    string message;
    reg_access(1'b0, address, '0, data, acked);
    wanted = address < SIZE_FIRST ? base_table[address] : size_table[address - SIZE_FIRST];
    if (!acked)
      message = $sformatf("read of %h not acknowledged", address);
    else if (data !== wanted && (address >= SIZE_FIRST || base_set[address]))
      message = $sformatf("%s %0d reads %h, expected %h", address < SIZE_FIRST ? "BASE" : "SIZE",
                          address < SIZE_FIRST ? address : address - SIZE_FIRST, data, wanted);
    else
      return;
    wrong = wrong == "" ? message : {wrong, "; ", message};
    if (acked)
      apply_write(address, data);
  endtask

  // A SIZE access of stream 6 that a core reset meets some core cycles after
  // reg_req rises, swept over the cycles in which the core may have performed
  // it while reg_ack is still low. The reset falls at a core_clk falling edge
  // and away from reg_clk's rising edges, because a reset edge on a clock edge
  // is a race in the design and in the bench alike. A trial whose reg_ack is
  // already high goes without a reset.
  task automatic size_access_meets_core_reset(bit write, int first_delay, int last_delay, int step);
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    int trials;
    int met;
    int acks_before;
    string wrong;
    string what;
    string kind;
    string moment;
    kind = write ? "write" : "read";
    what = {"SIZE ", kind, "s that met a core reset"};
    trials = 0;
    met = 0;
    acks_before = early_acks;
    for (int delay = first_delay; delay <= last_delay; delay += step) begin
      value = {5'($urandom), 11'(16 + 2 * delay), 5'($urandom), 11'(200 + 2 * delay)};
      if (!write)
        set_size(6, 300 + 2 * delay, 40 + 2 * delay);
      reg_start(write, SIZE_FIRST + 10'd6, write ? value : '0);
      do
        @(negedge core_clk);
      while ($realtime < request_time + delay * core_period || near_reg_edge($realtime) ||
             near_reg_edge($realtime + core_reset_min()));
      moment = "no core reset, as reg_ack was already high";
      if (reg_ack !== 1'b1) begin
        met++;
        moment = $sformatf("a core reset %0d core cycles after its request", delay);
        pulse_core_reset(core_reset_min());
      end
      reg_wait_ack(data, acked);
      reg_end(1'b0);
      wait_ready_after_reset();
      wrong = "";
      if (!acked)
        wrong = "not acknowledged";
      else if (!write && data !== size_table[6])
        wrong = $sformatf("read returned %h, expected %h", data, size_table[6]);
      if (write)
        read_back(SIZE_FIRST + 10'd6, wrong);
      if (wrong != "")
        sweep_fail($sformatf("SIZE %s of stream 6 with %s: %s", kind, moment, wrong));
      trials++;
    end
    $display("%s: %0d trials, %0d of them with reg_ack still low at the reset, %0d early acknowledges", what, trials, met,
             early_acks - acks_before);
    if (met == 0)
      fail($sformatf("bench: no trial of %s had its reset before reg_ack rose", what));
    sweep_end(trials, what);
  endtask

  // A BASE write of entry 0x0F1 is acknowledged and reg_req stays high while
  // a core reset comes and goes. The reset falls at the core_clk falling edge,
  // 14 or more cycles after reg_ack rose, that puts a reg_clk rising edge
  // low_at core cycles after the release, and reg_req falls just before that
  // edge. Neither reset edge meets a reg_clk rising edge. The requester
  // raises a second access as soon as it sees reg_ack low, or in the cycle in
  // which reg_ack falls: a read of ERROR_INFO with write data on the bus, or
  // a SIZE write of stream 3. It must be performed as sampled, and no BASE
  // entry but 0x0F1 may change.
  task automatic access_after_held_ack(int first_low, int last_low);
    logic [31:0] value;
    logic [31:0] data;
    bit acked;
    bit size_write;
    bit same_cycle;
    int waited;
    int trials;
    realtime release_time;
    realtime edge_time;
    string second;
    string raised;
    string wrong;
    string what;
    what = "second accesses after a core reset under a held acknowledge";
    set_base(0, 3, fresh_buffer(1'b0));
    set_base(15, 1, fresh_buffer(1'b0));
    trials = 0;
    for (int low_at = first_low; low_at <= last_low; low_at++) begin
      size_write = low_at[0];
      same_cycle = low_at[1];
      value = 32'h5C3E_37AD ^ {8'(low_at), 24'h0};

      reg_start(1'b1, 10'h0F1, value);
      waited = 0;
      while (reg_ack !== 1'b1) begin
        @(posedge reg_clk);
        if (++waited > REG_WAIT_LIMIT) begin
          fail("BASE write of entry 0x0F1 not acknowledged");
          finish_run();
        end
      end
      take_ack();

      // Reset with reg_req held, and reg_req low for the chosen reg_clk edge
      do
        @(negedge core_clk);
      while ($realtime < ack_rise_time + 14 * core_period);
      for (int tries = 0; tries < 24; tries++) begin
        release_time = $realtime + core_reset_min();
        edge_time = reg_edge_time + REG_PERIOD * $ceil((release_time + (low_at - 0.5) * core_period - reg_edge_time) / REG_PERIOD);
        if (edge_time <= release_time + (low_at + 0.5) * core_period && !near_reg_edge($realtime) &&
            !near_reg_edge(release_time))
          break;
        @(negedge core_clk);
      end
      pulse_core_reset(core_reset_min());
      while ($realtime < edge_time - REG_PERIOD / 2.0 - 0.01)
        @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell during a core reset while reg_req was held high");
      reg_req = 1'b0;

      // Second access, at once
      waited = 0;
      do begin
        if (same_cycle)
          @(negedge reg_clk);
        else
          @(posedge reg_clk);
        if (++waited > REG_WAIT_LIMIT) begin
          fail("reg_ack does not fall after reg_req fell");
          finish_run();
        end
      end while (reg_ack !== 1'b0);
      if (!same_cycle)
        @(negedge reg_clk);
      if (size_write)
        raise_request(1'b1, SIZE_FIRST + 10'd3, 32'h0010_0024);
      else
        raise_request(1'b0, ERROR_INFO, 32'h8B8E_293A);
      reg_wait_ack(data, acked);
      reg_end(1'b1);
      wait_ready_after_reset();

      wrong = "";
      if (!acked)
        wrong = "not acknowledged";
      else if (!size_write && data !== '0)
        wrong = $sformatf("ERROR_INFO reads %h, expected 0 with no read since the core reset", data);
      read_back(size_write ? 10'h003 : 10'h011, wrong);
      read_back(10'h0F1, wrong);
      if (size_write)
        read_back(SIZE_FIRST + 10'd3, wrong);
      second = size_write ? "SIZE write of stream 3" : "ERROR_INFO read";
      raised = same_cycle ? "in the reg_clk cycle in which reg_ack fell" : "after reg_ack was seen low";
      if (wrong != "")
        sweep_fail($sformatf("%s raised %s, with reg_req first seen low %0.1f core cycles after a core reset under the held acknowledge of a BASE write: %s",
                             second, raised, (edge_time - core_release_time) / core_period, wrong));
      trials++;
    end
    sweep_end(trials, what);

    // Every BASE entry that the run has written
    for (int slot = 0; slot < STREAMS * PICTURES; slot++)
      if (base_set[slot])
        check_register(10'(slot));
  endtask

  // ------------------------------------------------------------------
  // Register-port reset

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit acked;
    int handshake;
    int kind;
    realtime started;
    configure_memory(400, 500, 0, 0, 1'b0, 0);
    pred_ready_mode = 0;
    start_up();
    for (int stream = 0; stream < 8; stream++)
      setup_stream(stream, 1920, 1088, stream == 5 ? 4 : 2, 1'b0);

    // R4: a register-port reset of 30 ns during a BASE write that stream 5's
    // queued blocks hold up, then a read of another register
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 20; i++)
        send(i % 2 == 0 ? stimulus::make_command(5, 3, 0, 1'b1, 1'b1, 400 + 8 * i + 64 * round, 300, 3, 1, i)
                        : random_command(1 + 6 * (i % 4 == 1), $urandom_range(1), 2));
      while (expected.size() < 6)
        @(posedge core_clk);
      value = fresh_buffer(1'b0);
      reg_start(1'b1, 10'(slot_of(5, 3)), value);
      repeat (5) @(posedge reg_clk);
      if (reg_ack === 1'b1)
        note("BASE write acknowledged before the register-port reset");
      #(0.37 * REG_PERIOD);
      pulse_reg_reset(30.0 + round);

      // The next access, in the first cycle after the reset, reads another register
      reg_access(1'b0, round == 1 ? SIZE_FIRST + 10'd7 : 10'(slot_of(2, 1)), '0, data, acked);
      if (!acked)
        fail("read after a register-port reset not acknowledged");
      if (round == 1 && data !== size_table[7])
        fail($sformatf("SIZE 7 read after a register-port reset returned %h, expected %h", data, size_table[7]));
      if (round != 1 && data !== base_table[slot_of(2, 1)])
        fail($sformatf("BASE read after a register-port reset returned %h, expected %h", data, base_table[slot_of(2, 1)]));
      resolve_write(1'b1);
      for (int i = 0; i < 6; i++)
        send(stimulus::make_command(5, 3, 0, 1'b1, 1'b1, 400 + 8 * i, 340, 2, 2, i));
      wait_idle("traffic after a register-port reset");
      check_register(SIZE_FIRST + 10'd7);
      check_register(10'(slot_of(2, 1)));
      check_register(10'(slot_of(5, 3)));
    end

    // Length of a plain handshake, in reg_clk cycles
    started = $realtime;
    reg_access(1'b0, SIZE_FIRST + 10'd2, '0, data, acked);
    handshake = int'(($realtime - started) / REG_PERIOD) + 2;
    $display("register handshake: about %0d reg_clk cycles", handshake);
    configure_memory(30, 80, 0, 0, 1'b0, 0);

    // The reset at its minimum length in each reg_clk cycle of a handshake
    for (int offset = 0; offset <= handshake; offset++)
      for (kind = 0; kind < 3; kind++) begin
        send_random(6, 0, 3, 2, 2);
        case (kind)
          0: value = {5'd0, 11'(16 + 2 * stimulus::random_in(0, 500)), 5'd0, 11'(16 + 2 * stimulus::random_in(0, 500))};
          1: value = fresh_buffer(1'b0);
          default: value = '0;
        endcase
        fork
          begin
            case (kind)
              0: reg_access(1'b1, SIZE_FIRST + 10'd6, value, data, acked);
              1: reg_access(1'b1, 10'(slot_of(6, 1)), value, data, acked);
              default: reg_access(1'b0, 10'(slot_of(6, 1)), '0, data, acked);
            endcase
          end
          begin
            #(0.1);
            while (reg_req !== 1'b1)
              #(0.5);
            repeat (offset) @(posedge reg_clk);
            #(stimulus::random_in(1, 9) + 0.29);
            pulse_reg_reset(reg_reset_min());
          end
        join
        if (kind == 2 && acked && data !== base_table[slot_of(6, 1)])
          fail($sformatf("read cut by a register-port reset returned %h, expected %h", data, base_table[slot_of(6, 1)]));

        // The next access must be its own
        reg_access(1'b0, SIZE_FIRST + 10'd7, '0, data, acked);
        if (!acked || data !== size_table[7])
          fail($sformatf("SIZE 7 read after a reset in cycle %0d of a handshake returned %h, expected %h", offset, data,
                         size_table[7]));
        resolve_write(offset >= 3);
        wait_idle("traffic during register-port resets");
      end
    check_registers(8, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Resets at their minimum length

  // Rewrites SIZE after a core reset and checks that traffic flows
  task automatic recover(int streams, bit core_was_reset);
    if (core_was_reset)
      for (int stream = 0; stream < streams; stream++)
        set_size(stream, 320 + 32 * stream, 192 + 16 * stream);
    send_random(12, 0, streams, 2, -1);
    wait_idle("traffic after a reset");
    check_register(10'(slot_of(3, 0)));
    check_register(SIZE_FIRST + 10'($urandom_range(streams - 1)));
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    logic [31:0] value;
    bit acked;
    int kind;
    int handshake;
    int phase;
    string which;
    realtime core_start;
    realtime reg_start_time;
    realtime started;
    configure_memory(20, 120, 10, 10, 1'b1, 0);
    pred_ready_mode = 1;
    pred_ready_percent = 80;

    // From the simulator's start state, both resets at their minimum length
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(1.0 + $urandom_range(5000) / 1000.0);
    fork
      pulse_core_reset(core_reset_min());
      begin
        #($urandom_range(8000) / 1000.0);
        pulse_reg_reset(reg_reset_min());
      end
    join
    last_progress_cycle = cycle;
    for (int stream = 0; stream < 4; stream++)
      setup_stream(stream, 320 + 32 * stream, 192 + 16 * stream, 2, 1'b0);
    recover(4, 1'b0);

    // Each reset alone and both together, at random moments of traffic and register accesses
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      send_random(30, 0, 4, 2, -1);
      wait_cycles(stimulus::random_in(0, 300));
      core_start = $urandom_range(10000) / 1000.0;
      reg_start_time = $urandom_range(10000) / 1000.0;
      fork
        begin
          case ($urandom_range(2))
            0: reg_access(1'b1, 10'(slot_of(3, 0)), fresh_buffer(1'b0), data, acked);
            1: reg_access(1'b0, 10'(slot_of(1, 1)), '0, data, acked);
            default: reg_access(1'b0, STATUS, '0, data, acked);
          endcase
        end
        begin
          #(stimulus::random_in(0, 60) + 0.5);
          fork
            if (kind != 1) begin
              #(core_start);
              pulse_core_reset(core_reset_min());
            end
            if (kind != 0) begin
              #(reg_start_time);
              pulse_reg_reset(reg_reset_min());
            end
          join
        end
      join
      resolve_write(kind == 0);
      recover(4, kind != 1);
    end

    // Length of a plain BASE write, in reg_clk cycles
    started = $realtime;
    reg_write_value(10'(slot_of(3, 0)), fresh_buffer(1'b0));
    handshake = int'(($realtime - started) / REG_PERIOD) + 1;
    $display("BASE write handshake: about %0d reg_clk cycles", handshake);

    // The core reset, the register-port reset and both, in each reg_clk cycle
    // of a BASE write crossing between the clocks, at a core phase that moves
    // from one cycle to the next. Once the core has had the request for a
    // reg_clk cycle it has started the write, which must then complete after
    // either reset alone. Both resets drop it unless it was already performed.
    for (int offset = 0; offset <= handshake; offset++)
      for (kind = 0; kind < 3; kind++) begin
        value = fresh_buffer(1'b0);
        phase = (3 * offset + kind) % 10;
        send_random(3, 3, 1, 1, 2);
        fork
          reg_access(1'b1, 10'(slot_of(3, 0)), value, data, acked);
          begin
            #(0.1);
            while (reg_req !== 1'b1)
              #(0.5);
            repeat (offset) @(posedge reg_clk);
            #(phase * core_period + 0.21);
            fork
              if (kind != 1)
                pulse_core_reset(core_reset_min());
              if (kind != 0)
                pulse_reg_reset(reg_reset_min());
            join
          end
        join
        case (kind)
          0: which = "a core reset";
          1: which = "a register-port reset";
          default: which = "both resets";
        endcase
        resolve_write(kind == 0 || (kind == 1 && offset >= 2),
                      $sformatf("%s in reg_clk cycle %0d of the write", which, offset));
        if (kind != 1)
          set_size(3, 320 + 32 * 3, 192 + 16 * 3);
        for (int i = 0; i < 3; i++)
          send(random_command(3, 0, 2));
        wait_idle("traffic after a reset during a crossing");
      end
    for (int stream = 0; stream < 3; stream++)
      set_size(stream, 320 + 32 * stream, 192 + 16 * stream);
    recover(4, 1'b0);
    check_registers(6, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Random mix

  task automatic test_random();
    logic [31:0] data;
    bit acked;
    int streams;
    int stream;
    int buffer;
    configure_memory(16, 300, 10, 10, 1'b1, 0);
    start_up();
    streams = 6 + $urandom_range(10);
    for (stream = 0; stream < streams; stream++)
      setup_stream(stream, 16 + 2 * stimulus::random_in(0, 700), 16 + 2 * stimulus::random_in(0, 500), 3, percent(30));

    for (int step = 0; step < 30; step++) begin
      case ($urandom_range(11))
        0, 1, 2, 3: send_random(stimulus::random_in(10, 40), 0, streams, 3, -1);
        4: set_size($urandom_range(streams - 1), 16 + 2 * stimulus::random_in(0, 700), 16 + 2 * stimulus::random_in(0, 500));
        5: set_base($urandom_range(streams - 1), $urandom_range(2), fresh_buffer(percent(20)));
        6: begin
          wait_idle("random traffic before a buffer reuse");
          stream = $urandom_range(streams - 1);
          buffer = int'(base_table[slot_of(stream, 0)][BASE_BITS-1:0]);
          generation[buffer] = generation[buffer] + 1;
          set_base(stream, 0, base_table[slot_of(stream, 0)]);
        end
        7: begin
          wait_idle("random traffic before the error registers");
          wait_memory_idle();
          check_register(STATUS);
          check_register(ERROR_INFO);
          reg_write_value(STATUS, 32'h1);
          memory.error_percent = percent(50) ? 5 : 0;
        end
        8: begin
          send_random(20, 0, streams, 3, -1);
          wait_cycles(stimulus::random_in(0, 400));
          pulse_core_reset(core_period * stimulus::random_in(4, 40) + 0.5 * $urandom_range(1));
          for (stream = 0; stream < streams; stream++)
            set_size(stream, 16 + 2 * stimulus::random_in(0, 700), 16 + 2 * stimulus::random_in(0, 500));
        end
        9: begin
          send_random(20, 0, streams, 3, -1);
          fork
            reg_access(1'b1, 10'(slot_of($urandom_range(streams - 1), 2)), fresh_buffer(1'b0), data, acked);
            begin
              #(stimulus::random_in(0, 120) + 0.7);
              pulse_reg_reset(reg_reset_min() + $urandom_range(20));
            end
          join
          resolve_write(1'b0);
        end
        10: begin
          pred_ready_mode = $urandom_range(2);
          pred_ready_percent = stimulus::random_in(30, 100);
          pred_stall_percent = stimulus::random_in(0, 5);
          pred_stall_max = stimulus::random_in(1, 40);
          command_gap_percent = stimulus::random_in(0, 50);
          configure_memory(stimulus::random_in(8, 100), stimulus::random_in(100, 500), stimulus::random_in(0, 40),
                           stimulus::random_in(0, 40), 1'($urandom), memory.error_percent);
        end
        default: check_registers(4, 1'b0);
      endcase
    end
    pred_ready_mode = 0;
    command_gap_percent = 0;
    wait_idle("random mix");
    wait_memory_idle();
    check_registers(10, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // Watchdog, at about twice the simulated time that a passing run takes
    case (test_name)
      "directed", "workload", "core_reset": watchdog_ns = 100000.0;
      "reset_min", "reg_reset": watchdog_ns = 80000.0;
      "rates": watchdog_ns = 20000.0;
      default: watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "directed": begin
        test_directed();
        test_sets();
        test_phases();
      end
      "rates": test_rates();
      "edges": test_edges();
      "backpressure": test_backpressure();
      "axi_order": test_axi_order();
      "registers": test_registers();
      "base_write": test_base_write();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_min": test_reset_min();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of test");
    finish_run();
  end

endmodule
