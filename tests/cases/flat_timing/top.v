// =============================================================================
// top.v  Small top with four partition copies in a row
// =============================================================================
module tpe_top (
  input  wire clk_smp,
  input  wire d,
  output wire q
);
  wire [2:0] link;

  tpe_part u_part0 (.clk_smp(clk_smp), .d(d), .q(link[0]));
  tpe_part u_part1 (.clk_smp(clk_smp), .d(link[0]), .q(link[1]));
  tpe_part u_part2 (.clk_smp(clk_smp), .d(link[1]), .q(link[2]));
  tpe_part u_part3 (.clk_smp(clk_smp), .d(link[2]), .q(q));
endmodule
