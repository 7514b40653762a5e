// Ingress push miter

module miter (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [127:0] ing_data,
    input  wire [3:0]   ing_valid,
    input  wire [11:0]  ing_slot,
    input  wire [3:0]   ing_symbol,
    input  wire         seq_period,
    input  wire [3:0]   seq_start,
    input  wire [3:0]   seq_stop,
    input  wire         cfg_write,
    input  wire [3:0]   cfg_read,
    input  wire [9:0]   cfg_addr,
    input  wire [15:0]  cfg_wdata,
    input  wire         pop_valid,
    input  wire [1:0]   pop_chain,
    input  wire [7:0]   chain_type,
    input  wire [3:0]   chain_bank,
    input  wire [11:0]  chain_tag,
    input  wire [63:0]  discard
);

    wire [3:0] gold_push;
    wire [3:0] gold_flush;
    wire       gold_arrive;
    wire [4:0] gold_count;
    wire [3:0] mutant_push;

    gold_cut gold (
        .core_clk                       (core_clk),
        .core_rst_n                     (core_rst_n),
        .test_mode                      (test_mode),
        .scan_en                        (scan_en),
        .ing0_data                      (ing_data[31:0]),
        .ing0_valid                     (ing_valid[0]),
        .ing0_slot                      (ing_slot[2:0]),
        .ing0_symbol                    (ing_symbol[0]),
        .\u_sched.seq_period            (seq_period),
        .\u_sched.seq_start             (seq_start),
        .\u_sched.seq_stop              (seq_stop),
        .\u_regs.cfg_write              (cfg_write),
        .\u_regs.cfg_read               (cfg_read),
        .\u_regs.cfg_addr               (cfg_addr),
        .\u_regs.cfg_wdata              (cfg_wdata),
        .\u_ant0.u_engine.pop_valid     (pop_valid),
        .\u_ant0.u_engine.pop_chain     (pop_chain),
        .\u_ant0.u_regs.chain_type      (chain_type),
        .\u_ant0.u_regs.chain_bank      (chain_bank),
        .\u_ant0.u_regs.chain_tag       (chain_tag),
        .\u_ant0.u_ingress.push         (gold_push),
        .\u_ant0.u_ingress.flush        (gold_flush),
        .\u_ant0.u_ingress.g_ctrl[3].arrive        (gold_arrive),
        .\u_ant0.u_ingress.g_ctrl[0].chain_discard (discard[15:0]),
        .\u_ant0.u_ingress.g_ctrl[1].chain_discard (discard[31:16]),
        .\u_ant0.u_ingress.g_ctrl[2].chain_discard (discard[47:32]),
        .\u_ant0.u_ingress.g_ctrl[3].chain_discard (discard[63:48]),
        .\u_ant0.u_ingress.g_ctrl[3].chain_count   (gold_count)
    );

    mutant_cut mutant (
        .core_clk                       (core_clk),
        .core_rst_n                     (core_rst_n),
        .test_mode                      (test_mode),
        .scan_en                        (scan_en),
        .ing0_data                      (ing_data[31:0]),
        .ing0_valid                     (ing_valid[0]),
        .ing0_slot                      (ing_slot[2:0]),
        .ing0_symbol                    (ing_symbol[0]),
        .\u_sched.seq_period            (seq_period),
        .\u_sched.seq_start             (seq_start),
        .\u_sched.seq_stop              (seq_stop),
        .\u_regs.cfg_write              (cfg_write),
        .\u_regs.cfg_read               (cfg_read),
        .\u_regs.cfg_addr               (cfg_addr),
        .\u_regs.cfg_wdata              (cfg_wdata),
        .\u_ant0.u_engine.pop_valid     (pop_valid),
        .\u_ant0.u_engine.pop_chain     (pop_chain),
        .\u_ant0.u_regs.chain_type      (chain_type),
        .\u_ant0.u_regs.chain_bank      (chain_bank),
        .\u_ant0.u_regs.chain_tag       (chain_tag),
        .\u_ant0.u_ingress.g_ctrl[0].chain_discard (discard[15:0]),
        .\u_ant0.u_ingress.g_ctrl[1].chain_discard (discard[31:16]),
        .\u_ant0.u_ingress.g_ctrl[2].chain_discard (discard[47:32]),
        .\u_ant0.u_ingress.g_ctrl[3].chain_discard (discard[63:48]),
        .\u_ant0.u_ingress.push         (mutant_push)
    );

    // a chain 3 sample that only the full check keeps out of its FIFO
    wire gold_full_arrival = gold_arrive && discard[63:48] == 16'd0 && !gold_flush[3] && gold_count == 5'd16;

    // The flag sets at once when the pin reset falls, so the checks cover the reset itself.
    reg reset_seen = 1'b0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always @(*) begin
        // func mode, section Top-level ports
        assume (!test_mode);
        assume (!scan_en);

        if (reset_seen) begin
            // the full check never decides a push in the original
            assert (!gold_full_arrival);

            // both copies push alike
            assert (gold_push == mutant_push);
        end
    end

endmodule
