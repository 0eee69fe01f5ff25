--- a/rtl/tpe_base.sv
+++ b/rtl/tpe_base.sv
@@ -18,7 +18,9 @@ module tpe_base
   localparam int STUCK_W = $clog2(STUCK_LEN);
 
   logic signed [18:0]  diff;        // W=(19,10,8)
-  logic signed [18:0]  step;        // W=(19,10,8)
+  logic signed [18:0]  step;        // W=(19,10,8) floor of the quotient
+  logic [7:0]          low;         // remainder bits of the difference
+  logic                round_up;    // remainder above one half
   logic signed [18:0]  base_sum;    // W=(19,10,8)
   logic [STUCK_W-1:0]  run;         // above-threshold samples while not busy, before this one
   logic                stuck;
@@ -28,11 +30,14 @@ module tpe_base
   // x - ((base + 2^7) >> 8) as one sum: x + ~base[17:8] + ~base[7]
   assign s = $signed({1'b0, x} + ~{1'b0, base[17:8]} + 11'(!base[7]));
 
-  // update step, floor shift
-  // two floor shifts compose, so the shifter needs only the 3-bit shift_m1
+  // update step, rounded to nearest with ties down
+  // two floor shifts compose, so the shifter needs only the 3-bit shift_m1;
+  // the quotient rounds up when remainder bit sh-1 and a bit below it are set
   assign diff     = $signed({1'b0, x, 8'd0}) - $signed({1'b0, base});
   assign step     = (diff >>> 1) >>> shift_m1;
-  assign base_sum = $signed({1'b0, base}) + step;
+  assign low      = diff[7:0];
+  assign round_up = low[shift_m1] && ((low & ((8'd1 << shift_m1) - 8'd1)) != 8'd0);
+  assign base_sum = $signed({1'b0, base}) + step + $signed({18'd0, round_up});
 
   // A run of STUCK_LEN samples above threshold while not busy lets the baseline follow a
   // pedestal that moved above threshold. Busy samples neither count nor break the run,
@@ -63,7 +68,7 @@ module tpe_base
     end
   end
 
-  // base + floor((x*2^8 - base) / 2^shift) stays in [0, 1023 + 255/256]
+  // base + round((x*2^8 - base) / 2^shift) lies between base and x*2^8, in [0, 1023 + 255/256]
   assert property (@(posedge clk_smp) disable iff (!rst_n) !base_sum[18]);
 
 endmodule
