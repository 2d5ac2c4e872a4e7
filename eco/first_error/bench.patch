--- a/tb/mcf_tb.sv
+++ b/tb/mcf_tb.sv
@@ -893,9 +893,9 @@
                        memory.error_beats, memory.error_bursts));
       if (memory.error_beats == 0 && data !== '0)
         fail($sformatf("ERROR_INFO reads %h with no error response", data));
-      if (memory.error_beats > 0 && id != memory.last_error_beat_id)
-        fail($sformatf("ERROR_INFO ID %0d, expected %0d from the latest beat with an error", id,
-                       memory.last_error_beat_id));
+      if (memory.error_beats > 0 && id != memory.first_error_beat_id)
+        fail($sformatf("ERROR_INFO ID %0d, expected %0d from the first beat with an error since the last clear", id,
+                       memory.first_error_beat_id));
       return;
     end
     if (data !== '0)
@@ -2256,6 +2256,273 @@
   endtask
 
   // ------------------------------------------------------------------
+  // ERROR_INFO keeps the first error's ID
+
+  // The clear of STATUS.axi_error acts on the third core_clk edge after the
+  // first one that can see the register port's request, and an error beat on
+  // the edge after the one that takes it. The sweep places the beat by these
+  // edges, seen at the ports. Offset 0 is the edge where beat and clear meet.
+  localparam int CLEAR_DELAY_EDGES = 2;
+  localparam int SWEEP_REACH = 8;
+  localparam int HELD_LATENCY = 1000000;
+
+  realtime core_edge_time = 0;
+  realtime core_edge_period = 0;
+  bit sweep_armed = 1'b0;
+  int sweep_beat_id = -1;
+  realtime sweep_sample_time = -1;
+  realtime sweep_first_edge = -1;
+  realtime sweep_beat_time = -1;
+
+  always @(posedge reg_clk)
+    if (sweep_armed && sweep_sample_time < 0 && reg_req === 1'b1)
+      sweep_sample_time = $realtime;
+
+  always @(posedge core_clk) begin
+    core_edge_period = $realtime - core_edge_time;
+    core_edge_time = $realtime;
+    if (sweep_armed && sweep_sample_time >= 0 && sweep_first_edge < 0 && $realtime > sweep_sample_time)
+      sweep_first_edge = $realtime;
+    if (sweep_armed && sweep_beat_time < 0 && m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 &&
+        int'(m_axi_rid) == sweep_beat_id)
+      sweep_beat_time = $realtime;
+  end
+
+  function automatic longint to_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  // Sends a 4x4 luma block and returns the ID of the read of the line that
+  // holds its first sample. The memory holds every read until it is released.
+  task automatic start_held_read(int stream, ref int index, output int id);
+    logic [9:0] slot;
+    line_t line;
+    int waited;
+    slot = 10'(slot_of(stream, 0));
+    line = make_line(base_table[slot][BASE_BITS-1:0], 0, index / 50, index % 50);
+    send(stimulus::make_command(stream, 0, 0, 1'b0, 1'b0, TILE_WIDTH * (index % 50), TILE_HEIGHT * (index / 50), 0, 0,
+                                index % 4));
+    index++;
+    waited = 0;
+    while (!memory.line_pending.exists(line)) begin
+      @(posedge core_clk);
+      if (++waited > STALL_LIMIT) begin
+        fail($sformatf("no read of line %h for a block of stream %0d", line, stream));
+        finish_run();
+      end
+    end
+    id = memory.line_pending[line];
+  endtask
+
+  task automatic wait_read_done(int id);
+    int waited;
+    waited = 0;
+    while (memory.busy[id]) begin
+      @(posedge core_clk);
+      if (++waited > STALL_LIMIT) begin
+        fail($sformatf("released read %0d not taken", id));
+        finish_run();
+      end
+    end
+    wait_cycles(3);
+  endtask
+
+  task automatic answer_read(int id, bit first_beat_error, bit second_beat_error);
+    memory.release_read(id, memory.cycle + 1, first_beat_error, second_beat_error);
+    wait_read_done(id);
+  endtask
+
+  // Releases the held read with an error on its first beat so that the beat
+  // lands at the offset from the next register access, which must be queued
+  // at once. The request is raised on the second falling reg_clk edge after
+  // that, with the port idle, and sampled on the next rising one.
+  task automatic aim_beat(int id, int aim);
+    realtime sample_time;
+    longint first_edge;
+    repeat (6)
+      @(posedge reg_clk);
+    @(negedge reg_clk);
+    sample_time = $realtime + 1.5 * REG_PERIOD;
+    @(negedge core_clk);
+    first_edge = memory.cycle + (to_ps(sample_time) - to_ps(core_edge_time)) / to_ps(core_edge_period) + 1;
+    memory.release_read(id, first_edge + CLEAR_DELAY_EDGES - 1 + aim, 1'b1, 1'b0);
+    sweep_beat_id = id;
+    sweep_sample_time = -1;
+    sweep_first_edge = -1;
+    sweep_beat_time = -1;
+    sweep_armed = 1'b1;
+  endtask
+
+  task automatic wait_aimed_beat(int id, int aim, output int offset);
+    wait_read_done(id);
+    sweep_armed = 1'b0;
+    offset = int'((sweep_beat_time - sweep_first_edge) / core_edge_period) - CLEAR_DELAY_EDGES;
+    if (offset != aim)
+      note($sformatf("first-error beat aimed at offset %0d came at %0d", aim, offset));
+  endtask
+
+  task automatic release_held_reads();
+    for (int id = 0; id < 1 << AXI_ID_BITS; id++)
+      if (memory.busy[id])
+        memory.release_read(id, memory.cycle + 1, 1'b0, 1'b0);
+  endtask
+
+  function automatic logic [31:0] error_info(int id, int count);
+    return {10'd0, 6'(id), 16'(count)};
+  endfunction
+
+  task automatic test_first_error();
+    int index;
+    int first_id;
+    int beat_id;
+    int last_id;
+    int offset;
+    int early_count;
+    int late_count;
+    int latest_early;
+    int earliest_late;
+    bit offset_seen [2 * SWEEP_REACH + 1];
+    bit early;
+    bit late;
+    bit acked;
+    logic [31:0] data;
+    logic [31:0] status_cleared;
+    logic [31:0] info_cleared;
+    logic [31:0] status_last;
+    logic [31:0] info_last;
+    configure_memory(HELD_LATENCY, HELD_LATENCY, 0, 0, 1'b0, 0);
+    pred_ready_mode = 0;
+    start_up();
+    for (int stream = 1; stream < 4; stream++)
+      setup_stream(stream, 704, 576, 1, 1'b0);
+    index = 0;
+
+    // An error beat with ID B against a clear, from 8 core cycles before it to
+    // 8 after, with an earlier error of ID A recorded and a later one of ID C.
+    // The reads after the clear and after C have two legal results:
+    //   B before the clear: STATUS 0 and ERROR_INFO 0, then C with a count of 1
+    //   B with or after it: B with a count of 1, then B with a count of 2
+    // A, B and C come from caches 1, 2 and 3, so their IDs differ.
+    early_count = 0;
+    late_count = 0;
+    latest_early = -SWEEP_REACH - 1;
+    earliest_late = SWEEP_REACH + 1;
+    foreach (offset_seen[i])
+      offset_seen[i] = 1'b0;
+    for (int aim = -SWEEP_REACH; aim <= SWEEP_REACH; aim++) begin
+      reg_write_value(STATUS, 32'h1);
+      start_held_read(1, index, first_id);
+      start_held_read(2, index, beat_id);
+      start_held_read(3, index, last_id);
+      answer_read(first_id, 1'b1, 1'b0);
+      check_register(ERROR_INFO);
+
+      aim_beat(beat_id, aim);
+      reg_write_value(STATUS, 32'h1);
+      wait_aimed_beat(beat_id, aim, offset);
+      if (offset >= -SWEEP_REACH && offset <= SWEEP_REACH)
+        offset_seen[offset + SWEEP_REACH] = 1'b1;
+
+      reg_access(1'b0, STATUS, '0, status_cleared, acked);
+      reg_access(1'b0, ERROR_INFO, '0, info_cleared, acked);
+      answer_read(last_id, 1'b1, 1'b0);
+      reg_access(1'b0, STATUS, '0, status_last, acked);
+      reg_access(1'b0, ERROR_INFO, '0, info_last, acked);
+      early = status_cleared === 32'h0 && info_cleared === 32'h0 && status_last === 32'h1 &&
+               info_last === error_info(last_id, 1);
+      late = status_cleared === 32'h1 && info_cleared === error_info(beat_id, 1) && status_last === 32'h1 &&
+              info_last === error_info(beat_id, 2);
+      $display("first-error offset %0d: A %0d, B %0d, C %0d; after the clear STATUS %h ERROR_INFO %h, after C %h %h: %s",
+               offset, first_id, beat_id, last_id, status_cleared, info_cleared, status_last, info_last,
+               early ? "B before the clear" : late ? "B with or after the clear" : "illegal");
+      if (early) begin
+        early_count++;
+        latest_early = offset > latest_early ? offset : latest_early;
+      end else if (late) begin
+        late_count++;
+        earliest_late = offset < earliest_late ? offset : earliest_late;
+      end else begin
+        fail($sformatf("ERROR_INFO after an error beat at offset %0d from a clear: STATUS %h and ERROR_INFO %h after the clear, %h and %h after one more beat (A %0d, B %0d, C %0d)",
+                       offset, status_cleared, info_cleared, status_last, info_last, first_id, beat_id, last_id));
+      end
+      release_held_reads();
+      wait_idle("first-error sweep");
+    end
+    $display("first-error sweep: %0d offsets before the clear, %0d with or after it", early_count, late_count);
+    foreach (offset_seen[i])
+      if (!offset_seen[i])
+        fail($sformatf("the first-error sweep never placed a beat at offset %0d", i - SWEEP_REACH));
+    if (early_count == 0 || late_count == 0)
+      fail("the first-error sweep did not reach both results");
+    else if (latest_early >= earliest_late)
+      fail($sformatf("a beat at offset %0d fell before the clear and one at %0d with or after it", latest_early,
+                     earliest_late));
+
+    // A read is performed in the same core cycle of its access as a clear, so
+    // it sees exactly the beats that a clear in its place erases
+    for (int aim = -3; aim <= 2; aim++) begin
+      reg_write_value(STATUS, 32'h1);
+      start_held_read(1, index, first_id);
+      start_held_read(2, index, beat_id);
+      answer_read(first_id, 1'b1, 1'b0);
+      aim_beat(beat_id, aim);
+      reg_access(1'b0, ERROR_INFO, '0, info_last, acked);
+      wait_aimed_beat(beat_id, aim, offset);
+      if (info_last === error_info(first_id, 2)) begin
+        if (late_count > 0 && offset >= earliest_late)
+          fail($sformatf("a read at offset %0d saw a beat that a clear there keeps", offset));
+      end else if (info_last === error_info(first_id, 1)) begin
+        if (early_count > 0 && offset <= latest_early)
+          fail($sformatf("a read at offset %0d missed a beat that a clear there erases", offset));
+      end else begin
+        fail($sformatf("ERROR_INFO read with an error beat at offset %0d reads %h (A %0d, B %0d)", offset, info_last,
+                       first_id, beat_id));
+      end
+      release_held_reads();
+      wait_idle("first-error reads against a beat");
+    end
+
+    // A clear with no later error reads 0
+    reg_write_value(STATUS, 32'h1);
+    check_register(STATUS);
+    check_register(ERROR_INFO);
+
+    // Error beats of two reads in consecutive cycles, the second beat of A's
+    // read and the first of B's: the first one's ID stays
+    start_held_read(1, index, first_id);
+    start_held_read(2, index, beat_id);
+    memory.release_read(first_id, memory.cycle + 1, 1'b0, 1'b1);
+    memory.release_read(beat_id, memory.cycle + 2, 1'b1, 1'b0);
+    wait_read_done(first_id);
+    wait_read_done(beat_id);
+    check_register(STATUS);
+    check_register(ERROR_INFO);
+
+    // A read of STATUS clears nothing, whatever reg_wdata holds
+    reg_access(1'b0, STATUS, 32'hFFFF_FFFF, data, acked);
+    if (data !== 32'h1)
+      fail($sformatf("STATUS read with reg_wdata all ones returned %h, expected 1", data));
+    check_register(ERROR_INFO);
+    release_held_reads();
+    wait_idle("two error beats");
+
+    // A core reset clears the record, and the first error after it is kept
+    pulse_core_reset(core_reset_min());
+    check_register(STATUS);
+    check_register(ERROR_INFO);
+    for (int stream = 1; stream < 4; stream++)
+      set_size(stream, 704, 576);
+    start_held_read(3, index, last_id);
+    start_held_read(1, index, first_id);
+    answer_read(last_id, 1'b1, 1'b1);
+    answer_read(first_id, 1'b1, 1'b0);
+    check_register(STATUS);
+    check_register(ERROR_INFO);
+    release_held_reads();
+    wait_idle("first-error reads");
+  endtask
+
+  // ------------------------------------------------------------------
   // BASE writes
 
   task automatic test_base_write();
@@ -2903,6 +3170,8 @@
     bit acked;
     int handshake;
     int kind;
+    int backed_up;
+    int waited;
     realtime started;
     configure_memory(400, 500, 0, 0, 1'b0, 0);
     pred_ready_mode = 0;
@@ -2943,6 +3212,40 @@
       check_register(10'(slot_of(5, 3)));
     end
 
+    // R4 with the write held before its invalidation: the prediction output is
+    // held low, so the scheduler cannot pass commands on, and the reset and the
+    // next request come while the write waits for the pipeline to drain
+    pred_ready_mode = 3;
+    for (int i = 0; i < 80; i++)
+      send(stimulus::make_command(5, 3, 0, 1'b1, 1'b1, 400 + 8 * (i % 20), 420 + 8 * (i / 20), 3, 1, i));
+    backed_up = 0;
+    waited = 0;
+    while (backed_up < 100 && waited <= STALL_LIMIT) begin
+      @(posedge core_clk);
+      waited++;
+      backed_up = cmd_valid === 1'b1 && cmd_ready === 1'b0 ? backed_up + 1 : 0;
+    end
+    if (backed_up < 100)
+      fail("commands did not back up with the prediction output held low");
+    reg_start(1'b1, 10'(slot_of(5, 2)), fresh_buffer(1'b0));
+    repeat (5) @(posedge reg_clk);
+    #(0.37 * REG_PERIOD);
+    pulse_reg_reset(reg_reset_min());
+    fork
+      reg_access(1'b0, SIZE_FIRST + 10'd7, '0, data, acked);
+      begin
+        repeat (100) @(posedge reg_clk);
+        pred_ready_mode = 0;
+      end
+    join
+    if (!acked || data !== size_table[7])
+      fail($sformatf("SIZE 7 read after a register-port reset during a drain returned %h, expected %h", data,
+                     size_table[7]));
+    resolve_write(1'b1);
+    wait_idle("traffic after a register-port reset during a drain");
+    check_register(SIZE_FIRST + 10'd7);
+    check_register(10'(slot_of(5, 2)));
+
     // Length of a plain handshake, in reg_clk cycles
     started = $realtime;
     reg_access(1'b0, SIZE_FIRST + 10'd2, '0, data, acked);
@@ -3205,7 +3508,7 @@
     // Watchdog, at about twice the simulated time that a passing run takes
     case (test_name)
       "directed", "workload", "core_reset": watchdog_ns = 100000.0;
-      "reset_min", "reg_reset": watchdog_ns = 80000.0;
+      "reset_min", "reg_reset", "registers": watchdog_ns = 80000.0;
       "rates": watchdog_ns = 20000.0;
       default: watchdog_ns = 60000.0;
     endcase
@@ -3228,7 +3531,11 @@
       "edges": test_edges();
       "backpressure": test_backpressure();
       "axi_order": test_axi_order();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_first_error();
+      end
+      "first_error": test_first_error();
       "base_write": test_base_write();
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
--- a/tb/mcf_tb_axi_slave.sv
+++ b/tb/mcf_tb_axi_slave.sv
@@ -41,7 +41,7 @@
   int line_reads [line_t];
   int error_beats = 0;
   int error_bursts = 0;
-  int last_error_beat_id = -1;
+  int first_error_beat_id = -1;
   int last_error_burst_id = -1;
   int outstanding = 0;
   int protocol_errors = 0;
@@ -102,10 +102,18 @@
   function automatic void clear_error_counts();
     error_beats = 0;
     error_bursts = 0;
-    last_error_beat_id = -1;
+    first_error_beat_id = -1;
     last_error_burst_id = -1;
   endfunction
 
+  // Lets a read that waits on a long latency answer from the given cycle on,
+  // with the chosen beats in error
+  function automatic void release_read(int id, longint first_cycle, bit first_beat_error, bit second_beat_error);
+    due[id] = first_cycle;
+    beat_resp[id][0] = first_beat_error ? 2'b10 : 2'b00;
+    beat_resp[id][1] = second_beat_error ? 2'b10 : 2'b00;
+  endfunction
+
   function automatic int reads_of(line_t line);
     return line_reads.exists(line) ? line_reads[line] : 0;
   endfunction
@@ -176,8 +184,9 @@
     int id;
     id = current;
     if (beat_resp[id][beats_sent[id]] != 2'b00) begin
+      if (error_beats == 0)
+        first_error_beat_id = id;
       error_beats++;
-      last_error_beat_id = id;
       burst_error[id] = 1'b1;
     end
     beats_sent[id]++;
