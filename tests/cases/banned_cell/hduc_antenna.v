module hduc_antenna (core_clk, flags, late, any_set);
 input core_clk;
 input [2:0] flags;
 output late;
 output any_set;

 wire none_set;
 wire \u_hold.first ;

 // Three-input NOR of drive 1, which the kit update bans
 sg13g2_nor3_1 \u_flags.none  (.Y(none_set),
    .A(flags[0]),
    .B(flags[1]),
    .C(flags[2]));
 sg13g2_inv_1 \u_flags.any  (.Y(any_set),
    .A(none_set));
 hduc_hold u_hold (.A(none_set),
    .X(late));
endmodule

module hduc_hold (A, X);
 input A;
 output X;

 wire first;

 sg13g2_dlygate4sd3_1 first_delay (.X(first),
    .A(A));
 sg13g2_buf_1 second_buffer (.X(X),
    .A(first));
endmodule
