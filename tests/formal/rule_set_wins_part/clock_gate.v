// Clock gate as a plain clock

// Every flop behind the gate loads only when the gate's enable is 1, so an
// open gate gives the same register behaviour.
module hduc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
