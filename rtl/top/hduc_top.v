// Horsetail-DUC top level

module hduc_top (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [19:0] scan_out,

    input  wire [31:0] ing0_data,
    input  wire        ing0_valid,
    output wire        ing0_ready,
    input  wire [2:0]  ing0_slot,
    input  wire        ing0_symbol,
    input  wire [31:0] ing1_data,
    input  wire        ing1_valid,
    output wire        ing1_ready,
    input  wire [2:0]  ing1_slot,
    input  wire        ing1_symbol,
    input  wire [31:0] ing2_data,
    input  wire        ing2_valid,
    output wire        ing2_ready,
    input  wire [2:0]  ing2_slot,
    input  wire        ing2_symbol,
    input  wire [31:0] ing3_data,
    input  wire        ing3_valid,
    output wire        ing3_ready,
    input  wire [2:0]  ing3_slot,
    input  wire        ing3_symbol,

    output wire [31:0] egr0_data,
    output wire        egr0_valid,
    output wire [31:0] egr1_data,
    output wire        egr1_valid,
    output wire [31:0] egr2_data,
    output wire        egr2_valid,
    output wire [31:0] egr3_data,
    output wire        egr3_valid,

    input  wire [15:0] ring_in_data,
    input  wire        ring_in_valid,
    output wire [15:0] ring_out_data,
    output wire        ring_out_valid
);

    // synchronize both resets
    /* verilator lint_off SYNCASYNCNET */
    wire core_reset_n;
    wire ring_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    wire core_alive;
    wire ring_alive;

    hduc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    hduc_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    hduc_sync_bit u_core_alive_sync (
        .clk      (ring_clk),
        .rst_n    (ring_reset_n),
        .data_in  (core_reset_n),
        .data_out (core_alive)
    );

    hduc_sync_bit u_ring_alive_sync (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .data_in  (ring_reset_n),
        .data_out (ring_alive)
    );

    // ring node and write FIFO
    wire        push;
    wire [31:0] push_data;
    wire        fifo_full;
    wire        fifo_pending;
    wire        fifo_wr_clear;
    wire        fifo_rd_clear;
    wire        fifo_pop;
    wire        fifo_empty;
    wire [31:0] fifo_data;
    wire [27:0] snapshot_word;
    wire        snapshot_req;
    wire        snapshot_ack;

    hduc_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
        .scan_en        (scan_en),
        .core_alive     (core_alive),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .push           (push),
        .push_data      (push_data),
        .fifo_full      (fifo_full),
        .fifo_pending   (fifo_pending),
        .fifo_clear     (fifo_wr_clear),
        .snapshot_word      (snapshot_word),
        .snapshot_req       (snapshot_req),
        .snapshot_ack       (snapshot_ack)
    );

    wire        fifo_held;
    wire        fifo_busy;

    hduc_async_fifo u_write_fifo (
        .scan_en    (scan_en),
        .wr_clk     (ring_clk),
        .wr_rst_n   (ring_reset_n),
        .wr_clear   (fifo_wr_clear),
        .push       (push),
        .push_data  (push_data),
        .full       (fifo_full),
        .wr_pending (fifo_pending),
        .rd_clk     (core_clk),
        .rd_rst_n   (core_reset_n),
        .rd_clear   (fifo_rd_clear),
        .pop        (fifo_pop),
        .held       (fifo_held),
        .busy       (fifo_busy),
        .empty      (fifo_empty),
        .rd_data    (fifo_data)
    );

    // core registers
    wire [15:0]  sym_len;
    wire [15:0]  sym_long_len;
    wire [15:0]  sym_long_every;
    wire [7:0]   ho_chains;
    wire [15:0]  ho_symbol;
    wire [7:0]   chain_type;
    wire         cmd_arm;
    wire         cmd_cancel;
    wire         status_clear;
    wire [11:0]  status_mask;
    wire [15:0]  sched_status;
    wire [15:0]  symbol_now;
    wire [3:0]   chain_run;
    wire [127:0] freq;
    wire [63:0]  gain;
    wire         table_valid;
    wire [7:0]   table_addr;
    wire [31:0]  table_word;
    wire         table_taken;
    wire         cfg_write;
    wire [3:0]   cfg_read;
    wire [9:0]   cfg_addr;
    wire [15:0]  cfg_wdata;
    reg  [63:0]  cfg_rdata_q;
    reg  [3:0]   cfg_rvalid_q;
    reg  [3:0]   coef_busy_q;
    wire [3:0]   start_window;
    reg  [15:0]  stat_symbol_q;
    reg  [3:0]   egress_valid_q;

    hduc_regs u_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .ring_alive     (ring_alive),
        .fifo_empty     (fifo_empty),
        .fifo_data      (fifo_data),
        .fifo_pop       (fifo_pop),
        .fifo_clear     (fifo_rd_clear),
        .snapshot_word      (snapshot_word),
        .snapshot_req       (snapshot_req),
        .snapshot_ack       (snapshot_ack),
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
        .sched_status   (sched_status),
        .symbol_now     (symbol_now),
        .chain_run      (chain_run),
        .freq           (freq),
        .gain           (gain),
        .table_valid    (table_valid),
        .table_addr     (table_addr),
        .table_word     (table_word),
        .table_taken    (table_taken),
        .cfg_write      (cfg_write),
        .cfg_read       (cfg_read),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata_q),
        .cfg_rvalid     (cfg_rvalid_q),
        .coef_busy      (coef_busy_q),
        .start_window   (start_window),
        .fifo_held      (fifo_held),
        .fifo_busy      (fifo_busy)
    );

    // scheduler
    wire [3:0]  cycle;
    wire [67:0] fade;
    wire        copy_now;
    wire        copy_zero;
    wire [1:0]  copy_new;
    wire [1:0]  copy_old;
    wire        seq_period;
    wire [3:0]  seq_start;
    wire [3:0]  seq_stop;

    hduc_sched u_sched (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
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
        .stat_symbol    (stat_symbol_q),
        .egress_valid   (egress_valid_q),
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
        .chain_run      (chain_run)
    );

    // oscillators
    wire [17:0] osc_value;
    wire [1:0]  osc_chain;
    wire        osc_sin;
    wire        osc_valid;

    hduc_osc u_osc (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .cycle       (cycle),
        .freq        (freq),
        .gain        (gain),
        .fade        (fade),
        .copy_now    (copy_now),
        .copy_zero   (copy_zero),
        .copy_new    (copy_new),
        .copy_old    (copy_old),
        .table_valid (table_valid),
        .table_addr  (table_addr),
        .table_word  (table_word),
        .table_taken (table_taken),
        .osc_value   (osc_value),
        .osc_chain   (osc_chain),
        .osc_sin     (osc_sin),
        .osc_valid   (osc_valid)
    );

    // gather the antenna pins
    wire [127:0] pin_ing_data   = {ing3_data, ing2_data, ing1_data, ing0_data};
    wire [3:0]   pin_ing_valid  = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
    wire [11:0]  pin_ing_slot   = {ing3_slot, ing2_slot, ing1_slot, ing0_slot};
    wire [3:0]   pin_ing_symbol = {ing3_symbol, ing2_symbol, ing1_symbol, ing0_symbol};
    wire [3:0]   pin_ing_ready;
    wire [127:0] pin_egr_data;
    wire [3:0]   pin_egr_valid;

    assign {ing3_ready, ing2_ready, ing1_ready, ing0_ready} = pin_ing_ready;
    assign {egr3_data, egr2_data, egr1_data, egr0_data}     = pin_egr_data;
    assign {egr3_valid, egr2_valid, egr1_valid, egr0_valid} = pin_egr_valid;

    // partition side of the port registers
    wire [127:0] part_ing_data;
    wire [3:0]   part_ing_valid;
    wire [11:0]  part_ing_slot;
    wire [3:0]   part_ing_symbol;
    wire [3:0]   part_ing_ready;
    wire [127:0] part_egr_data;
    wire [3:0]   part_egr_valid;

    // register the partition returns
    wire [63:0] cfg_rdata;
    wire [3:0]  cfg_rvalid;
    wire [3:0]  coef_busy;
    wire [15:0] stat_symbol;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cfg_rvalid_q   <= 4'd0;
            coef_busy_q    <= 4'd0;
            egress_valid_q <= 4'd0;
        end else begin
            cfg_rvalid_q   <= cfg_rvalid;
            coef_busy_q    <= coef_busy;
            egress_valid_q <= part_egr_valid;
        end
    end

    // take each read word with its valid
    wire [3:0] rdata_clk;

    genvar antenna;
    generate
        for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_rdata
            hduc_clock_gate u_rdata_gate (
                .clk       (core_clk),
                .enable    (cfg_rvalid[antenna]),
                .scan_en   (scan_en),
                .gated_clk (rdata_clk[antenna])
            );

            always @(posedge rdata_clk[antenna]) begin
                cfg_rdata_q[16 * antenna +: 16] <= cfg_rdata[16 * antenna +: 16];
            end
        end
    endgenerate

    // One gate serves the symbol flags of all four antennas, which emit in the same cycle. The flags are
    // read only with egress valid, and the gate stays open in reset.
    wire symbol_clk;

    hduc_clock_gate u_symbol_gate (
        .clk       (core_clk),
        .enable    (|part_egr_valid || !core_reset_n),
        .scan_en   (scan_en),
        .gated_clk (symbol_clk)
    );

    always @(posedge symbol_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stat_symbol_q <= 16'd0;
        end else begin
            stat_symbol_q <= stat_symbol;
        end
    end

    // register the antenna ports
    hduc_port_regs u_port0 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .pin_ing_data    (pin_ing_data[31:0]),
        .pin_ing_valid   (pin_ing_valid[0]),
        .pin_ing_slot    (pin_ing_slot[2:0]),
        .pin_ing_symbol  (pin_ing_symbol[0]),
        .pin_ing_ready   (pin_ing_ready[0]),
        .pin_egr_data    (pin_egr_data[31:0]),
        .pin_egr_valid   (pin_egr_valid[0]),
        .part_ing_data   (part_ing_data[31:0]),
        .part_ing_valid  (part_ing_valid[0]),
        .part_ing_slot   (part_ing_slot[2:0]),
        .part_ing_symbol (part_ing_symbol[0]),
        .part_ing_ready  (part_ing_ready[0]),
        .part_egr_data   (part_egr_data[31:0]),
        .part_egr_valid  (part_egr_valid[0])
    );

    hduc_port_regs u_port1 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .pin_ing_data    (pin_ing_data[63:32]),
        .pin_ing_valid   (pin_ing_valid[1]),
        .pin_ing_slot    (pin_ing_slot[5:3]),
        .pin_ing_symbol  (pin_ing_symbol[1]),
        .pin_ing_ready   (pin_ing_ready[1]),
        .pin_egr_data    (pin_egr_data[63:32]),
        .pin_egr_valid   (pin_egr_valid[1]),
        .part_ing_data   (part_ing_data[63:32]),
        .part_ing_valid  (part_ing_valid[1]),
        .part_ing_slot   (part_ing_slot[5:3]),
        .part_ing_symbol (part_ing_symbol[1]),
        .part_ing_ready  (part_ing_ready[1]),
        .part_egr_data   (part_egr_data[63:32]),
        .part_egr_valid  (part_egr_valid[1])
    );

    hduc_port_regs u_port2 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .pin_ing_data    (pin_ing_data[95:64]),
        .pin_ing_valid   (pin_ing_valid[2]),
        .pin_ing_slot    (pin_ing_slot[8:6]),
        .pin_ing_symbol  (pin_ing_symbol[2]),
        .pin_ing_ready   (pin_ing_ready[2]),
        .pin_egr_data    (pin_egr_data[95:64]),
        .pin_egr_valid   (pin_egr_valid[2]),
        .part_ing_data   (part_ing_data[95:64]),
        .part_ing_valid  (part_ing_valid[2]),
        .part_ing_slot   (part_ing_slot[8:6]),
        .part_ing_symbol (part_ing_symbol[2]),
        .part_ing_ready  (part_ing_ready[2]),
        .part_egr_data   (part_egr_data[95:64]),
        .part_egr_valid  (part_egr_valid[2])
    );

    hduc_port_regs u_port3 (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .pin_ing_data    (pin_ing_data[127:96]),
        .pin_ing_valid   (pin_ing_valid[3]),
        .pin_ing_slot    (pin_ing_slot[11:9]),
        .pin_ing_symbol  (pin_ing_symbol[3]),
        .pin_ing_ready   (pin_ing_ready[3]),
        .pin_egr_data    (pin_egr_data[127:96]),
        .pin_egr_valid   (pin_egr_valid[3]),
        .part_ing_data   (part_ing_data[127:96]),
        .part_ing_valid  (part_ing_valid[3]),
        .part_ing_slot   (part_ing_slot[11:9]),
        .part_ing_symbol (part_ing_symbol[3]),
        .part_ing_ready  (part_ing_ready[3]),
        .part_egr_data   (part_egr_data[127:96]),
        .part_egr_valid  (part_egr_valid[3])
    );

    // connect the four partitions
    hduc_antenna u_ant0 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (scan_out[3:0]),
        .ing_data      (part_ing_data[31:0]),
        .ing_valid     (part_ing_valid[0]),
        .ing_slot      (part_ing_slot[2:0]),
        .ing_symbol    (part_ing_symbol[0]),
        .ing_ready     (part_ing_ready[0]),
        .egr_data      (part_egr_data[31:0]),
        .egr_valid     (part_egr_valid[0]),
        .osc_value     (osc_value),
        .osc_chain     (osc_chain),
        .osc_sin       (osc_sin),
        .osc_valid     (osc_valid),
        .seq_period    (seq_period),
        .seq_start     (seq_start),
        .seq_stop      (seq_stop),
        .cfg_write     (cfg_write),
        .cfg_read      (cfg_read[0]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata[15:0]),
        .cfg_rvalid    (cfg_rvalid[0]),
        .coef_busy     (coef_busy[0]),
        .stat_symbol   (stat_symbol[3:0]),
        /* verilator lint_off PINCONNECTEMPTY */
        .stat_underrun (),
        .stat_saturate ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    hduc_antenna u_ant1 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .ing_data      (part_ing_data[63:32]),
        .ing_valid     (part_ing_valid[1]),
        .ing_slot      (part_ing_slot[5:3]),
        .ing_symbol    (part_ing_symbol[1]),
        .ing_ready     (part_ing_ready[1]),
        .egr_data      (part_egr_data[63:32]),
        .egr_valid     (part_egr_valid[1]),
        .osc_value     (osc_value),
        .osc_chain     (osc_chain),
        .osc_sin       (osc_sin),
        .osc_valid     (osc_valid),
        .seq_period    (seq_period),
        .seq_start     (seq_start),
        .seq_stop      (seq_stop),
        .cfg_write     (cfg_write),
        .cfg_read      (cfg_read[1]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata[31:16]),
        .cfg_rvalid    (cfg_rvalid[1]),
        .coef_busy     (coef_busy[1]),
        .stat_symbol   (stat_symbol[7:4]),
        /* verilator lint_off PINCONNECTEMPTY */
        .stat_underrun (),
        .stat_saturate ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    hduc_antenna u_ant2 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8]),
        .ing_data      (part_ing_data[95:64]),
        .ing_valid     (part_ing_valid[2]),
        .ing_slot      (part_ing_slot[8:6]),
        .ing_symbol    (part_ing_symbol[2]),
        .ing_ready     (part_ing_ready[2]),
        .egr_data      (part_egr_data[95:64]),
        .egr_valid     (part_egr_valid[2]),
        .osc_value     (osc_value),
        .osc_chain     (osc_chain),
        .osc_sin       (osc_sin),
        .osc_valid     (osc_valid),
        .seq_period    (seq_period),
        .seq_start     (seq_start),
        .seq_stop      (seq_stop),
        .cfg_write     (cfg_write),
        .cfg_read      (cfg_read[2]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata[47:32]),
        .cfg_rvalid    (cfg_rvalid[2]),
        .coef_busy     (coef_busy[2]),
        .stat_symbol   (stat_symbol[11:8]),
        /* verilator lint_off PINCONNECTEMPTY */
        .stat_underrun (),
        .stat_saturate ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    hduc_antenna u_ant3 (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .ing_data      (part_ing_data[127:96]),
        .ing_valid     (part_ing_valid[3]),
        .ing_slot      (part_ing_slot[11:9]),
        .ing_symbol    (part_ing_symbol[3]),
        .ing_ready     (part_ing_ready[3]),
        .egr_data      (part_egr_data[127:96]),
        .egr_valid     (part_egr_valid[3]),
        .osc_value     (osc_value),
        .osc_chain     (osc_chain),
        .osc_sin       (osc_sin),
        .osc_valid     (osc_valid),
        .seq_period    (seq_period),
        .seq_start     (seq_start),
        .seq_stop      (seq_stop),
        .cfg_write     (cfg_write),
        .cfg_read      (cfg_read[3]),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata[63:48]),
        .cfg_rvalid    (cfg_rvalid[3]),
        .coef_busy     (coef_busy[3]),
        .stat_symbol   (stat_symbol[15:12]),
        /* verilator lint_off PINCONNECTEMPTY */
        .stat_underrun (),
        .stat_saturate ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // The top's own scan chains are stitched by the flow.
    assign scan_out[19:16] = 4'b0000;

endmodule
