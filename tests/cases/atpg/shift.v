// ============================================================================
// shift.v
// Three-flop scan case whose first scan enable stuck at 0 is settled only by
// the chain test's proof by contradiction
// ============================================================================

module shift_case (clk, scan_en, scan_in, a, scan_out, y);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 output scan_out;
 output y;

 wire q0;
 wire q1;
 wire q2;
 wire both;
 wire high;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_and2_1 u_and (.A(q0), .B(a), .X(both));
 sg13g2_buf_1 u_out (.A(q2), .X(y));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .RESET_B(high), .D(q1), .SCD(scan_in), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .RESET_B(high), .D(a), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk), .RESET_B(high), .D(both), .SCD(q1), .SCE(scan_en), .Q(q2));
 assign scan_out = q2;
endmodule
