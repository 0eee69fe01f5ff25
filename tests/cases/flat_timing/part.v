// =============================================================================
// part.v  Small partition for the flat timing check's own test
// =============================================================================
module tpe_part (
  input  wire clk_smp,
  input  wire d,
  output wire q
);
  wire first;
  wire mid;

  sg13g2_dfrbpq_1 f0 (.D(d), .RESET_B(1'b1), .CLK(clk_smp), .Q(first));
  sg13g2_buf_1 u_drv (.A(first), .X(mid));
  sg13g2_dfrbpq_1 f1 (.D(mid), .RESET_B(1'b1), .CLK(clk_smp), .Q(q));
endmodule
