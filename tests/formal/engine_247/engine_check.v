// Check of the engine pair

module engine_check (
    input wire core_clk,
    input wire core_reset_n,
    input wire scan_en
);

    // Every other input of the miter is left open and made free in proof.sby.
    wire trigger;

    engine_miter u_miter (
        .in_core_clk     (core_clk),
        .in_core_reset_n (core_reset_n),
        .in_scan_en      (scan_en),
        .trigger         (trigger)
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
        assert (!trigger);
    end

endmodule
