// =============================================================================
// case.v  Small level for the spare-coverage check's own test
// =============================================================================
module tpe_part (
  input  wire clk_smp,
  input  wire rst_n,
  input  wire din,
  output wire dout,
  output wire probe_out
);
  wire q;
  wire n_inv;
  wire n_low;

  sg13g2_dfrbpq_1  u_ff    (.D(din), .RESET_B(rst_n), .CLK(clk_smp), .Q(q));
  sg13g2_inv_1     u_inv   (.A(q), .Y(n_inv));
  sg13g2_nand2_1   u_nand  (.A(n_inv), .B(n_low), .Y(dout));
  sg13g2_tielo     u_tie   (.L_LO(n_low));
  sg13g2_antennanp u_diode (.A(n_inv));
  sg13g2_decap_4   u_decap ();
  sg13g2_buf_1     u_probe (.A(q), .X(probe_out));

  RM_IHPSG13_1P_256x8_c3_bm_bist u_ram ();
endmodule
