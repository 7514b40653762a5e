// Saturate to 16 bits

module hduc_sat16 #(
    parameter WIDTH = 21
) (
    input  wire [WIDTH-1:0] value,
    output wire [15:0]      result
);

    wire negative = value[WIDTH-1];
    wire fits = (value[WIDTH-1:15] == {(WIDTH-15){1'b0}}) || (value[WIDTH-1:15] == {(WIDTH-15){1'b1}});

    assign result = fits ? value[15:0] : (negative ? 16'h8000 : 16'h7fff);

endmodule
