// Bit synchronizer

module hduc_sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first  <= RESET_VALUE;
            second <= RESET_VALUE;
        end else begin
            first  <= data_in;
            second <= first;
        end
    end

    assign data_out = second;

endmodule
