// Handover start and late arms

module arm_check (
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

    // collect the period's commands
    wire tick = cycle == 4'd8;
    reg  arm_seen;
    reg  cancel_seen;

    always @(posedge clk) begin
        if (!rst_n || tick) begin
            arm_seen    <= 1'b0;
            cancel_seen <= 1'b0;
        end else begin
            arm_seen    <= arm_seen || cmd_arm;
            cancel_seen <= cancel_seen || cmd_cancel;
        end
    end

    wire arm_now    = arm_seen || cmd_arm;
    wire cancel_now = cancel_seen || cmd_cancel;

    // the handover as latched at the arm
    wire [21:0] handover = {u_sched.new_valid, u_sched.new_chain, u_sched.old_valid, u_sched.old_chain,
                            u_sched.target_symbol};

    // look up the start-ahead of the new chain
    function automatic [15:0] ahead(input [7:0] types, input [1:0] chain);
        case (types[2 * chain +: 2])
            2'd1:    ahead = 16'd113;
            2'd2:    ahead = 16'd205;
            default: ahead = 16'd67;
        endcase
    endfunction

    // remember the cycle before
    reg         checking = 1'b0;
    reg         tick_seen;
    reg         armed_seen;
    reg         busy_seen;
    reg         arm_in;
    reg         cancel_in;
    reg  [21:0] handover_seen;
    reg  [21:0] registers_seen;
    reg  [15:0] length_seen;
    reg  [7:0]  types_seen;

    always @(posedge clk) begin
        checking       <= started && rst_n;
        tick_seen      <= tick;
        armed_seen     <= sched_status[0];
        busy_seen      <= sched_status[1];
        arm_in         <= arm_now;
        cancel_in      <= cancel_now;
        handover_seen  <= handover;
        registers_seen <= {ho_chains[7], ho_chains[5:4], ho_chains[3], ho_chains[1:0], ho_symbol};
        length_seen    <= u_sched.length;
        types_seen     <= chain_type;
    end

    wire armed = sched_status[0];
    wire busy  = sched_status[1];
    wire kept  = (armed_seen && !cancel_in) || busy_seen;

    always @(*) begin
        if (checking && rst_n) begin
            // hold the state between period ends
            if (!tick_seen) begin
                assert (armed == armed_seen && busy == busy_seen);
                assert (handover == handover_seen);
            end

            // stay armed until the start or a cancel
            if (tick_seen && armed_seen && !cancel_in) begin
                assert (armed || busy);
            end

            // refuse every other arm, keep the first handover
            if (tick_seen && kept) begin
                assert (handover == handover_seen);
                if (arm_in) begin
                    assert (sched_status[2]);
                end
            end

            // latch the handover registers of an accepted arm
            if (tick_seen && !kept && arm_in && (armed || busy)) begin
                assert (handover == registers_seen);
            end

            // start the new chain in symbol S-1 at position L(S-1) - C_t
            if (tick_seen && !busy_seen && busy && u_sched.new_valid) begin
                assert (symbol_now == u_sched.target_symbol - 16'd1);
                assert (u_sched.position == length_seen - ahead(types_seen, u_sched.new_chain));
            end

            // enter a remove's ramp at B(S)
            if (tick_seen && !busy_seen && busy && !u_sched.new_valid) begin
                assert (symbol_now == u_sched.target_symbol);
                assert (u_sched.position == 16'd0);
            end
        end
    end

endmodule
