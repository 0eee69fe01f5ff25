// =============================================================================
// case.v  Small partition for the floorplan check's own test
// =============================================================================
module tpe_part (
  input  wire       clk_smp,
  input  wire       clk_ring,
  input  wire       rst_n,
  input  wire [1:0] adc_data,
  output wire       clk_adc,
  output wire       evt_valid,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);
  wire gclk;
  wire meta;
  wire sync;
  wire cap0;
  wire cap1;
  wire ring0;

  sg13g2_buf_4 u_adc_clk (.A(clk_smp), .X(clk_adc));
  sg13g2_slgcp_1 u_cg (.GATE(cap0), .SCE(scan_en), .CLK(clk_smp), .GCLK(gclk));

  sg13g2_dfrbpq_1 \u_cap.q[0]$_DFF_PN0_  (.D(adc_data[0]), .RESET_B(rst_n), .CLK(clk_smp), .Q(cap0));
  sg13g2_dfrbpq_1 \u_cap.q[1]$_DFF_PN0_  (.D(adc_data[1]), .RESET_B(rst_n), .CLK(clk_smp), .Q(cap1));
  sg13g2_dfrbpq_1 \u_sync.meta$_DFF_PN0_ (.D(cap1), .RESET_B(rst_n), .CLK(gclk), .Q(meta));
  sg13g2_dfrbpq_1 \u_sync.out$_DFF_PN0_  (.D(meta), .RESET_B(rst_n), .CLK(gclk), .Q(sync));
  sg13g2_dfrbpq_1 \u_evt.valid$_DFF_PN0_ (.D(sync), .RESET_B(rst_n), .CLK(gclk), .Q(evt_valid));
  sg13g2_dfrbpq_1 \u_ring.q$_DFF_PN0_    (.D(test_mode), .RESET_B(rst_n), .CLK(clk_ring), .Q(ring0));
  sg13g2_dfrbpq_1 \u_ring.r$_DFF_PN0_    (.D(ring0), .RESET_B(rst_n), .CLK(clk_ring), .Q());

  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram0 ();
  RM_IHPSG13_1P_256x64_c2_bm_bist u_ram1 ();

  sg13g2_tielo u_tie0 (.L_LO(scan_out[0]));
  sg13g2_tielo u_tie1 (.L_LO(scan_out[1]));
endmodule
