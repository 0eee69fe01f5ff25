// =============================================================================
// good.v  Two stitched chains for the scan flush test's own check
// =============================================================================
// Chain 0 on clk_smp crosses from an ungated flop to two behind a clock gate
// and a clock buffer, with a buffer and an inverter pair in the chain; chain 1
// holds two clk_ring flops.
module flush_case (
  input  wire       clk_smp,
  input  wire       clk_ring,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);
  wire gclk;
  wire gclk_buf;
  wire q0;
  wire q0_buf;
  wire q1;
  wire q1_n;
  wire q1_p;
  wire r0;

  sg13g2_slgcp_1 u_cg (.GATE(1'b0), .SCE(scan_en), .CLK(clk_smp), .GCLK(gclk));
  sg13g2_buf_4 u_cbuf (.A(gclk), .X(gclk_buf));

  sg13g2_sdfrbpq_1 f0 (.D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk_smp), .Q(q0));
  sg13g2_buf_1 u_b0 (.A(q0), .X(q0_buf));
  sg13g2_sdfrbpq_1 f1 (.D(1'b0), .SCD(q0_buf), .SCE(scan_en), .RESET_B(rst_n), .CLK(gclk_buf), .Q(q1));
  sg13g2_inv_1 u_i0 (.A(q1), .Y(q1_n));
  sg13g2_inv_1 u_i1 (.A(q1_n), .Y(q1_p));
  sg13g2_sdfrbpq_1 f2 (.D(1'b0), .SCD(q1_p), .SCE(scan_en), .RESET_B(rst_n), .CLK(gclk_buf), .Q(scan_out[0]));

  sg13g2_sdfrbpq_1 r1 (.D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk_ring), .Q(r0));
  sg13g2_sdfrbpq_1 r2 (.D(1'b0), .SCD(r0), .SCE(scan_en), .RESET_B(rst_n), .CLK(clk_ring), .Q(scan_out[1]));
endmodule
