// One bank group of the line memory: two 256x64 macros side by side hold one
// 120-bit tile row a word. The top 8 bits are written as zero and never read.
module mcf_line_ram (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [119:0] write_data,
  output logic [119:0] read_data
);

  logic [127:0] macro_read_data;
  logic [7:0] macro_spare_unused;

  fakeram_256x64 u_macro_low (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data[63:0]),
    .rd_out(macro_read_data[63:0])
  );

  fakeram_256x64 u_macro_high (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in({8'd0, write_data[119:64]}),
    .rd_out(macro_read_data[127:64])
  );

  assign read_data = macro_read_data[119:0];
  assign macro_spare_unused = macro_read_data[127:120];

endmodule
