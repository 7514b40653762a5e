// Handover scheduler and time base

module hduc_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [15:0] sym_len,
    input  wire [15:0] sym_long_len,
    input  wire [15:0] sym_long_every,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  ho_chains,
    /* verilator lint_on UNUSEDSIGNAL */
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

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ARMED   = 2'd1;
    localparam [1:0] STARTED = 2'd2;
    localparam [1:0] RAMP    = 2'd3;

    localparam [16:0] FULL_SCALE = 17'd32768;

    integer chain;
    integer lane;
    integer antenna;

    // count the cycles of a round
    reg  [3:0]  cycle_count;
    reg         first_tick;
    wire        tick = cycle_count == 4'd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 4'd0;
            first_tick  <= 1'b0;
        end else begin
            cycle_count <= tick ? 4'd0 : cycle_count + 4'd1;
            if (tick) begin
                first_tick <= 1'b1;
            end
        end
    end

    // count symbols
    reg  [15:0] symbol;
    reg  [15:0] position;
    reg  [15:0] active_len;
    reg  [15:0] active_long_len;
    reg         long_symbol;
    wire [15:0] length       = long_symbol ? active_long_len : active_len;
    wire        symbol_end   = position == length - 16'd1;
    wire        symbol_start = tick && symbol_end;

    // test for a long symbol, one bit a cycle
    reg         divide_busy;
    reg  [4:0]  divide_count;
    reg  [15:0] remainder;
    reg  [15:0] dividend;
    reg  [15:0] divisor;
    wire [16:0] remainder_shift = {remainder[15:0], dividend[15]};
    wire        remainder_fits  = remainder_shift >= {1'b0, divisor};
    wire [16:0] remainder_next  = remainder_fits ? remainder_shift - {1'b0, divisor} : remainder_shift;

    // gate the symbol registers to the symbol end and the divider to its run, open in reset
    wire symbol_clk;
    wire divide_clk;

    hduc_clock_gate u_symbol_gate (
        .clk       (clk),
        .enable    (symbol_start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (symbol_clk)
    );

    hduc_clock_gate u_divide_gate (
        .clk       (clk),
        .enable    (symbol_start || divide_busy || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (divide_clk)
    );

    // start a symbol
    always @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol          <= 16'd0;
            active_len      <= 16'd1096;
            active_long_len <= 16'd1104;
            divisor         <= 16'd0;
        end else begin
            symbol          <= symbol + 16'd1;
            active_len      <= sym_len;
            active_long_len <= sym_long_len;
            divisor         <= sym_long_every;
        end
    end

    // step the divider
    always @(posedge divide_clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_count <= 5'd0;
            remainder    <= 16'd0;
            dividend     <= 16'd0;
        end else if (symbol_start) begin
            divide_count <= 5'd0;
            remainder    <= 16'd0;
            dividend     <= symbol + 16'd1;
        end else begin
            divide_count <= divide_count + 5'd1;
            remainder    <= remainder_next[15:0];
            dividend     <= {dividend[14:0], 1'b0};
        end
    end

    // run the divider and take its verdict
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            long_symbol <= 1'b1;
            divide_busy <= 1'b0;
        end else if (symbol_start) begin
            divide_busy <= 1'b1;
        end else if (divide_busy && divide_count == 5'd15) begin
            divide_busy <= 1'b0;
            long_symbol <= remainder_next == 17'd0;
        end
    end

    // handover state
    reg  [1:0]  state;
    reg         new_valid;
    reg  [1:0]  new_chain;
    reg         old_valid;
    reg  [1:0]  old_chain;
    reg  [15:0] target_symbol;
    reg  [5:0]  ramp;
    reg  [3:0]  running;
    reg  [3:0]  checked;
    reg         pending_arm;
    reg         pending_cancel;
    reg         pending_refuse;
    reg         refused;
    reg         cancel_late;
    reg         done;
    reg  [3:0]  symbol_error;

    // collect this period's commands
    wire        arm_request    = pending_arm || cmd_arm;
    wire        cancel_request = pending_cancel || cmd_cancel;
    wire        refuse_request = pending_refuse || (pending_arm && cmd_arm);
    wire        cancel_ok      = cancel_request && state == ARMED;
    wire        cancel_after   = cancel_request && (state == STARTED || state == RAMP);
    wire        idle_after     = state == IDLE || cancel_ok;
    wire        arm_new_valid  = ho_chains[7];
    wire [1:0]  arm_new_chain  = ho_chains[5:4];
    wire        arm_old_valid  = ho_chains[3];
    wire [1:0]  arm_old_chain  = ho_chains[1:0];
    wire        arm_bad        = (!arm_new_valid && !arm_old_valid)
                              || (arm_new_valid && running[arm_new_chain])
                              || (arm_old_valid && !running[arm_old_chain])
                              || (arm_new_valid && arm_old_valid && arm_new_chain == arm_old_chain);
    wire        arm_accept     = arm_request && !refuse_request && idle_after && !arm_bad;
    wire        arm_refuse     = (arm_request && !arm_accept) || refuse_request;

    // An arm accepted now already takes part in this period's events.
    wire        waiting      = (state == ARMED && !cancel_ok) || arm_accept;
    wire        use_new      = arm_accept ? arm_new_valid : new_valid;
    wire [1:0]  use_chain    = arm_accept ? arm_new_chain : new_chain;
    wire        use_old      = arm_accept ? arm_old_valid : old_valid;
    wire [1:0]  use_old_chain = arm_accept ? arm_old_chain : old_chain;
    wire [15:0] use_symbol   = arm_accept ? ho_symbol : target_symbol;

    // look up the start-ahead
    wire [1:0]  new_type = chain_type[2 * use_chain +: 2];
    reg  [15:0] start_ahead;
    always @(*) begin
        case (new_type)
            2'd1:    start_ahead = 16'd113;
            2'd2:    start_ahead = 16'd205;
            default: start_ahead = 16'd67;
        endcase
    end

    // find this period's events
    wire [15:0] start_position = length - start_ahead;
    wire        trigger     = waiting && use_new && !symbol_end
                           && symbol == use_symbol - 16'd1 && position + 16'd1 == start_position;
    wire        boundary    = symbol_end && symbol + 16'd1 == use_symbol;
    wire        enter_ramp  = boundary && (state == STARTED || (waiting && !use_new));
    wire        finish      = state == RAMP && ramp == 6'd63;

    // choose the next state
    reg  [1:0]  state_next;
    reg  [5:0]  ramp_next;
    always @(*) begin
        state_next = state;
        ramp_next  = ramp;
        if (trigger) begin
            state_next = STARTED;
        end else if (enter_ramp) begin
            state_next = RAMP;
            ramp_next  = 6'd0;
        end else if (arm_accept) begin
            state_next = ARMED;
        end else if (cancel_ok || finish) begin
            state_next = IDLE;
        end else if (state == RAMP) begin
            ramp_next = ramp + 6'd1;
        end
    end

    wire [3:0] start_mask = trigger ? (4'b0001 << use_chain) : 4'b0000;
    wire [3:0] stop_mask  = (finish && old_valid) ? (4'b0001 << old_chain) : 4'b0000;
    wire [3:0] new_mask   = use_new ? (4'b0001 << use_chain) : 4'b0000;
    wire [3:0] running_next = (running | start_mask) & ~stop_mask;
    wire [3:0] checked_next = (checked | (enter_ramp ? new_mask : 4'b0000)) & ~stop_mask;

    // set each chain's fade
    wire [15:0] ramp_value;
    reg  [16:0] fade_next [0:3];
    reg  [16:0] fade_q    [0:3];

    hduc_fade_table u_fade_table (
        .index (ramp_next),
        .value (ramp_value)
    );

    always @(*) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            if (state_next == RAMP && use_new && use_chain == chain[1:0]) begin
                fade_next[chain] = {1'b0, ramp_value};
            end else if (state_next == RAMP && use_old && use_old_chain == chain[1:0]) begin
                fade_next[chain] = FULL_SCALE - {1'b0, ramp_value};
            end else if (state_next == STARTED && use_chain == chain[1:0]) begin
                fade_next[chain] = 17'd0;
            end else begin
                fade_next[chain] = running_next[chain] ? FULL_SCALE : 17'd0;
            end
        end
    end

    // gate the period registers to the round's last cycle and the handover to an accepted arm, open in reset
    wire period_clk;
    wire arm_clk;

    hduc_clock_gate u_period_gate (
        .clk       (clk),
        .enable    (tick || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (period_clk)
    );

    hduc_clock_gate u_arm_gate (
        .clk       (clk),
        .enable    ((tick && arm_accept) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (arm_clk)
    );

    // step to the next period
    reg [3:0] seq_start_pending;
    reg [3:0] seq_stop_pending;
    reg [3:0] seq_start_hold;
    reg [3:0] seq_stop_hold;

    always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            position          <= 16'd0;
            state             <= IDLE;
            ramp              <= 6'd0;
            running           <= 4'd0;
            checked           <= 4'd0;
            seq_start_pending <= 4'd0;
            seq_stop_pending  <= 4'd0;
            seq_start_hold    <= 4'd0;
            seq_stop_hold     <= 4'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                fade_q[lane] <= 17'd0;
            end
        end else begin
            position          <= symbol_end ? 16'd0 : position + 16'd1;
            state             <= state_next;
            ramp              <= ramp_next;
            running           <= running_next;
            checked           <= checked_next;
            seq_start_pending <= start_mask;
            seq_stop_pending  <= stop_mask;
            seq_start_hold    <= seq_start_pending;
            seq_stop_hold     <= seq_stop_pending;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                fade_q[lane] <= fade_next[lane];
            end
        end
    end

    // latch an accepted handover
    always @(posedge arm_clk or negedge rst_n) begin
        if (!rst_n) begin
            new_valid     <= 1'b0;
            new_chain     <= 2'd0;
            old_valid     <= 1'b0;
            old_chain     <= 2'd0;
            target_symbol <= 16'd0;
        end else begin
            new_valid     <= arm_new_valid;
            new_chain     <= arm_new_chain;
            old_valid     <= arm_old_valid;
            old_chain     <= arm_old_chain;
            target_symbol <= ho_symbol;
        end
    end

    // keep the period's commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_arm    <= 1'b0;
            pending_cancel <= 1'b0;
            pending_refuse <= 1'b0;
        end else if (tick) begin
            pending_arm    <= 1'b0;
            pending_cancel <= 1'b0;
            pending_refuse <= 1'b0;
        end else begin
            pending_arm    <= arm_request;
            pending_cancel <= cancel_request;
            pending_refuse <= refuse_request;
        end
    end

    // delay seq_* to cycle 8 of the next round
    // The hold registers take the pending masks one period end later, with the period registers, which is
    // still before the cycle 7 that reads them.
    reg       seq_period_q;
    reg [3:0] seq_start_q;
    reg [3:0] seq_stop_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_period_q <= 1'b0;
            seq_start_q  <= 4'd0;
            seq_stop_q   <= 4'd0;
        end else if (cycle_count == 4'd7) begin
            seq_period_q <= first_tick;
            seq_start_q  <= seq_start_hold;
            seq_stop_q   <= seq_stop_hold;
        end else begin
            seq_period_q <= 1'b0;
            seq_start_q  <= 4'd0;
            seq_stop_q   <= 4'd0;
        end
    end

    // Symbol flag check. Stat_symbol leaves a partition with the egress
    // sample of three periods later in every run from reset (proof
    // rule_symbol_lag of make mutant-proofs), so three periods are kept.
    reg  [4:0]  history [1:3];
    wire [4:0]  history_now = {position == 16'd0, checked};
    wire [4:0]  expected    = history[3];
    reg         check_started;
    reg  [3:0]  flag_error;

    always @(*) begin
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
            flag_error[antenna] = check_started && egress_valid[antenna]
                               && ((expected[4] ? 1'b0 : |stat_symbol[4 * antenna +: 4])
                                || (expected[4] && |(expected[3:0] & ~stat_symbol[4 * antenna +: 4])));
        end
    end

    always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            history[1] <= 5'd0;
            history[2] <= 5'd0;
            history[3] <= 5'd0;
        end else begin
            history[1] <= history_now;
            history[2] <= history[1];
            history[3] <= history[2];
        end
    end

    // start the check at antenna 0's first sample
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_started <= 1'b0;
        end else if (egress_valid[0]) begin
            check_started <= 1'b1;
        end
    end

    // update status, a set wins
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] clear_bits = status_clear ? status_mask : 12'h000;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused      <= 1'b0;
            cancel_late  <= 1'b0;
            done         <= 1'b0;
            symbol_error <= 4'd0;
        end else begin
            refused      <= (refused && !clear_bits[2]) || (tick && arm_refuse);
            cancel_late  <= (cancel_late && !clear_bits[3]) || (tick && cancel_after);
            done         <= (done && !clear_bits[4]) || (tick && finish);
            symbol_error <= (symbol_error & ~clear_bits[11:8]) | flag_error;
        end
    end

    // drive the outputs
    assign cycle        = cycle_count;
    assign fade         = {fade_q[3], fade_q[2], fade_q[1], fade_q[0]};
    assign copy_now     = enter_ramp && use_new;
    assign copy_zero    = !use_old;
    assign copy_new     = use_chain;
    assign copy_old     = use_old_chain;
    assign seq_period   = seq_period_q;
    assign seq_start    = seq_start_q;
    assign seq_stop     = seq_stop_q;
    assign start_window = {4{tick}} | seq_start_pending | seq_start_hold;
    assign sched_status = {4'h0, symbol_error, 3'b000, done, cancel_late, refused, state == STARTED || state == RAMP, state == ARMED};
    assign symbol_now   = symbol;
    assign chain_run    = running;

endmodule
