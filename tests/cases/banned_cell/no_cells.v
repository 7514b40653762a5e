module hduc_antenna (flags, any_set);
 input [2:0] flags;
 output any_set;

 assign any_set = |flags;
endmodule
