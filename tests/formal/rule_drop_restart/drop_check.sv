// PART_STATUS drop count

module drop_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [9:0]  cfg_addr,
    input  wire [15:0] cfg_wdata,
    input  wire [3:0]  underrun,
    input  wire        saturated,
    input  wire        dropped,
    input  wire        coef_write_taken
);

    hduc_part_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .cfg_write        (cfg_write),
        .cfg_read         (cfg_read),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (),
        .cfg_rvalid       (),
        .chain_type       (),
        .chain_bank       (),
        .chain_tag        (),
        .underrun         (underrun),
        .saturated        (saturated),
        .dropped          (dropped),
        .coef_write_valid (),
        .coef_write_addr  (),
        .coef_write_data  (),
        .coef_write_high  (),
        .coef_write_taken (coef_write_taken),
        .coef_busy        ()
    );

    // start in reset
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // remember the cycle's requests
    wire       write_now = cfg_write && cfg_addr == 10'h010;
    reg        checking = 1'b0;
    reg        write_seen;
    reg        drop_seen;
    reg  [7:0] count_seen;

    always @(posedge clk) begin
        checking   <= started && rst_n;
        write_seen <= write_now;
        drop_seen  <= dropped;
        count_seen <= u_regs.drop_count;
    end

    // restart on a write, count up to 255 otherwise
    always @(*) begin
        if (checking && rst_n) begin
            if (write_seen) begin
                assert (u_regs.drop_count == (drop_seen ? 8'd1 : 8'd0));
            end else if (drop_seen && count_seen == 8'hff) begin
                assert (u_regs.drop_count == 8'hff);
            end else if (drop_seen) begin
                assert (u_regs.drop_count == count_seen + 8'd1);
            end else begin
                assert (u_regs.drop_count == count_seen);
            end
        end
    end

endmodule
