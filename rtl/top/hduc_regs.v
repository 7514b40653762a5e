// Core registers

module hduc_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ring_alive,

    input  wire         fifo_empty,
    input  wire [31:0]  fifo_data,
    output wire         fifo_pop,
    output wire         fifo_clear,
    output wire         fifo_held,
    output wire         fifo_busy,

    output wire [27:0]  snapshot_word,
    output wire         snapshot_req,
    input  wire         snapshot_ack,

    output wire [15:0]  sym_len,
    output wire [15:0]  sym_long_len,
    output wire [15:0]  sym_long_every,
    output wire [7:0]   ho_chains,
    output wire [15:0]  ho_symbol,
    output wire [7:0]   chain_type,
    output wire         cmd_arm,
    output wire         cmd_cancel,
    output wire         status_clear,
    output wire [11:0]  status_mask,
    input  wire [15:0]  sched_status,
    input  wire [15:0]  symbol_now,
    input  wire [3:0]   chain_run,
    input  wire [3:0]   start_window,

    output wire [127:0] freq,
    output wire [63:0]  gain,
    output wire         table_valid,
    output wire [7:0]   table_addr,
    output wire [31:0]  table_word,
    input  wire         table_taken,

    output wire         cfg_write,
    output wire [3:0]   cfg_read,
    output wire [9:0]   cfg_addr,
    output wire [15:0]  cfg_wdata,
    input  wire [63:0]  cfg_rdata,
    input  wire [3:0]   cfg_rvalid,
    input  wire [3:0]   coef_busy
);

    integer index;

    // ring reset handling
    reg  block_seen;
    wire block = !ring_alive;
    wire clear = block_seen;

    // executing write
    reg         execute_valid;
    reg  [15:0] execute_addr;
    reg  [15:0] execute_data;
    reg  [4:0]  execute_count;
    reg  [4:0]  execute_count_seen;
    reg  [4:0]  execute_count_late;
    reg         lost;

    // configuration
    reg  [15:0] freq_low  [0:3];
    reg  [31:0] freq_word [0:3];
    reg  [15:0] gain_word [0:3];
    reg  [15:0] sym_len_word;
    reg  [15:0] sym_long_len_word;
    reg  [15:0] sym_long_every_word;
    reg  [7:0]  ho_chains_word;
    reg  [15:0] ho_symbol_word;
    wire        config_clk;

    // table write holding
    reg  [15:0] table_low;
    reg  [31:0] table_word_hold;
    reg  [7:0]  table_addr_hold;
    reg         table_pending;
    wire        table_clk;

    // writes on their way to an SRAM
    reg         coef_outstanding;
    reg  [2:0]  coef_guard;
    reg         write_busy;

    // commands
    reg         arm_pulse;
    reg         cancel_pulse;
    reg         clear_pulse;
    reg  [11:0] clear_mask;

    // partition bus
    reg         cfg_write_q;
    reg  [3:0]  cfg_read_q;
    reg  [9:0]  cfg_addr_q;
    reg  [15:0] cfg_wdata_q;
    reg  [5:0]  chain_copy  [0:3];
    reg  [5:0]  part_flags  [0:3];
    reg  [7:0]  part_count  [0:3];
    reg         poll_wait;
    reg         poll_discard;
    reg  [1:0]  poll_antenna;
    reg  [3:0]  poll_timer;

    // snapshot send
    wire        ack_synced;
    reg         req;
    reg         full_pass;
    reg  [4:0]  snapshot_index;
    reg  [27:0] snapshot_hold;

    // address decode of the executing write
    wire execute_freq      = execute_addr[15:3] == 13'h0000;
    wire execute_gain      = execute_addr[15:2] == 14'h0002;
    wire execute_sym       = execute_addr[15:2] == 14'h0004 && execute_addr[1:0] != 2'd3;
    wire execute_ho_chains = execute_addr == 16'h0014;
    wire execute_ho_symbol = execute_addr == 16'h0015;
    wire execute_ho_ctrl   = execute_addr == 16'h0016;
    wire execute_status    = execute_addr == 16'h0017;
    wire execute_table     = execute_addr[15:9] == 7'h01;
    wire execute_part      = execute_addr[15:10] == 6'b000100;
    wire execute_chain_cfg = execute_part && execute_addr[9:2] == 8'h00;
    wire execute_part_stat = execute_part && execute_addr[9:0] == 10'h010;

    // A second table word waits until slot 8 has taken the first. A chain's configuration write waits while the
    // scheduler decides a start of that chain and until the partitions have taken the start, so that the
    // scheduler and the partitions start it with the same configuration.
    wire execute_hold = (execute_table && execute_addr[0] && table_pending)
                     || (execute_chain_cfg && start_window[execute_addr[1:0]]);
    wire execute_now  = execute_valid && !execute_hold;
    wire config_write = execute_now && (execute_freq || execute_gain || execute_sym || execute_ho_chains || execute_ho_symbol);
    wire table_write  = execute_now && execute_table;

    assign fifo_pop   = !fifo_empty && !block && (!execute_valid || execute_now);
    assign fifo_clear = clear;
    assign fifo_held  = execute_valid;
    assign fifo_busy  = write_busy || table_pending || coef_outstanding;

    // Block on the synchronized ring reset first, clear one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_seen <= 1'b1;
        end else begin
            block_seen <= block;
        end
    end

    // take a write from the FIFO
    wire execute_clk;

    // The gate stays open in reset, so that the partitions' write bus is 0 and not unknown until the first write.
    hduc_clock_gate u_execute_gate (
        .clk       (clk),
        .enable    (fifo_pop || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (execute_clk)
    );

    always @(posedge execute_clk or negedge rst_n) begin
        if (!rst_n) begin
            execute_addr <= 16'd0;
            execute_data <= 16'd0;
        end else begin
            execute_addr <= fifo_data[31:16];
            execute_data <= fifo_data[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            execute_valid      <= 1'b0;
            execute_count      <= 5'd0;
            execute_count_seen <= 5'd0;
            execute_count_late <= 5'd0;
            lost               <= 1'b0;
        end else begin
            if (fifo_pop) begin
                execute_valid <= 1'b1;
            end else if (execute_now) begin
                execute_valid <= 1'b0;
            end

            // The snapshot tag trails the count by two cycles, the time a
            // status clear takes to reach the scheduler's register.
            if (clear) begin
                execute_count      <= 5'd0;
                execute_count_seen <= 5'd0;
                execute_count_late <= 5'd0;
            end else begin
                if (execute_now) begin
                    execute_count <= execute_count + 5'd1;
                end
                execute_count_seen <= execute_count;
                execute_count_late <= execute_count_seen;
            end

            // Writes left in the FIFO at a ring reset are lost and reported.
            if (block && !block_seen && !fifo_empty) begin
                lost <= 1'b1;
            end else if (!clear && req == ack_synced && full_pass && snapshot_index == 5'd27) begin
                lost <= 1'b0;
            end
        end
    end

    // Keep the gate open in reset, so that a reset already asserted when
    // simulation starts still loads the reset values.
    hduc_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1) begin
                freq_low[index]  <= 16'h0000;
                freq_word[index] <= 32'h0000_0000;
                gain_word[index] <= 16'h8000;
            end
            sym_len_word        <= 16'd1096;
            sym_long_len_word   <= 16'd1104;
            sym_long_every_word <= 16'd7;
            ho_chains_word      <= 8'h00;
            ho_symbol_word      <= 16'h0000;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (execute_freq && execute_addr[2:1] == index[1:0] && !execute_addr[0]) begin
                    freq_low[index] <= execute_data;
                end
                if (execute_freq && execute_addr[2:1] == index[1:0] && execute_addr[0]) begin
                    freq_word[index] <= {execute_data, freq_low[index]};
                end
                if (execute_gain && execute_addr[1:0] == index[1:0]) begin
                    gain_word[index] <= execute_data;
                end
            end
            if (execute_sym && execute_addr[1:0] == 2'd0) begin
                sym_len_word <= execute_data;
            end
            if (execute_sym && execute_addr[1:0] == 2'd1) begin
                sym_long_len_word <= execute_data;
            end
            if (execute_sym && execute_addr[1:0] == 2'd2) begin
                sym_long_every_word <= execute_data;
            end
            if (execute_ho_chains) begin
                ho_chains_word <= {execute_data[7], 1'b0, execute_data[5:4], execute_data[3], 1'b0, execute_data[1:0]};
            end
            if (execute_ho_symbol) begin
                ho_symbol_word <= execute_data;
            end
        end
    end

    // hold the table halves
    hduc_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_write),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        if (!execute_addr[0]) begin
            table_low <= execute_data;
        end else begin
            table_word_hold <= {execute_data, table_low};
            table_addr_hold <= execute_addr[8:1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
        end else if (table_write && execute_addr[0]) begin
            table_pending <= 1'b1;
        end else if (table_taken) begin
            table_pending <= 1'b0;
        end
    end

    // Track writes that have left the execute register but not yet reached their SRAM, so that a core reset
    // reports them. A coefficient write counts until every partition shows its buffer empty, and the guard
    // covers the cycles that the write takes to reach the buffers.
    wire coef_execute = execute_now && execute_part && execute_addr[9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_outstanding <= 1'b0;
            coef_guard       <= 3'd0;
            write_busy       <= 1'b0;
        end else begin
            if (coef_execute) begin
                coef_outstanding <= 1'b1;
                coef_guard       <= 3'd5;
            end else begin
                if (coef_guard != 3'd0) begin
                    coef_guard <= coef_guard - 3'd1;
                end
                if (coef_guard == 3'd0 && coef_busy == 4'd0) begin
                    coef_outstanding <= 1'b0;
                end
            end
            write_busy <= table_pending || coef_outstanding;
        end
    end

    // pulse the scheduler commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_pulse    <= 1'b0;
            cancel_pulse <= 1'b0;
            clear_pulse  <= 1'b0;
        end else begin
            arm_pulse    <= execute_now && execute_ho_ctrl && execute_data[0];
            cancel_pulse <= execute_now && execute_ho_ctrl && execute_data[1];
            clear_pulse  <= execute_now && execute_status;
        end
    end

    // drive the partition bus, polls in the gaps
    wire part_write_now = execute_now && execute_part;
    wire poll_issue     = !part_write_now && !poll_wait;
    wire poll_answer    = poll_wait && cfg_rvalid[poll_antenna];
    wire poll_give_up   = poll_wait && poll_timer == 4'd15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write_q  <= 1'b0;
            cfg_read_q   <= 4'd0;
            poll_wait    <= 1'b0;
            poll_discard <= 1'b0;
            poll_antenna <= 2'd0;
            poll_timer   <= 4'd0;
        end else begin
            cfg_write_q <= part_write_now;
            cfg_read_q  <= poll_issue ? (4'b0001 << poll_antenna) : 4'b0000;

            if (poll_issue) begin
                poll_wait    <= 1'b1;
                poll_discard <= 1'b0;
                poll_timer   <= 4'd0;
            end else if (poll_answer || poll_give_up) begin
                poll_wait    <= 1'b0;
                poll_antenna <= poll_antenna + 2'd1;
            end else begin
                poll_timer <= poll_timer + 4'd1;
            end

            // A poll that crosses a status clear would restore old bits.
            if (poll_wait && execute_now && execute_part_stat) begin
                poll_discard <= 1'b1;
            end
        end
    end

    // The bus address and write data and the clear mask load together on a bus request or a SCHED_STATUS
    // write, behind one gate that is open in reset. Each is read only with its own strobe.
    wire status_write = execute_now && execute_status;
    wire bus_clk;

    hduc_clock_gate u_bus_gate (
        .clk       (clk),
        .enable    (part_write_now || poll_issue || status_write || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (bus_clk)
    );

    always @(posedge bus_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr_q  <= 10'd0;
            cfg_wdata_q <= 16'h0000;
            clear_mask  <= 12'h000;
        end else begin
            cfg_addr_q  <= part_write_now ? execute_addr[9:0] : 10'h010;
            cfg_wdata_q <= execute_data;
            clear_mask  <= execute_data[11:0];
        end
    end

    // copy the chain configuration
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 4; index = index + 1) begin
                chain_copy[index] <= 6'd0;
            end
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (execute_now && execute_chain_cfg && execute_addr[1:0] == index[1:0]) begin
                    chain_copy[index] <= {execute_data[8], execute_data[5:4], execute_data[2:0]};
                end
            end
        end
    end

    // copy each antenna's status behind its own gate
    wire       status_clear_now = execute_now && execute_part_stat;
    wire [3:0] part_clk;

    genvar antenna;
    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_copy
            wire poll_take = poll_answer && !poll_discard && poll_antenna == antenna;

            hduc_clock_gate u_part_gate (
                .clk       (clk),
                .enable    (status_clear_now || poll_take || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (part_clk[antenna])
            );

            always @(posedge part_clk[antenna] or negedge rst_n) begin
                if (!rst_n) begin
                    part_flags[antenna] <= 6'd0;
                    part_count[antenna] <= 8'd0;
                end else if (status_clear_now) begin
                    part_flags[antenna] <= part_flags[antenna] & ~execute_data[5:0];
                    part_count[antenna] <= 8'd0;
                end else begin
                    part_flags[antenna] <= cfg_rdata[16 * antenna +: 6];
                    part_count[antenna] <= cfg_rdata[16 * antenna + 8 +: 8];
                end
            end
        end
    endgenerate

    // select the snapshot value
    reg [15:0] snapshot_value;
    always @(*) begin
        snapshot_value = 16'h0000;
        case (snapshot_index)
            5'd0:  snapshot_value = freq_low[0];
            5'd1:  snapshot_value = freq_word[0][31:16];
            5'd2:  snapshot_value = freq_low[1];
            5'd3:  snapshot_value = freq_word[1][31:16];
            5'd4:  snapshot_value = freq_low[2];
            5'd5:  snapshot_value = freq_word[2][31:16];
            5'd6:  snapshot_value = freq_low[3];
            5'd7:  snapshot_value = freq_word[3][31:16];
            5'd8:  snapshot_value = gain_word[0];
            5'd9:  snapshot_value = gain_word[1];
            5'd10: snapshot_value = gain_word[2];
            5'd11: snapshot_value = gain_word[3];
            5'd12: snapshot_value = sym_len_word;
            5'd13: snapshot_value = sym_long_len_word;
            5'd14: snapshot_value = sym_long_every_word;
            5'd15: snapshot_value = {8'h00, ho_chains_word};
            5'd16: snapshot_value = ho_symbol_word;
            5'd17: snapshot_value = sched_status;
            5'd18: snapshot_value = symbol_now;
            5'd19: snapshot_value = {12'h000, chain_run};
            5'd20: snapshot_value = {7'h00, chain_copy[0][5], 2'b00, chain_copy[0][4:3], 1'b0, chain_copy[0][2:0]};
            5'd21: snapshot_value = {7'h00, chain_copy[1][5], 2'b00, chain_copy[1][4:3], 1'b0, chain_copy[1][2:0]};
            5'd22: snapshot_value = {7'h00, chain_copy[2][5], 2'b00, chain_copy[2][4:3], 1'b0, chain_copy[2][2:0]};
            5'd23: snapshot_value = {7'h00, chain_copy[3][5], 2'b00, chain_copy[3][4:3], 1'b0, chain_copy[3][2:0]};
            5'd24: snapshot_value = {part_count[0], 2'b00, part_flags[0]};
            5'd25: snapshot_value = {part_count[1], 2'b00, part_flags[1]};
            5'd26: snapshot_value = {part_count[2], 2'b00, part_flags[2]};
            5'd27: snapshot_value = {part_count[3], 2'b00, part_flags[3]};
            default: snapshot_value = 16'h0000;
        endcase
    end

    hduc_sync_bit u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (snapshot_ack),
        .data_out (ack_synced)
    );

    // One word per handshake. A full pass covers every readable register,
    // later passes only the status that the core changes itself.
    wire snapshot_send = !clear && !block && req == ack_synced;

    // hold the word for the ring side, gate open in reset
    wire snapshot_clk;

    hduc_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (snapshot_send || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_hold <= 28'd0;
        end else begin
            snapshot_hold <= {execute_count_late, lost, full_pass && snapshot_index == 5'd27, snapshot_index, snapshot_value};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req            <= 1'b0;
            full_pass      <= 1'b1;
            snapshot_index <= 5'd0;
        end else if (clear) begin
            req            <= 1'b0;
            full_pass      <= 1'b1;
            snapshot_index <= 5'd0;
        end else if (snapshot_send) begin
            req           <= !req;
            if (snapshot_index == 5'd27) begin
                full_pass      <= 1'b0;
                snapshot_index <= 5'd17;
            end else if (snapshot_index == 5'd19 && !full_pass) begin
                snapshot_index <= 5'd24;
            end else begin
                snapshot_index <= snapshot_index + 5'd1;
            end
        end
    end

    // drive the outputs
    assign snapshot_word      = snapshot_hold;
    assign snapshot_req       = req;
    assign sym_len        = sym_len_word;
    assign sym_long_len   = sym_long_len_word;
    assign sym_long_every = sym_long_every_word;
    assign ho_chains      = ho_chains_word;
    assign ho_symbol      = ho_symbol_word;
    assign chain_type     = {chain_copy[3][4:3], chain_copy[2][4:3], chain_copy[1][4:3], chain_copy[0][4:3]};
    assign cmd_arm        = arm_pulse;
    assign cmd_cancel     = cancel_pulse;
    assign status_clear   = clear_pulse;
    assign status_mask    = clear_mask;
    assign freq           = {freq_word[3], freq_word[2], freq_word[1], freq_word[0]};
    assign gain           = {gain_word[3], gain_word[2], gain_word[1], gain_word[0]};
    assign table_valid    = table_pending;
    assign table_addr     = table_addr_hold;
    assign table_word     = table_word_hold;
    assign cfg_write      = cfg_write_q;
    assign cfg_read       = cfg_read_q;
    assign cfg_addr       = cfg_addr_q;
    assign cfg_wdata      = cfg_wdata_q;

endmodule
