// =============================================================================
// tpe_cfd.sv  Digital constant-fraction discriminator and crossing search
// =============================================================================
module tpe_cfd
  import tpe_pkg::*;
(
  input  logic                 clk_chan,
  input  logic                 rst_n,
  input  logic signed [10:0]   s_prev,    // W=(11,10,0) s(n-1)
  input  logic signed [10:0]   tap,       // W=(11,10,0) s(n-1-D)
  input  logic [7:0]           fraction,  // U=(8,0,8) f
  input  logic                 load,      // take y(n-1) at this edge
  input  logic                 search,    // crossing search running
  input  logic [5:0]           step,      // edges since the trigger
  output logic signed [YW-1:0] y,         // W=(15,11,3) y(n-2), held after the search
  output logic                 crossing,  // y(m-1) >= 0, y(m) < 0, m in n_t+1 .. n_t+31
  output logic                 timeout    // y(n_t) < 0, or no crossing in the search
);

  logic signed [18:0]   product;  // W=(19,10,8) f * s(n-1)
  logic signed [19:0]   delayed;  // W=(20,11,8) s(n-1-D)
  logic signed [19:0]   sum;      // W=(20,11,8) f * s(n-1) + 2^-4 - s(n-1-D)
  logic signed [YW-1:0] y_next;   // W=(15,11,3)
  logic                 first;
  logic                 last;

  // y = round(f*s(n-1)) - s(n-1-D): the delayed sample is a whole number, so it is taken
  // before the rounding shift and the result is exact.
  assign product = $signed({1'b0, fraction}) * s_prev;
  assign delayed = 20'(tap) <<< 8;
  assign sum     = 20'(product) - delayed + 20'sd16;
  assign y_next  = YW'(sum >>> 5);

  // y holds y(n_t + step - 1) after the edges of a search
  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (load) begin
      y <= y_next;
    end
  end

  // search on the held y: every earlier y was not negative, so the first negative y is the crossing
  assign first    = (step == 6'd1);
  assign last     = (step == 6'(CFD_SEARCH));
  assign crossing = search && !first && y[YW-1];
  assign timeout  = search && ((first && y[YW-1]) || (last && !y[YW-1]));

endmodule
