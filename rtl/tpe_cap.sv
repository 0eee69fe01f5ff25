// =============================================================================
// tpe_cap.sv  ADC port register of one channel
// =============================================================================
module tpe_cap (
  input  logic       clk_smp,
  input  logic       rst_n,
  input  logic [9:0] adc_word,   // U=(10,10,0)
  output logic [9:0] x           // U=(10,10,0)
);

  // The pin goes straight into this register, so its clock arrival sets the ADC input budget.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      x <= 10'd0;
    end else begin
      x <= adc_word;
    end
  end

endmodule
