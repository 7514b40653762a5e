module hduc_antenna (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out, ing_data);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [3:0] ing_data;

 wire high;
 wire low;
 wire [63:0] ram_data;
 wire loose_q;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_hold;
 wire chain0_sum;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_hold;
 wire chain1_sum;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain2_hold;
 wire chain2_sum;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain3_hold;
 wire chain3_sum;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_tielo tie_low (.L_LO(low));
 RM_IHPSG13_1P_64x64_c2_bm_bist ram (.A_CLK(core_clk),
    .A_MEN(low),
    .A_WEN(low),
    .A_REN(low),
    .A_ADDR({low, low, low, low, low, low}),
    .A_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_DLY(high),
    .A_DOUT(ram_data),
    .A_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_CLK(low),
    .A_BIST_EN(low),
    .A_BIST_MEN(low),
    .A_BIST_WEN(low),
    .A_BIST_REN(low),
    .A_BIST_ADDR({low, low, low, low, low, low}),
    .A_BIST_DIN({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}),
    .A_BIST_BM({low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low, low}));
 sg13g2_dfrbpq_1 loose_flop (.Q(loose_q),
    .CLK(core_clk),
    .RESET_B(high),
    .D(loose_q));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(ram_data[0]),
    .SCE(scan_en));
 sg13g2_buf_1 chain0_keep (.X(chain0_hold),
    .A(chain0_q1));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q0),
    .D(chain0_hold),
    .SCE(scan_en));
 sg13g2_xor2_1 chain0_add (.X(chain0_sum),
    .A(chain0_q0),
    .B(chain0_q1));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q1),
    .D(chain0_sum),
    .SCE(scan_en));
 sg13g2_buf_1 chain0_out (.X(scan_out[0]),
    .A(chain0_q2));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .D(ing_data[1]),
    .SCE(scan_en));
 sg13g2_buf_1 chain1_keep (.X(chain1_hold),
    .A(chain1_q1));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q0),
    .D(chain1_hold),
    .SCE(scan_en));
 sg13g2_xor2_1 chain1_add (.X(chain1_sum),
    .A(chain1_q0),
    .B(chain1_q1));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q1),
    .D(chain1_sum),
    .SCE(scan_en));
 sg13g2_buf_1 chain1_out (.X(scan_out[1]),
    .A(chain1_q2));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .D(ing_data[2]),
    .SCE(scan_en));
 sg13g2_buf_1 chain2_keep (.X(chain2_hold),
    .A(chain2_q1));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q0),
    .D(loose_q),
    .SCE(scan_en));
 sg13g2_xor2_1 chain2_add (.X(chain2_sum),
    .A(chain2_q0),
    .B(chain2_q1));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q1),
    .D(chain2_sum),
    .SCE(scan_en));
 sg13g2_buf_1 chain2_out (.X(scan_out[2]),
    .A(chain2_q2));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .D(ing_data[3]),
    .SCE(scan_en));
 sg13g2_buf_1 chain3_keep (.X(chain3_hold),
    .A(chain3_q1));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q0),
    .D(chain3_hold),
    .SCE(scan_en));
 sg13g2_xor2_1 chain3_add (.X(chain3_sum),
    .A(chain3_q0),
    .B(chain3_q1));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q1),
    .D(chain3_sum),
    .SCE(scan_en));
 sg13g2_buf_1 chain3_out (.X(scan_out[3]),
    .A(chain3_q2));
endmodule
