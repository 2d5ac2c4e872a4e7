// Line locks: for each of the 256 lines, the number of queued blocks that
// still have to read it. The lookup adds one user a cycle, the release takes
// off up to two a cycle, and a line with users is never chosen as a victim.
module mcf_cache_locks
  import mcf_cache_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Decoded set and way of the line that gains a user
  input  logic add_valid,
  input  logic [SETS-1:0] add_set,
  input  logic [WAYS-1:0] add_way,
  input  logic add_fresh,

  input  logic [1:0] remove_valid,
  input  logic [LINE_BITS-1:0] remove_line [2],

  input  logic [SET_BITS-1:0] query_set,
  output logic [WAYS-1:0] query_locked,
  output logic [WAYS-1:0] query_full,

  output logic all_free
);

  logic [LOCK_BITS-1:0] count [LINES];
  logic [LINES-1:0] locked;
  logic [LINES-1:0] full;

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

  // One block holds each of its lines once
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(remove_valid == 2'b11 && remove_line[0] == remove_line[1]))
    else $error("line %0d released twice in one cycle", remove_line[0]);
`endif

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic add;
    logic remove;

    assign add = add_valid && add_set[line / WAYS] && add_way[line % WAYS];
    assign remove = (remove_valid[0] && remove_line[0] == LINE_BITS'(line))
                 || (remove_valid[1] && remove_line[1] == LINE_BITS'(line));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[line] <= '0;
      end else if (add && !remove) begin
        count[line] <= count[line] + 1'b1;
      end else if (remove && !add) begin
        count[line] <= count[line] - 1'b1;
      end
    end

    assign locked[line] = count[line] != '0;
    assign full[line] = count[line] >= LOCK_BITS'(LOCK_LIMIT);

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) remove && !add |-> count[line] != '0)
      else $error("lock count of line %0d underflows", line);

    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) add && !remove |-> count[line] != '1)
      else $error("lock count of line %0d overflows", line);

    // A victim has no queued users and no fill on its way
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on) add && add_fresh |-> count[line] == '0 && !remove)
      else $error("line %0d evicted while locked", line);
`endif
  end

  assign query_locked = locked[query_set * WAYS +: WAYS];
  assign query_full = full[query_set * WAYS +: WAYS];
  assign all_free = !(|locked);

endmodule
