// Output FIFO write pointer miter

module miter (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    input  wire [31:0] ing_data,
    input  wire        ing_valid,
    input  wire [2:0]  ing_slot,
    input  wire        ing_symbol,
    input  wire [17:0] osc_value,
    input  wire [1:0]  osc_chain,
    input  wire        osc_sin,
    input  wire        osc_valid,
    input  wire        seq_period,
    input  wire [3:0]  seq_start,
    input  wire [3:0]  seq_stop,
    input  wire        cfg_write,
    input  wire        cfg_read,
    input  wire [9:0]  cfg_addr,
    input  wire [15:0] cfg_wdata
);

    wire gold_push;
    wire gold_clear;
    wire gold_write_ptr;
    wire mutant_write_ptr;

    gold_cut gold (
        .core_clk, .core_rst_n, .test_mode, .scan_en, .scan_in, .ing_data, .ing_valid, .ing_slot,
        .ing_symbol, .osc_value, .osc_chain, .osc_sin, .osc_valid, .seq_period, .seq_start, .seq_stop,
        .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata,
        .push      (gold_push),
        .clear     (gold_clear),
        .write_ptr (gold_write_ptr)
    );

    mutant_cut mutant (
        .core_clk, .core_rst_n, .test_mode, .scan_en, .scan_in, .ing_data, .ing_valid, .ing_slot,
        .ing_symbol, .osc_value, .osc_chain, .osc_sin, .osc_valid, .seq_period, .seq_start, .seq_stop,
        .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata,
        .cut_push  (gold_push),
        .cut_clear (gold_clear),
        .write_ptr (mutant_write_ptr)
    );

    // The flag sets at once when the reset falls, so the checks cover the reset itself.
    reg reset_seen = 1'b0;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always @(*) begin
        // every push writes the same entry in both copies
        if (reset_seen) begin
            assert (!gold_push || gold_write_ptr == mutant_write_ptr);
        end
    end

endmodule
