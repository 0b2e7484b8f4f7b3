module eq_feedline (clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input test_mode;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire chain0_flop0_q;
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[0]), .D(1'b0), .SCE(scan_en));
 wire chain0_flop1_q;
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain0_flop0_q), .D(1'b0), .SCE(scan_en));
 wire chain0_flop2_q;
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_flop2_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain0_flop1_q), .D(1'b0), .SCE(scan_en));
 wire chain0_flop3_q;
 sg13g2_sdfrbpq_1 chain0_flop3 (.Q(chain0_flop3_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain0_flop2_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[0] = chain0_flop3_q;

 wire chain1_flop0_q;
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[1]), .D(1'b0), .SCE(scan_en));
 wire chain1_flop1_q;
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(chain1_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain1_flop0_q), .D(1'b0), .SCE(scan_en));
 wire chain1_flop2_q;
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_flop2_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain1_flop1_q), .D(1'b0), .SCE(scan_en));
 wire chain1_flop3_q;
 sg13g2_sdfrbpq_1 chain1_flop3 (.Q(chain1_flop3_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain1_flop2_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[1] = chain1_flop3_q;

 wire chain2_flop0_q;
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[2]), .D(1'b0), .SCE(scan_en));
 wire chain2_flop1_q;
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain2_flop0_q), .D(1'b0), .SCE(scan_en));
 wire chain2_flop2_q;
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_flop2_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain2_flop1_q), .D(1'b0), .SCE(scan_en));
 wire chain2_flop3_q;
 sg13g2_sdfrbpq_1 chain2_flop3 (.Q(chain2_flop3_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain2_flop2_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[2] = chain2_flop3_q;

 wire chain3_flop0_q;
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[3]), .D(1'b0), .SCE(scan_en));
 wire chain3_flop1_q;
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain3_flop0_q), .D(1'b0), .SCE(scan_en));
 wire chain3_flop2_q;
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_flop2_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain3_flop1_q), .D(1'b0), .SCE(scan_en));
 wire chain3_flop3_q;
 sg13g2_sdfrbpq_1 chain3_flop3 (.Q(chain3_flop3_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain3_flop2_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[3] = chain3_flop3_q;

 wire chain4_flop0_q;
 sg13g2_sdfrbpq_1 chain4_flop0 (.Q(chain4_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[4]), .D(1'b0), .SCE(scan_en));
 wire chain4_flop1_q;
 sg13g2_sdfrbpq_1 chain4_flop1 (.Q(chain4_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain4_flop0_q), .D(1'b0), .SCE(scan_en));
 wire chain4_flop2_q;
 sg13g2_sdfrbpq_1 chain4_flop2 (.Q(chain4_flop2_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain4_flop1_q), .D(1'b0), .SCE(scan_en));
 wire chain4_flop3_q;
 sg13g2_sdfrbpq_1 chain4_flop3 (.Q(chain4_flop3_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain4_flop2_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[4] = chain4_flop3_q;

 wire chain5_flop0_q;
 sg13g2_sdfrbpq_1 chain5_flop0 (.Q(chain5_flop0_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[5]), .D(1'b0), .SCE(scan_en));
 wire chain5_flop1_q;
 sg13g2_sdfrbpq_1 chain5_flop1 (.Q(chain5_flop1_q), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(chain5_flop0_q), .D(1'b0), .SCE(scan_en));
 assign scan_out[5] = chain5_flop1_q;

endmodule
