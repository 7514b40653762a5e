// RAM macros as read ports with a free read word

// Each read loads the free input read_word into the output register, which
// holds between reads as the macro's does. The memory array is left out.
// check_* are outputs for the miter, which compares them between copies.

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM,
    input  wire [63:0] read_word,
    output wire        check_write,
    output wire [63:0] check_wdata
);

    reg [63:0] dout;
    reg        primed = 1'b0;

    always @(posedge A_CLK) begin
        primed <= 1'b1;
        if ((A_MEN && A_REN) || !primed) begin
            dout <= read_word;
        end
    end

    assign A_DOUT = primed ? dout : read_word;

    // requests as the other copy must see them
    assign check_write = A_MEN && A_WEN;
    assign check_wdata = (A_MEN && A_WEN) ? (A_DIN & A_BM) : 64'd0;

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire [31:0] read_word,
    output wire        check_write,
    output wire [31:0] check_wdata,
    output wire [31:0] check_wmask
);

    reg [31:0] dout;
    reg        primed = 1'b0;

    always @(posedge A_CLK) begin
        primed <= 1'b1;
        if ((A_MEN && A_REN) || !primed) begin
            dout <= read_word;
        end
    end

    assign A_DOUT = primed ? dout : read_word;

    // requests as the other copy must see them
    assign check_write = A_MEN && A_WEN;
    assign check_wdata = (A_MEN && A_WEN) ? A_DIN : 32'd0;
    assign check_wmask = (A_MEN && A_WEN) ? A_BM : 32'd0;

endmodule
