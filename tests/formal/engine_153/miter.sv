// Engine write count miter

module engine_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  chain_start,
    input  wire [3:0]  chain_running,
    input  wire [3:0]  table_active,
    input  wire [7:0]  chain_type,
    input  wire [15:0] chain_phase,
    input  wire [3:0]  chain_bank,
    input  wire        period_edge,
    input  wire [32:0] pop_entry,
    input  wire        pop_empty,
    input  wire        coef_write_valid,
    input  wire [7:0]  coef_write_addr,
    input  wire [15:0] coef_write_data,
    input  wire        coef_write_high,
    input  wire [3:0]  z_pop
);

    wire gold_new_masked;
    wire gold_old_masked;
    wire mutant_new_masked;
    wire mutant_old_masked;

    engine_gold gold (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .chain_start      (chain_start),
        .chain_running    (chain_running),
        .table_active     (table_active),
        .chain_type       (chain_type),
        .chain_phase      (chain_phase),
        .chain_bank       (chain_bank),
        .period_edge      (period_edge),
        .pop_entry        (pop_entry),
        .pop_empty        (pop_empty),
        .coef_write_valid (coef_write_valid),
        .coef_write_addr  (coef_write_addr),
        .coef_write_data  (coef_write_data),
        .coef_write_high  (coef_write_high),
        .z_pop            (z_pop),
        .new_masked       (gold_new_masked),
        .old_masked       (gold_old_masked)
    );

    engine_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .chain_start      (chain_start),
        .chain_running    (chain_running),
        .table_active     (table_active),
        .chain_type       (chain_type),
        .chain_phase      (chain_phase),
        .chain_bank       (chain_bank),
        .period_edge      (period_edge),
        .pop_entry        (pop_entry),
        .pop_empty        (pop_empty),
        .coef_write_valid (coef_write_valid),
        .coef_write_addr  (coef_write_addr),
        .coef_write_data  (coef_write_data),
        .coef_write_high  (coef_write_high),
        .z_pop            (z_pop),
        .new_masked       (mutant_new_masked),
        .old_masked       (mutant_old_masked)
    );

    // start in reset
    // The interface specification counts every core cycle from the rise of core_rst_n (section Core time base
    // at the pins), and section Resets gives the reset that precedes it. Later on rst_n is free.
    reg first = 1'b1;

    always @(posedge clk) begin
        first <= 1'b0;
    end

    // compare the only readers of the write counts
    always @(*) begin
        if (first) begin
            assume (!rst_n);
        end
        assert (gold_new_masked == mutant_new_masked);
        assert (gold_old_masked == mutant_old_masked);
    end

endmodule
