// =============================================================================
// spares.v  Gated flops with used and tied spare flops
// =============================================================================
module p ();
  wire low;
  sg13g2_tielo spare_g00_tielo_0 (.L_LO(low));
  sg13g2_dfrbp_1 spare_g00_dfrbp_0 (.CLK(low), .D(low), .RESET_B(low));
endmodule

module t (input clk_smp, input en, input rst, input d, output q1, output q2, output q3, output q4, output q6);
  wire g, b, b_used, low;
  sg13g2_slgcp_1 u_cg (.CLK(clk_smp), .GATE(en), .SCE(1'b0), .GCLK(g));
  sg13g2_buf_1 u_b (.A(g), .X(b));
  sg13g2_buf_1 u_bu (.A(clk_smp), .X(b_used));
  sg13g2_dfrbpq_1 f1 (.CLK(b), .D(d), .RESET_B(1'b1), .Q(q1));
  sg13g2_dfrbpq_1 f2 (.CLK(g), .D(d), .RESET_B(1'b1), .Q(q2));
  sg13g2_dfrbpq_1 f3 (.CLK(clk_smp), .D(d), .RESET_B(1'b1), .Q(q3));
  sg13g2_dfrbpq_1 f4 (.CLK(b), .D(d), .RESET_B(1'b1), .Q(q6));
  sg13g2_tielo spare_g00_tielo_0 (.L_LO(low));
  sg13g2_dfrbp_1 spare_g00_dfrbp_0 (.CLK(b_used), .D(d), .RESET_B(rst), .Q(q4));
  sg13g2_dfrbp_1 spare_g00_dfrbp_1 (.CLK(low), .D(low), .RESET_B(low));
  p u_p ();
endmodule
