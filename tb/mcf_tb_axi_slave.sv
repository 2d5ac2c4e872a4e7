// Behavioural AXI4 read slave whose lines are computed from their address
`timescale 1ns/1ps

module mcf_tb_axi_slave
  import mcf_bench_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic arvalid,
  output logic arready,
  input  logic [AXI_ADDR_BITS-1:0] araddr,
  input  logic [AXI_ID_BITS-1:0] arid,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,

  output logic rvalid,
  input  logic rready,
  output logic [AXI_DATA_BITS-1:0] rdata,
  output logic [AXI_ID_BITS-1:0] rid,
  output logic [1:0] rresp,
  output logic rlast
);

  localparam int IDS = 1 << AXI_ID_BITS;

  // Settings, set by the bench between phases
  int latency_min = 128;
  int latency_max = 128;
  int arready_stall_percent = 0;
  int rvalid_gap_percent = 0;
  bit interleave = 1'b0;
  bit in_order = 1'b0;
  int error_percent = 0;
  int error_beats_mode = 0;   // 0 any, 1 first beat, 2 second beat, 3 both beats
  int line_latency [line_t];  // lines that answer after their own latency

  // Counts for the bench
  int read_count = 0;
  int line_reads [line_t];
  int error_beats = 0;
  int error_bursts = 0;
  int last_error_beat_id = -1;
  int last_error_burst_id = -1;
  int outstanding = 0;
  int protocol_errors = 0;
  longint beats_taken = 0;
  longint rready_low_cycles = 0;

  // Reads by ID
  bit busy [IDS];
  line_t read_line [IDS];
  int unsigned read_contents [IDS];
  longint due [IDS];
  longint serial [IDS];
  int beats_sent [IDS];
  logic [1:0] beat_resp [IDS][2];
  bit burst_error [IDS];
  int line_pending [line_t];

  longint cycle = 0;
  longint next_serial = 0;
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  bit presenting = 1'b0;
  int current = 0;
  int open_burst = -1;
  bit address_waiting = 1'b0;
  logic [AXI_ADDR_BITS-1:0] waiting_addr = '0;
  logic [AXI_ID_BITS-1:0] waiting_id = '0;
  logic [7:0] waiting_len = '0;
  logic [2:0] waiting_size = '0;
  logic [1:0] waiting_burst = '0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 1'b0;
      read_line[id] = '0;
      read_contents[id] = 0;
      due[id] = 0;
      serial[id] = 0;
      beats_sent[id] = 0;
      beat_resp[id][0] = 2'b00;
      beat_resp[id][1] = 2'b00;
      burst_error[id] = 1'b0;
    end
  end

  function automatic void protocol_error(string message);
    protocol_errors++;
    if (protocol_errors <= 20)
      $display("BENCH FAIL %0t ns: AXI: %s", $realtime, message);
  endfunction

  function automatic void clear_error_counts();
    error_beats = 0;
    error_bursts = 0;
    last_error_beat_id = -1;
    last_error_burst_id = -1;
  endfunction

  function automatic int reads_of(line_t line);
    return line_reads.exists(line) ? line_reads[line] : 0;
  endfunction

  function automatic bit percent(int chance);
    return $urandom_range(99) < chance;
  endfunction

  // Drop every read: the interconnect port is reset with the master
  function automatic void drop_all();
    for (int id = 0; id < IDS; id++)
      busy[id] = 1'b0;
    line_pending.delete();
    outstanding = 0;
    presenting = 1'b0;
    open_burst = -1;
    address_waiting = 1'b0;
  endfunction

  function automatic void accept_address();
    line_t line;
    int id;
    int latency;
    logic [1:0] code;
    int pattern;
    id = int'(arid);
    line = araddr[AXI_ADDR_BITS-1:6];
    if (arlen !== 8'd1)
      protocol_error($sformatf("arlen %0d, not 1", arlen));
    if (arsize !== 3'd5)
      protocol_error($sformatf("arsize %0d, not 5", arsize));
    if (arburst !== 2'd1)
      protocol_error($sformatf("arburst %0d, not INCR", arburst));
    if (araddr[5:0] !== 6'd0)
      protocol_error($sformatf("address %h not aligned to a line", araddr));
    if (busy[id])
      protocol_error($sformatf("second read with ID %0d outstanding (line %h)", id, line));
    if (line_pending.exists(line))
      protocol_error($sformatf("line %h read again while its read is outstanding", line));
    latency = latency_min + ((latency_max > latency_min) ? $urandom_range(latency_max - latency_min) : 0);
    if (line_latency.exists(line))
      latency = line_latency[line];
    busy[id] = 1'b1;
    read_line[id] = line;
    read_contents[id] = generation[line_base(line)];
    // The first beat is taken at the edge latency cycles after the address
    due[id] = cycle + latency - 1;
    serial[id] = next_serial++;
    beats_sent[id] = 0;
    burst_error[id] = 1'b0;
    beat_resp[id][0] = 2'b00;
    beat_resp[id][1] = 2'b00;
    if (percent(error_percent)) begin
      code = $urandom_range(1) ? 2'b10 : 2'b11;
      pattern = error_beats_mode == 0 ? 1 + $urandom_range(2) : error_beats_mode;
      if (pattern != 2)
        beat_resp[id][0] = code;
      if (pattern != 1)
        beat_resp[id][1] = code;
    end
    line_pending[line] = id;
    read_count++;
    line_reads[line] = reads_of(line) + 1;
    outstanding++;
  endfunction

  function automatic void finish_beat();
    int id;
    id = current;
    if (beat_resp[id][beats_sent[id]] != 2'b00) begin
      error_beats++;
      last_error_beat_id = id;
      burst_error[id] = 1'b1;
    end
    beats_sent[id]++;
    open_burst = id;
    if (beats_sent[id] == 2) begin
      if (burst_error[id]) begin
        error_bursts++;
        last_error_burst_id = id;
      end
      busy[id] = 1'b0;
      line_pending.delete(read_line[id]);
      outstanding--;
      open_burst = -1;
    end
    presenting = 1'b0;
  endfunction

  // Choice of the next beat among reads that are due
  function automatic int choose_beat();
    int ready [$];
    int oldest;
    if (!interleave && open_burst >= 0)
      return open_burst;
    oldest = -1;
    for (int id = 0; id < IDS; id++)
      if (busy[id] && (oldest < 0 || serial[id] < serial[oldest]))
        oldest = id;
    if (in_order)
      return (oldest >= 0 && due[oldest] <= cycle) ? oldest : -1;
    for (int id = 0; id < IDS; id++)
      if (busy[id] && due[id] <= cycle)
        ready.push_back(id);
    if (ready.size() == 0)
      return -1;
    return ready[$urandom_range(ready.size() - 1)];
  endfunction

  always @(posedge clk) begin
    int chosen;
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      reset_seen = 1'b1;
      if (reset_cycles >= 2 && (arvalid !== 1'b0 || rready !== 1'b0))
        protocol_error($sformatf("arvalid %b or rready %b during reset", arvalid, rready));
      drop_all();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      reset_cycles = 0;
      if (reset_seen) begin

        // Address channel
        if (address_waiting && (arvalid !== 1'b1 || araddr !== waiting_addr || arid !== waiting_id ||
                                arlen !== waiting_len || arsize !== waiting_size || arburst !== waiting_burst))
          protocol_error("read address withdrawn or changed before arready");
        if (arvalid === 1'b1 && arready)
          accept_address();
        address_waiting = arvalid === 1'b1 && !arready;
        waiting_addr = araddr;
        waiting_id = arid;
        waiting_len = arlen;
        waiting_size = arsize;
        waiting_burst = arburst;

        // Data channel
        if (presenting && rready === 1'b1) begin
          finish_beat();
          beats_taken++;
        end else if (presenting) begin
          rready_low_cycles++;
        end
        if (!presenting && !percent(rvalid_gap_percent)) begin
          chosen = choose_beat();
          if (chosen >= 0) begin
            current = chosen;
            presenting = 1'b1;
            rdata <= line_beat(read_line[chosen], read_contents[chosen], beats_sent[chosen], 16'($urandom));
            rid <= AXI_ID_BITS'(chosen);
            rresp <= beat_resp[chosen][beats_sent[chosen]];
            rlast <= beats_sent[chosen] == 1;
          end
        end
        rvalid <= presenting;
        arready <= !percent(arready_stall_percent);
      end
    end
  end

  // The interconnect port leaves reset with the master: nothing valid in reset
  always @(negedge rst_n) begin
    rvalid <= 1'b0;
    arready <= 1'b0;
  end

endmodule
