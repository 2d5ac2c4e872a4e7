module hold_case (clock,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clock;
 input scan_en;
 input data_in;
 input scan_in;
 output scan_out;
 wire first_q;
 wire second_q;
 wire in_buffered;
 wire hop_0;
 wire hop_1;
 wire port_0;
 wire open_0;

 BUFx2_ASAP7_75t_R input1 (.A(port_0),
    .Y(in_buffered));
 BUFx2_ASAP7_75t_R hold1 (.A(data_in),
    .Y(port_0));
 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clock),
    .D(in_buffered),
    .QN(first_q),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R hold2 (.A(first_q),
    .Y(hop_0));
 BUFx2_ASAP7_75t_R hold3 (.A(hop_0),
    .Y(hop_1));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clock),
    .D(first_q),
    .QN(second_q),
    .SE(scan_en),
    .SI(hop_1));
 BUFx2_ASAP7_75t_R output1 (.A(second_q),
    .Y(scan_out));
 BUFx2_ASAP7_75t_R hold4 (.A(second_q),
    .Y(open_0));
endmodule
