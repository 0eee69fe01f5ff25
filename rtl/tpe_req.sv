// =============================================================================
// tpe_req.sv  Pulse sequencing and the channel's event request
// =============================================================================
module tpe_req
  import tpe_pkg::*;
(
  input  logic                   clk_chan,
  input  logic                   rst_n,
  input  logic signed [YW-1:0]   y,          // W=(15,11,3) held y of the search
  input  logic                   crossing,
  input  logic                   timeout,
  input  logic                   energy_done,
  input  logic                   grant,
  input  logic                   accept,
  output logic [5:0]             step,       // edges since the trigger, 0 in the first cycle
  output logic                   y_load,
  output logic                   search,
  output logic                   done,       // the pulse ends at this edge
  output logic                   discard,    // pending event dropped in the cycle of age AGE_MAX
  output logic                   req_pending,
  output logic                   req_active,
  output logic [AGE_W-1:0]       req_age,    // U=(10,10,0) tsc - crossing sample
  output logic signed [YW-1:0]   req_y0      // W=(15,11,3) y(crossing sample)
);

  // y(m) < 0 is seen in the cycle with tsc = m+2 (sample m in cap, in s(n-1), in the y register),
  // so at the next edge the age of the crossing sample m-1 is (m+3) - (m-1) = 4.
  localparam logic [AGE_W-1:0] AGE_FOUND = AGE_W'(4);
  localparam logic [AGE_W-1:0] AGE_DROP  = AGE_W'(AGE_MAX);

  logic wait_energy;  // crossing known, window not yet summed
  logic granted;
  logic idle;
  logic found;

  // clk_chan runs only while the channel is busy, so an idle state here is the first edge
  assign idle    = !search && !wait_energy && !req_pending && !granted;
  assign found   = search && crossing;
  assign discard = req_pending && !grant && (req_age == AGE_DROP);
  assign done    = timeout || discard || (granted && accept);
  assign y_load  = idle || (search && !y[YW-1]);

  assign req_active = req_pending || granted;

  // states
  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      search      <= 1'b0;
      wait_energy <= 1'b0;
      req_pending <= 1'b0;
      granted     <= 1'b0;
    end else begin
      search      <= idle || (search && !crossing && !timeout);
      wait_energy <= (found && !energy_done) || (wait_energy && !energy_done);
      req_pending <= (found && energy_done) || (wait_energy && energy_done) || (req_pending && !grant && !discard);
      granted     <= (req_pending && grant) || (granted && !accept);
    end
  end

  // edges since the trigger
  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      step <= 6'd0;
    end else if (done) begin
      step <= 6'd0;
    end else if (step != 6'd63) begin
      step <= step + 6'd1;
    end
  end

  // crossing age
  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      req_age <= '0;
    end else if (found) begin
      req_age <= AGE_FOUND;
    end else begin
      req_age <= req_age + AGE_W'(1);
    end
  end

  // last y not below zero
  always_ff @(posedge clk_chan or negedge rst_n) begin
    if (!rst_n) begin
      req_y0 <= '0;
    end else if (search && !y[YW-1]) begin
      req_y0 <= y;
    end
  end

  // an event is accepted by walk within its pipeline, long before the age wraps
  assert property (@(posedge clk_chan) disable iff (!rst_n) !(req_active && (req_age == '1)));

endmodule
