// =============================================================================
// tpe_cg.sv  Clock gate with test enable
// =============================================================================
module tpe_cg (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // scan_en opens the gate in shift
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
