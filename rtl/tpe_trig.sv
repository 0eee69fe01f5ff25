// =============================================================================
// tpe_trig.sv  Leading-edge trigger and busy flag
// =============================================================================
module tpe_trig (
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic signed [10:0] s,          // W=(11,10,0)
  input  logic [9:0]         threshold,  // U=(10,10,0)
  input  logic               enable,
  input  logic               done,       // pulse ends at this edge
  output logic               above,      // s(n) > threshold
  output logic               lost,       // leading edge while busy
  output logic               busy        // registered, the channel clock enable
);

  logic armed;      // s(n-1) <= threshold, or busy or disabled at n-1
  logic trigger;
  logic above_q;    // s(n-1) > threshold

  assign above   = s > $signed({1'b0, threshold});
  assign trigger = enable && !busy && above && armed;
  assign lost    = enable && busy && above && !above_q;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b1;
      above_q <= 1'b0;
    end else begin
      armed   <= !above || busy || !enable;
      above_q <= above;
    end
  end

  // busy from the edge after the trigger sample to the end of the pulse
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (trigger) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

endmodule
