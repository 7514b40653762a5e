// Ingress FIFOs

module hduc_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [31:0] in_data,
    input  wire        in_valid,
    input  wire [2:0]  in_slot,
    input  wire        in_symbol,
    output reg         ready,
    input  wire [3:0]  running,
    input  wire [11:0] chain_tag,
    input  wire [3:0]  chain_start,
    input  wire [3:0]  chain_stop,
    input  wire        pop_valid,
    input  wire [1:0]  pop_chain,
    output wire [32:0] pop_entry,
    output wire        pop_empty,
    output reg  [3:0]  underrun,
    output reg         dropped
);

    integer k;

    // tag match, lowest chain first
    wire [3:0] hit;
    reg  [1:0] hit_chain;
    reg        hit_any;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_hit
            assign hit[g] = running[g] && chain_tag[3*g +: 3] == in_slot;
        end
    endgenerate

    always @(*) begin
        hit_any = 1'b1;
        hit_chain = 2'd0;
        if (hit[0]) begin
            hit_chain = 2'd0;
        end else if (hit[1]) begin
            hit_chain = 2'd1;
        end else if (hit[2]) begin
            hit_chain = 2'd2;
        end else if (hit[3]) begin
            hit_chain = 2'd3;
        end else begin
            hit_any = 1'b0;
        end
    end

    // FIFO state
    wire [19:0] count;
    wire [15:0] write_ptr;
    wire [15:0] read_ptr;
    wire [63:0] discard;
    wire [3:0]  flush = chain_start | chain_stop;
    wire [3:0]  push;
    wire [3:0]  pop;
    wire [3:0]  underrun_now;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_ctrl
            reg  [4:0] chain_count;
            reg  [3:0] chain_write_ptr;
            reg  [3:0] chain_read_ptr;
            reg  [15:0] chain_discard;

            assign count[5*g +: 5] = chain_count;
            assign write_ptr[4*g +: 4] = chain_write_ptr;
            assign read_ptr[4*g +: 4] = chain_read_ptr;
            assign discard[16*g +: 16] = chain_discard;
            wire       arrive = in_valid && hit_any && hit_chain == g && !underrun_now[g];
            assign push[g] = arrive && chain_discard == 16'd0 && chain_count != 5'd16 && !flush[g];
            assign pop[g] = pop_valid && pop_chain == g && chain_count != 5'd0;
            assign underrun_now[g] = pop_valid && pop_chain == g && chain_count == 5'd0;

            // Each missed sample costs the next arrival of its tag, or the one with the missing pop.
            wire discard_up = underrun_now[g] && !(in_valid && hit_any && hit_chain == g) && chain_discard != 16'hffff;
            wire discard_down = !(underrun_now[g] && !(in_valid && hit_any && hit_chain == g)) &&
                                arrive && chain_discard != 16'd0;
            wire write_ptr_clk;
            wire read_ptr_clk;
            wire count_clk;
            wire discard_clk;

            // gate each pointer and count by its own change
            hduc_clock_gate u_write_ptr_gate (
                .clk       (clk),
                .enable    (flush[g] | push[g]),
                .scan_en   (scan_en),
                .gated_clk (write_ptr_clk)
            );

            hduc_clock_gate u_read_ptr_gate (
                .clk       (clk),
                .enable    (flush[g] | pop[g]),
                .scan_en   (scan_en),
                .gated_clk (read_ptr_clk)
            );

            hduc_clock_gate u_count_gate (
                .clk       (clk),
                .enable    (flush[g] | (push[g] ^ pop[g])),
                .scan_en   (scan_en),
                .gated_clk (count_clk)
            );

            hduc_clock_gate u_discard_gate (
                .clk       (clk),
                .enable    (flush[g] | discard_up | discard_down),
                .scan_en   (scan_en),
                .gated_clk (discard_clk)
            );

            always @(posedge write_ptr_clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_write_ptr <= 4'd0;
                end else begin
                    chain_write_ptr <= flush[g] ? 4'd0 : chain_write_ptr + 4'd1;
                end
            end

            always @(posedge read_ptr_clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_read_ptr <= 4'd0;
                end else begin
                    chain_read_ptr <= flush[g] ? 4'd0 : chain_read_ptr + 4'd1;
                end
            end

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_count <= 5'd0;
                end else if (flush[g]) begin
                    chain_count <= 5'd0;
                end else begin
                    chain_count <= push[g] ? chain_count + 5'd1 : chain_count - 5'd1;
                end
            end

            always @(posedge discard_clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_discard <= 16'd0;
                end else if (flush[g]) begin
                    chain_discard <= 16'd0;
                end else begin
                    chain_discard <= discard_up ? chain_discard + 16'd1 : chain_discard - 16'd1;
                end
            end
        end
    endgenerate

    // FIFO storage on clocks gated by the pushes
    wire [131:0] heads;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_store
            hduc_fifo_store u_store (
                .clk        (clk),
                .scan_en    (scan_en),
                .write      (push[g]),
                .write_addr (write_ptr[4*g +: 4]),
                .write_data ({in_symbol, in_data}),
                .read_addr  (read_ptr[4*g +: 4]),
                .read_data  (heads[33*g +: 33])
            );
        end
    endgenerate

    assign pop_entry = heads[33*pop_chain +: 33];
    assign pop_empty = count[5*pop_chain +: 5] == 5'd0;

    // Ready is low when any running chain has fewer than 7 free entries, so
    // the seven transfers that can still be on their way always fit.
    reg  ready_enable;
    reg  nearly_full;

    always @(*) begin
        nearly_full = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            if (running[k] && count[5*k +: 5] > 5'd9) begin
                nearly_full = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_enable <= 1'b0;
            ready <= 1'b0;
            underrun <= 4'd0;
            dropped <= 1'b0;
        end else begin
            ready_enable <= 1'b1;
            ready <= ready_enable && !nearly_full;
            underrun <= underrun_now;
            dropped <= in_valid && !hit_any;
        end
    end

endmodule
