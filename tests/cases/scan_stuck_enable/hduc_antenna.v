module hduc_antenna (core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q0),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q1),
    .D(low),
    .SCE(scan_en));
 sg13g2_buf_1 chain0_out (.X(scan_out[0]),
    .A(chain0_q2));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q0),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q1),
    .D(low),
    .SCE(scan_en));
 sg13g2_buf_1 chain1_out (.X(scan_out[1]),
    .A(chain1_q2));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q0),
    .D(low),
    .SCE(low));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q1),
    .D(low),
    .SCE(scan_en));
 sg13g2_buf_1 chain2_out (.X(scan_out[2]),
    .A(chain2_q2));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q0),
    .D(low),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q1),
    .D(low),
    .SCE(scan_en));
 sg13g2_buf_1 chain3_out (.X(scan_out[3]),
    .A(chain3_q2));
endmodule
