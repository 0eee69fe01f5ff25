// =============================================================================
// gated.v  Three flops, two behind a clock gate (share 66.7%)
// =============================================================================
module t (input clk_smp, input en, input d, output q1, output q2, output q3);
  wire g, b;
  sg13g2_slgcp_1 u_cg (.CLK(clk_smp), .GATE(en), .SCE(1'b0), .GCLK(g));
  sg13g2_buf_1 u_b (.A(g), .X(b));
  sg13g2_dfrbpq_1 f1 (.CLK(b), .D(d), .RESET_B(1'b1), .Q(q1));
  sg13g2_dfrbpq_1 f2 (.CLK(g), .D(d), .RESET_B(1'b1), .Q(q2));
  sg13g2_dfrbpq_1 f3 (.CLK(clk_smp), .D(d), .RESET_B(1'b1), .Q(q3));
endmodule
