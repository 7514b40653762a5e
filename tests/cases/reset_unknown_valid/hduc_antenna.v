// Partition with an unreset egress valid

module hduc_antenna (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [31:0] ing_data,
    input  wire        ing_valid,
    output reg         ing_ready,
    output reg  [31:0] egr_data,
    output reg         egr_valid
);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ing_ready <= 1'b0;
        end else begin
            ing_ready <= 1'b1;
        end
    end

    // valid toggles from its own unknown start value
    always @(posedge core_clk) begin
        egr_valid <= egr_valid ^ ing_valid;
        egr_data <= ing_data;
    end

endmodule
