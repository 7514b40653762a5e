// Chain oscillators

module hduc_osc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   cycle,

    input  wire [127:0] freq,
    input  wire [63:0]  gain,
    input  wire [67:0]  fade,
    input  wire         copy_now,
    input  wire         copy_zero,
    input  wire [1:0]   copy_new,
    input  wire [1:0]   copy_old,

    input  wire         table_valid,
    input  wire [7:0]   table_addr,
    input  wire [31:0]  table_word,
    output wire         table_taken,

    output wire [17:0]  osc_value,
    output wire [1:0]   osc_chain,
    output wire         osc_sin,
    output wire         osc_valid
);

    integer chain;
    integer lane;
    integer slot;

    // phase accumulators, advanced at the end of every round
    reg  [31:0] phase      [0:3];
    reg  [31:0] phase_next [0:3];

    always @(*) begin
        for (chain = 0; chain < 4; chain = chain + 1) begin
            phase_next[chain] = phase[chain] + freq[32 * chain +: 32];
        end
    end

    // A new chain takes the old chain's phase of the boundary period.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                phase[lane] <= 32'd0;
            end
        end else if (cycle == 4'd8) begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (copy_now && copy_new == lane[1:0]) begin
                    phase[lane] <= copy_zero ? 32'd0 : phase_next[copy_old];
                end else begin
                    phase[lane] <= phase_next[lane];
                end
            end
        end
    end

    // gain times fade for chain c in cycle c
    reg  [16:0] envelope [0:3];
    wire [1:0]  envelope_chain = cycle[1:0];
    // Only bits 31 to 15 of the product are kept, the rest are below the shift or always zero.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] envelope_product = gain[16 * envelope_chain +: 16] * fade[17 * envelope_chain +: 17];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                envelope[slot] <= 17'd0;
            end
        end else if (cycle < 4'd4) begin
            envelope[envelope_chain] <= envelope_product[31:15];
        end
    end

    // slot address, cosine in even slots and sine in odd ones
    wire        slot_lookup = cycle < 4'd8;
    wire        slot_sin    = cycle[0];
    wire [1:0]  slot_chain  = cycle[2:1];
    wire [31:0] slot_phase  = phase[slot_chain];
    wire [1:0]  quadrant    = slot_phase[31:30] + {1'b0, !slot_sin};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] offset      = quadrant[0] ? ~slot_phase[29:0] : slot_phase[29:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // Slot 8 takes a posted table write. In a round where every fade is 0 no
    // lookup can be seen, so any slot takes one, which speeds up the load.
    wire        quiet       = fade == 68'd0;
    wire        slot_write  = table_valid && (cycle == 4'd8 || quiet);

    // stage 1, address register
    reg  [7:0]  ram_addr;
    reg         ram_read;
    reg         ram_write;
    reg         s1_valid;
    reg  [1:0]  s1_chain;
    reg         s1_sin;
    reg         s1_negate;
    reg  [9:0]  s1_fraction;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_addr  <= 8'd0;
            ram_read  <= 1'b0;
            ram_write <= 1'b0;
            s1_valid  <= 1'b0;
        end else begin
            ram_addr  <= slot_write ? table_addr : offset[29:22];
            ram_read  <= slot_lookup && !slot_write;
            ram_write <= slot_write;
            s1_valid  <= slot_lookup;
        end
    end

    always @(posedge clk) begin
        s1_chain    <= slot_chain;
        s1_sin      <= slot_sin;
        s1_negate   <= quadrant[1];
        s1_fraction <= offset[21:12];
    end

    // table
    wire [31:0] ram_data;

    hduc_ram_256x32 u_table (
        .clk    (clk),
        .enable (ram_read || ram_write),
        .write  (ram_write),
        .read   (ram_read),
        .addr   (ram_addr),
        .wdata  (table_word),
        .wmask  (32'hFFFF_FFFF),
        .rdata  (ram_data)
    );

    assign table_taken = slot_write;

    // stage 2, table access
    reg         s2_valid;
    reg  [1:0]  s2_chain;
    reg         s2_sin;
    reg         s2_negate;
    reg  [9:0]  s2_fraction;

    // stage 3, table output captured with no logic in front
    reg  [31:0] s3_entry;
    reg         s3_valid;
    reg  [1:0]  s3_chain;
    reg         s3_sin;
    reg         s3_negate;
    reg  [9:0]  s3_fraction;

    // stage 4, slope times fraction
    reg  signed [26:0] s4_slope;
    reg  signed [15:0] s4_sample;
    reg         s4_valid;
    reg  [1:0]  s4_chain;
    reg         s4_sin;
    reg         s4_negate;

    // stage 5, interpolated and signed value
    reg  signed [17:0] s5_value;
    reg  [16:0] s5_envelope;
    reg         s5_valid;
    reg  [1:0]  s5_chain;
    reg         s5_sin;

    // stage 6, value times envelope
    reg  signed [35:0] s6_product;
    reg         s6_valid;
    reg  [1:0]  s6_chain;
    reg         s6_sin;

    // stage 7, rounded and saturated
    reg  signed [17:0] s7_value;
    reg         s7_valid;
    reg  [1:0]  s7_chain;
    reg         s7_sin;

    // broadcast register
    reg  [17:0] out_value;
    reg         out_valid;
    reg  [1:0]  out_chain;
    reg         out_sin;

    wire signed [15:0] entry_slope  = s3_entry[15:0];
    wire signed [26:0] slope_scaled = entry_slope * $signed({1'b0, s3_fraction});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] slope_round  = s4_slope + 27'sd512;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [16:0] interpolated = {s4_sample[15], s4_sample} + slope_round[26:10];
    wire signed [17:0] signed_value = s4_negate ? -{interpolated[16], interpolated} : {interpolated[16], interpolated};
    wire signed [35:0] scaled       = s5_value * $signed({1'b0, s5_envelope});
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] scaled_round = s6_product + 36'sd16384;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [20:0] shifted      = scaled_round[35:15];
    wire        too_high = !shifted[20] && shifted[19:17] != 3'b000;
    wire        too_low  = shifted[20] && shifted[19:17] != 3'b111;
    wire signed [17:0] saturated = too_high ? 18'sh1FFFF : (too_low ? 18'sh20000 : shifted[17:0]);

    always @(posedge clk) begin
        s2_chain    <= s1_chain;
        s2_sin      <= s1_sin;
        s2_negate   <= s1_negate;
        s2_fraction <= s1_fraction;
        s3_entry    <= ram_data;
        s3_chain    <= s2_chain;
        s3_sin      <= s2_sin;
        s3_negate   <= s2_negate;
        s3_fraction <= s2_fraction;
        s4_slope    <= slope_scaled;
        s4_sample   <= s3_entry[31:16];
        s4_chain    <= s3_chain;
        s4_sin      <= s3_sin;
        s4_negate   <= s3_negate;
        s5_value    <= signed_value;
        s5_envelope <= envelope[s4_chain];
        s5_chain    <= s4_chain;
        s5_sin      <= s4_sin;
        s6_product  <= scaled;
        s6_chain    <= s5_chain;
        s6_sin      <= s5_sin;
        s7_value    <= saturated;
        s7_chain    <= s6_chain;
        s7_sin      <= s6_sin;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid  <= 1'b0;
            s3_valid  <= 1'b0;
            s4_valid  <= 1'b0;
            s5_valid  <= 1'b0;
            s6_valid  <= 1'b0;
            s7_valid  <= 1'b0;
            out_valid <= 1'b0;
            out_value <= 18'd0;
            out_chain <= 2'd0;
            out_sin   <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s3_valid  <= s2_valid;
            s4_valid  <= s3_valid;
            s5_valid  <= s4_valid;
            s6_valid  <= s5_valid;
            s7_valid  <= s6_valid;
            out_valid <= s7_valid;
            out_value <= s7_value;
            out_chain <= s7_chain;
            out_sin   <= s7_sin;
        end
    end

    assign osc_value = out_value;
    assign osc_chain = out_chain;
    assign osc_sin   = out_sin;
    assign osc_valid = out_valid;

endmodule
