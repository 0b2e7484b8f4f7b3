module eq_top (clk_core, rst_core_n, data_in, data_out);
 input clk_core;
 input rst_core_n;
 input [1:0] data_in;
 output [1:0] data_out;

 eq_feedline u_feedline0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .data_in(data_in[0]), .data_out(data_out[0]));
 eq_feedline u_feedline1 (.clk_core(clk_core), .rst_core_n(rst_core_n), .data_in(data_in[1]), .data_out(data_out[1]));
endmodule
