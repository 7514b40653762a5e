module hduc_antenna (core_clk, select, data_in, data_out, late);
 input core_clk;
 input [1:0] select;
 input [3:0] data_in;
 output data_out;
 output late;

 wire chosen;
 wire delayed;

 sg13g2_mux4_1 choice (.X(chosen),
    .A0(data_in[0]),
    .A1(data_in[1]),
    .A2(data_in[2]),
    .A3(data_in[3]),
    .S0(select[0]),
    .S1(select[1]));
 sg13g2_dlygate4sd3_1 hold_first (.X(delayed),
    .A(chosen));
 sg13g2_dlygate4sd3_1 hold_second (.X(late),
    .A(delayed));
 sg13g2_buf_1 output_buffer (.X(data_out),
    .A(chosen));
endmodule
