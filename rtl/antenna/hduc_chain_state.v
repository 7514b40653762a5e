// Engine state of one chain

module hduc_chain_state (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clear,
    input  wire               pop,
    input  wire               pop_high,
    input  wire [31:0]        pop_sample,
    input  wire               pop_flag,
    output reg  [63:0]        input_pair,
    output reg  [14:0]        symbol_history,
    input  wire               centre_load,
    input  wire [31:0]        centre_sample,
    output reg  [31:0]        centre,
    input  wire               acc_load,
    input  wire signed [35:0] acc_i_next,
    input  wire signed [35:0] acc_q_next,
    output reg  signed [35:0] acc_i,
    output reg  signed [35:0] acc_q,
    input  wire               pending_load,
    input  wire [63:0]        pending_word,
    output reg  [63:0]        pending
);

    // inputs and symbol flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_pair <= 64'd0;
            symbol_history <= 15'd0;
        end else if (clear) begin
            input_pair <= 64'd0;
            symbol_history <= 15'd0;
        end else if (pop) begin
            if (pop_high) begin
                input_pair[63:32] <= pop_sample;
            end else begin
                input_pair[31:0] <= pop_sample;
            end
            symbol_history <= {symbol_history[13:0], pop_flag};
        end
    end

    // datapath state
    always @(posedge clk) begin
        if (centre_load) begin
            centre <= centre_sample;
        end
        if (acc_load) begin
            acc_i <= acc_i_next;
            acc_q <= acc_q_next;
        end
        if (pending_load) begin
            pending <= pending_word;
        end
    end

endmodule
