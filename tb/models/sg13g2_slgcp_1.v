// Clock gate cell model for the project's own simulations

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg open;

    // latch the enable while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            open = GATE | SCE;
        end
    end

    assign GCLK = CLK & open;

endmodule
