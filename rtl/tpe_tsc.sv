// =============================================================================
// tpe_tsc.sv  Timestamp counter with ring-armed preset
// =============================================================================
module tpe_tsc (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        sync_in,         // one-cycle strobe
  input  logic        preset_armed,
  input  logic [31:0] preset,          // U=(32,32,0)
  output logic        preset_applied,
  output logic [31:0] tsc              // U=(32,32,0)
);

  assign preset_applied = sync_in && preset_armed;

  // free running from reset, modulo 2^32
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      tsc <= 32'd0;
    end else if (preset_applied) begin
      tsc <= preset;
    end else begin
      tsc <= tsc + 32'd1;
    end
  end

endmodule
