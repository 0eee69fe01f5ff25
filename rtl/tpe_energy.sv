// =============================================================================
// tpe_energy.sv  Window sum of the baseline-subtracted samples
// =============================================================================
module tpe_energy
  import tpe_pkg::*;
(
  input  logic                 clk_chan,
  input  logic                 rst_n,
  input  logic signed [10:0]   tap,       // W=(11,10,0) s(n-2-P)
  input  logic [5:0]           step,      // edges since the trigger
  input  logic [4:0]           length_m1, // L - 1, L = 1..32
  output logic                 done,      // the window is summed
  output logic [EW-1:0]        energy     // U=(14,14,0)
);

  logic signed [16:0] sum;     // W=(17,16,0)
  logic [5:0]         length;  // U=(6,6,0)
  logic               add;

  // the edge that ends step k = 1 .. L adds s(n_t - P + k - 1)
  assign length = {1'b0, length_m1} + 6'd1;
  assign add    = (step <= length);
  assign done   = (step > length);

  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (step == 6'd0) begin
      sum <= '0;
    end else if (add) begin
      sum <= sum + 17'(tap);
    end
  end

  // negative sums to 0, saturate at 2^14 - 1
  always_comb begin
    if (sum[16]) begin
      energy = '0;
    end else if (sum[15:14] != 2'b00) begin
      energy = '1;
    end else begin
      energy = sum[13:0];
    end
  end

endmodule
