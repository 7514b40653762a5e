// PART_STATUS set against clear

module part_check (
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

    // The overflow flag is the set of bit 5. It is raised one cycle after the
    // coefficient write that found the buffer full.
    wire [5:0] set_now   = {u_regs.overflow, saturated, underrun};
    wire       write_now = cfg_write && cfg_addr == 10'h010;
    wire [5:0] clear_now = write_now ? cfg_wdata[5:0] : 6'd0;

    // remember the cycle's requests
    reg        checking = 1'b0;
    reg  [5:0] set_seen;
    reg  [5:0] clear_seen;

    always @(posedge clk) begin
        checking   <= started && rst_n;
        set_seen   <= set_now;
        clear_seen <= clear_now;
    end

    // a set wins, a clear alone clears
    integer bit_index;

    always @(*) begin
        if (checking && rst_n) begin
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                if (set_seen[bit_index]) begin
                    assert (u_regs.status[bit_index]);
                end else if (clear_seen[bit_index]) begin
                    assert (!u_regs.status[bit_index]);
                end
            end
        end
    end

endmodule
