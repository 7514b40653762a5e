// Check of the engine pair, type 0 chains

module engine_check (
    input wire       core_clk,
    input wire       core_reset_n,
    input wire       scan_en,
    input wire [7:0] chain_type
);

    // Every other input of the miter is left open and made free in proof.sby.
    wire trigger;

    engine_miter u_miter (
        .in_core_clk            (core_clk),
        .in_core_reset_n        (core_reset_n),
        .in_scan_en             (scan_en),
        .\in_u_ant2.chain_type  (chain_type),
        .trigger                (trigger)
    );

    // start in reset
    reg first = 1'b1;

    always @(posedge core_clk) begin
        first <= 1'b0;
    end

    always @(*) begin
        if (first) begin
            assume (!core_reset_n);
        end
        assume (!scan_en);
        assume (chain_type == 8'd0);
        assert (!trigger);
    end

endmodule
