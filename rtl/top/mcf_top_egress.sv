// Prediction buffer and output register. A filter word goes straight to the
// output register when the buffer is empty and the register is free, otherwise
// it waits in the buffer. The crossbar reserves buffer room before it grants a
// block, so the filter, which cannot be stopped, never meets a full buffer.
module mcf_top_egress
  import mcf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Filter output
  input  logic filter_valid,
  input  logic [PRED_DATA_BITS-1:0] filter_data,
  input  logic [1:0] filter_tag,
  input  logic filter_last,

  // Prediction port
  output logic pred_valid,
  input  logic pred_ready,
  output logic [PRED_DATA_BITS-1:0] pred_data,
  output logic [1:0] pred_tag,
  output logic pred_last,

  output logic word_sent
);

  localparam int WORD_BITS = PRED_DATA_BITS + 3;

  logic output_free;
  logic buffer_valid;
  logic [WORD_BITS-1:0] buffer_head;
  logic buffer_full;
  logic [$clog2(PRED_FIFO_WORDS+1)-1:0] unused_buffer_count;
  logic buffer_push;
  logic buffer_pop;
  logic [WORD_BITS-1:0] next_word;

  assign output_free = !pred_valid || pred_ready;
  assign buffer_push = filter_valid && (buffer_valid || !output_free);
  assign buffer_pop = output_free && buffer_valid;

  mcf_top_fifo #(
    .WIDTH(WORD_BITS),
    .DEPTH(PRED_FIFO_WORDS)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(buffer_push),
    .push_data({filter_last, filter_tag, filter_data}),
    .pop(buffer_pop),
    .head_valid(buffer_valid),
    .head_data(buffer_head),
    .full(buffer_full),
    .count(unused_buffer_count)
  );

  // Output register
  assign next_word = buffer_valid ? buffer_head : {filter_last, filter_tag, filter_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_tag <= 2'b00;
      pred_last <= 1'b0;
    end else if (output_free) begin
      pred_valid <= buffer_valid || filter_valid;
      pred_tag <= next_word[PRED_DATA_BITS +: 2];
      pred_last <= next_word[PRED_DATA_BITS + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      pred_data <= next_word[PRED_DATA_BITS-1:0];
    end
  end

  assign word_sent = pred_valid && pred_ready;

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(buffer_push && buffer_full && !buffer_pop))
        else $error("filter word lost: prediction buffer full");
    end
  end

  // Latency bound, top part at the output: with the buffer empty and
  // pred_ready high, a filter word is on pred_data in the next cycle, and the
  // buffer stays empty
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    filter_valid && !buffer_valid && pred_ready |=> pred_valid && pred_data == $past(filter_data))
    else $error("filter word not passed straight to pred_data");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !buffer_valid && pred_ready |=> !buffer_valid)
    else $error("prediction buffer filled while pred_ready was high");
`endif

endmodule
