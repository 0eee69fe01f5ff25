// =============================================================================
// top.v  Small top with four partition copies and three chain clocks
// =============================================================================
module tpe_top (clk_smp, clk_link, clk_ring, rst_n, sync_in, scan_en, test_mode, link_evt_ready, link_res_valid,
  adc0_data, adc1_data, adc2_data, adc3_data, link_res_data, ring_in, scan_in,
  clk_adc, link_evt_data, link_evt_valid, link_res_ready, ring_out, scan_out);
  input clk_smp;
  input clk_link;
  input clk_ring;
  input rst_n;
  input sync_in;
  input scan_en;
  input test_mode;
  input link_evt_ready;
  input link_res_valid;
  input [1:0] adc0_data;
  input [1:0] adc1_data;
  input [1:0] adc2_data;
  input [1:0] adc3_data;
  input [0:0] link_res_data;
  input [0:0] ring_in;
  input [10:0] scan_in;
  output [3:0] clk_adc;
  output [0:0] link_evt_data;
  output link_evt_valid;
  output link_res_ready;
  output [0:0] ring_out;
  output [10:0] scan_out;
  wire smp_leaf;
  wire link_leaf;
  wire ring_leaf;
  wire d_link;
  wire q_sync;
  wire q_link0;
  wire q_link1;
  wire q_link2;
  wire q_ring;
  wire ring01;
  wire ring12;
  wire ring23;
  wire ring3;

  sg13g2_buf_4 u_smp_root (.A(clk_smp), .X(smp_leaf));
  sg13g2_buf_2 u_link_root (.A(clk_link), .X(link_leaf));
  sg13g2_buf_2 u_ring_root (.A(clk_ring), .X(ring_leaf));

  sg13g2_sdfrbpq_1 f_sync (.D(sync_in), .SCD(scan_in[0]), .SCE(scan_en), .CLK(smp_leaf), .RESET_B(rst_n), .Q(q_sync));
  sg13g2_buf_1 u_scan_out0 (.A(q_sync), .X(scan_out[0]));

  sg13g2_and2_1 u_link_in (.A(link_res_data[0]), .B(q_link1), .X(d_link));
  sg13g2_sdfrbpq_1 f_link0 (.D(d_link), .SCD(scan_in[1]), .SCE(scan_en), .CLK(link_leaf), .RESET_B(rst_n), .Q(q_link0));
  sg13g2_buf_1 u_link_data (.A(q_link0), .X(link_evt_data[0]));
  sg13g2_sdfrbpq_1 f_link1 (.D(link_res_valid), .SCD(q_link0), .SCE(scan_en), .CLK(link_leaf), .RESET_B(rst_n), .Q(q_link1));
  sg13g2_buf_1 u_link_valid (.A(q_link1), .X(link_evt_valid));
  sg13g2_buf_1 u_link_ready (.A(q_link1), .X(link_res_ready));
  sg13g2_sdfrbpq_1 f_link2 (.D(link_evt_ready), .SCD(q_link1), .SCE(scan_en), .CLK(link_leaf), .RESET_B(rst_n), .Q(q_link2));
  sg13g2_buf_1 u_scan_out1 (.A(q_link2), .X(scan_out[1]));

  sg13g2_sdfrbpq_1 f_ring (.D(ring3), .SCD(scan_in[2]), .SCE(scan_en), .CLK(ring_leaf), .RESET_B(rst_n), .Q(q_ring));
  sg13g2_buf_1 u_ring_out (.A(q_ring), .X(ring_out[0]));
  sg13g2_buf_1 u_scan_out2 (.A(q_ring), .X(scan_out[2]));

  tpe_part u_part0 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_n(rst_n), .rst_smp_n(rst_n), .sync_in(q_sync),
    .evt_ready(q_sync), .scan_en(scan_en), .test_mode(test_mode), .adc_data(adc0_data), .ring_in(ring_in),
    .scan_in({scan_in[4], scan_in[3]}), .clk_adc(clk_adc[0]), .evt_valid(), .evt_data(), .evt_horizon(),
    .ring_out(ring01), .scan_out({scan_out[4], scan_out[3]}));
  tpe_part u_part1 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_n(rst_n), .rst_smp_n(rst_n), .sync_in(q_sync),
    .evt_ready(q_sync), .scan_en(scan_en), .test_mode(test_mode), .adc_data(adc1_data), .ring_in(ring01),
    .scan_in({scan_in[6], scan_in[5]}), .clk_adc(clk_adc[1]), .evt_valid(), .evt_data(), .evt_horizon(),
    .ring_out(ring12), .scan_out({scan_out[6], scan_out[5]}));
  tpe_part u_part2 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_n(rst_n), .rst_smp_n(rst_n), .sync_in(q_sync),
    .evt_ready(q_sync), .scan_en(scan_en), .test_mode(test_mode), .adc_data(adc2_data), .ring_in(ring12),
    .scan_in({scan_in[8], scan_in[7]}), .clk_adc(clk_adc[2]), .evt_valid(), .evt_data(), .evt_horizon(),
    .ring_out(ring23), .scan_out({scan_out[8], scan_out[7]}));
  tpe_part u_part3 (.clk_smp(clk_smp), .clk_ring(clk_ring), .rst_n(rst_n), .rst_smp_n(rst_n), .sync_in(q_sync),
    .evt_ready(q_sync), .scan_en(scan_en), .test_mode(test_mode), .adc_data(adc3_data), .ring_in(ring23),
    .scan_in({scan_in[10], scan_in[9]}), .clk_adc(clk_adc[3]), .evt_valid(), .evt_data(), .evt_horizon(),
    .ring_out(ring3), .scan_out({scan_out[10], scan_out[9]}));
endmodule
