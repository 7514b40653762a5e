// Partition registers

module hduc_part_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [9:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    output reg  [15:0] cfg_rdata,
    output reg         cfg_rvalid,
    output wire [7:0]  chain_type,
    output wire [3:0]  chain_bank,
    output wire [11:0] chain_tag,
    input  wire [3:0]  underrun,
    input  wire        saturated,
    input  wire        dropped,
    output wire        coef_write_valid,
    output wire [7:0]  coef_write_addr,
    output wire [15:0] coef_write_data,
    output wire        coef_write_high,
    input  wire        coef_write_taken,
    output reg         coef_busy
);

    localparam ADDR_STATUS = 10'h010;

    // chain configuration
    wire [2:0] tag [0:3];
    wire [1:0] kind [0:3];
    wire [3:0] bank;

    wire config_write = cfg_write && cfg_addr[9:2] == 8'h00;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_config
            wire       config_clk;
            reg  [2:0] chain_tag_value;
            reg  [1:0] chain_kind;
            reg        chain_bank_value;

            hduc_clock_gate u_gate (
                .clk       (clk),
                .enable    (config_write && cfg_addr[1:0] == g),
                .scan_en   (scan_en),
                .gated_clk (config_clk)
            );

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    chain_tag_value <= 3'd0;
                    chain_kind <= 2'd0;
                    chain_bank_value <= 1'b0;
                end else begin
                    chain_tag_value <= cfg_wdata[2:0];
                    chain_kind <= cfg_wdata[5:4];
                    chain_bank_value <= cfg_wdata[8];
                end
            end

            assign tag[g] = chain_tag_value;
            assign kind[g] = chain_kind;
            assign bank[g] = chain_bank_value;

            assign chain_type[2*g +: 2] = kind[g];
            assign chain_tag[3*g +: 3] = tag[g];
        end
    endgenerate

    assign chain_bank = bank;

    // status, hardware sets win over clears
    reg [5:0] status;
    reg [7:0] drop_count;
    reg       overflow;

    wire status_write = cfg_write && cfg_addr == ADDR_STATUS;
    wire [5:0] status_set = {overflow, saturated, underrun};
    wire [5:0] status_clear = status_write ? cfg_wdata[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 6'd0;
            drop_count <= 8'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            if (status_write) begin
                drop_count <= dropped ? 8'd1 : 8'd0;
            end else if (dropped && drop_count != 8'hff) begin
                drop_count <= drop_count + 8'd1;
            end
        end
    end

    // coefficient writes: logical address to buffer
    wire [2:0] coef_stage = cfg_addr[5:3];
    wire [2:0] coef_index = cfg_addr[2:0];
    wire       coef_legal = (coef_stage == 3'd0 && coef_index < 3'd6) ||
                            ((coef_stage == 3'd1 || coef_stage == 3'd2) && coef_index < 3'd2);
    wire       coef_request = cfg_write && cfg_addr[9] && coef_legal;

    reg  [2:0] buffer_count;
    reg  [1:0] buffer_head;
    reg  [1:0] buffer_tail;
    reg        second_half;
    wire       buffer_full = buffer_count == 3'd4;
    wire       accept = coef_request && !buffer_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= coef_request && buffer_full;
        end
    end

    wire buffer_clk;

    hduc_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

    wire [23:0] buffer [0:3];

    // A second gate for each entry runs only in the cycles that the buffer gate opens.
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_buffer
            wire        entry_clk;
            reg  [23:0] entry;

            hduc_clock_gate u_gate (
                .clk       (buffer_clk),
                .enable    (buffer_tail == g),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {cfg_addr[8:6], cfg_addr[4:3], coef_index, cfg_wdata};
            end

            assign buffer[g] = entry;
        end
    endgenerate

    // Indices 1 to 4 of the long stage sit in both pairings, so they take two writes.
    wire [23:0] head_entry = buffer[buffer_head];
    wire [2:0]  head_select = head_entry[23:21];
    wire [1:0]  head_stage = head_entry[20:19];
    wire [2:0]  head_index = head_entry[18:16];
    wire        head_twice = head_stage == 2'd0 && head_index >= 3'd1 && head_index <= 3'd4;
    wire [2:0]  head_word = second_half ? (head_index <= 3'd2 ? 3'd3 : 3'd4) : {1'b0, head_index[2:1]};
    wire        head_done = coef_write_taken && (second_half || !head_twice);

    assign coef_write_valid = buffer_count != 3'd0;
    assign coef_write_addr = {head_select, head_stage, head_word};
    assign coef_write_data = head_entry[15:0];
    assign coef_write_high = second_half ? head_index[0] : !head_index[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 3'd0;
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            second_half <= 1'b0;
        end else begin
            if (accept) begin
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (head_done) begin
                buffer_head <= buffer_head + 2'd1;
                second_half <= 1'b0;
            end else if (coef_write_taken) begin
                second_half <= 1'b1;
            end
            if (accept && !head_done) begin
                buffer_count <= buffer_count + 3'd1;
            end else if (head_done && !accept) begin
                buffer_count <= buffer_count - 3'd1;
            end
        end
    end

    // tell the top that accepted writes still wait for the RAM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_busy <= 1'b0;
        end else begin
            coef_busy <= accept || buffer_count > 3'd1 || (buffer_count == 3'd1 && !head_done);
        end
    end

    // reads
    wire read_clk;

    hduc_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (cfg_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rvalid <= 1'b0;
        end else begin
            cfg_rvalid <= cfg_read;
        end
    end

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 16'd0;
        end else if (cfg_addr[9:2] == 8'h00) begin
            cfg_rdata <= {7'd0, bank[cfg_addr[1:0]], 2'd0, kind[cfg_addr[1:0]], 1'b0, tag[cfg_addr[1:0]]};
        end else if (cfg_addr == ADDR_STATUS) begin
            cfg_rdata <= {drop_count, 2'd0, status};
        end else begin
            cfg_rdata <= 16'd0;
        end
    end

endmodule
