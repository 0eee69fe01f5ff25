--- a/rtl/tpe_skew.sv
+++ b/rtl/tpe_skew.sv
@@ -25,7 +25,8 @@
   // step from the residual accumulator
   input  logic               step_valid,
   input  logic [5:0]         step_ch,      // below NCH_BLOCK
-  input  logic signed [23:0] step          // W=(24,11,12)
+  input  logic signed [23:0] step,         // W=(24,11,12)
+  output logic               step_saturated // a step saturated in the cycle before
 );
 
   localparam int NSKEW = NCH_BLOCK;
@@ -54,6 +55,17 @@
     end
   end
 
+  // saturation flag (ECO 3)
+  // Registered here beside the compare, so that the step path drives one flop input near it
+  // and not the register block. A step dropped by a ring write of its channel sets it too.
+  always_ff @(posedge clk_smp or negedge rst_n) begin
+    if (!rst_n) begin
+      step_saturated <= 1'b0;
+    end else begin
+      step_saturated <= step_valid && ((step_diff > SKEW_MAX) || (step_diff < -SKEW_MAX));
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // table, one local gate an entry
   // ---------------------------------------------------------------------------
--- a/rtl/tpe_top.sv
+++ b/rtl/tpe_top.sv
@@ -300,6 +300,7 @@
   logic               evt_valid;
   logic [63:0]        evt_data;
   logic [7:0]         evt_addr;
+  logic               skew_saturated;
 
   tpe_skew u_skew (
     .clk_smp    (clk_smp),
@@ -319,7 +320,8 @@
     .read_data  (skew_rdata),
     .step_valid (step_valid),
     .step_ch    (step_ch),
-    .step       (step)
+    .step       (step),
+    .step_saturated (skew_saturated)
   );
 
   logic        preset_armed;
@@ -437,7 +439,8 @@
     .tb_start     (tb_start),
     .fifo_fill    (fifo_fill),
     .res_dropped  (res_dropped),
-    .dropped_clear (dropped_clear)
+    .dropped_clear (dropped_clear),
+    .skew_saturated (skew_saturated)
   );
 
 endmodule
--- a/rtl/tpe_top_regs.sv
+++ b/rtl/tpe_top_regs.sv
@@ -30,7 +30,8 @@
   // status
   input  logic [8:0]  fifo_fill,      // U=(9,9,0)
   input  logic [15:0] res_dropped,    // U=(16,16,0)
-  output logic        dropped_clear
+  output logic        dropped_clear,
+  input  logic        skew_saturated  // pulse from the skew unit
 );
 
   // address map
@@ -167,6 +168,19 @@
     end
   end
 
+  // STATUS[9] SKEW_SAT (ECO 3)
+  // The set wins over a clearing write: a write in cycle w clears the saturations of steps up
+  // to cycle w - 2 and keeps those of w - 1 (pulse in cycle w) and w.
+  logic skew_sat;
+
+  always_ff @(posedge clk_smp or negedge rst_n) begin
+    if (!rst_n) begin
+      skew_sat <= 1'b0;
+    end else begin
+      skew_sat <= skew_saturated || (skew_sat && !dropped_clear);
+    end
+  end
+
   // read data, registered; the access completes one cycle after it starts
   logic [31:0] rdata_next;
 
@@ -180,7 +194,7 @@
         ADDR_TSC_PRESET: rdata_next = tsc_preset;
         ADDR_TB_START:   rdata_next = tb_start;
         ADDR_SYNC_ARM:   rdata_next = {30'd0, base_armed, preset_armed};
-        ADDR_STATUS:     rdata_next = {res_dropped, 7'd0, fifo_fill};
+        ADDR_STATUS:     rdata_next = {res_dropped, 6'd0, skew_sat, fifo_fill};
         ADDR_FIFO_PEAK:  rdata_next = {23'd0, fifo_peak};
         default:         rdata_next = '0;
       endcase
