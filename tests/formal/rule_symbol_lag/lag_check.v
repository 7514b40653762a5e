// Scheduler with the lag measurement of release 1.0.2 beside it

// This module takes the place of u_sched in hduc_top. The real scheduler
// (renamed rtl_hduc_sched) drives the design, with its check_started register
// brought out by proof.sby.

module hduc_sched (
    input  wire        clk,
    input  wire        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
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
    input  wire [3:0]  egress_valid,
    output wire [3:0]  cycle,
    output wire [67:0] fade,
    output wire        copy_now,
    output wire        copy_zero,
    output wire [1:0]  copy_new,
    output wire [1:0]  copy_old,
    output wire        seq_period,
    output wire [3:0]  seq_start,
    output wire [3:0]  seq_stop,
    output wire [3:0]  start_window,
    output wire [15:0] sched_status,
    output wire [15:0] symbol_now,
    output wire [3:0]  chain_run
);

    wire check_started;

    rtl_hduc_sched u_sched (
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
        .cycle          (cycle),
        .fade           (fade),
        .copy_now       (copy_now),
        .copy_zero      (copy_zero),
        .copy_new       (copy_new),
        .copy_old       (copy_old),
        .seq_period     (seq_period),
        .seq_start      (seq_start),
        .seq_stop       (seq_stop),
        .start_window   (start_window),
        .sched_status   (sched_status),
        .symbol_now     (symbol_now),
        .chain_run      (chain_run),
        .check_started  (check_started)
    );

    // measure the lag as release 1.0.2 did
    reg  [3:0] period_count;
    reg  [2:0] sample_lag;
    reg        measured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= 4'd0;
            sample_lag   <= 3'd0;
            measured     <= 1'b0;
        end else begin
            if (cycle == 4'd8 && period_count != 4'd8) begin
                period_count <= period_count + 4'd1;
            end
            if (egress_valid[0] && !measured && period_count != 4'd8) begin
                sample_lag <= period_count[2:0];
                measured   <= 1'b1;
            end
        end
    end

    // check from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    wire checking = reset_seen || !rst_n;

    // find the lag when the scheduler starts its check, and find it to be 3
    always @(*) begin
        if (checking) begin
            assert (check_started == measured);
            assert (!measured || sample_lag == 3'd3);
        end
    end

endmodule
