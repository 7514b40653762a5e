// Ingress FIFO storage

module hduc_fifo_store (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [3:0]  write_addr,
    input  wire [32:0] write_data,
    input  wire [3:0]  read_addr,
    output wire [32:0] read_data
);

    wire store_clk;

    hduc_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    reg [32:0] entry [0:15];

    always @(posedge store_clk) begin
        if (write) begin
            entry[write_addr] <= write_data;
        end
    end

    assign read_data = entry[read_addr];

endmodule
