// SCHED_STATUS set against clear

module sched_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] sym_len,
    input  wire [15:0] sym_long_len,
    input  wire [15:0] sym_long_every,
    input  wire [7:0]  ho_chains,
    input  wire [15:0] ho_symbol,
    input  wire [7:0]  chain_type,
    input  wire        cmd_arm,
    input  wire        cmd_cancel,
    input  wire        status_clear,
    input  wire [11:0] status_mask,
    input  wire [15:0] stat_symbol,
    input  wire [3:0]  egress_valid
);

    wire [15:0] sched_status;

    hduc_sched u_sched (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .sym_len        (sym_len),
        .sym_long_len   (sym_long_len),
        .sym_long_every (sym_long_every),
        .ho_chains      (ho_chains),
        .ho_symbol      (ho_symbol),
        .chain_type     (chain_type),
        .cmd_arm        (cmd_arm),
        .cmd_cancel     (cmd_cancel),
        .status_clear   (status_clear),
        .status_mask    (status_mask),
        .stat_symbol    (stat_symbol),
        .egress_valid   (egress_valid),
        .cycle          (),
        .fade           (),
        .copy_now       (),
        .copy_zero      (),
        .copy_new       (),
        .copy_old       (),
        .seq_period     (),
        .seq_start      (),
        .seq_stop       (),
        .start_window   (),
        .sched_status   (sched_status),
        .symbol_now     (),
        .chain_run      ()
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

    // Refused, cancel_late and done are set at the end of a period, the
    // symbol errors in any cycle with an egress sample.
    wire [11:0] set_now = {
        u_sched.flag_error,
        3'b000,
        u_sched.tick && u_sched.finish,
        u_sched.tick && u_sched.cancel_after,
        u_sched.tick && u_sched.arm_refuse,
        2'b00
    };
    wire [11:0] sticky    = 12'hf1c;
    wire [11:0] clear_now = status_clear ? status_mask & sticky : 12'h000;

    // remember the cycle's requests
    reg         checking = 1'b0;
    reg  [11:0] set_seen;
    reg  [11:0] clear_seen;

    always @(posedge clk) begin
        checking   <= started && rst_n;
        set_seen   <= set_now;
        clear_seen <= clear_now;
    end

    // a set wins, a clear alone clears
    integer bit_index;

    always @(*) begin
        if (checking && rst_n) begin
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
                if (set_seen[bit_index]) begin
                    assert (sched_status[bit_index]);
                end else if (clear_seen[bit_index]) begin
                    assert (!sched_status[bit_index]);
                end
            end
        end
    end

endmodule
