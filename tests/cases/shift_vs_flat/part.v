// =============================================================================
// part.v  Small partition with one scan chain on each clock
// =============================================================================
module tpe_part (clk_smp, clk_ring, rst_n, rst_smp_n, sync_in, evt_ready, scan_en, test_mode,
  adc_data, ring_in, scan_in, clk_adc, evt_valid, evt_data, evt_horizon, ring_out, scan_out);
  input clk_smp;
  input clk_ring;
  input rst_n;
  input rst_smp_n;
  input sync_in;
  input evt_ready;
  input scan_en;
  input test_mode;
  input [1:0] adc_data;
  input [0:0] ring_in;
  input [1:0] scan_in;
  output clk_adc;
  output evt_valid;
  output [0:0] evt_data;
  output [0:0] evt_horizon;
  output [0:0] ring_out;
  output [1:0] scan_out;
  wire smp_leaf;
  wire ring_leaf;
  wire q_adc0;
  wire q_adc1;
  wire q_sync;
  wire d_evt;
  wire q_evt;
  wire q_ring;

  sg13g2_buf_4 u_smp_root (.A(clk_smp), .X(smp_leaf));
  sg13g2_buf_4 u_adc_clock (.A(clk_smp), .X(clk_adc));
  sg13g2_buf_2 u_ring_root (.A(clk_ring), .X(ring_leaf));

  sg13g2_sdfrbpq_1 f_adc0 (.D(adc_data[0]), .SCD(scan_in[0]), .SCE(scan_en), .CLK(smp_leaf), .RESET_B(rst_smp_n), .Q(q_adc0));
  sg13g2_sdfrbpq_1 f_adc1 (.D(adc_data[1]), .SCD(q_adc0), .SCE(scan_en), .CLK(smp_leaf), .RESET_B(rst_smp_n), .Q(q_adc1));
  sg13g2_sdfrbpq_1 f_sync (.D(sync_in), .SCD(q_adc1), .SCE(scan_en), .CLK(smp_leaf), .RESET_B(rst_smp_n), .Q(q_sync));
  sg13g2_and2_1 u_evt (.A(q_adc0), .B(evt_ready), .X(d_evt));
  sg13g2_sdfrbpq_1 f_evt (.D(d_evt), .SCD(q_sync), .SCE(scan_en), .CLK(smp_leaf), .RESET_B(rst_smp_n), .Q(q_evt));
  sg13g2_buf_1 u_evt_valid (.A(q_evt), .X(evt_valid));
  sg13g2_buf_1 u_scan_out0 (.A(q_evt), .X(scan_out[0]));
  sg13g2_buf_1 u_evt_data (.A(q_adc1), .X(evt_data[0]));
  sg13g2_buf_1 u_evt_horizon (.A(q_sync), .X(evt_horizon[0]));

  sg13g2_sdfrbpq_1 f_ring (.D(ring_in[0]), .SCD(scan_in[1]), .SCE(scan_en), .CLK(ring_leaf), .RESET_B(rst_n), .Q(q_ring));
  sg13g2_buf_1 u_ring_out (.A(q_ring), .X(ring_out[0]));
  sg13g2_buf_1 u_scan_out1 (.A(q_ring), .X(scan_out[1]));
endmodule
