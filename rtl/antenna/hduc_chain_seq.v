// Chain sequencing

module hduc_chain_seq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        period_edge,
    input  wire [3:0]  seq_start,
    input  wire [3:0]  seq_stop,
    input  wire [7:0]  cfg_type,
    input  wire [3:0]  cfg_bank,
    input  wire [11:0] cfg_tag,
    output reg  [3:0]  slot,
    output wire [3:0]  chain_start,
    output wire [3:0]  chain_stop,
    output reg  [3:0]  running,
    output wire [3:0]  table_active,
    output wire [3:0]  mix_active,
    output wire [3:0]  age_odd,
    output reg  [15:0] phase,
    output reg  [7:0]  chain_type,
    output reg  [3:0]  chain_bank,
    output reg  [11:0] chain_tag
);

    reg [19:0] age;

    assign chain_start = period_edge ? seq_start : 4'd0;
    assign chain_stop = period_edge ? seq_stop : 4'd0;

    // slot within the period, 15 until the first period
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 4'd15;
        end else if (period_edge) begin
            slot <= 4'd0;
        end else if (slot != 4'd15) begin
            slot <= slot + 4'd1;
        end
    end

    // start, stop and age of each chain
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_chain
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    running[g] <= 1'b0;
                    age[5*g +: 5] <= 5'd0;
                    phase[4*g +: 4] <= 4'd0;
                    chain_type[2*g +: 2] <= 2'd0;
                    chain_bank[g] <= 1'b0;
                    chain_tag[3*g +: 3] <= 3'd0;
                end else if (period_edge && seq_start[g]) begin
                    running[g] <= 1'b1;
                    age[5*g +: 5] <= 5'd0;
                    phase[4*g +: 4] <= 4'd12;
                    chain_type[2*g +: 2] <= (cfg_type[2*g +: 2] == 2'd3) ? 2'd0 : cfg_type[2*g +: 2];
                    chain_bank[g] <= cfg_bank[g];
                    chain_tag[3*g +: 3] <= cfg_tag[3*g +: 3];
                end else if (period_edge) begin
                    if (seq_stop[g]) begin
                        running[g] <= 1'b0;
                    end
                    if (age[5*g +: 5] != 5'd31) begin
                        age[5*g +: 5] <= age[5*g +: 5] + 5'd1;
                    end
                    phase[4*g +: 4] <= phase[4*g +: 4] + 4'd1;
                end
            end
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_flags
            assign table_active[g] = running[g] && age[5*g +: 5] >= 5'd4;
            assign mix_active[g] = running[g] && age[5*g +: 5] >= 5'd24;
            assign age_odd[g] = phase[4*g];
        end
    endgenerate

endmodule
