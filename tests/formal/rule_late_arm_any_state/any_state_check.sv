// Handover start from any state

module any_state_check (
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

    wire [3:0]  cycle;
    wire [15:0] sched_status;
    wire [15:0] symbol_now;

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
        .cycle          (cycle),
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
        .symbol_now     (symbol_now),
        .chain_run      ()
    );

    // remember the cycle before
    reg checking = 1'b0;
    reg tick_seen;
    reg busy_seen;

    always @(posedge clk) begin
        checking  <= rst_n;
        tick_seen <= cycle == 4'd8;
        busy_seen <= sched_status[1];
    end

    wire starts = checking && rst_n && tick_seen && !busy_seen && sched_status[1];

    always @(*) begin
        // start the new chain in symbol S-1
        if (starts && u_sched.new_valid) begin
            assert (symbol_now == u_sched.target_symbol - 16'd1);
        end

        // enter a remove's ramp at B(S)
        if (starts && !u_sched.new_valid) begin
            assert (symbol_now == u_sched.target_symbol);
            assert (u_sched.position == 16'd0);
        end
    end

endmodule
