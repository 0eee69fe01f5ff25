// =============================================================================
// top.v  Small block of four partition copies on one clock trunk
// =============================================================================
module tpe_top (
  input  wire       clk_smp,
  input  wire [1:0] adc0_data,
  input  wire [1:0] adc1_data,
  input  wire [1:0] adc2_data,
  input  wire [1:0] adc3_data,
  input  wire       enable,
  output wire [3:0] clk_adc,
  output wire       out
);
  wire       trunk;
  wire       tap0;
  wire       tap1;
  wire       tap2;
  wire       tap3;
  wire [3:0] adc_fwd;
  wire [3:0] part_out;
  wire       held;

  sg13g2_buf_8 u_trunk (.A(clk_smp), .X(trunk));
  sg13g2_buf_4 u_tap0 (.A(trunk), .X(tap0));
  sg13g2_buf_4 u_tap1 (.A(trunk), .X(tap1));
  sg13g2_buf_4 u_tap2 (.A(trunk), .X(tap2));
  sg13g2_buf_4 u_tap3 (.A(trunk), .X(tap3));

  tpe_part u_part0 (.clk_smp(tap0), .adc_data(adc0_data), .enable(enable), .clk_adc(adc_fwd[0]), .out(part_out[0]));
  tpe_part u_part1 (.clk_smp(tap1), .adc_data(adc1_data), .enable(enable), .clk_adc(adc_fwd[1]), .out(part_out[1]));
  tpe_part u_part2 (.clk_smp(tap2), .adc_data(adc2_data), .enable(enable), .clk_adc(adc_fwd[2]), .out(part_out[2]));
  tpe_part u_part3 (.clk_smp(tap3), .adc_data(adc3_data), .enable(enable), .clk_adc(adc_fwd[3]), .out(part_out[3]));

  // output cells of the forwarded clocks
  sg13g2_buf_4 u_out0 (.A(adc_fwd[0]), .X(clk_adc[0]));
  sg13g2_buf_4 u_out1 (.A(adc_fwd[1]), .X(clk_adc[1]));
  sg13g2_buf_4 u_out2 (.A(adc_fwd[2]), .X(clk_adc[2]));
  sg13g2_buf_4 u_out3 (.A(adc_fwd[3]), .X(clk_adc[3]));

  // one register of the top's own
  sg13g2_dfrbpq_1 held_r (.D(part_out[0]), .RESET_B(1'b1), .CLK(trunk), .Q(held));
  sg13g2_buf_1 u_out (.A(held), .X(out));
endmodule
