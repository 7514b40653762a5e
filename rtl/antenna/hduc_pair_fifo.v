// Output pair FIFO

module hduc_pair_fifo (
    input  wire        clk,
    input  wire        data_clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        pop,
    output wire [63:0] head
);

    reg [63:0] entry0;
    reg [63:0] entry1;
    reg        write_ptr;
    reg        read_ptr;
    reg [1:0]  count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
        end else if (clear) begin
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_ptr <= !write_ptr;
            end
            if (pop && count != 2'd0) begin
                read_ptr <= !read_ptr;
            end
            if (push && !(pop && count != 2'd0)) begin
                count <= count + 2'd1;
            end else if (!push && pop && count != 2'd0) begin
                count <= count - 2'd1;
            end
        end
    end

    // store on the chain's gated clock
    always @(posedge data_clk) begin
        if (push && !write_ptr) begin
            entry0 <= push_data;
        end
        if (push && write_ptr) begin
            entry1 <= push_data;
        end
    end

    assign head = read_ptr ? entry1 : entry0;

endmodule
