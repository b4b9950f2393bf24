// ============================================================================
// transition.v
// Two-clock scan case with known transition fault classes
// ============================================================================

module transition_case (clk, ring_clk, rst_n, test_mode, scan_en, scan_in, a, b, scan_out, y);
 input clk;
 input ring_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 input a;
 input b;
 output [1:0] scan_out;
 output y;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire rq0;
 wire rq1;
 wire rst_b;
 wire high;
 wire either;
 wire both;
 wire n_and;
 wire n_inv;
 wire n_xor;
 wire n_tor;
 wire n_ror;
 wire en;
 wire gclk;
 wire spare_0_low;
 wire spare_0_out;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_1 u_rst (.A(rst_n), .X(rst_b));

 // clk logic
 sg13g2_or2_1 u_or (.A(a), .B(b), .X(either));
 sg13g2_and2_1 u_red (.A(a), .B(either), .X(both));
 sg13g2_and2_1 u_and (.A(q0), .B(q1), .X(n_and));
 sg13g2_inv_1 u_rinv (.A(rq0), .Y(n_inv));
 sg13g2_xor2_1 u_xor (.A(q0), .B(b), .X(n_xor));
 sg13g2_buf_1 u_enbuf (.A(q1), .X(en));
 sg13g2_slgcp_1 u_icg (.GATE(en), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
 sg13g2_buf_1 u_out (.A(q3), .X(y));

 // ring_clk logic
 sg13g2_or2_1 u_tor (.A(test_mode), .B(q2), .X(n_tor));
 sg13g2_or2_1 u_ror (.A(q2), .B(b), .X(n_ror));

 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(rst_b), .D(both), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(rst_b), .D(q0), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(rst_b), .D(n_and), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_sdfrbpq_1 f3 (.CLK(clk), .RESET_B(rst_b), .D(n_inv), .SCD(q2), .SCE(scan_en), .Q(q3));
 sg13g2_sdfrbpq_1 f4 (.CLK(gclk), .RESET_B(rst_b), .D(n_xor), .SCD(q3), .SCE(scan_en), .Q(q4));
 sg13g2_sdfrbpq_1 r0 (.CLK(ring_clk), .RESET_B(high), .D(n_tor), .SCD(scan_in[1]), .SCE(scan_en), .Q(rq0));
 sg13g2_sdfrbpq_1 r1 (.CLK(ring_clk), .RESET_B(high), .D(n_ror), .SCD(rq0), .SCE(scan_en), .Q(rq1));

 sg13g2_tielo spare_0_tie (.L_LO(spare_0_low));
 sg13g2_inv_1 spare_0_inv (.A(spare_0_low), .Y(spare_0_out));

 assign scan_out[0] = q4;
 assign scan_out[1] = rq1;
endmodule
