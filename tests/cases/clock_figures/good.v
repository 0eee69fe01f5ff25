// =============================================================================
// good.v  Small balanced clock tree, and an SRAM with B_CLK on clk_link,
//         for the clock figures' own check
// =============================================================================
module tpe_part (
  input  wire       clk_smp,
  input  wire [1:0] adc_data,
  input  wire       enable,
  input  wire       clk_link,
  output wire       clk_adc,
  output wire       out
);
  wire root;
  wire leaf_a;
  wire leaf_b;
  wire gclk;
  wire cap0;
  wire cap1;
  wire en_q;
  wire held;
  wire [9:0] link;

  sg13g2_buf_8 u_root (.A(clk_smp), .X(root));
  sg13g2_buf_4 u_leaf_a (.A(root), .X(leaf_a));
  sg13g2_buf_4 u_leaf_b (.A(root), .X(leaf_b));
  sg13g2_buf_4 u_adc (.A(root), .X(clk_adc));
  sg13g2_slgcp_1 u_cg (.GATE(en_q), .SCE(1'b0), .CLK(leaf_b), .GCLK(gclk));

  sg13g2_dfrbpq_1 cap_0 (.D(adc_data[0]), .RESET_B(1'b1), .CLK(leaf_a), .Q(cap0));
  sg13g2_dfrbpq_1 cap_1 (.D(adc_data[1]), .RESET_B(1'b1), .CLK(leaf_a), .Q(cap1));
  sg13g2_dfrbpq_1 en_r  (.D(enable), .RESET_B(1'b1), .CLK(leaf_b), .Q(en_q));
  sg13g2_dfrbpq_1 held_r (.D(cap0), .RESET_B(1'b1), .CLK(gclk), .Q(held));
  sg13g2_dfrbpq_1 out_r (.D(held), .RESET_B(1'b1), .CLK(leaf_b), .Q(out));
  // An event-FIFO-like two-port SRAM: A_CLK on clk_smp, B_CLK on clk_link
  // behind a delay chain. B_CLK is a pin of another clock and must not enter
  // the clk_smp figures; the SRAM's A_CLK is a macro pin, not a register.
  sg13g2_dlygate4sd3_1 u_link0 (.A(clk_link), .X(link[0]));
  sg13g2_dlygate4sd3_1 u_link1 (.A(link[0]), .X(link[1]));
  sg13g2_dlygate4sd3_1 u_link2 (.A(link[1]), .X(link[2]));
  sg13g2_dlygate4sd3_1 u_link3 (.A(link[2]), .X(link[3]));
  sg13g2_dlygate4sd3_1 u_link4 (.A(link[3]), .X(link[4]));
  sg13g2_dlygate4sd3_1 u_link5 (.A(link[4]), .X(link[5]));
  sg13g2_dlygate4sd3_1 u_link6 (.A(link[5]), .X(link[6]));
  sg13g2_dlygate4sd3_1 u_link7 (.A(link[6]), .X(link[7]));
  sg13g2_dlygate4sd3_1 u_link8 (.A(link[7]), .X(link[8]));
  sg13g2_dlygate4sd3_1 u_link9 (.A(link[8]), .X(link[9]));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_fifo (.A_CLK(leaf_b), .B_CLK(link[9]));
endmodule
