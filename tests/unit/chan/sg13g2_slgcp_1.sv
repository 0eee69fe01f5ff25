// =============================================================================
// sg13g2_slgcp_1.sv  Behavioural clock gate cell for Verilator runs
// =============================================================================
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
