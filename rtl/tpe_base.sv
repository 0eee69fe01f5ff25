// =============================================================================
// tpe_base.sv  Baseline tracker and baseline-subtracted sample
// =============================================================================
module tpe_base
  import tpe_pkg::*;
(
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic [9:0]         x,          // U=(10,10,0) sample x(n)
  input  logic               enable,
  input  logic [2:0]         shift_m1,   // baseline shift minus one, shift 1..8
  input  logic               busy,
  input  logic               above,      // s(n) > threshold, same cycle
  output logic [17:0]        base,       // U=(18,10,8)
  output logic signed [10:0] s           // W=(11,10,0)
);

  localparam int STUCK_W = $clog2(STUCK_LEN);

  logic signed [18:0]  diff;        // W=(19,10,8)
  logic signed [18:0]  step;        // W=(19,10,8)
  logic signed [18:0]  base_sum;    // W=(19,10,8)
  logic [STUCK_W-1:0]  run;         // above-threshold samples while not busy, before this one
  logic                stuck;
  logic                update;

  // subtracted sample
  // x - ((base + 2^7) >> 8) as one sum: x + ~base[17:8] + ~base[7]
  assign s = $signed({1'b0, x} + ~{1'b0, base[17:8]} + 11'(!base[7]));

  // update step, floor shift
  // two floor shifts compose, so the shifter needs only the 3-bit shift_m1
  assign diff     = $signed({1'b0, x, 8'd0}) - $signed({1'b0, base});
  assign step     = (diff >>> 1) >>> shift_m1;
  assign base_sum = $signed({1'b0, base}) + step;

  // A run of STUCK_LEN samples above threshold while not busy lets the baseline follow a
  // pedestal that moved above threshold. Busy samples neither count nor break the run,
  // because a channel sitting above threshold retriggers on its first idle sample.
  assign stuck  = (run == STUCK_W'(STUCK_LEN - 1));
  assign update = !enable || (!busy && (!above || stuck));

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else if (!enable) begin
      run <= '0;
    end else if (!busy) begin
      if (!above) begin
        run <= '0;
      end else if (!stuck) begin
        run <= run + STUCK_W'(1);
      end
    end
  end

  // baseline
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      base <= 18'd0;
    end else if (update) begin
      base <= base_sum[17:0];
    end
  end

  // base + floor((x*2^8 - base) / 2^shift) stays in [0, 1023 + 255/256]
  assert property (@(posedge clk_smp) disable iff (!rst_n) !base_sum[18]);

endmodule
