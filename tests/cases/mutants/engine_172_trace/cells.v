// Kit clock gate as a black box

(* blackbox *)
module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);
endmodule
