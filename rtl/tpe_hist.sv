// =============================================================================
// tpe_hist.sv  Sample history of 16 rows with two read taps
// =============================================================================
module tpe_hist (
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic [15:0]        clk_hist,    // row clocks, row r is written when hist_wp == r
  input  logic [3:0]         hist_wp,     // row written this cycle
  input  logic signed [10:0] s,           // W=(11,10,0) s(n)
  input  logic [3:0]         delay,       // D, 1..14
  input  logic [2:0]         pre,         // P, 0..7
  output logic signed [10:0] s_prev,      // W=(11,10,0) s(n-1)
  output logic signed [10:0] tap_cfd,     // W=(11,10,0) s(n-1-D)
  output logic signed [10:0] tap_energy   // W=(11,10,0) s(n-2-P)
);

  logic signed [10:0] row [16];  // W=(11,10,0)
  logic [3:0]         cfd_row;
  logic [3:0]         energy_row;

  // s(n-1) on the ungated clock
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      s_prev <= 11'sd0;
    end else begin
      s_prev <= s;
    end
  end

  // Rows take s(n-1), so in the cycle of sample n row (hist_wp - k) holds s(n-1-k), k = 1..16.
  for (genvar r = 0; r < 16; r++) begin : g_row
    logic signed [10:0] data;  // W=(11,10,0)

    always_ff @(posedge clk_hist[r]) begin
      data <= s_prev;
    end

    assign row[r] = data;
  end

  // taps
  assign cfd_row    = hist_wp - delay;
  assign energy_row = hist_wp - {1'b0, pre} - 4'd1;
  assign tap_cfd    = row[cfd_row];
  assign tap_energy = row[energy_row];

endmodule
