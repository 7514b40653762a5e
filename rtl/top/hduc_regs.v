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

    output wire [27:0]  snap_word,
    output wire         snap_req,
    input  wire         snap_ack,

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
    input  wire [3:0]   cfg_rvalid
);

    integer index;
    integer antenna;

    // ring reset handling
    reg  block_seen;
    wire block = !ring_alive;
    wire clear = block_seen;

    // executing write
    reg         exec_valid;
    reg  [15:0] exec_addr;
    reg  [15:0] exec_data;
    reg  [4:0]  exec_count;
    reg  [4:0]  exec_count_seen;
    reg  [4:0]  exec_count_late;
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
    reg  [4:0]  snap_index;
    reg  [27:0] snap_hold;

    // address decode of the executing write
    wire exec_freq      = exec_addr[15:3] == 13'h0000;
    wire exec_gain      = exec_addr[15:2] == 14'h0002;
    wire exec_sym       = exec_addr[15:2] == 14'h0004 && exec_addr[1:0] != 2'd3;
    wire exec_ho_chains = exec_addr == 16'h0014;
    wire exec_ho_symbol = exec_addr == 16'h0015;
    wire exec_ho_ctrl   = exec_addr == 16'h0016;
    wire exec_status    = exec_addr == 16'h0017;
    wire exec_table     = exec_addr[15:9] == 7'h01;
    wire exec_part      = exec_addr[15:10] == 6'b000100;
    wire exec_chain_cfg = exec_part && exec_addr[9:2] == 8'h00;
    wire exec_part_stat = exec_part && exec_addr[9:0] == 10'h010;

    // A second table word waits until slot 8 has taken the first.
    wire exec_hold = exec_table && exec_addr[0] && table_pending;
    wire exec_now  = exec_valid && !exec_hold;
    wire config_write = exec_now && (exec_freq || exec_gain || exec_sym || exec_ho_chains || exec_ho_symbol);
    wire table_write  = exec_now && exec_table;

    assign fifo_pop   = !fifo_empty && !block && (!exec_valid || exec_now);
    assign fifo_clear = clear;

    // Block on the synchronized ring reset first, clear one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_seen <= 1'b1;
        end else begin
            block_seen <= block;
        end
    end

    // take a write from the FIFO
    always @(posedge clk) begin
        if (fifo_pop) begin
            exec_addr <= fifo_data[31:16];
            exec_data <= fifo_data[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exec_valid      <= 1'b0;
            exec_count      <= 5'd0;
            exec_count_seen <= 5'd0;
            exec_count_late <= 5'd0;
            lost            <= 1'b0;
        end else begin
            if (fifo_pop) begin
                exec_valid <= 1'b1;
            end else if (exec_now) begin
                exec_valid <= 1'b0;
            end

            // The snapshot tag trails the count by two cycles, the time a
            // status clear takes to reach the scheduler's register.
            if (clear) begin
                exec_count      <= 5'd0;
                exec_count_seen <= 5'd0;
                exec_count_late <= 5'd0;
            end else begin
                if (exec_now) begin
                    exec_count <= exec_count + 5'd1;
                end
                exec_count_seen <= exec_count;
                exec_count_late <= exec_count_seen;
            end

            // Writes left in the FIFO at a ring reset are lost and reported.
            if (block && !block_seen && !fifo_empty) begin
                lost <= 1'b1;
            end else if (!clear && req == ack_synced && full_pass && snap_index == 5'd27) begin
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
                if (exec_freq && exec_addr[2:1] == index[1:0] && !exec_addr[0]) begin
                    freq_low[index] <= exec_data;
                end
                if (exec_freq && exec_addr[2:1] == index[1:0] && exec_addr[0]) begin
                    freq_word[index] <= {exec_data, freq_low[index]};
                end
                if (exec_gain && exec_addr[1:0] == index[1:0]) begin
                    gain_word[index] <= exec_data;
                end
            end
            if (exec_sym && exec_addr[1:0] == 2'd0) begin
                sym_len_word <= exec_data;
            end
            if (exec_sym && exec_addr[1:0] == 2'd1) begin
                sym_long_len_word <= exec_data;
            end
            if (exec_sym && exec_addr[1:0] == 2'd2) begin
                sym_long_every_word <= exec_data;
            end
            if (exec_ho_chains) begin
                ho_chains_word <= {exec_data[7], 1'b0, exec_data[5:4], exec_data[3], 1'b0, exec_data[1:0]};
            end
            if (exec_ho_symbol) begin
                ho_symbol_word <= exec_data;
            end
        end
    end

    // table holding registers
    hduc_clock_gate u_table_gate (
        .clk       (clk),
        .enable    (table_write),
        .scan_en   (scan_en),
        .gated_clk (table_clk)
    );

    always @(posedge table_clk) begin
        if (!exec_addr[0]) begin
            table_low <= exec_data;
        end else begin
            table_word_hold <= {exec_data, table_low};
            table_addr_hold <= exec_addr[8:1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
        end else if (table_write && exec_addr[0]) begin
            table_pending <= 1'b1;
        end else if (table_taken) begin
            table_pending <= 1'b0;
        end
    end

    // scheduler commands
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_pulse    <= 1'b0;
            cancel_pulse <= 1'b0;
            clear_pulse  <= 1'b0;
            clear_mask   <= 12'h000;
        end else begin
            arm_pulse    <= exec_now && exec_ho_ctrl && exec_data[0];
            cancel_pulse <= exec_now && exec_ho_ctrl && exec_data[1];
            clear_pulse  <= exec_now && exec_status;
            if (exec_now && exec_status) begin
                clear_mask <= exec_data[11:0];
            end
        end
    end

    // partition bus, writes first and status polls in the gaps
    wire part_write_now = exec_now && exec_part;
    wire poll_issue     = !part_write_now && !poll_wait;
    wire poll_answer    = poll_wait && cfg_rvalid[poll_antenna];
    wire poll_give_up   = poll_wait && poll_timer == 4'd15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_write_q  <= 1'b0;
            cfg_read_q   <= 4'd0;
            cfg_addr_q   <= 10'd0;
            cfg_wdata_q  <= 16'h0000;
            poll_wait    <= 1'b0;
            poll_discard <= 1'b0;
            poll_antenna <= 2'd0;
            poll_timer   <= 4'd0;
        end else begin
            cfg_write_q <= part_write_now;
            cfg_read_q  <= poll_issue ? (4'b0001 << poll_antenna) : 4'b0000;
            if (part_write_now) begin
                cfg_addr_q  <= exec_addr[9:0];
                cfg_wdata_q <= exec_data;
            end else if (poll_issue) begin
                cfg_addr_q  <= 10'h010;
            end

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
            if (poll_wait && exec_now && exec_part_stat) begin
                poll_discard <= 1'b1;
            end
        end
    end

    // copies of partition registers for the snapshot
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                chain_copy[antenna] <= 6'd0;
                part_flags[antenna] <= 6'd0;
                part_count[antenna] <= 8'd0;
            end
        end else begin
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                if (exec_now && exec_chain_cfg && exec_addr[1:0] == antenna[1:0]) begin
                    chain_copy[antenna] <= {exec_data[8], exec_data[5:4], exec_data[2:0]};
                end
                if (exec_now && exec_part_stat) begin
                    part_flags[antenna] <= part_flags[antenna] & ~exec_data[5:0];
                    part_count[antenna] <= 8'd0;
                end else if (poll_answer && !poll_discard && poll_antenna == antenna[1:0]) begin
                    part_flags[antenna] <= cfg_rdata[16 * antenna +: 6];
                    part_count[antenna] <= cfg_rdata[16 * antenna + 8 +: 8];
                end
            end
        end
    end

    // snapshot word for an index
    reg [15:0] snap_value;
    always @(*) begin
        snap_value = 16'h0000;
        case (snap_index)
            5'd0:  snap_value = freq_low[0];
            5'd1:  snap_value = freq_word[0][31:16];
            5'd2:  snap_value = freq_low[1];
            5'd3:  snap_value = freq_word[1][31:16];
            5'd4:  snap_value = freq_low[2];
            5'd5:  snap_value = freq_word[2][31:16];
            5'd6:  snap_value = freq_low[3];
            5'd7:  snap_value = freq_word[3][31:16];
            5'd8:  snap_value = gain_word[0];
            5'd9:  snap_value = gain_word[1];
            5'd10: snap_value = gain_word[2];
            5'd11: snap_value = gain_word[3];
            5'd12: snap_value = sym_len_word;
            5'd13: snap_value = sym_long_len_word;
            5'd14: snap_value = sym_long_every_word;
            5'd15: snap_value = {8'h00, ho_chains_word};
            5'd16: snap_value = ho_symbol_word;
            5'd17: snap_value = sched_status;
            5'd18: snap_value = symbol_now;
            5'd19: snap_value = {12'h000, chain_run};
            5'd20: snap_value = {7'h00, chain_copy[0][5], 2'b00, chain_copy[0][4:3], 1'b0, chain_copy[0][2:0]};
            5'd21: snap_value = {7'h00, chain_copy[1][5], 2'b00, chain_copy[1][4:3], 1'b0, chain_copy[1][2:0]};
            5'd22: snap_value = {7'h00, chain_copy[2][5], 2'b00, chain_copy[2][4:3], 1'b0, chain_copy[2][2:0]};
            5'd23: snap_value = {7'h00, chain_copy[3][5], 2'b00, chain_copy[3][4:3], 1'b0, chain_copy[3][2:0]};
            5'd24: snap_value = {part_count[0], 2'b00, part_flags[0]};
            5'd25: snap_value = {part_count[1], 2'b00, part_flags[1]};
            5'd26: snap_value = {part_count[2], 2'b00, part_flags[2]};
            5'd27: snap_value = {part_count[3], 2'b00, part_flags[3]};
            default: snap_value = 16'h0000;
        endcase
    end

    hduc_sync_bit u_ack_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (snap_ack),
        .data_out (ack_synced)
    );

    // One word per handshake. A full pass covers every readable register,
    // later passes only the status that the core changes itself.
    wire snap_send = !clear && !block && req == ack_synced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req        <= 1'b0;
            full_pass  <= 1'b1;
            snap_index <= 5'd0;
            snap_hold  <= 28'd0;
        end else if (clear) begin
            req        <= 1'b0;
            full_pass  <= 1'b1;
            snap_index <= 5'd0;
        end else if (snap_send) begin
            snap_hold <= {exec_count_late, lost, full_pass && snap_index == 5'd27, snap_index, snap_value};
            req       <= !req;
            if (snap_index == 5'd27) begin
                full_pass  <= 1'b0;
                snap_index <= 5'd17;
            end else if (snap_index == 5'd19 && !full_pass) begin
                snap_index <= 5'd24;
            end else begin
                snap_index <= snap_index + 5'd1;
            end
        end
    end

    // outputs
    assign snap_word      = snap_hold;
    assign snap_req       = req;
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
