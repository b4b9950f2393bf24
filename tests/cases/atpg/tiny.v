// ============================================================================
// tiny.v
// Three-flop scan case with known fault classes
// ============================================================================

module tiny (clk, rst_n, scan_en, scan_in, a, b, scan_out, y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input a;
 input b;
 output scan_out;
 output y;

 wire q0;
 wire q1;
 wire q2;
 wire either;
 wire both;
 wire flip;
 wire high;
 wire spare_0_low;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_or2_1 u_or (.A(a), .B(b), .X(either));
 sg13g2_and2_1 u_and (.A(a), .B(either), .X(both));
 sg13g2_xor2_1 u_xor (.A(q0), .B(b), .X(flip));
 sg13g2_buf_1 u_out (.A(q2), .X(y));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(high), .D(q2), .SCD(scan_in), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(high), .D(flip), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(rst_n), .D(both), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_tielo spare_0_tie (.L_LO(spare_0_low));
 sg13g2_inv_1 spare_0_inv (.A(spare_0_low));
 assign scan_out = q2;
endmodule
