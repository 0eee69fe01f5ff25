// =============================================================================
// part.v  Small partition: ADC port registers, a gated flop, clk_adc
// =============================================================================
module tpe_part (
  input  wire       clk_smp,
  input  wire [1:0] adc_data,
  input  wire       enable,
  output wire       clk_adc,
  output wire       out
);
  wire root;
  wire leaf;
  wire gclk;
  wire cap0;
  wire cap1;
  wire en_q;
  wire held;

  sg13g2_buf_8 u_root (.A(clk_smp), .X(root));
  sg13g2_buf_4 u_leaf (.A(root), .X(leaf));
  sg13g2_buf_4 u_adc (.A(root), .X(clk_adc));
  sg13g2_slgcp_1 u_cg (.GATE(en_q), .SCE(1'b0), .CLK(leaf), .GCLK(gclk));

  sg13g2_dfrbpq_1 cap_0 (.D(adc_data[0]), .RESET_B(1'b1), .CLK(leaf), .Q(cap0));
  sg13g2_dfrbpq_1 cap_1 (.D(adc_data[1]), .RESET_B(1'b1), .CLK(leaf), .Q(cap1));
  sg13g2_dfrbpq_1 en_r  (.D(enable), .RESET_B(1'b1), .CLK(leaf), .Q(en_q));
  sg13g2_dfrbpq_1 held_r (.D(cap0), .RESET_B(1'b1), .CLK(gclk), .Q(held));
  sg13g2_dfrbpq_1 out_r (.D(held), .RESET_B(1'b1), .CLK(leaf), .Q(out));
endmodule
