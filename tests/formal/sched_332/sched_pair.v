// Scheduler pair for the sched_332 proof

// This module takes the place of u_sched in hduc_top. The gold scheduler
// drives the design, and the mutant scheduler sees exactly the same inputs in
// every cycle. If the mutant's outputs always equal the gold ones, the mutant
// design runs the same trajectory as the gold design, cycle by cycle.
module hduc_sched (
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
    output wire [15:0] sched_status,
    output wire [15:0] symbol_now,
    output wire [3:0]  chain_run
);

    // gold and mutant scheduler as a miter, built in proof.sby
    wire trigger;

    sched_miter u_pair (
        .in_clk            (clk),
        .in_rst_n          (rst_n),
        .in_sym_len        (sym_len),
        .in_sym_long_len   (sym_long_len),
        .in_sym_long_every (sym_long_every),
        .in_ho_chains      (ho_chains),
        .in_ho_symbol      (ho_symbol),
        .in_chain_type     (chain_type),
        .in_cmd_arm        (cmd_arm),
        .in_cmd_cancel     (cmd_cancel),
        .in_status_clear   (status_clear),
        .in_status_mask    (status_mask),
        .in_stat_symbol    (stat_symbol),
        .in_egress_valid   (egress_valid),
        .gold_cycle        (cycle),
        .gold_fade         (fade),
        .gold_copy_now     (copy_now),
        .gold_copy_zero    (copy_zero),
        .gold_copy_new     (copy_new),
        .gold_copy_old     (copy_old),
        .gold_seq_period   (seq_period),
        .gold_seq_start    (seq_start),
        .gold_seq_stop     (seq_stop),
        .gold_sched_status (sched_status),
        .gold_symbol_now   (symbol_now),
        .gold_chain_run    (chain_run),
        .trigger           (trigger)
    );

    // Both copies start from arbitrary states, so compare from the first
    // reset on. No reset is assumed.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    wire checking = reset_seen || !rst_n;

    // compare every output and register
    always @(*) begin
        if (checking) begin
            assert (!trigger);
        end
    end

endmodule
