// Antenna partition

module hduc_antenna #(
    parameter ENGINE_MULTS = 4
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire [31:0] ing_data,
    input  wire        ing_valid,
    input  wire [2:0]  ing_slot,
    input  wire        ing_symbol,
    output wire        ing_ready,
    output wire [31:0] egr_data,
    output wire        egr_valid,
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
    input  wire [15:0] cfg_wdata,
    output wire [15:0] cfg_rdata,
    output wire        cfg_rvalid,
    output wire        coef_busy,
    output wire [3:0]  stat_symbol,
    output wire        stat_underrun,
    output wire        stat_saturate
);

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // input registers
    reg [31:0] ing_data_r;
    reg        ing_valid_r;
    reg [2:0]  ing_slot_r;
    reg        ing_symbol_r;
    reg [17:0] osc_value_r;
    reg [1:0]  osc_chain_r;
    reg        osc_sin_r;
    reg        osc_valid_r;
    reg        seq_period_r;
    reg [3:0]  seq_start_r;
    reg [3:0]  seq_stop_r;
    reg        cfg_write_r;
    reg        cfg_read_r;
    reg [9:0]  cfg_addr_r;
    reg [15:0] cfg_wdata_r;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ing_valid_r <= 1'b0;
            ing_slot_r <= 3'd0;
            ing_symbol_r <= 1'b0;
            osc_chain_r <= 2'd0;
            osc_sin_r <= 1'b0;
            osc_valid_r <= 1'b0;
            seq_period_r <= 1'b0;
            seq_start_r <= 4'd0;
            seq_stop_r <= 4'd0;
            cfg_write_r <= 1'b0;
            cfg_read_r <= 1'b0;
        end else begin
            ing_valid_r <= ing_valid;
            ing_slot_r <= ing_slot;
            ing_symbol_r <= ing_symbol;
            osc_chain_r <= osc_chain;
            osc_sin_r <= osc_sin;
            osc_valid_r <= osc_valid;
            seq_period_r <= seq_period;
            seq_start_r <= seq_start;
            seq_stop_r <= seq_stop;
            cfg_write_r <= cfg_write;
            cfg_read_r <= cfg_read;
        end
    end

    // load the data inputs only with their strobes
    wire ing_data_clk;
    wire osc_value_clk;
    wire cfg_wdata_clk;
    wire cfg_addr_clk;

    hduc_clock_gate u_ing_data_gate (
        .clk       (core_clk),
        .enable    (ing_valid),
        .scan_en   (scan_en),
        .gated_clk (ing_data_clk)
    );

    hduc_clock_gate u_osc_value_gate (
        .clk       (core_clk),
        .enable    (osc_valid),
        .scan_en   (scan_en),
        .gated_clk (osc_value_clk)
    );

    hduc_clock_gate u_cfg_wdata_gate (
        .clk       (core_clk),
        .enable    (cfg_write),
        .scan_en   (scan_en),
        .gated_clk (cfg_wdata_clk)
    );

    hduc_clock_gate u_cfg_addr_gate (
        .clk       (core_clk),
        .enable    (cfg_write | cfg_read),
        .scan_en   (scan_en),
        .gated_clk (cfg_addr_clk)
    );

    always @(posedge ing_data_clk) begin
        ing_data_r <= ing_data;
    end

    always @(posedge osc_value_clk) begin
        osc_value_r <= osc_value;
    end

    always @(posedge cfg_wdata_clk) begin
        cfg_wdata_r <= cfg_wdata;
    end

    always @(posedge cfg_addr_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_addr_r <= 10'd0;
        end else begin
            cfg_addr_r <= cfg_addr;
        end
    end

    // sequencing
    wire [3:0]  slot;
    wire [3:0]  chain_start;
    wire [3:0]  chain_stop;
    wire [3:0]  running;
    wire [3:0]  table_active;
    wire [3:0]  mix_active;
    wire [3:0]  age_odd;
    wire [15:0] chain_phase;
    wire [7:0]  chain_type;
    wire [3:0]  chain_bank;
    wire [11:0] chain_tag;
    wire [7:0]  cfg_type;
    wire [3:0]  cfg_bank;
    wire [11:0] cfg_tag;

    hduc_chain_seq u_seq (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .period_edge  (seq_period_r),
        .seq_start    (seq_start_r),
        .seq_stop     (seq_stop_r),
        .cfg_type     (cfg_type),
        .cfg_bank     (cfg_bank),
        .cfg_tag      (cfg_tag),
        .slot         (slot),
        .chain_start  (chain_start),
        .chain_stop   (chain_stop),
        .running      (running),
        .table_active (table_active),
        .mix_active   (mix_active),
        .age_odd      (age_odd),
        .phase        (chain_phase),
        .chain_type   (chain_type),
        .chain_bank   (chain_bank),
        .chain_tag    (chain_tag)
    );

    // ingress
    wire        pop_valid;
    wire [1:0]  pop_chain;
    wire [32:0] pop_entry;
    wire        pop_empty;
    wire [3:0]  underrun;
    wire        dropped;

    hduc_ingress u_ingress (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .in_data     (ing_data_r),
        .in_valid    (ing_valid_r),
        .in_slot     (ing_slot_r),
        .in_symbol   (ing_symbol_r),
        .ready       (ing_ready),
        .running     (running),
        .chain_tag   (chain_tag),
        .chain_start (chain_start),
        .chain_stop  (chain_stop),
        .pop_valid   (pop_valid),
        .pop_chain   (pop_chain),
        .pop_entry   (pop_entry),
        .pop_empty   (pop_empty),
        .underrun    (underrun),
        .dropped     (dropped)
    );

    // engine
    wire         coef_write_valid;
    wire [7:0]   coef_write_addr;
    wire [15:0]  coef_write_data;
    wire         coef_write_high;
    wire         coef_write_taken;
    wire [3:0]   z_pop;
    wire [255:0] z_head;
    wire [3:0]   symbol_hit;

    hduc_engine #(
        .ENGINE_MULTS (ENGINE_MULTS)
    ) u_engine (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .chain_start      (chain_start),
        .chain_running    (running),
        .table_active     (table_active),
        .chain_type       (chain_type),
        .chain_phase      (chain_phase),
        .chain_bank       (chain_bank),
        .period_edge      (seq_period_r),
        .pop_valid        (pop_valid),
        .pop_chain        (pop_chain),
        .pop_entry        (pop_entry),
        .pop_empty        (pop_empty),
        .coef_write_valid (coef_write_valid),
        .coef_write_addr  (coef_write_addr),
        .coef_write_data  (coef_write_data),
        .coef_write_high  (coef_write_high),
        .coef_write_taken (coef_write_taken),
        .z_pop            (z_pop),
        .z_head           (z_head),
        .symbol_hit       (symbol_hit)
    );

    // mixer
    wire signed [34:0] mixed_i;
    wire signed [34:0] mixed_q;
    wire               mixed_valid;
    wire               mixed_first;
    wire               mixed_last;

    hduc_mixer u_mixer (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .slot        (slot),
        .period_edge (seq_period_r),
        .osc_valid   (osc_valid_r),
        .osc_chain   (osc_chain_r),
        .osc_sin     (osc_sin_r),
        .osc_value   (osc_value_r),
        .z_head      (z_head),
        .mix_active  (mix_active),
        .age_odd     (age_odd),
        .z_pop       (z_pop),
        .mixed_i     (mixed_i),
        .mixed_q     (mixed_q),
        .mixed_valid (mixed_valid),
        .mixed_first (mixed_first),
        .mixed_last  (mixed_last)
    );

    // sum and egress
    wire saturated;

    hduc_fade_sum u_fade_sum (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .mixed_i      (mixed_i),
        .mixed_q      (mixed_q),
        .mixed_valid  (mixed_valid),
        .mixed_first  (mixed_first),
        .mixed_last   (mixed_last),
        .period_edge  (seq_period_r),
        .symbol_hit   (symbol_hit),
        .chain_stop   (chain_stop),
        .mix_active   (mix_active),
        .egress_data  (egr_data),
        .egress_valid (egr_valid),
        .symbol_flag  (stat_symbol),
        .saturated    (saturated)
    );

    assign stat_saturate = saturated;

    // status pulses
    reg underrun_pulse;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            underrun_pulse <= 1'b0;
        end else begin
            underrun_pulse <= |underrun;
        end
    end

    assign stat_underrun = underrun_pulse;

    // registers
    hduc_part_regs u_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_write        (cfg_write_r),
        .cfg_read         (cfg_read_r),
        .cfg_addr         (cfg_addr_r),
        .cfg_wdata        (cfg_wdata_r),
        .cfg_rdata        (cfg_rdata),
        .cfg_rvalid       (cfg_rvalid),
        .chain_type       (cfg_type),
        .chain_bank       (cfg_bank),
        .chain_tag        (cfg_tag),
        .underrun         (underrun),
        .saturated        (saturated),
        .dropped          (dropped),
        .coef_write_valid (coef_write_valid),
        .coef_write_addr  (coef_write_addr),
        .coef_write_data  (coef_write_data),
        .coef_write_high  (coef_write_high),
        .coef_write_taken (coef_write_taken),
        .coef_busy        (coef_busy)
    );

endmodule
